proc fail {message} {
  puts stderr "clock report failed: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    return ""
  }
  return [string trim $::env($name)]
}

# inputs
foreach name {CLOCK_REPORT_CORNER CLOCK_REPORT_LIBERTY CLOCK_REPORT_ODB CLOCK_REPORT_SDC CLOCK_REPORT_DIR} {
  if {[setting $name] eq ""} {
    fail "$name is not set"
  }
}
set corner [setting CLOCK_REPORT_CORNER]
set liberty_files [setting CLOCK_REPORT_LIBERTY]
set odb_file [setting CLOCK_REPORT_ODB]
set sdc_file [setting CLOCK_REPORT_SDC]
set spef_file [setting CLOCK_REPORT_SPEF]
set rc_file [setting CLOCK_REPORT_RC]
set parasitics_file $spef_file
if {$spef_file eq ""} {
  set parasitics_file $rc_file
}
if {$parasitics_file eq ""} {
  fail "neither CLOCK_REPORT_SPEF nor CLOCK_REPORT_RC is set"
}
foreach file [concat $liberty_files [list $odb_file $sdc_file $parasitics_file]] {
  if {![file isfile $file]} {
    fail "$file is missing"
  }
}

# targets
set skew_limit [setting CLOCK_REPORT_SKEW_LIMIT]
set skew_corner [setting CLOCK_REPORT_SKEW_CORNER]
set skew_clocks [setting CLOCK_REPORT_SKEW_CLOCKS]
set slew_limit [setting CLOCK_REPORT_SLEW_LIMIT]
set slew_corner [setting CLOCK_REPORT_SLEW_CORNER]
set distance_limit [setting CLOCK_REPORT_DISTANCE_LIMIT]
foreach limit [list $skew_limit $slew_limit $distance_limit] {
  if {![string is double -strict $limit]} {
    fail "a target is missing or not a number: skew '$skew_limit', slew '$slew_limit', distance '$distance_limit'"
  }
}

# design and constraints
set start [clock seconds]
foreach file $liberty_files {
  read_liberty $file
}
read_db $odb_file
read_sdc $sdc_file
set clocks [all_clocks]
if {[llength $clocks] == 0} {
  fail "$sdc_file defines no clock"
}
set propagated_here {}
foreach clock $clocks {
  if {![get_property $clock is_propagated]} {
    set_propagated_clock $clock
    lappend propagated_here [get_name $clock]
  }
}

# parasitics
if {$spef_file eq ""} {
  source $rc_file
  estimate_parasitics -placement
  set parasitics "estimated from placement, because no SPEF was given"
  set parasitics_short estimated
} else {
  read_spef $spef_file
  set parasitics $spef_file
  set parasitics_short spef
}

# clock tree walk
# Every clock net is followed from its source through buffers, inverters and
# clock gates. Each sink pin records the innermost gate above it, or ungated.
set clock_nets {}
set branch_of {}
foreach clock $clocks {
  set clock_name [get_name $clock]
  dict set clock_nets $clock_name {}
  set queue {}
  # The network gives no net for a port pin, so a port finds its net by name.
  foreach source [get_property $clock sources] {
    set net [get_nets -quiet -of_objects $source]
    if {$net in {"" NULL}} {
      set net [get_nets -quiet [get_full_name $source]]
    }
    if {$net ni {"" NULL}} {
      lappend queue [list $net [get_full_name $source] ungated]
    }
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net driver branch
    set net_name [get_full_name $net]
    if {[dict exists $clock_nets $clock_name $net_name]} {
      continue
    }
    dict set clock_nets $clock_name $net_name $driver
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set next_branch $branch
      if {[get_property $cell is_clock_gate] && [get_property $pin lib_pin_name] eq "CLK"} {
        set next_branch [get_full_name $cell]
      } elseif {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
        dict set branch_of [get_full_name $pin] $branch
        continue
      }
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set output_net [get_nets -quiet -of_objects $output]
        if {$output_net ni {"" NULL}} {
          lappend queue [list $output_net [get_full_name $output] $next_branch]
        }
      }
    }
  }
}

