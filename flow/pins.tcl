source flow/geometry.tcl

# Place a group of pins in order along one edge, centered on a point of that
# edge and snapped to the routing tracks of the pin layer.
proc place_pin_row {names edge center pitch} {
  set block [ord::get_db_block]
  set die_x1 [expr {[[$block getDieArea] xMax] / double([$block getDbUnitsPerMicron])}]
  set count [llength $names]
  set start [expr {$center - ($count - 1) * $pitch / 2.0}]
  if {$edge eq "south"} {
    set layer met2
    set track_offset 0.23
    set track_pitch 0.46
    set size {0.28 1.0}
  } else {
    set layer met3
    set track_offset 0.34
    set track_pitch 0.68
    set size {1.0 0.3}
  }
  set index 0
  foreach name $names {
    set along [expr {$start + $index * $pitch}]
    set along [expr {round(($along - $track_offset) / $track_pitch) * $track_pitch + $track_offset}]
    switch $edge {
      west { set location [list 0.5 $along] }
      east { set location [list [expr {$die_x1 - 0.5}] $along] }
      south { set location [list $along 0.5] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Both ports sit in the south strip, whose buses run below the stacks to
# the center column, so the channels carry only the macro buses.
set candidate [concat cand_ready cand_valid cand_last [bus cand_data 32]]
place_pin_row $candidate west $port_y 2.72

set link [concat link_ready link_valid link_last [bus link_data 64]]
place_pin_row $link east $port_y 1.36

# Clock, reset and test pins sit on the south edge of the center column,
# with the core clock in the middle and the link clock toward the east.
set south [concat [bus scan_in 6] scan_en scan_mode rst_n clk link_clk link_rst_n [bus scan_out 6]]
set clock_index [lsearch $south clk]
set center [expr {($center_x0 + $center_x1) / 2.0 - ($clock_index - ([llength $south] - 1) / 2.0) * 9.2}]
place_pin_row $south south $center 9.2
