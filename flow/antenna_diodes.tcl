# Antenna repair on the routed database with diodes in free sites
#
# The flow's repair_antennas put diodes against each gate and legalized them,
# which moved 1,308 cells in the column and broke the converged route
# (route-12), and jumpers changed no net (route-13). This repair moves no
# cell: it reads the antenna checker's report, works out for each violating
# gate pin the diffusion area that the layer's ratio table asks for, and puts
# that many diodes in free sites of the rows nearest to the pin. Only the
# nets that get diodes are routed again.
#
# Inputs (environment): TRF_ANTENNA_REPORT, the checker's report to write and
# read; TRF_ANTENNA_MARGIN, the factor on each violated ratio (1.1 leaves 10%);
# TRF_ANTENNA_MAX_DIODES, the most diodes per pin; TRF_ANTENNA_RADIUS, the
# search radius in um around the pin; TRF_ANTENNA_NETS, if set, a file of
# net names, one a line, outside which no net is repaired (an ECO repairs
# only the nets that it changed). The caller routes afterwards.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
if {$diode_master eq "NULL"} {
  utl::error FLW 940 "no diode master sky130_fd_sc_hd__diode_2"
}
set diode_area 0.4347
set diode_width [$diode_master getWidth]
set margin $::env(TRF_ANTENNA_MARGIN)
set max_diodes $::env(TRF_ANTENNA_MAX_DIODES)
set radius [expr {round($::env(TRF_ANTENNA_RADIUS) * $dbu)}]

# ratio tables of the technology, by layer and kind ("side" for metal side
# area, "area" for cut area), read from the technology LEF
proc read_pwl_tables { lef } {
  set tables [dict create]
  set channel [open $lef]
  set layer ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
    } elseif {[regexp {ANTENNADIFF(SIDE)?AREARATIO\s+PWL\s*\((.*)\)\s*;} $line -> side points]} {
      set kind [expr {$side eq "SIDE" ? "side" : "area"}]
      set pwl {}
      foreach {- x y} [regexp -all -inline {\(\s*([0-9.]+)\s+([0-9.]+)\s*\)} $points] {
        lappend pwl $x $y
      }
      dict set tables $layer $kind $pwl
    }
  }
  close $channel
  return $tables
}

# smallest diffusion area whose allowed ratio reaches the ratio, or -1
proc needed_area { pwl ratio } {
  set previous_x 0
  set previous_y 0
  foreach {x y} $pwl {
    if {$y >= $ratio} {
      if {$y == $previous_y} {
        return $x
      }
      return [expr {$previous_x + ($ratio - $previous_y) * ($x - $previous_x) / ($y - $previous_y)}]
    }
    set previous_x $x
    set previous_y $y
  }
  return -1
}

set tech_lef [lindex $::env(TECH_LEF) 0]
set tables [read_pwl_tables $tech_lef]

# the checker's report: for each violated entry, the net, the gate pin, the
# layer, the partial ratio and the kind of the required ratio
set report $::env(TRF_ANTENNA_REPORT)
check_antennas -report_file $report
set needs [dict create]
set channel [open $report]
set net_name ""
set pin_name ""
set layer ""
set ratio 0
set entries 0
set unparsed 0
while {[gets $channel line] >= 0} {
  if {[regexp {^Net:\s+(\S+)} $line -> name]} {
    set net_name $name
  } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> name]} {
    set pin_name $name
  } elseif {[regexp {^\s+Layer:\s+(\S+)} $line -> name]} {
    set layer $name
  } elseif {[regexp {Partial area ratio:\s+([0-9.]+)} $line -> value]} {
    set ratio $value
  } elseif {[regexp {VIOLATED} $line]} {
    incr entries
    if {![regexp {Required ratio:\s+[0-9.]+\s+\((Side area|Gate area)\)} $line -> kind_text]} {
      utl::warn FLW 941 "unparsed violation on $net_name $pin_name $layer: $line"
      incr unparsed
      continue
    }
    set kind [expr {$kind_text eq "Side area" ? "side" : "area"}]
    if {![dict exists $tables $layer $kind]} {
      utl::warn FLW 942 "no $kind ratio table for $layer"
      incr unparsed
      continue
    }
    set area [needed_area [dict get $tables $layer $kind] [expr {$ratio * $margin}]]
    if {$area < 0} {
      set count [expr {$max_diodes + 1}]
    } else {
      set count [expr {max(1, int(ceil($area / $diode_area)))}]
    }
    set key [list $net_name $pin_name]
    if {![dict exists $needs $key] || [dict get $needs $key] < $count} {
      dict set needs $key $count
    }
  }
}
close $channel
if {$unparsed > 0} {
  utl::error FLW 943 "$unparsed of $entries violations in $report could not be read"
}