# annotation of the clock nets
# The annotation report escapes brackets in pin names and the network does
# not, so both sides are compared without backslashes.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set listed 0
set counted 0
foreach line [split $annotation "\n"] {
  set line [string trim $line]
  if {[regexp {^Found ([0-9]+) } $line -> count]} {
    incr counted $count
  } elseif {$line ne ""} {
    dict set unannotated [string map {\\ {}} $line] 1
    incr listed
  }
}
set annotation_failures {}
if {$listed != $counted} {
  lappend annotation_failures "the annotation report lists $listed drivers but counts $counted"
}
foreach clock_name [dict keys $clock_nets] {
  set missing {}
  dict for {net driver} [dict get $clock_nets $clock_name] {
    if {[dict exists $unannotated [string map {\\ {}} $driver]]} {
      lappend missing $net
    }
  }
  dict set missing_nets $clock_name $missing
  if {[dict size [dict get $clock_nets $clock_name]] == 0} {
    lappend annotation_failures "no net of $clock_name was found, so its parasitics are unchecked"
  } elseif {[llength $missing] > 0} {
    lappend annotation_failures "$clock_name has [llength $missing] of [dict size [dict get $clock_nets $clock_name]] nets without parasitics"
  }
}

# arrivals at the clock pins
# The figures are the late arrival of the rising edge at each pin, with the
# derates of the constraints applied to the clock path.
set register_failures {}
foreach clock $clocks {
  set clock_name [get_name $clock]
  set registers {}
  set macros {}
  set no_arrival 0
  set slews {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew]} {
      dict set slews [get_full_name $pin] $slew
    }
    set arrival [get_property $pin arrival_max_rise]
    # a tied SRAM clock pin reads -inf
    if {![string is double -strict $arrival] || $arrival < -1e9} {
      incr no_arrival
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory]} {
      dict set macros [get_full_name $pin] [list $arrival $cell]
    } else {
      dict set registers [get_full_name $cell] [list [get_full_name $pin] $arrival]
    }
  }
  dict set register_arrivals $clock_name $registers
  dict set macro_arrivals $clock_name $macros
  dict set missing_arrivals $clock_name $no_arrival
  dict set pin_slews $clock_name $slews
  if {[dict size $registers] == 0} {
    lappend register_failures "$clock_name reaches no register"
  }
}

proc statistics {values} {
  set values [lsort -real $values]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  set minimum [lindex $values 0]
  set maximum [lindex $values end]
  return [list [llength $values] $minimum [expr {$total / [llength $values]}] $maximum [expr {$maximum - $minimum}]]
}

proc statistics_line {label values} {
  if {[llength $values] == 0} {
    return [format "  %-48s %6d" $label 0]
  }
  lassign [statistics $values] count minimum mean maximum skew
  return [format "  %-48s %6d %7.3f %7.3f %7.3f %7.3f" $label $count $minimum $mean $maximum $skew]
}

# report
set report_dir [setting CLOCK_REPORT_DIR]
file mkdir $report_dir
set report_file [file join $report_dir clock_$corner.rpt]
set report [open $report_file w]
puts $report "Clock insertion delay and skew, $corner corner"
puts $report ""
puts $report "database     $odb_file"
puts $report "constraints  $sdc_file"
if {[llength $propagated_here] > 0} {
  puts $report "             with set_propagated_clock added for [join $propagated_here {, }]"
}
puts $report "parasitics   $parasitics"
puts $report "liberty      [join $liberty_files "\n             "]"
puts $report ""
puts $report "Arrivals are the late arrival of the rising clock edge at each pin in ns,"
puts $report "with the derates of the constraints. Skew is the maximum less the minimum."
puts $report "Slews are the larger of rise and fall at the pin, in ns. The run fails on"
puts $report "a missing input, a clock that reaches no register, a clock net without"
puts $report "parasitics, or a missed target:"
puts $report "  skew of [join $skew_clocks {, }] over registers and SRAM clock pins at the $skew_corner corner, at most $skew_limit ns"
puts $report "  slew at every register and SRAM clock pin at the $slew_corner corner, at most $slew_limit ns"
puts $report "  distance from each SRAM clock pin to the driver of its net, at most $distance_limit um"

