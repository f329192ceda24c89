# The functional ECO's antenna round and filler, on the stage's routed
# database (flow/eco_stage.tcl writes 5_5_<eco>_routed.odb), in a session
# of its own. flow/eco1.tcl and flow/eco2.tcl source it with
# TRF_ECO_STEP=antenna.
set eco_start 5_5_${eco}_routed.odb
source flow/eco_open.tcl
set report $::env(REPORTS_DIR)/5_5_$eco.rpt
source $::env(PRE_GLOBAL_ROUTE_TCL)

# Antenna diodes in free sites, as in the route stage
# (flow/antenna_diodes.tcl), on the nets that the revision changed only;
# the base's own stay as they are. One round: a second would need a session
# of its own, for the reason in flow/eco_stage.tcl.
if {$::env(TRF_ECO_ANTENNA_ROUNDS) > 1} {
  utl::error FLW 1004 "TRF_ECO_ANTENNA_ROUNDS is $::env(TRF_ECO_ANTENNA_ROUNDS); the ECO stage runs one antenna round"
}
# The first route's markers, from its report (flow/eco_stage.tcl). Where it
# left any, the held nets had closed in on a new cell's nets (trial eco2i:
# 7 markers from its 21st iteration on, 1 from its 39th, with passes grown
# to 11 minutes), so this session's route leaves to the router every net
# that a marker names and every net with a shape within 5 um of a marker.
set markers [eco_read_markers $::env(REPORTS_DIR)/5_5_${eco}_drc.rpt]
# With them go the nets of pins that an earlier attempt of this session
# found without an access point (scripts/eco_reroute.tcl).
source scripts/eco_reroute.tcl
lassign [eco_free_at_markers $markers 5] free_nets free_boxes refused
utl::info FLW 1006 "the first route left [llength $markers] markers on [llength $free_nets] nets"
eco_snapshot
set diode_nets {}
if {$::env(TRF_ECO_ANTENNA_ROUNDS) > 0} {
  global_route -start_incremental
  set ::env(TRF_ANTENNA_REPORT) $::env(REPORTS_DIR)/5_5_${eco}_antenna_round0.rpt
  set ::env(TRF_ANTENNA_NETS) $::env(REPORTS_DIR)/5_5_${eco}_nets.txt
  # a failure inside the repair prints its Tcl trace before it stops the stage
  if {[catch {source flow/antenna_diodes.tcl} message options]} {
    puts $::errorInfo
    return -options $options $message
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_${eco}_diodes.rpt
  set diode_nets $::trf_diode_nets
}
if {[llength $diode_nets] || [llength $markers]} {
  # held as in the stage's first route; the diodes are the new cells
  set held_wires [eco_hold_wires all $free_nets $free_boxes]
  eco_destroy_refused $refused
  eco_clear_pin_access
  detailed_route -output_drc $::env(REPORTS_DIR)/5_5_${eco}_antenna_drc.rpt -drc_report_iter_step 8 \
      -droute_end_iter $::env(TRF_ECO_ROUTE_ITERATIONS) -verbose 1
  eco_release_wires $held_wires
} else {
  # no route in this session: the first route's report, without a marker,
  # stands for it, and the cleanup passes read it
  file copy -force $::env(REPORTS_DIR)/5_5_${eco}_drc.rpt $::env(REPORTS_DIR)/5_5_${eco}_antenna_drc.rpt
}
check_antennas -report_file $::env(REPORTS_DIR)/5_5_${eco}_antennas.log

# the placer reads the diodes placed since the legalization in again
source flow/place_refresh.tcl
filler_placement $::env(FILL_CELLS)
global_connect
# The flow's global-route hook above sets the tie cells' padding. The check
# judges overlaps and rows only, as in eco_legalize, because the base's
# antenna diodes of route-14 stand beside five tie cells (the padding check
# stopped trial eco2j here, DPL-0033).
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose

estimate_parasitics -placement
eco_slack $report "$label, placement parasitics"
# the cleanup passes (flow/eco_cleanup.tcl) start from this database and
# write 5_route.odb
write_db $::env(RESULTS_DIR)/5_5_${eco}_antenna.odb
file copy -force $::env(RESULTS_DIR)/$::env(TRF_ECO_SDC) $::env(RESULTS_DIR)/5_route.sdc
