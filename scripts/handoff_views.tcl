read_db $::env(TRF_HANDOFF_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set met5 [[[ord::get_db] getTech] findLayer met5]
set out $::env(TRF_HANDOFF_OUT)

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

proc rect {x0 y0 x1 y1} {
  return "RECT  [um $x0] [um $y0] [um $x1] [um $y1] ;"
}

# netlists
# The plain netlist leaves out cells without signal pins (taps and fill),
# as the flow's own final netlist does. The netlist with supplies keeps
# every cell.
set physical_only {}
set met5_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] eq $met5} {
            lappend met5_masters $master
          }
        }
      }
    }
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] eq $met5} {
        lappend met5_masters $master
      }
    }
    if {$signal_pins == 0} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $out/trf.v
write_verilog -include_pwr_gnd $out/trf_pwr.v

set instances [llength [$block getInsts]]
set logic_instances 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $physical_only} {
    incr logic_instances
  }
}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
set counts [open $::env(TRF_HANDOFF_WORK)/netlist_counts.txt w]
puts $counts "$instances $logic_instances $signal_ports"
close $counts
puts "netlists: $instances instances, $logic_instances without taps and fill"

# abstract
write_abstract_lef -bloat_occupied_layers $out/trf.lef

# The abstract covers every layer that holds a shape, met5 too, but the
# chip's met5 grid must cross the block. The cover on met5 is replaced by
# the block's own met5 shapes. The strap segments over the SRAMs lie on the
# chip's met5 straps, so they are written as supply pins, and any cell with
# met5 geometry (a probe buffer) is a met5 obstruction.
set strap_text {}
foreach net_name {VPWR VGND} {
  set text ""
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $met5} {
        append text "        [rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]\n"
      }
    }
  }
  dict set strap_text $net_name $text
}

# A probe buffer's met5 pad reaches beyond its outline, so the blockage
# takes in its pins' extent as well.
set blocked ""
set blocked_cells 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $met5_masters [$inst getMaster]] < 0} {
    continue
  }
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  foreach iterm [$inst getITerms] {
    set box [$iterm getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  append blocked "     [rect $x0 $y0 $x1 $y1]\n"
  incr blocked_cells
}

set channel [open $out/trf.lef]
set lef [read $channel]
close $channel

set cover_count [regsub {\n    LAYER met5 ;\n     RECT [^\n]*;\n} $lef "\n" lef]
if {$cover_count != 1} {
  utl::error FLW 950 "trf.lef: expected one met5 cover, found $cover_count"
}
if {$blocked ne ""} {
  set obs_end [string first "\n  END\nEND trf" $lef]
  set lef [string replace $lef $obs_end $obs_end "\n    LAYER met5 ;\n[string trimright $blocked \n]\n"]
}

foreach net_name {VPWR VGND} {
  set pin_end [string first "\n  END $net_name\n" $lef]
  set port_end [string last "\n    END" $lef $pin_end]
  if {$pin_end < 0 || $port_end < 0} {
    utl::error FLW 951 "trf.lef: no port of $net_name"
  }
  set segments [dict get $strap_text $net_name]
  if {$segments eq ""} {
    continue
  }
  set lef [string replace $lef $port_end $port_end "\n      LAYER met5 ;\n[string trimright $segments \n]\n"]
  puts "abstract: $net_name has [regexp -all {RECT} $segments] met5 strap segments as pins"
}
puts "abstract: $blocked_cells cells block met5"

set channel [open $out/trf.lef w]
puts -nonewline $channel $lef
close $channel
