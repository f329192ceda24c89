# A cleanup pass of the functional ECO stage, in a session of its own
# (flow/eco_stage.tcl says why): where the antenna session's route
# (flow/eco_antenna.tcl), or the pass before, left markers, the nets that a
# marker names and every net with a shape within the pass's margin of a
# marker go to the router, and every other routed net is held as in the
# stage's first route. The margin is 5 um times the pass's number, so that a
# later pass gives the router more room around a marker that stayed.
# flow/eco1.tcl and flow/eco2.tcl source it with TRF_ECO_STEP=cleanup;
# flow/eco_functional.mk runs the passes while markers remain.
set pass $::env(TRF_ECO_CLEAN_PASS)
set eco_start $::env(TRF_ECO_CLEAN_IN)
source flow/eco_open.tcl
source $::env(PRE_GLOBAL_ROUTE_TCL)

set markers [eco_read_markers $::env(TRF_ECO_CLEAN_MARKERS)]
if {![llength $markers]} {
  utl::error FLW 1011 "cleanup pass $pass: $::env(TRF_ECO_CLEAN_MARKERS) holds no marker, so there is nothing to route again"
}
# with them the nets of pins that an earlier attempt of this pass found
# without an access point (scripts/eco_reroute.tcl)
source scripts/eco_reroute.tcl
lassign [eco_free_at_markers $markers [expr {5 * $pass}]] free_nets free_boxes refused
utl::info FLW 1012 "cleanup pass $pass: [llength $markers] markers on [llength $free_nets] nets, [expr {5 * $pass}] um around each"
# no cell is new in this session, so only the nets at the markers are freed
eco_snapshot
set held_wires [eco_hold_wires all $free_nets $free_boxes]
eco_destroy_refused $refused
eco_clear_pin_access
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_${eco}_cleanup${pass}_drc.rpt -drc_report_iter_step 8 \
    -droute_end_iter $::env(TRF_ECO_ROUTE_ITERATIONS) -verbose 1
eco_release_wires $held_wires
check_antennas -report_file $::env(REPORTS_DIR)/5_5_${eco}_cleanup${pass}_antennas.log
global_connect
write_db $::env(RESULTS_DIR)/5_5_${eco}_cleanup${pass}.odb
