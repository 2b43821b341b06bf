# Top-level pins from the pin order file

source [file join [file dirname [info script]] floorplan.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# partition scan pins, relative to the partition's origin
set scan_pin_x {}
foreach mterm [$slice_master getMTerms] {
  if {[string match scan_* [$mterm getName]]} {
    set box [$mterm getBBox]
    lappend scan_pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
}
set slice_scan_x [expr {([tcl::mathop::+ {*}$scan_pin_x]) / [llength $scan_pin_x]}]

# anchors along each edge
set anchor(centre,north) [expr {$die_width / 2}]
set anchor(centre,south) [expr {$die_width / 2}]
set anchor(centre,west) [expr {$die_height / 2}]
set anchor(centre,east) [expr {$die_height / 2}]
set anchor(west_column,south) [expr {$core_margin + $side_column / 2}]
set anchor(east_column,south) [expr {$die_width - $core_margin - $side_column / 2}]
set anchor(partitions,west) [expr {$slice_y + $slice_height / 2}]
set anchor(partitions,east) $anchor(partitions,west)
for {set k 0} {$k < 4} {incr k} {
  set anchor(slice$k,south) [expr {[slice_x $k] + $slice_scan_x}]
}

# groups
set pin_file [open $::env(TOP_PIN_ORDER)]
while {[gets $pin_file line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  set ports [lassign $line edge layer_name pitch anchor_name offset]

  set names {}
  foreach port $ports {
    if {[regexp {^(.*)\[(\d+):(\d+)\]$} $port -> bus first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend names "$bus\[$bit\]"
      }
    } else {
      lappend names $port
    }
  }

  # snap each pin's centre onto a routing track of its layer
  set layer [$tech findLayer $layer_name]
  set track_grid [$block findTrackGrid $layer]
  if {$edge eq "north" || $edge eq "south"} {
    set track_origin [expr {[lindex [$track_grid getGridPatternX 0] 0] / double($dbu)}]
    set track_pitch [expr {[lindex [$track_grid getGridPatternX 0] 2] / double($dbu)}]
  } else {
    set track_origin [expr {[lindex [$track_grid getGridPatternY 0] 0] / double($dbu)}]
    set track_pitch [expr {[lindex [$track_grid getGridPatternY 0] 2] / double($dbu)}]
  }
  set width [expr {[$layer getWidth] / double($dbu)}]
  set start [expr {$anchor($anchor_name,$edge) + $offset - ([llength $names] - 1) * $pitch / 2}]

  set index 0
  foreach name $names {
    set along [expr {$start + $index * $pitch}]
    set along [expr {$track_origin + round(($along - $track_origin) / $track_pitch) * $track_pitch}]
    switch $edge {
      north {set location [list $along $die_height]; set size [list $width 0.4]}
      south {set location [list $along 0]; set size [list $width 0.4]}
      west {set location [list 0 $along]; set size [list 0.4 $width]}
      east {set location [list $die_width $along]; set size [list 0.4 $width]}
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}
close $pin_file

# every port must be in the file
set unplaced {}
foreach bterm [$block getBTerms] {
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 1 "ports missing from the pin order: $unplaced"
}
