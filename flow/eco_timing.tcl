source $::env(SCRIPTS_DIR)/load.tcl
# The tree is built, so the constraints' port budgets count from the mean
# clock arrival at the registers (the sign-off command's at_mean_arrival)
# from the first read on. Without it the shift pass timed its inputs from an
# ideal clock and found 2,273 hold misses where sign-off finds 14.
set ::clock_tree_built 1
load_design $::env(TRF_ECO_ODB) $::env(TRF_ECO_SDC)
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# The repair runs in two passes, each in a session of its own because a
# session holds one mode's constraints: first hold in the shift mode, where
# both clock ports carry the tester's waveform and the clock-crossing and
# link reset paths are timed (route-13: -1.739 ns of hold and -0.464 ns of
# removal at ss), then setup, slew, capacitance and hold in the func mode,
# which also legalizes and routes the cells of both passes.
# TRF_ECO_PASS is shift-hold or func.
# The func pass runs on the func mode's constraints. With the scan enable
# left free as in the flow's own SDC, setup repair took up the enable's tree,
# whose global route trees it fails to build (RSZ-0074), and the enable's
# paths are timed in the shift mode at a 40 ns period.
set pass [expr {[info exists ::env(TRF_ECO_PASS)] ? $::env(TRF_ECO_PASS) : "func"}]
if {$pass ni {shift-hold func}} {
  utl::error FLW 934 "TRF_ECO_PASS is $pass, not shift-hold or func"
}
# The shift pass loads the shift mode's constraints in place of the flow's
# and leaves TRF_ECO_CONSTRAINTS empty, since the flow's hold exceptions
# between the clocks would hide its paths.
if {$::env(TRF_ECO_CONSTRAINTS) ne ""} {
  read_sdc $::env(TRF_ECO_CONSTRAINTS)
}
set_propagated_clock [all_clocks]

# extracted timing, both corners
# The SPEF is read after the constraints, since a later set_load leaves the
# annotated nets timed wrongly.
source $::env(PRE_GLOBAL_ROUTE_TCL)
remove_fillers
global_route -start_incremental
read_spef -corner slow $::env(TRF_ECO_SPEF_SLOW)
read_spef -corner fast $::env(TRF_ECO_SPEF_FAST)

proc eco_report { report title } {
  set channel [open $report a]
  puts $channel "== $title"
  close $channel
  report_worst_slack -max -digits 3 >> $report
  report_worst_slack -min -digits 3 >> $report
  report_tns -digits 3 >> $report
  report_checks -path_delay max -format end -group_path_count 10 -digits 3 >> $report
  report_checks -path_delay min -format end -group_path_count 10 -digits 3 >> $report
  report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} \
      -group_path_count 3 -digits 3 >> $report
}
set report $::env(REPORTS_DIR)/5_4_eco_timing_$pass.rpt
file delete $report
eco_report $report "routed, extracted ($pass pass)"

# cells and connections before the edits
set old_master [dict create]
set old_location [dict create]
foreach inst [$block getInsts] {
  dict set old_master [$inst getName] [[$inst getMaster] getName]
  dict set old_location [$inst getName] [$inst getLocation]
}

proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set old_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set old_pins [$net getName] [net_pins $net]
  }
}

# The flow's setup repair after placement ran without the cell exclusions,
# so it used probe buffers, whose supply pins the grid doesn't reach.
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__probe*_p_8 [[$inst getMaster] getName]]} {
    replace_cell [$inst getName] sky130_fd_sc_hd__buf_8
  }
}

# repair
if {$pass eq "shift-hold"} {
  repair_timing -hold -hold_margin $::env(TRF_ECO_HOLD_MARGIN) -verbose
  eco_report $report "shift-mode hold repaired, new nets unextracted"
  # The func pass legalizes and routes these cells with its own.
  set channel [open $::env(TRF_ECO_CELLS) w]
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $old_master $name] || [dict get $old_master $name] ne [[$inst getMaster] getName]} {
      puts $channel $name
      incr count
    }
  }
  close $channel
  utl::info FLW 935 "shift-mode hold pass: $count cells new or resized"
  write_db $::env(TRF_ECO_OUT_ODB)
  exit
}
# Clock leaf buffers far from their registers (func pass)
# The legalization after the tree moves cells by up to 342 um in the full
# column (route-13), and some leaf buffers of the gated track branches were
# left 190 to 270 um from the registers that they drive. On route-14 the
# leaf net of track 6 then carried 349 fF, its registers' clock pins saw
# 1.24 ns of slew at ss and 864.7 ps at tt, and the late capture edge made
# the hold misses from track 7 into track 6. Each leaf buffer of a clock net
# (every load a register or gate, no buffer and no macro) that stands more
# than TRF_ECO_CLOCK_LEAF_REACH um (Manhattan) from the centroid of its
# loads goes to that centroid, and the legalization below finds it the
# nearest free site; its input and output nets are routed again. 0 leaves
# the tree as it is.
set relocated [dict create]
set reach [expr {[info exists ::env(TRF_ECO_CLOCK_LEAF_REACH)] ? $::env(TRF_ECO_CLOCK_LEAF_REACH) : 0}]
if {$reach > 0} {
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]} {
      continue
    }
    set output "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
      continue
    }
    set leaf 1
    set loads 0
    set sum_x 0
    set sum_y 0
    foreach iterm [$output getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[$master isBlock] || [string match sky130_fd_sc_hd__clk* [$master getName]]
          || [string match sky130_fd_sc_hd__dlygate* [$master getName]]} {
        set leaf 0
        break
      }
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} {
        set box [$load getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      incr sum_x $x
      incr sum_y $y
      incr loads
    }
    if {!$leaf || $loads == 0 || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set center_x [expr {$sum_x / $loads}]
    set center_y [expr {$sum_y / $loads}]
    set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $center_x)
                         + abs(([$box yMin] + [$box yMax]) / 2 - $center_y)) / double($dbu)}]
    if {$distance <= $reach} {
      continue
    }
    $inst setLocation [expr {$center_x - $width / 2}] [expr {$center_y - $height / 2}]
    dict set relocated [$inst getName] 1
    utl::info FLW 980 [format "clock leaf buffer %s moved from %.1f um off the centroid of its %d loads" \
        [$inst getName] $distance $loads]
  }
  utl::info FLW 981 "[dict size $relocated] clock leaf buffers moved toward their loads (reach $reach um)"
}

