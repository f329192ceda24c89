source flow/geometry.tcl

# no rows in the channels
# A channel carries the macro buses on met1 and met3 only. Rows there bring
# rails whose power via stacks block a third of the channel's met3 tracks,
# and they would hold nothing but tie cells and repair buffers, so the rows
# stop at the channel's ends.
set cut_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_y0 [expr {[$box yMin] / double($dbu)}]
  set row_y1 [expr {[$box yMax] / double($dbu)}]
  set in_channel 0
  foreach level {0 1} {
    set channel_y0 [expr {[lindex $macro_y $level] + $macro_height}]
    set channel_y1 [lindex $macro_y [expr {$level + 1}]]
    if {$row_y0 >= $channel_y0 && $row_y1 <= $channel_y1} {
      set in_channel 1
    }
  }
  if {!$in_channel} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  lassign [$row getOrigin] origin_x origin_y
  set row_end [$box xMax]
  set name [$row getName]
  set orient [$row getOrient]
  set segments {}
  set start $origin_x
  foreach x [list $west_x $east_x] {
    set gap_x0 [expr {round($x * $dbu)}]
    set gap_x1 [expr {round(($x + $macro_width) * $dbu)}]
    lappend segments [list $start [expr {min($gap_x0, $row_end)}]]
    set start [expr {max($start, $origin_x + int(ceil(double($gap_x1 - $origin_x) / $site_width)) * $site_width)}]
  }
  lappend segments [list $start $row_end]
  odb::dbRow_destroy $row
  set index 0
  foreach segment $segments {
    lassign $segment segment_x0 segment_x1
    set sites [expr {($segment_x1 - $segment_x0) / $site_width}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_$index $site $segment_x0 $origin_y $orient HORIZONTAL $sites $site_width
      incr index
    }
  }
  incr cut_rows
}
utl::info FLW 932 "$cut_rows rows cut at the channels"

# Rows are cut around the SRAMs by the halo, which keeps cells clear of
# their pins and rings.
tapcell \
  -distance 14 \
  -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
  -halo_width_x $::env(TRF_MACRO_HALO) \
  -halo_width_y $::env(TRF_MACRO_HALO)
