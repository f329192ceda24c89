source flow/geometry.tcl

# SRAMs by master and instance name
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq [$sram_master getName]} {
    lappend srams $inst
  }
}
proc find_sram {srams bank} {
  set found {}
  foreach inst $srams {
    if {[string match "*$bank*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "expected one SRAM matching $bank, found [llength $found]"
  }
  return [lindex $found 0]
}
if {[llength $srams] != 6} {
  utl::error FLW 900 "expected six SRAMs, found [llength $srams]"
}
if {$core_y1 - $core_y0 < $stack_height + 2 * $::env(TRF_MACRO_HALO) || $center_x1 <= $center_x0} {
  utl::error FLW 902 "the macro stacks do not fit the core"
}

# The west stack serves ingest. Every macro faces the side pins of the ports
# it uses toward the center column, so the t0 banks are mirrored about the
# vertical axis. hit_bank0 faces its read port (addr1[6:2], csb1, clk1) to the
# column, because engine reads are in the refit recursion, and its write
# port's side pins (addr0[8:2], csb0, web0, clk0) face the west strip at 40 to
# 185 um above the lower channel, which carries the rest of that port.
set west {t0_bank0 R180 hit_bank0 R0 t0_bank1 MY}

# The east stack serves the engine. Both r(t) banks face their port 0 toward
# the channels and their left edge toward the center column, and hit_bank1 is
# mirrored so that its read port faces the center column like hit_bank0's.
set east {rt_bank0 MX hit_bank1 MY rt_bank1 R0}

foreach {stack x} [list $west $west_x $east $east_x] {
  set level 0
  foreach {bank orientation} $stack {
    set inst [find_sram $srams $bank]
    place_macro -macro_name [$inst getName] -location [list $x [lindex $macro_y $level]] \
      -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    incr level
  }
}

# The placer would fill the channels with logic and choke their mouths. Soft
# blockages keep global placement out and leave room for repair buffers.
foreach x [list $west_x $east_x] {
  foreach level {0 1} {
    set bottom [expr {[lindex $macro_y $level] + $macro_height}]
    set top [lindex $macro_y [expr {$level + 1}]]
    create_blockage -region [list $x $bottom [expr {$x + $macro_width}] $top] -soft
  }
}

# Logic spread along the strips beside and above a stack reaches the center
# column only across the macros, which leave no routing on met1 to met4 (run
# cts-1), so those strips stay free for the macros' edge pins. The south
# strip below the stacks joins the center column directly and stays open.
create_blockage -region [list $core_x0 $stack_y0 $west_x $core_y1] -soft
create_blockage -region [list $west_x $stack_y1 $center_x0 $core_y1] -soft
create_blockage -region [list [expr {$east_x + $macro_width}] $stack_y0 $core_x1 $core_y1] -soft
create_blockage -region [list $center_x1 $stack_y1 [expr {$east_x + $macro_width}] $core_y1] -soft

# room for the later revisions
# Partial blockages keep placement density down near the logic that the two
# functional ECOs change, so that their new cells land within about 50 um of
# their fan-in. The ECO stages remove them before they place.
set center_x [expr {($center_x0 + $center_x1) / 2.0}]
set stack_middle [expr {($stack_y0 + $stack_y1) / 2.0}]
set rooms [expr {[info exists ::env(TRF_ECO_ROOM)] ? $::env(TRF_ECO_ROOM) : ""}]
foreach {group dx dy width height} $rooms {
  set x [expr {$center_x + $dx}]
  set y [expr {$group eq "formatter" ? $core_y0 + $dy : $stack_middle + $dy}]
  create_blockage -region [list [expr {$x - $width / 2.0}] [expr {$y - $height / 2.0}] \
    [expr {$x + $width / 2.0}] [expr {$y + $height / 2.0}]] -max_density $::env(TRF_ECO_ROOM_DENSITY)
  utl::info FLW 930 [format "ECO room for %s at %.0f %.0f, %.0f x %.0f um" $group $x $y $width $height]
}