set summary_rows {}
set target_failures {}
foreach clock $clocks {
  set clock_name [get_name $clock]
  set registers [dict get $register_arrivals $clock_name]
  set macros [dict get $macro_arrivals $clock_name]
  set register_values {}
  dict for {cell_name entry} $registers {
    lappend register_values [lindex $entry 1]
  }
  set macro_values {}
  dict for {pin_name entry} $macros {
    lappend macro_values [lindex $entry 0]
  }
  set all_values [concat $register_values $macro_values]

  puts $report ""
  puts $report "clock $clock_name"
  puts $report [format "  %-48s %6s %7s %7s %7s %7s" "" pins min mean max skew]
  puts $report [statistics_line registers $register_values]
  puts $report [statistics_line "SRAM clock pins" $macro_values]
  puts $report [statistics_line "registers and SRAM clock pins" $all_values]
  set no_arrival [dict get $missing_arrivals $clock_name]
  if {$no_arrival > 0} {
    puts $report "  $no_arrival clock pins have no arrival and are left out"
  }
  set net_count [dict size [dict get $clock_nets $clock_name]]
  set missing [dict get $missing_nets $clock_name]
  if {[llength $missing] == 0} {
    puts $report "  $net_count clock nets, all with parasitics"
  } else {
    puts $report "  $net_count clock nets, [llength $missing] without parasitics: [join [lrange $missing 0 9] { }]"
  }

  # registers by clock gate
  set branches {}
  dict for {cell_name entry} $registers {
    lassign $entry pin_name arrival
    set branch "not traced"
    if {[dict exists $branch_of $pin_name]} {
      set branch [dict get $branch_of $pin_name]
    }
    dict lappend branches $branch $arrival
  }
  set worst_gate_skew ""
  puts $report ""
  puts $report [format "  %-45s %9s %7s %7s %7s %7s" "clock gate" registers min mean max skew]
  foreach branch [lsort -dictionary [dict keys $branches]] {
    set values [dict get $branches $branch]
    puts $report [statistics_line $branch $values]
    set skew [lindex [statistics $values] 4]
    if {$branch ni {ungated "not traced"} && ($worst_gate_skew eq "" || $skew > $worst_gate_skew)} {
      set worst_gate_skew $skew
    }
  }

  # SRAM clock pins against their registers
  # The SRAM ports are numbered, so clock pin clkN serves the pins whose names
  # end in N. The difference is the SRAM arrival less the register arrival,
  # and the worst is the largest in magnitude.
  set worst_difference ""
  if {[dict size $macros] > 0} {
    puts $report ""
    puts $report "  SRAM clock pins against the registers that launch their inputs and capture their outputs"
    puts $report [format "  %-22s %7s %7s %7s  %-44s %7s %7s  %s" "" arrival launch worst "launch register" capture worst "capture register"]
  }
  foreach pin_name [lsort -dictionary [dict keys $macros]] {
    lassign [dict get $macros $pin_name] arrival cell
    regexp {([0-9]+)$} $pin_name -> port
    set port_pattern [format {^[a-z_]+%s(\[[0-9]+\])?$} $port]
    set inputs {}
    set outputs {}
    foreach pin [get_pins -of_objects $cell] {
      if {[get_full_name $pin] eq $pin_name || ![regexp $port_pattern [get_property $pin lib_pin_name]]} {
        continue
      }
      switch [get_property $pin direction] {
        input { lappend inputs $pin }
        output { lappend outputs $pin }
      }
    }
    set line [format "  %-22s %7.3f" $pin_name $arrival]
    foreach {direction pins} [list launch $inputs capture $outputs] {
      set cells {}
      if {[llength $pins] > 0 && $direction eq "launch"} {
        set cells [get_fanin -to $pins -flat -startpoints_only -only_cells]
      } elseif {[llength $pins] > 0} {
        set cells [get_fanout -from $pins -flat -endpoints_only -only_cells]
      }
      set count 0
      set worst ""
      set worst_register -
      foreach other_cell $cells {
        set other [get_full_name $other_cell]
        if {![dict exists $registers $other]} {
          continue
        }
        incr count
        set difference [expr {$arrival - [lindex [dict get $registers $other] 1]}]
        if {$worst eq "" || abs($difference) > abs($worst)} {
          set worst $difference
          set worst_register $other
        }
      }
      if {$worst eq ""} {
        append line [format " %7d %7s  %-44s" 0 - -]
      } else {
        append line [format " %7d %+7.3f  %-44s" $count $worst $worst_register]
        if {$worst_difference eq "" || abs($worst) > abs($worst_difference)} {
          set worst_difference $worst
        }
      }
    }
    puts $report [string trimright $line]
  }

  # clock pin slew
  set slews [dict get $pin_slews $clock_name]
  set worst_slew ""
  set worst_slew_pin -
  set slew_over 0
  dict for {pin_name slew} $slews {
    if {$worst_slew eq "" || $slew > $worst_slew} {
      set worst_slew $slew
      set worst_slew_pin $pin_name
    }
    if {$slew > $slew_limit} {
      incr slew_over
    }
  }
  puts $report ""
  if {$worst_slew eq ""} {
    puts $report "  clock pin slew: no pin has a slew"
    lappend target_failures "$clock_name has no clock pin slew at the $corner corner"
  } else {
    puts $report [format "  clock pin slew: worst %.3f ns at %s, %d of %d pins above %s ns" \
      $worst_slew $worst_slew_pin $slew_over [dict size $slews] $slew_limit]
    if {$corner eq $slew_corner && $slew_over > 0} {
      lappend target_failures [format "%s clock pin slew %.3f ns at %s, %d pins above %s ns" \
        $clock_name $worst_slew $worst_slew_pin $slew_over $slew_limit]
    }
  }

  # SRAM clock pins against their drivers
  if {[dict size $macros] > 0} {
    puts $report ""
    puts $report [format "  %-28s %-44s %9s" "SRAM clock pin" driver "distance"]
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach pin_name [lsort -dictionary [dict keys $macros]] {
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} {
      lappend target_failures "$pin_name is not in the database"
      continue
    }
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      puts $report [format "  %-28s %-44s %9s" $pin_name "driven by a port" -]
      lappend target_failures "$pin_name is driven by a port, not by the tree"
      continue
    }
    set pin_box [$iterm getBBox]
    set driver_box [$driver getBBox]
    set distance [expr {(abs(([$pin_box xMin] + [$pin_box xMax]) - ([$driver_box xMin] + [$driver_box xMax])) \
      + abs(([$pin_box yMin] + [$pin_box yMax]) - ([$driver_box yMin] + [$driver_box yMax]))) / 2.0 / $dbu}]
    set driver_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    puts $report [format "  %-28s %-44s %6.1f um" $pin_name $driver_name $distance]
    if {$distance > $distance_limit} {
      lappend target_failures [format "%s is %.1f um from its driver %s" $pin_name $distance $driver_name]
    }
  }

  # skew target
  if {$corner eq $skew_corner && $clock_name in $skew_clocks && [llength $all_values] > 0} {
    set skew [lindex [statistics $all_values] 4]
    if {$skew > $skew_limit} {
      lappend target_failures [format "%s skew %.3f ns over registers and SRAM clock pins, above %s ns" \
        $clock_name $skew $skew_limit]
    }
  }

  # summary row
  set row [format "%-7s %-9s %-10s" $corner $clock_name $parasitics_short]
  if {[llength $register_values] == 0} {
    append row [format " %9d  %-23s %6s" 0 - -]
  } else {
    lassign [statistics $register_values] count minimum mean maximum skew
    append row [format " %9d  %-23s %6.3f" $count [format %.3f/%.3f/%.3f $minimum $mean $maximum] $skew]
  }
  if {[llength $macro_values] == 0} {
    append row [format " %9d  %-23s %15s" 0 - -]
  } else {
    lassign [statistics $macro_values] count minimum mean maximum
    append row [format " %9d  %-23s %15.3f" $count [format %.3f/%.3f/%.3f $minimum $mean $maximum] \
      [lindex [statistics $all_values] 4]]
  }
  if {$worst_gate_skew eq ""} {
    append row [format " %15s" -]
  } else {
    append row [format " %15.3f" $worst_gate_skew]
  }
  if {$worst_difference eq ""} {
    append row [format " %19s" -]
  } else {
    append row [format " %+19.3f" $worst_difference]
  }
  if {$worst_slew eq ""} {
    append row [format " %15s" -]
  } else {
    append row [format " %15.3f" $worst_slew]
  }
  lappend summary_rows $row
}

set failures [concat $register_failures $annotation_failures $target_failures]
puts $report ""
foreach failure $failures {
  puts $report "FAIL $failure"
}
if {[llength $failures] == 0} {
  puts $report "PASS, every clock reaches registers, every clock net has parasitics and the targets are met"
}
puts $report "runtime [expr {[clock seconds] - $start}] s"
close $report

# summary table
set summary [open [file join $report_dir clock_$corner.summary] w]
puts $summary [format "%-7s %-9s %-10s %9s  %-23s %6s %9s  %-23s %15s %15s %19s %15s" corner clock parasitics \
  registers "insertion min/mean/max" skew "SRAM pins" "insertion min/mean/max" "skew with SRAMs" \
  "worst gate skew" "worst SRAM-register" "worst pin slew"]
puts $summary [join $summary_rows "\n"]
close $summary
puts "report written to $report_file"
if {[llength $failures] > 0} {
  fail [join $failures ", "]
}
