# Cells added after the floorplan join the fence that they stand in

proc adopt_fenced_cells {insts} {
  set block [ord::get_db_block]
  set fences {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend fences $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  set adopted 0
  foreach inst $insts {
    if {[$inst getRegion] ne "NULL" || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach {region x0 y0 x1 y1} $fences {
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $region addInst $inst
        incr adopted
        break
      }
    }
  }
  utl::info FLW 11 "$adopted added cells joined their fences"
}