# TRF_ECO_REPAIRS names the func pass's repairs, of design (slew and
# capacitance), setup and hold, in that order.
foreach repair $::env(TRF_ECO_REPAIRS) {
  switch $repair {
    design { repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose }
    setup { repair_timing -setup -setup_margin $::env(TRF_ECO_SETUP_MARGIN) -verbose }
    hold { repair_timing -hold -hold_margin $::env(TRF_ECO_HOLD_MARGIN) -verbose }
    default { utl::error FLW 938 "unknown repair $repair in TRF_ECO_REPAIRS" }
  }
}
eco_report $report "repaired ($::env(TRF_ECO_REPAIRS)), new nets unextracted"

# cells of the shift-mode hold pass count as new here
set prior [dict create]
if {[info exists ::env(TRF_ECO_CELLS)] && $::env(TRF_ECO_CELLS) ne ""} {
  set channel [open $::env(TRF_ECO_CELLS)]
  foreach name [split [string trim [read $channel]] "\n"] {
    if {$name ne ""} {
      dict set prior $name 1
    }
  }
  close $channel
  utl::info FLW 936 "[dict size $prior] cells from the shift-mode hold pass"
  # Their nets changed before this session's incremental global route
  # started, so each pin is connected again for the router to see them.
  dict for {name -} $prior {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 937 "cell $name of the shift-mode hold pass is gone"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        $iterm disconnect
        $iterm connect $net
      }
    }
  }
}

# Only new and resized cells are legalized, so the routed cells keep their
# places and wires.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_master $name]
      && ![dict exists $prior $name]
      && ![dict exists $relocated $name]
      && [dict get $old_master $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# The padding keeps the legalized cells off the tie cells. The check after
# it judges overlaps and rows only, because route-14's antenna diodes stood
# beside five tie cells, where detailed routing had reached every pin.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose

# wires of every net whose pins changed or moved
set changed_insts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $old_master $name]
      || [dict exists $prior $name]
      || [dict get $old_master $name] ne [[$inst getMaster] getName]
      || [dict get $old_location $name] ne [$inst getLocation]} {
    dict set changed_insts $name 1
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $old_pins $name] || [dict get $old_pins $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_insts [[$iterm getInst] getName]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::info FLW 930 "[dict size $changed_insts] cells new, resized or moved, $rerouted nets to route again"

# routing
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
    -droute_end_iter 64 -verbose 1

# antenna diodes in free sites for the rerouted nets, as in the route stage
global_route -start_incremental
set ::env(TRF_ANTENNA_REPORT) $::env(REPORTS_DIR)/5_4_eco_antenna_before_diodes.rpt
# a failure inside the repair prints its Tcl trace before it stops the stage
if {[catch {source flow/antenna_diodes.tcl} message options]} {
  puts $::errorInfo
  return -options $options $message
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_diodes.rpt
if {[llength $::trf_diode_nets]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
      -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

# the placer reads the diodes placed since the legalization in again
source flow/place_refresh.tcl
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Floating supply pieces in the channels (route-14). They belong to the
# floorplan's grid and go there with the next full build; here they are
# removed from the routed layout, which needs nothing routed again.
source flow/pdn_channels.tcl

write_db $::env(RESULTS_DIR)/5_route.odb
if {[file normalize $::env(RESULTS_DIR)/$::env(TRF_ECO_SDC)] ne [file normalize $::env(RESULTS_DIR)/5_route.sdc]} {
  file copy -force $::env(RESULTS_DIR)/$::env(TRF_ECO_SDC) $::env(RESULTS_DIR)/5_route.sdc
}
