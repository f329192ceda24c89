source flow/clock_balance.tcl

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
