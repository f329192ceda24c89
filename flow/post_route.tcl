# repair with global-route parasitics
# The flow's own repair at this stage is followed by an incremental global
# route, which ran for over 1 h 45 min without ending after 837 buffers
# (route-4). The repair runs here instead, and the design is then routed
# again from the start, which took minutes.
proc report_route_timing {label {estimate -global_routing}} {
  estimate_parasitics $estimate
  utl::info FLW 941 [format "%s: setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns" $label \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
}

report_route_timing "global route"

# TRF_ROUTE_REPAIR 0 leaves slew, capacitance and hold to the timing ECO on
# the routed and extracted database.
if {$::env(TRF_ROUTE_REPAIR)} {
  repair_design_helper

  # Setup is not repaired here. The global-route estimate puts 1 to 5 fF more
  # on nets of a few um than extraction does (route-6), and the setup repair
  # sized up 1,343 cells for it in the center column, after which the reroute
  # overflowed.
  repair_timing_helper -hold

  # Buffers that the repair puts along routes past the macros can lie farther
  # from a row than the legalizer's default reach of 500 sites and 100 rows
  # (DPL-0036 on two hit_store buffers in route-10), so its reach here is
  # 1,600 um along the rows and 200 um across them.
  detailed_placement -max_displacement {1600 200}
  check_placement -verbose

  # The reroute after the repair left 122 to 289 tracks of overflow in every
  # run (route-6 to route-10), all in the center column. Detailed routing
  # takes those guides as they are, and its own markers decide.
  log_cmd global_route {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
  report_route_timing "routed again"
  report_route_timing "routed again, placement estimate" -placement
}

# antennas
# The SRAM pins carry an antenna gate area only in the run-time LEF, and
# single diodes left some nets over the limit, so repair keeps a 30% margin.
# In route-11 the first round found 1,156 nets, put in 3,694 to 4,223
# diodes, and its reroute of 8,994 nets had not ended after 2 h 20 min, so
# with TRF_ROUTE_ANTENNA_ROUNDS 0 the repair after detailed routing takes
# every antenna.
if {$::env(TRF_ROUTE_ANTENNA_ROUNDS) > 0} {
  repair_antennas -iterations $::env(TRF_ROUTE_ANTENNA_ROUNDS) -ratio_margin 30
}
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
report_route_timing "before detailed routing"

write_guides $::env(RESULTS_DIR)/route.guide
