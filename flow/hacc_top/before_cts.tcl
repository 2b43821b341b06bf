# Before the clock tree: soft blockages and fences off

set block [ord::get_db_block]

# The soft blockages only steer global placement away from the channels and
# the side columns.
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}

# The tree builder pulls each new buffer into a fence of its sinks, so the
# trunk of clk ended at the die's west edge with 550 ps of skew. The fences
# are kept here and drawn again once the tree stands (after_cts.tcl).
set ::top_fences {}
foreach region [$block getRegions] {
  set boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
  set members [lmap inst [$region getRegionInsts] {$inst getName}]
  lappend ::top_fences [list [$region getName] $boxes $members]
  foreach inst [$region getRegionInsts] {
    $region removeInst $inst
  }
  odb::dbRegion_destroy $region
}
utl::info FLW 16 "[llength $::top_fences] fences lifted for the clock tree"
