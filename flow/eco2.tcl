# chi-square flag on the near-wire update's routed database
set eco eco2
set start_label "near-wire update"
set label "chi-square flag"
source flow/eco_stage.tcl
