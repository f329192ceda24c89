# near-wire update on the base's routed database
set eco eco1
set start_label base
set label "near-wire update"
source flow/eco_stage.tcl
