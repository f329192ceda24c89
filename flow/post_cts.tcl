# SRAM clock pins join the register tree's nearest leaf
global sram_clock_pins
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_*_clk_regs [$inst getName]]} {
    lappend leaves $inst
  }
}
if {[llength $leaves] == 0} {
  utl::error FLW 911 "no leaf buffers of the register tree"
}
foreach entry $sram_clock_pins {
  lassign $entry inst_name pin net_name
  if {$net_name ne "clk"} {
    utl::error FLW 912 "$inst_name/$pin was on $net_name, not clk"
  }
  set iterm [[$block findInst $inst_name] findITerm $pin]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set nearest_distance 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set leaf_net [[$nearest findITerm X] getNet]
  $iterm connect $leaf_net
  utl::info FLW 913 [format "%s/%s on %s, %.0f um away" $inst_name $pin [$leaf_net getName] [expr {$nearest_distance / double([$block getDbUnitsPerMicron])}]]
}

# Port budgets count from the mean clock arrival at the registers, which is
# known only once the tree is built, so the constraints are read again before
# timing repair.
set ::clock_tree_built 1
read_sdc $::env(TRF_FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# timing after the tree, both corners
set report $::env(REPORTS_DIR)/4_cts_timing.rpt
report_tns -digits 3 > $report
report_wns -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_checks -path_delay max -format end -group_path_count 10 -digits 3 >> $report
report_checks -path_delay min -format end -group_path_count 10 -digits 3 >> $report
report_clock_skew -digits 3 >> $report
