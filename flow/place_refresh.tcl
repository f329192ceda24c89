# The placer's grid dates from the last legalization of the session, so
# cells placed since then by odb (the antenna diodes) are read in again,
# with every other cell locked, before the filler cells go in; otherwise the
# fillers overlap them (DPL-0033 on 71 diodes in the trial of the clock leaf
# move, run eco-2). Sourced by flow/eco_timing.tcl and flow/eco_stage.tcl.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
