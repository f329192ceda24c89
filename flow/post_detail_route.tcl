# routed, before the antenna repair
write_db $::env(RESULTS_DIR)/5_2_route_unrepaired.odb

# antenna repair, jumpers only
# The flow's diodes broke the converged route in route-12, and one round of
# jumpers changed nothing in route-13 (766 nets before and after), so the
# rounds are set to 0 until the antennas are repaired where they start.
set antenna_round 0
while {$antenna_round < $::env(TRF_DRT_ANTENNA_ROUNDS) && [check_antennas]} {
  repair_antennas -jumper_only
  detailed_route {*}$::all_args
  incr antenna_round
}
