read_db $::env(TRF_PINS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
}

# signal pins, grouped by bus
set groups {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bit 0
  regexp {^(\w+)\[(\d+)\]$} $name -> name bit
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] <= [$die xMin]} {
    set edge west
    set position $y
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
    set position $y
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south
    set position $x
  } else {
    set edge north
    set position $x
  }
  set size "[um [$box getDX]] x [um [$box getDY]]"
  dict lappend groups $name [list $bit $position $edge [[$box getTechLayer] getName] \
    [string tolower [$bterm getIoType]] $size]
}

set edge_rank {west 0 south 1 east 2 north 3}
set rows {}
dict for {name bits} $groups {
  set bits [lsort -integer -index 0 $bits]
  lassign [lindex $bits 0] first_bit first_position edge layer direction size
  lassign [lindex $bits end] last_bit last_position
  set axis [expr {$edge in {west east} ? "y" : "x"}]
  if {[llength $bits] == 1} {
    set label $name
    set span "$axis [um $first_position]"
    set pitch ""
  } else {
    set label "$name\[$last_bit:$first_bit\]"
    set span "$axis [um $first_position] to [um $last_position], bit $first_bit first"
    set pitch [um [expr {abs($last_position - $first_position) / ([llength $bits] - 1)}]]
  }
  lappend rows [list [dict get $edge_rank $edge] $first_position $label $direction $edge $layer $span $pitch $size]
}
set table {}
foreach row [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {
  lappend table [lrange $row 2 end]
}

# supply pins
foreach net_name {VPWR VGND} {
  set centers {}
  set layers {}
  set width 0
  foreach bpin [[$block findBTerm $net_name] getBPins] {
    foreach box [$bpin getBoxes] {
      lappend centers [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend layers [[$box getTechLayer] getName]
      set width [$box getDX]
    }
  }
  # The pitch is the most common spacing, since the grid ends with extra
  # straps at the core edge.
  set centers [lsort -integer -unique $centers]
  set spacings {}
  foreach left [lrange $centers 0 end-1] right [lrange $centers 1 end] {
    dict incr spacings [expr {$right - $left}]
  }
  set pitch [lindex [lsort -integer -decreasing -stride 2 -index 1 $spacings] 0]
  lappend table [list $net_name supply straps [join [lsort -unique $layers] ", "] \
    "x [um [lindex $centers 0]] to [um [lindex $centers end]], [llength $centers] straps" \
    [um $pitch] "[um $width] wide"]
}

# table in reStructuredText
set header [list Pins Direction Edge Layer "Position (um)" "Pitch (um)" "Size (um)"]
set widths [lmap column $header {string length $column}]
foreach row $table {
  set index 0
  foreach cell $row {
    lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
    incr index
  }
}
set rule [join [lmap width $widths {string repeat "=" $width}] "  "]
set lines [list $rule]
lappend lines [string trimright [join [lmap cell $header width $widths {format "%-*s" $width $cell}] "  "]] $rule
foreach row $table {
  lappend lines [string trimright [join [lmap cell $row width $widths {format "%-*s" $width $cell}] "  "]]
}
lappend lines $rule

set channel [open $::env(TRF_PINS_TABLE) w]
puts $channel [join $lines "\n"]
close $channel
puts "pin table written to $::env(TRF_PINS_TABLE)"