# free sites: occupied spans of every row, from every placed instance
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [$row getSpacing] $row]
}
set rows [lsort -integer -index 0 $rows]
set row_y {}
foreach row $rows {
  lappend row_y [lindex $row 0]
}
set occupied [dict create]
proc mark { occupied_name y x0 x1 } {
  upvar $occupied_name occupied
  dict lappend occupied $y [list $x0 $x1]
}
set row_height [[[lindex $rows 0 5] getSite] getHeight]
set site_pitch [[[lindex $rows 0 5] getSite] getWidth]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  # tie cells keep one free site on each side (flow/pre_route.tcl's padding)
  set pad [expr {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1" ? $site_pitch : 0}]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    mark occupied $y [expr {[$box xMin] - $pad}] [expr {[$box xMax] + $pad}]
  }
}

# nearest free span of the diode's width to a point, within the radius
proc free_site { px py } {
  global rows occupied diode_width radius
  set best ""
  set best_distance [expr {2 * $radius + 1}]
  foreach row $rows {
    lassign $row y x0 x1 orient site_width
    set dy [expr {abs($y - $py)}]
    if {$dy > $radius || $dy >= $best_distance} {
      continue
    }
    set spans [expr {[dict exists $occupied $y] ? [lsort -integer -index 0 [dict get $occupied $y]] : {}}]
    # candidate positions on the site grid, outward from the pin
    set start [expr {$x0 + (($px - $x0) / $site_width) * $site_width}]
    for {set step 0} {$step * $site_width <= $radius} {incr step} {
      foreach x [list [expr {$start + $step * $site_width}] [expr {$start - $step * $site_width}]] {
        if {$x < $x0 || $x + $diode_width > $x1} {
          continue
        }
        set distance [expr {abs($x - $px) + $dy}]
        if {$distance >= $best_distance} {
          continue
        }
        set clear 1
        foreach span $spans {
          lassign $span s0 s1
          if {$s0 < $x + $diode_width && $s1 > $x} {
            set clear 0
            break
          }
        }
        if {$clear} {
          set best [list $x $y $orient]
          set best_distance $distance
        }
      }
    }
  }
  return $best
}

proc find_named { method name } {
  global block
  foreach candidate [list $name [string map {\\ {}} $name] [string map {/ \\/} $name]] {
    set object [$block $method $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  return NULL
}

# nets that may be repaired: every net, or those of TRF_ANTENNA_NETS
set only_nets ""
if {[info exists ::env(TRF_ANTENNA_NETS)] && $::env(TRF_ANTENNA_NETS) ne ""} {
  set only_nets [dict create]
  set channel [open $::env(TRF_ANTENNA_NETS)]
  foreach name [split [read $channel] \n] {
    if {$name ne ""} {
      dict set only_nets $name 1
    }
  }
  close $channel
}

set placed 0
set pins_done 0
set pins_outside 0
set pins_over 0
set pins_no_room 0
set diode_nets [dict create]
set index 0
dict for {key count} $needs {
  lassign $key net_name pin_name
  if {$only_nets ne "" && ![dict exists $only_nets $net_name]
      && ![dict exists $only_nets [string map {\\ {}} $net_name]]} {
    incr pins_outside
    continue
  }
  if {$count > $max_diodes} {
    utl::info FLW 944 "$pin_name on $net_name needs more than $max_diodes diodes; left as it is"
    incr pins_over
    continue
  }
  # The report escapes brackets in some names and not in others, and not
  # the slash in a tree net's name, so each name is looked up in three forms.
  set net [find_named findNet $net_name]
  set slash [string last / $pin_name]
  set inst [find_named findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]}]
  if {$net eq "NULL" || $iterm eq "NULL"} {
    utl::error FLW 945 "antenna report names $net_name / $pin_name, which the database does not hold"
  }
  lassign [$iterm getAvgXY] ok px py
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set got 0
  for {set k 0} {$k < $count} {incr k} {
    set site [free_site $px $py]
    if {$site eq ""} {
      break
    }
    lassign $site x y orient
    # names go on from the diodes of an earlier round
    while {[$block findInst "ANTENNA_TRF_$index"] ne "NULL"} {
      incr index
    }
    set diode [odb::dbInst_create $block $diode_master "ANTENNA_TRF_$index"]
    incr index
    $diode setOrient $orient
    $diode setLocation $x $y
    $diode setPlacementStatus FIRM
    [$diode findITerm DIODE] connect $net
    mark occupied $y $x [expr {$x + $diode_width}]
    incr got
    incr placed
  }
  if {$got < $count} {
    incr pins_no_room
    utl::info FLW 946 "$pin_name on $net_name: $got of $count diodes found room within the radius"
  }
  if {$got > 0} {
    incr pins_done
    dict set diode_nets $net_name 1
  }
}
global_connect
utl::info FLW 947 "antenna diodes: [dict size $needs] pins in [llength [lsort -unique [lmap key [dict keys $needs] {lindex $key 0}]]] nets violate; $placed diodes on $pins_done pins of [dict size $diode_nets] nets; $pins_over pins need more than $max_diodes; $pins_no_room pins short of room; $pins_outside pins on nets outside TRF_ANTENNA_NETS left as they are"
set ::trf_diode_nets [dict keys $diode_nets]
