# Trial of the ECO stages' clock wire hold (scripts/eco_edit.tcl) on a small
# routed design. Run from the project's folder:
#   TRF_HOLD_TEST_ODB=<routed .odb> TRF_HOLD_TEST_MODE=held|control \
#     openroad -no_init -threads 2 -exit tests/eco_clock_hold.tcl
# The flow's own example design (gcd in $FLOW_HOME/designs/sky130hd, routed
# by the flow's stock recipe) serves; its 5_2_route.odb has no fillers.
# Buffers go beside the clock sinks, fed by the sinks' D nets, whose wires are
# destroyed; then the stage's procedures hold the clock wires (mode held) or
# not (mode control), detailed routing runs, a diode is put on a held clock
# net's sink to test the release, and every clock net's geometry is compared
# with the start. The control mode is the bad input: it should show moved
# clock wires.
set mode $::env(TRF_HOLD_TEST_MODE)
read_db $::env(TRF_HOLD_TEST_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set_global_routing_layer_adjustment met1-met5 0.2
set_routing_layers -signal met1-met5 -clock met1-met5
source scripts/eco_edit.tcl
eco_snapshot
set clocks {}
foreach net [$block getNets] { if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {lappend clocks $net} }
set before [dict create]
foreach net $clocks { dict set before [$net getName] [eco_wire_geometry [eco_wire_ops [$net getWire]]] }
set boxes {}
foreach inst [$block getInsts] { lappend boxes [$inst getBBox] }
proc free {x y w h} {
  foreach b $::boxes { if {$x < [$b xMax] && $x + $w > [$b xMin] && $y < [$b yMax] && $y + $h > [$b yMin]} {return 0} }
  return 1
}
set master [$db findMaster sky130_fd_sc_hd__buf_1]
set placed 0
set changed {}
foreach net $clocks {
  foreach it [$net getITerms] {
    if {[[$it getMTerm] getName] ne "CLK" || $placed >= 14} continue
    set inst [$it getInst]; set b [$inst getBBox]; set w [$master getWidth]; set h [$master getHeight]
    foreach dx [list [expr {-$w - 2300}] [expr {[$b xMax] - [$b xMin] + 2300}]] {
      set x [expr {[$b xMin] + $dx}]; set y [$b yMin]
      if {[free $x $y $w $h]} {
        set new [odb::dbInst_create $block $master "fixtest_$placed"]
        $new setLocation $x $y; $new setOrient [$inst getOrient]; $new setPlacementStatus PLACED
        lappend ::boxes [$new getBBox]; lappend ::eco_cells $new
        set d [[$inst findITerm D] getNet]
        [$new findITerm A] connect $d; lappend changed $d
        [$new findITerm X] connect [odb::dbNet_create $block "fixtest_net_$placed"]
        incr placed; break
      }
    }
  }
}
global_connect
foreach inst [$block getInsts] { if {![string match fixtest_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {$inst setPlacementStatus LOCKED} }
detailed_placement
foreach inst [$block getInsts] { if {[$inst getPlacementStatus] eq "LOCKED"} {$inst setPlacementStatus PLACED} }
global_route -start_incremental
foreach net [lsort -unique $changed] { if {[$net getWire] ne "NULL"} {odb::dbWire_destroy [$net getWire]} }
set fixed [expr {$mode eq "held" ? [eco_fix_clock_wires] : {}}]
global_route -end_incremental
detailed_route -droute_end_iter 20 -verbose 1
# a diode on a held clock wire's path: the first held net's first sink
if {[llength $fixed]} {
  set first [lindex $fixed 0]
  set sink [[lindex [$first getITerms] end] getInst]
  set diode [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__diode_2] ANTENNA_TRF_test]
  set sb [$sink getBBox]
  $diode setLocation [$sb xMin] [$sb yMin]
  set fixed [eco_release_crossing $fixed]
  odb::dbInst_destroy $diode
}
eco_release_wires $fixed
set moved 0; set types {}
foreach net $clocks {
  set ops [eco_wire_ops [$net getWire]]
  lappend types [lindex [lindex $ops 0] 2]
  if {[eco_wire_geometry $ops] ne [dict get $before [$net getName]]} { incr moved; puts "clock changed: [$net getName]" }
}
puts "RESULT mode $mode: clock nets changed $moved of [llength $clocks]; wire types after release: [lsort -unique $types]"
