# Procedures of the ECO sessions that route again around the markers that an
# earlier route left: the antenna session (flow/eco_antenna.tcl) and the
# cleanup passes (flow/eco_cleanup.tcl), which source this file.

# The nets that the markers name and the boxes of margin_um around each
# marker, where every net with a shape goes to the router too, and the nets
# of refused pins (below). Returns free nets, free boxes and refused nets.
proc eco_free_at_markers {markers margin_um} {
  set margin [expr {round($margin_um * [$::eco_block getDbUnitsPerMicron])}]
  set free_nets {}
  set free_boxes {}
  foreach marker $markers {
    lassign $marker nets box
    lappend free_nets {*}$nets
    lassign $box x0 y0 x1 y1
    lappend free_boxes [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  }
  set refused [eco_refused_nets]
  return [list [lsort -unique [concat $free_nets $refused]] $free_boxes $refused]
}

# Pins that the router found without an access point in an earlier attempt
# of the session (DRT-1231, which stops detailed_route;
# scripts/eco_session.sh reads them from the session's log), one
# "instance/pin" a line in the file TRF_ECO_REFUSED. In trial clean-4 such a
# pin belonged to an unchanged net that the antenna session had freed
# because it ran beside a new antenna diode. Its net goes to the router with
# its wire destroyed (eco_destroy_refused), so that it is routed afresh from
# its guides.
proc eco_refused_nets {} {
  if {![info exists ::env(TRF_ECO_REFUSED)] || ![file exists $::env(TRF_ECO_REFUSED)]} {
    return {}
  }
  set nets {}
  set channel [open $::env(TRF_ECO_REFUSED)]
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    set cut [string last / $line]
    set inst [$::eco_block findInst [string range $line 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
      utl::error FLW 1013 "refused pin $line: no such instance"
    }
    set iterm [$inst findITerm [string range $line [expr {$cut + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 1013 "refused pin $line: no such pin with a net"
    }
    lappend nets [[$iterm getNet] getName]
  }
  close $channel
  return [lsort -unique $nets]
}

proc eco_destroy_refused {nets} {
  foreach name $nets {
    set wire [[$::eco_block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  if {[llength $nets]} {
    utl::info FLW 1014 "wires destroyed on [llength $nets] nets with a pin that the router found without an access point: $nets"
  }
}
