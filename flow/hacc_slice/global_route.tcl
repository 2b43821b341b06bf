# Global routing capacity
#
# The platform holds a quarter of every track back from global routing, which
# left a few gcell edges near the middle of the core one or two tracks over.
# The detailed router finishes this block with room to spare at 15%. At 10%
# it left about 300 faults where the waist crosses the two inner bank
# columns, the only way from the outer banks' pins to the spine.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15

# Bank pin edges
#
# The detailed router would run down the last M5 track over a bank's pin edge
# and drop onto the pins from there, which leaves an M4 line end too close to
# the bank's own M4 obstruction. That strip of M5 is blocked, so the pins are
# reached on M4 from the core side.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m5 [[ord::get_db_tech] findLayer M5]
set strip [expr {int(0.1 * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x [expr {[$box xMax] - $strip}]
  } else {
    set x [$box xMin]
  }
  odb::dbObstruction_create $block $m5 $x [$box yMin] [expr {$x + $strip}] [$box yMax]
}
