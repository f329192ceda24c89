# The flow's settings come from the environment (make check-floorplan).
package require json

# A miss listed in signoff/pending as floorplan/NAME stays open and does not
# fail the run. A listed row whose check passes fails, so the list stays true.
set listed {}
if {[file exists signoff/pending]} {
  set pending [open signoff/pending]
  foreach line [split [read $pending] "\n"] {
    if {[regexp {^floorplan/(\S+)} $line -> name]} {
      lappend listed $name
    }
  }
  close $pending
}

set failures 0
set open_items 0
proc check {name ok detail} {
  global failures open_items listed
  set is_listed [expr {[lsearch -exact $listed $name] >= 0}]
  if {$ok && $is_listed} {
    puts "FAIL $name: passes but is listed in signoff/pending: $detail"
    incr failures
  } elseif {$ok} {
    puts "PASS $name: $detail"
  } elseif {$is_listed} {
    puts "OPEN $name: $detail (listed in signoff/pending)"
    incr open_items
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

read_db $::env(TRF_CHECK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set die [$block getDieArea]

# targets
set target_utilization 44.0
set utilization_tolerance 2.0
set target_aspect 1.5
set center_limit 50.0
set strip_range {18.0 22.0}
set channel_range {45.71 45.81}
set halo 5.0
set macro_grid {6.9 0.8}
set top_signal_layer met4
set orientations {t0_bank0 R180 hit_bank0 R0 t0_bank1 MY rt_bank0 MX hit_bank1 MY rt_bank1 R0}
set chain_count 6
set chain_balance 2.0

# routing layers
set met4_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
check settings/max_routing_layer [expr {$::env(MAX_ROUTING_LAYER) eq $top_signal_layer}] \
  "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER)"
check layout/max_routing_layer [expr {[$block getMaxRoutingLayer] <= $met4_level}] \
  "the database routes signals up to level [$block getMaxRoutingLayer]"
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $met4_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
check pins/layers [expr {[llength $high_pins] == 0}] "pins above $top_signal_layer: [llength $high_pins] $high_pins"
# macros
set srams {}
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
      lappend srams $inst
    }
  }
}
check macros/count [expr {[llength $srams] == 6}] "[llength $srams] SRAMs"
array set sram_box {}
foreach {bank orientation} $orientations {
  set found {}
  foreach inst $srams {
    if {[string match "*$bank*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    check macros/$bank 0 "[llength $found] instances match"
    continue
  }
  set inst [lindex $found 0]
  set box [$inst getBBox]
  set sram_box($bank) [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  check macros/$bank/orientation [expr {[$inst getOrient] eq $orientation}] \
    "[$inst getName] is [$inst getOrient], expected $orientation"
  check macros/$bank/status [expr {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}}] \
    "placement status [$inst getPlacementStatus]"
  lassign $sram_box($bank) x0 y0 x1 y1
  set inside [expr {$x0 >= $core_x0 && $y0 >= $core_y0 && $x1 <= $core_x1 && $y1 <= $core_y1}]
  check macros/$bank/inside $inside [format "(%.2f %.2f) to (%.2f %.2f)" $x0 $y0 $x1 $y1]
  lassign $macro_grid pitch offset
  set above [expr {$y1 - floor($y1 / $pitch) * $pitch}]
  check macros/$bank/top_edge [expr {abs($above - $offset) < 0.005}] \
    [format "top edge %.3f, %.3f above a multiple of %.1f" $y1 $above $pitch]
}

# stacks, strips and channels
if {[array size sram_box] == 6} {
  foreach {side stack} {west {t0_bank0 hit_bank0 t0_bank1} east {rt_bank0 hit_bank1 rt_bank1}} {
    set lower ""
    foreach bank $stack {
      lassign $sram_box($bank) x0 y0 x1 y1
      if {$side eq "west"} {
        set strip [expr {$x0 - $core_x0}]
      } else {
        set strip [expr {$core_x1 - $x1}]
      }
      check strips/$bank [expr {$strip >= [lindex $strip_range 0] && $strip <= [lindex $strip_range 1]}] \
        [format "%s strip %.2f um" $side $strip]
      if {$lower ne ""} {
        lassign $sram_box($lower) lower_x0 lower_y0 lower_x1 lower_y1
        set channel [expr {$y0 - $lower_y1}]
        check channels/$lower-$bank [expr {$channel >= [lindex $channel_range 0] && $channel <= [lindex $channel_range 1] && abs($x0 - $lower_x0) < 0.005}] \
          [format "channel %.2f um" $channel]
      }
      set lower $bank
    }
  }
  set center_x0 [lindex $sram_box(hit_bank0) 2]
  set center_x1 [lindex $sram_box(hit_bank1) 0]
} else {
  set center_x0 $core_x0
  set center_x1 $core_x1
}

# overlaps between macros
set overlaps 0
foreach a [array names sram_box] {
  foreach b [array names sram_box] {
    if {$a < $b} {
      lassign $sram_box($a) ax0 ay0 ax1 ay1
      lassign $sram_box($b) bx0 by0 bx1 by1
      if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
        incr overlaps
      }
    }
  }
}
check macros/overlap [expr {$overlaps == 0}] "$overlaps overlapping pairs"

# halos and channel blockages
set in_halo {}
set cell_area_center 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced] || [regexp {__(tapvpwrvgnd|fill|decap)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  set area [expr {($x1 - $x0) * ($y1 - $y0)}]
  set cell_area [expr {$cell_area + $area}]
  if {($x0 + $x1) / 2 > $center_x0 && ($x0 + $x1) / 2 < $center_x1} {
    set cell_area_center [expr {$cell_area_center + $area}]
  }
  foreach bank [array names sram_box] {
    lassign $sram_box($bank) mx0 my0 mx1 my1
    if {$x1 > $mx0 - $halo + 0.001 && $x0 < $mx1 + $halo - 0.001 && $y1 > $my0 - $halo + 0.001 && $y0 < $my1 + $halo - 0.001} {
      lappend in_halo [$inst getName]
    }
  }
}
check halos/cells [expr {[llength $in_halo] == 0}] \
  "cells within $halo um of an SRAM: [llength $in_halo] [lrange $in_halo 0 4]"
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend soft [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
if {[array size sram_box] == 6} {
  foreach {lower upper} {t0_bank0 hit_bank0 hit_bank0 t0_bank1 rt_bank0 hit_bank1 hit_bank1 rt_bank1} {
    set covered 0
    set x0 [lindex $sram_box($lower) 0]
    set x1 [lindex $sram_box($lower) 2]
    set y0 [lindex $sram_box($lower) 3]
    set y1 [lindex $sram_box($upper) 1]
    foreach box $soft {
      lassign $box bx0 by0 bx1 by1
      if {$bx0 <= $x0 + 0.01 && $bx1 >= $x1 - 0.01 && $by0 <= $y0 + 0.01 && $by1 >= $y1 - 0.01} {
        set covered 1
      }
    }
    check blockages/$lower-$upper $covered "soft placement blockage over the channel"
  }
}

# utilization as the specification defines it, and at placement
set outline [json::json2dict [read [open $::env(TRF_CHECK_OUTLINE)]]]
set synth_area [dict get $outline cell_area_um2]
set free_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $macro_area}]
set utilization [expr {100.0 * $synth_area / $free_area}]
check outline/utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
  [format "synthesized cells with scan flops %.0f um2 over %.0f um2 free core, %.1f%%" $synth_area $free_area $utilization]
