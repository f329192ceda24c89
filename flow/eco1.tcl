# near-wire update on the base's routed database
set eco eco1
set start_label base
set label "near-wire update"
# TRF_ECO_STEP: route (edit, place, route), antenna (antenna round and
# filler) or cleanup (a route again at the markers left), each in a session
# of its own (flow/eco_stage.tcl says why)
source [dict get {route flow/eco_stage.tcl antenna flow/eco_antenna.tcl cleanup flow/eco_cleanup.tcl} $::env(TRF_ECO_STEP)]
