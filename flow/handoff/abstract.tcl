# Abstract and netlists of a routed level

read_db $::env(HANDOFF_DB)

set level $::env(HANDOFF_LEVEL)
set folder $::env(HANDOFF_FOLDER)

write_abstract_lef -bloat_occupied_layers $folder/$level.lef

source $::env(HANDOFF_PHYSICAL_CELLS)
write_verilog -remove_cells $physical $folder/$level.v
write_verilog $folder/${level}_physical.v

# Pin order
#
# Signal pins by edge, each with its rank along the edge (from the west end
# of the north and south edges and from the south end of the west and east
# edges), its layers and its centre from the outline's lower left corner.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {![llength $boxes]} {
    error "pin [$bterm getName] has no shape"
  }
  set layers [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]]
  set left [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set right [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set bottom [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set top [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  set x [expr {(($left + $right) / 2.0 - [$die xMin]) / $dbu}]
  set y [expr {(($bottom + $top) / 2.0 - [$die yMin]) / $dbu}]
  if {$top == [$die yMax]} {
    set edge north
    set along $x
  } elseif {$bottom == [$die yMin]} {
    set edge south
    set along $x
  } elseif {$left == [$die xMin]} {
    set edge west
    set along $y
  } elseif {$right == [$die xMax]} {
    set edge east
    set along $y
  } else {
    set edge inside
    set along $x
  }
  lappend rows [list [$bterm getName] [string tolower [$bterm getIoType]] $edge $along \
    [join $layers ,] $x $y]
}

set stream [open $folder/${level}_pins.txt w]
puts $stream "# Pin order of $level from its final layout, positions counted from the west"
puts $stream "# or the south end of each edge, centres in um from the lower left corner"
puts $stream [format "%-24s %-9s %-6s %8s %-6s %10s %10s" "# pin" direction edge position layer x y]
foreach edge {north east south west inside} {
  set position 0
  foreach row [lsort -real -index 3 [lsort -dictionary -index 0 $rows]] {
    lassign $row name direction side along layers x y
    if {$side ne $edge} {
      continue
    }
    puts $stream [format "%-24s %-9s %-6s %8d %-6s %10.4f %10.4f" \
      $name $direction $edge [incr position] $layers $x $y]
  }
}
close $stream
