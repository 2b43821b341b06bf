# Before global placement: room around the drain merge's cells

# With the strip tall enough, the last few overflowing gcells lay inside the
# drain merge, where its packing logic sat at the placer's full density. A
# site on each side of its cells spreads it over more tracks.
set drain_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_drain/* [$inst getName]]} {
    lappend drain_cells $inst
  }
}
set_placement_padding -instances $drain_cells -left 1 -right 1
