set out $::env(TRF_HANDOFF_OUT)
set corners $::env(TRF_HANDOFF_CORNERS)

set failures 0
proc check {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

read_db $::env(TRF_HANDOFF_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set ports {}
set supplies {}
foreach bterm [$block getBTerms] {
  dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supplies [$bterm getName]
  }
}
set port_names [lsort [dict keys $ports]]

# abstract
read_lef -library $out/trf.lef
set master [[ord::get_db] findMaster trf]
check lef/read [expr {$master ne "NULL"}] "macro trf in $out/trf.lef"
if {$master eq "NULL"} {
  exit 1
}
check lef/size [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}] \
  "[expr {[$master getWidth] / double($dbu)}] x [expr {[$master getHeight] / double($dbu)}] um"

set pin_names {}
set pin_layers {}
set supply_layers {}
foreach mterm [$master getMTerms] {
  lappend pin_names [$mterm getName]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {[$mterm getName] in $supplies} {
        dict lappend supply_layers [$mterm getName] $layer
      } else {
        lappend pin_layers $layer
      }
    }
  }
}
check lef/pins [expr {[lsort $pin_names] eq $port_names}] "[llength $pin_names] pins, [llength $port_names] ports in the database"
set pin_layers [lsort -unique $pin_layers]
check lef/signal_layers [expr {[llength $pin_layers] > 0 && [lsearch -not -inline -all -regexp $pin_layers {^met[1-4]$}] eq ""}] \
  "signal pins on $pin_layers"
foreach supply $supplies {
  set layers [lsort -unique [dict get $supply_layers $supply]]
  check lef/supply/$supply [expr {"met4" in $layers}] "$supply on $layers"
}

set covered {}
set met5_area 0.0
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {$layer eq "met5"} {
    set met5_area [expr {$met5_area + double([$box getDX]) * [$box getDY]}]
  } elseif {[$box getDX] >= 0.99 * [$die dx] && [$box getDY] >= 0.99 * [$die dy]} {
    lappend covered $layer
  }
}
foreach layer {met1 met2 met3 met4} {
  check lef/obstruction/$layer [expr {$layer in $covered}] "covered"
}
set met5_share [expr {100.0 * $met5_area / ([$die dx] * double([$die dy]))}]
check lef/obstruction/met5 [expr {$met5_share < 1.0}] [format "%.3f%% of the outline blocked" $met5_share]

# Liberty of each corner, with the parasitics of its own corner
define_corners {*}$corners
foreach corner $corners {
  foreach file $::env(TRF_HANDOFF_LIBERTY_$corner) {
    read_liberty -corner $corner $file
  }
  read_liberty -corner $corner $out/trf_$corner.lib
  set cell [get_lib_cells -quiet trf_$corner/trf]
  check liberty/$corner/read [expr {$cell ne ""}] "cell trf in library trf_$corner"
  if {$cell eq ""} {
    continue
  }
  set names {}
  set wrong_direction {}
  foreach lib_pin [get_lib_pins trf_$corner/trf/*] {
    lappend names [get_name $lib_pin]
  }
  set bit_names {}
  foreach name $names {
    if {[lsearch -glob $names "$name\\\[*"] < 0} {
      lappend bit_names $name
      if {[dict exists $ports $name] && $name ni $supplies} {
        set direction [get_property [get_lib_pins trf_$corner/trf/$name] direction]
        if {$direction ne [dict get $ports $name]} {
          lappend wrong_direction $name
        }
      }
    }
  }
  check liberty/$corner/pins [expr {[lsort $bit_names] eq $port_names}] "[llength $bit_names] pins"
  check liberty/$corner/directions [expr {$wrong_direction eq ""}] "[llength $wrong_direction] pins differ from the ports"
}

# clock-to-output, first entry of each table (the lightest load)
proc clock_to_output {file} {
  set channel [open $file]
  set found {}
  set pin ""
  set arc ""
  set edge ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set arc ""
    } elseif {[regexp {timing_type : (\S+);} $line -> arc]} {
    } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
    } elseif {$arc eq "rising_edge" && $edge ne "" && [regexp {values\("([^,"]+)} $line -> value]} {
      dict set found $pin $edge $value
      set edge ""
    }
  }
  close $channel
  return $found
}
foreach corner $corners {
  set delays($corner) [clock_to_output $out/trf_$corner.lib]
}
set slower {}
set compared 0
dict for {pin edges} $delays(fast) {
  dict for {edge value} $edges {
    if {![dict exists $delays(slow) $pin $edge]} {
      lappend slower "$pin:$edge"
      continue
    }
    incr compared
    if {$value >= [dict get $delays(slow) $pin $edge]} {
      lappend slower "$pin:$edge"
    }
  }
}
check liberty/clock_to_output [expr {$compared > 0 && $slower eq ""}] \
  "$compared fast arcs against slow, [llength $slower] not faster [lrange $slower 0 4]"
puts [format "%-14s %-5s %8s %8s %8s" "clock to" edge {*}$corners]
foreach pin {cand_ready link_valid link_last link_data[0] link_data[63] scan_out[0] scan_out[5]} {
  foreach edge {rise fall} {
    set row [list $pin $edge]
    foreach corner $corners {
      lappend row [expr {[dict exists $delays($corner) $pin $edge] ? [dict get $delays($corner) $pin $edge] : "-"}]
    }
    puts [format "%-14s %-5s %8s %8s %8s" {*}$row]
  }
}

# parasitics
# Drivers without a load (clock tree dummy loads, unused SRAM outputs, spare
# tie outputs) have no wire and are not in the SPEF.
foreach corner $corners {
  sta::redirect_string_begin
  read_spef -name $corner -corner $corner $out/trf_$corner.spef
  set messages [sta::redirect_string_end]
  set missing [regexp -all -line {not found} $messages]
  check spef/$corner/nets [expr {$missing == 0}] "$missing names of $out/trf_$corner.spef not in the database"

  sta::redirect_string_begin
  report_parasitic_annotation -name $corner -report_unannotated
  set report [sta::redirect_string_end]
  set loaded {}
  set unannotated 0
  foreach line [split $report "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    incr unannotated
    set iterm [$block findITerm $name]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    if {$iterm eq "NULL" || ($net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1)} {
      lappend loaded $name
    }
  }
  check spef/$corner/annotated [expr {[regexp {Found \d+ unannotated} $report] && $loaded eq ""}] \
    "$unannotated drivers without parasitics, [llength $loaded] of them with loads [lrange $loaded 0 4]"
}

if {$failures > 0} {
  puts "handoff check: $failures failed"
  exit 1
}
puts "handoff check: all passed"
