# Wire length of every routed signal net of a database, one line a net:
# name, length in um (the long sides of the wire's rectangles, vias left
# out) and pin count. Used by `make wire-changes` (scripts/wire_changes.py)
# to compare a revision's layout with the one it started from.
# TRF_WIRE_ODB names the database, TRF_WIRE_OUT the output file.
read_db $::env(TRF_WIRE_ODB)
source scripts/eco_edit.tcl
set block [ord::get_db_block]
set out [open $::env(TRF_WIRE_OUT) w]
set unread 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set shapes [eco_wire_shapes $wire]
  if {$shapes eq "unreadable"} {
    incr unread
    continue
  }
  set total 0
  foreach shape $shapes {
    lassign $shape kind layer x0 y0 x1 y1
    if {$kind eq "rect"} {
      set total [expr {$total + max($x1 - $x0, $y1 - $y0)}]
    }
  }
  puts $out "[$net getName]\t[format %.3f [expr {double($total) / [$block getDbUnitsPerMicron]}]]\t[llength [$net getITerms]]"
}
close $out
if {$unread} {
  utl::error FLW 1010 "$unread nets have wire opcodes that eco_wire_shapes does not read"
}
