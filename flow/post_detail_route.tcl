# routed, before the antenna repair
write_db $::env(RESULTS_DIR)/5_2_route_unrepaired.odb

# antenna repair with diodes in free sites (flow/antenna_diodes.tcl)
# The flow's diodes moved cells and broke the converged route (route-12),
# so these go into free sites beside each violating pin and no cell moves.
# Only the nets that take diodes are routed again, incrementally.
# The flow erases PRE_GLOBAL_ROUTE_TCL in this stage, so the global router's
# layer settings are read from the script itself (route-14 stopped here).
if {$::env(TRF_DRT_ANTENNA_DIODES)} {
  source flow/pre_route.tcl
  global_route -start_incremental
  set ::env(TRF_ANTENNA_REPORT) $::env(REPORTS_DIR)/5_2_antenna_before_diodes.rpt
  # The flow sources this hook inside a procedure, and the repair's own
  # procedures read its settings as globals, so it runs at the global level
  # (the first make from a clean checkout stopped here: can't read "block").
  uplevel #0 {source flow/antenna_diodes.tcl}
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_diodes.rpt
  detailed_route {*}$::all_args
}

# antenna repair, jumpers only
# One round of jumpers changed nothing in route-13 (766 nets before and
# after), so the rounds are set to 0.
set antenna_round 0
while {$antenna_round < $::env(TRF_DRT_ANTENNA_ROUNDS) && [check_antennas]} {
  repair_antennas -jumper_only
  detailed_route {*}$::all_args
  incr antenna_round
}