set aspect [expr {($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]
check outline/aspect [expr {abs($aspect - $target_aspect) <= 0.01 * $target_aspect}] \
  [format "core %.2f x %.2f um, aspect %.3f" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $aspect]
set center_area [expr {($center_x1 - $center_x0) * ($core_y1 - $core_y0)}]
set center_utilization [expr {100.0 * $cell_area_center / $center_area}]
check placement/center_column [expr {$center_utilization <= $center_limit}] \
  [format "center column %.1f um wide at %.1f%% (placed cells, taps aside)" [expr {$center_x1 - $center_x0}] $center_utilization]
puts [format "INFO placement: %.0f um2 of placed cells, taps aside, %.1f%% of the free core" $cell_area [expr {100.0 * $cell_area / $free_area}]]

# pin edges
set die_x0 [um [$die xMin]]
set die_y0 [um [$die yMin]]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[string match cand_* $name]} {
    set edge west
  } elseif {[string match link_* $name] && $name ni {link_clk link_rst_n}} {
    set edge east
  } else {
    set edge south
  }
  set box [$bterm getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  switch $edge {
    west { set ok [expr {$x0 <= $die_x0 + 0.001}] }
    east { set ok [expr {$x1 >= $die_x1 - 0.001}] }
    south { set ok [expr {$y0 <= $die_y0 + 0.001 && $x0 >= $center_x0 && $x1 <= $center_x1}] }
  }
  if {!$ok} {
    lappend misplaced "$name ($edge)"
  }
}
check pins/edges [expr {[llength $misplaced] == 0}] "pins off their edge: [llength $misplaced] [lrange $misplaced 0 5]"

# scan flops
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^sky130_fd_sc_hd__df} $name]} {
    lappend plain [$inst getName]
  } elseif {[regexp {^sky130_fd_sc_hd__s(e)?df} $name]} {
    lappend scan_flops $inst
  }
}
check scan/flops [expr {[llength $plain] == 0 && [llength $scan_flops] > 0}] \
  "[llength $scan_flops] scan flops, [llength $plain] without scan [lrange $plain 0 4]"

