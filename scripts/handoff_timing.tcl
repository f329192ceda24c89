# Only this corner's Liberty is loaded. With several corners in one
# session the fast view takes the slow corner's clock-to-output.
set corner $::env(TRF_HANDOFF_CORNER)
foreach file $::env(TRF_HANDOFF_LIBERTY) {
  read_liberty $file
}
read_db $::env(TRF_HANDOFF_ODB)

# constraints for the views
# write_timing_model counts a driving cell on a clock port into every arc,
# and the chip applies its own derates to the block, so the views are
# written without the mode's port drivers and derates.
set channel [open $::env(TRF_HANDOFF_CONSTRAINTS)]
set constraints [read $channel]
close $channel
regsub -all -line {^set_(driving_cell|timing_derate) .*$} $constraints {} constraints
set views_sdc $::env(TRF_HANDOFF_WORK)/views_$corner.sdc
set channel [open $views_sdc w]
puts -nonewline $channel $constraints
close $channel

set ::clock_tree_built 1
read_sdc $views_sdc
set_propagated_clock [all_clocks]

# The parasitics are read after the constraints, because a later set_load
# leaves the annotated nets timed wrongly.
read_spef $::env(TRF_HANDOFF_SPEF)

write_timing_model -library_name trf_$corner -cell_name trf $::env(TRF_HANDOFF_OUT)/trf_$corner.lib
