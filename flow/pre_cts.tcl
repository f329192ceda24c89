source flow/tie_padding.tcl

# The tree builder puts the SRAMs on a macro tree of their own, balanced
# against the registers with delay buffers. Their clock pins are taken off
# the clock net here and joined to the register tree once it is built.
global sram_clock_pins
set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} {
    continue
  }
  foreach pin {clk0 clk1} {
    set iterm [$inst findITerm $pin]
    lappend sram_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 910 "[llength $sram_clock_pins] SRAM clock pins taken off the clock net"
