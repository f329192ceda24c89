source flow/tie_padding.tcl

# ECO room
# The detailed placer takes a partial blockage for a hard one and finds the
# tap cells under it out of rows (DPL-0004), so the blockages leave once
# global placement has kept the density down there.
set block [ord::get_db_block]
set released 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
    incr released
  }
}
utl::info FLW 931 "$released ECO room blockages released after global placement"
