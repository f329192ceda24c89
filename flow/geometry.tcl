# Two stacks of three SRAMs stand near the west and east core edges, and the
# center column between them holds the logic.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

set sram_master [[ord::get_db] findMaster sky130_sram_2kbyte_1rw1r_32x512_8]
set macro_width [expr {[$sram_master getWidth] / double($dbu)}]
set macro_height [expr {[$sram_master getHeight] / double($dbu)}]

# stack columns, on the site grid
set site 0.46
set west_x [expr {$core_x0 + round($::env(TRF_STRIP) / $site) * $site}]
set east_x [expr {$core_x0 + floor(($core_x1 - $::env(TRF_STRIP) - $macro_width - $core_x0) / $site) * $site}]
set center_x0 [expr {$west_x + $macro_width}]
set center_x1 $east_x

# Every macro's top edge sits a fixed offset above a multiple of the grid
# pitch, where its top pins routed cleanly, so the macro pitch is a whole
# number of grid steps and the channels come out a little over nominal.
lassign $::env(TRF_MACRO_GRID) grid_pitch grid_offset
set macro_pitch [expr {ceil(($macro_height + $::env(TRF_CHANNEL)) / $grid_pitch) * $grid_pitch}]
set channel [expr {$macro_pitch - $macro_height}]
set stack_height [expr {2 * $macro_pitch + $macro_height}]

# The stacks stand a strip below the core's top edge. The height left over
# goes to the south strip, which carries the port buses and the port flops.
set highest_top [expr {floor(($core_y1 - $::env(TRF_STRIP) - $grid_offset) / $grid_pitch) * $grid_pitch + $grid_offset}]
set first_top [expr {$highest_top - 2 * $macro_pitch}]
set macro_y {}
foreach level {0 1 2} {
  lappend macro_y [expr {$first_top - $macro_height + $level * $macro_pitch}]
}
set stack_y0 [lindex $macro_y 0]
set stack_y1 $highest_top
set south_strip [expr {$stack_y0 - $core_y0}]
set port_y [expr {$core_y0 + $south_strip / 2}]
