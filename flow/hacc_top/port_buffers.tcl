# Port buffers, each placed at its pin and kept in the fence there. They are
# added after global placement, which would move them away from the pins.

source [file join [file dirname [info script]] fences.tcl]

set block [ord::get_db_block]
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}

buffer_ports

set core [$block getCoreArea]
set buffers {}
foreach inst [$block getInsts] {
  if {[dict exists $existing [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] == 0} {
      continue
    }
    set pin [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - 1)}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - 1)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend buffers $inst
  }
}
adopt_fenced_cells $buffers