# Scan enables trace back through buffers and hold repair's delay cells to
# the scan_en pin.
proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    return [list port [$bterm getName]]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst $iterm]
    }
  }
  return {none {}}
}
set stray {}
foreach inst $scan_flops {
  set net [[$inst findITerm SCE] getNet]
  set source none
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    lassign [driver_of $net] kind what
    if {$kind eq "port"} {
      set source $what
      break
    }
    if {$kind ne "inst" || ![regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} [[[$what getInst] getMaster] getName]]} {
      break
    }
    set net [[[$what getInst] findITerm A] getNet]
  }
  if {$source ne "scan_en"} {
    lappend stray [$inst getName]
  }
}
check scan/enable [expr {[llength $stray] == 0}] "scan flops whose SCE is not scan_en: [llength $stray] [lrange $stray 0 4]"

# Chains run from scan_in[k] to scan_out[k] through SCD and Q, through
# buffers and delay cells, and through a lockup latch where the clock
# changes.
proc next_in_chain {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    set master [[[$iterm getInst] getMaster] getName]
    if {$pin eq "SCD" || ($pin eq "D" && [string match *dlxtn* $master])} {
      lappend found $iterm
    } elseif {$pin eq "A" && [regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} $master]} {
      set out [[[$iterm getInst] findITerm X] getNet]
      if {$out ne "NULL"} {
        lappend found {*}[next_in_chain $out]
      }
    }
  }
  return $found
}
proc reaches_port {net name} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "A" && [regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} $master]} {
      set out [[[$iterm getInst] findITerm X] getNet]
      if {$out ne "NULL" && [reaches_port $out $name]} {
        return 1
      }
    }
  }
  return 0
}
set stitched 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$net ne "NULL" && [llength [next_in_chain $net]] > 0} {
    incr stitched
  }
}
check scan/stitched [expr {$stitched == $chain_count}] "$stitched of $chain_count scan_in pins reach a scan flop"
if {$stitched > 0} {
  set lengths {}
  set open_chains {}
  set bad_ends {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    set reached 0
    while {$net ne "NULL" && [llength [$net getBTerms]] < 2} {
      set next [next_in_chain $net]
      if {[llength $next] != 1} {
        break
      }
      set inst [[lindex $next 0] getInst]
      if {![string match *dlxtn* [[$inst getMaster] getName]]} {
        incr length
        set last [$inst getName]
      }
      set net [[$inst findITerm Q] getNet]
      if {[reaches_port $net "scan_out\[$chain\]"]} {
        set reached 1
        break
      }
    }
    lappend lengths $length
    if {!$reached} {
      lappend open_chains $chain
    }
    if {[string match *sync_stage1* $last] || [string match *reset_stage1* $last]} {
      lappend bad_ends $last
    }
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  set total [tcl::mathop::+ {*}$lengths]
  check scan/chains [expr {[llength $open_chains] == 0 && $shortest > 0 && $total == [llength $scan_flops]}] \
    "chains of $lengths flops, $total of [llength $scan_flops] scan flops, open chains: $open_chains"
  check scan/balance [expr {$shortest > 0 && 100.0 * ($longest - $shortest) / $shortest <= $chain_balance}] \
    "chain lengths $shortest to $longest, spread in percent of the shortest"
  check scan/chain_ends [expr {[llength $bad_ends] == 0}] "chains ending on a synchronizer's first stage: $bad_ends"
}

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
if {$open_items} {
  puts "floorplan check: $open_items open, listed in signoff/pending"
} else {
  puts "floorplan check: all passed"
}
