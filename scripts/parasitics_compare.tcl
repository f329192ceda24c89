# wire capacitance of each signal net with placement estimates, global-route
# estimates and extraction, on a routed database
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TRF_COMPARE_ODB) $::env(TRF_COMPARE_SDC)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# report_net prints minimum and maximum wire capacitance as "min-max"
proc wire_cap {name} {
  sta::redirect_string_begin
  report_net -digits 5 $name
  set text [sta::redirect_string_end]
  if {![regexp {Wire capacitance:\s*([0-9.]+(?:e-?[0-9]+)?)} $text -> cap]} {
    utl::error FLW 970 "no wire capacitance in the report of net $name"
  }
  return $cap
}

set nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    continue
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set span [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
  lappend nets [list [$net getName] $span [llength $xs]]
}

estimate_parasitics -placement
foreach net $nets {
  dict set caps [lindex $net 0] placement [wire_cap [lindex $net 0]]
}
estimate_parasitics -global_routing
foreach net $nets {
  dict set caps [lindex $net 0] global [wire_cap [lindex $net 0]]
}

# The extracted figure is read from the SPEF's net totals by the binning
# script, because after read_spef report_net gave 0 for nets whose
# extracted capacitance sits on pin nodes only.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(TRF_COMPARE_RULES)
write_spef $::env(TRF_COMPARE_DIR)/extracted.spef

set table [open $::env(TRF_COMPARE_DIR)/caps.txt w]
puts $table "net span_um pins placement_pf global_pf"
foreach net $nets {
  lassign $net name span pins
  puts $table "$name [format %.2f $span] $pins [dict get $caps $name placement] [dict get $caps $name global]"
}
close $table
utl::info FLW 971 "[llength $nets] nets written to $::env(TRF_COMPARE_DIR)/caps.txt"
