source flow/tie_padding.tcl
source flow/geometry.tcl

# clock gates beside their registers
# Placement leaves a gate near its enable logic, which can be hundreds of um
# from the registers it drives, and that wire sets the gated branch's
# insertion delay. Each gate moves to the middle of its registers and is
# legalized with the tree's buffers.
set gates 0
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
    incr sinks
  }
  if {$sinks == 0} {
    utl::error FLW 914 "clock gate [$inst getName] drives no register"
  }
  $inst setLocation [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]
  incr gates
}
utl::info FLW 915 "$gates clock gates moved to the middle of their registers"

# SRAM clock pins away from the column
# A hit bank's write port faces the outer strip, so its clk0 pin lies about
# 680 um from the column. A buffer beside the pin becomes the tree's sink
# there and is balanced with the registers, and the long wire carries
# no macro pin load.
set sram_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne [$sram_master getName]} {
    continue
  }
  foreach pin {clk0 clk1} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" && [$net getName] ne "clk"} {
      continue
    }
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2 / double($dbu)}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2 / double($dbu)}]
    if {$pin_x > $center_x0 - 100 && $pin_x < $center_x1 + 100} {
      continue
    }
    set name [$inst getName]
    regsub {/macro$} $name "" bank
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4] ${bank}_${pin}_buffer]
    set buffered [odb::dbNet_create $block ${bank}_${pin}_clock]
    $buffered setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    $iterm disconnect
    $iterm connect $buffered
    if {$pin_x < $center_x0} {
      set buffer_x [expr {$pin_x - $::env(TRF_MACRO_HALO) - 4}]
    } else {
      set buffer_x [expr {$pin_x + $::env(TRF_MACRO_HALO) + 1}]
    }
    $buffer setLocation [expr {round($buffer_x * $dbu)}] [expr {round($pin_y * $dbu)}]
    $buffer setPlacementStatus PLACED
    utl::info FLW 916 [format "%s/%s buffered at %.1f %.1f" $name $pin $buffer_x $pin_y]
    incr sram_buffers
  }
}
utl::info FLW 917 "$sram_buffers SRAM clock pins buffered beside the pin"
