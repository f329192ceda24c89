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

# The west stack serves ingest. t0_bank0 is mirrored so that its port 0 and
# hit_bank0's port 0 face the lower channel.
set west {t0_bank0 MX hit_bank0 R0 t0_bank1 R0}

# The east stack serves the engine. Both r(t) banks face their port 0 toward
# the channels and their left edge toward the center column, and hit_bank1 is
# mirrored so that its read port faces the center column.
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
