# Pins that the router found without an access point in an earlier attempt
# of an ECO session (DRT-1231, which stops detailed_route;
# scripts/eco_session.sh reads them from the session's log), one
# "instance/pin" a line in the file TRF_ECO_REFUSED. In trial clean-4 such a
# pin belonged to an unchanged net that the antenna session had freed
# because it ran beside a new antenna diode. Its net goes to the router with
# its wire destroyed (eco_destroy_refused), so that it is routed afresh from
# its guides. flow/eco_antenna.tcl and flow/eco_cleanup.tcl source this file.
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
