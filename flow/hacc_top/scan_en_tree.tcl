# scan_en distribution tree

source [file join [file dirname [info script]] fences.tcl]

# scan_en is untimed in every mode and static within each, so the repair
# only saw one net of about 5,700 loads and rebuilt it from small buffers
# for slew and load. We build its tree here instead and keep the repair off
# it. A leaf buffer drives each group of up to 64 nearby loads within one
# fence, and each partition pin has its own. Each fence's leaves are joined
# into one branch by buffers of up to eight, and the branches are joined in
# pairs up to the port buffer, so that no net of the tree spans more than
# the half of the die that it serves. Two trunk buffers that each drove
# half of the branches reached 321 ps of slew at their inputs.
set block [ord::get_db_block]
set leaf_limit 64
set leaf_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set branch_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set ::tree_cells {}
set ::tree_nets {}

proc tree_buffer {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  lappend ::tree_cells $inst
  set net [odb::dbNet_create [ord::get_db_block] "${name}_net"]
  [$inst findITerm Y] connect $net
  lappend ::tree_nets $net
  return $inst
}

proc load_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc centre {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    lassign $point x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {round($sum_x / [llength $points])}] [expr {round($sum_y / [llength $points])}]]
}

# the point of a group nearest its centre, which lies inside the group's fence
proc snap {points} {
  lassign [centre $points] centre_x centre_y
  set best ""
  foreach point $points {
    lassign $point x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $point
    }
  }
  return $nearest
}

# groups of at most limit loads, halved across their longer side
proc split_loads {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [lindex $load 1] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index [list 1 $axis] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_loads [lrange $sorted $half end] $limit]]
}

# root: a buffer at the port, in place of any that placement put there
set port_net [[$block findBTerm scan_en] getNet]
set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set core [$block getCoreArea]
set pin_x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - 1)}]
set pin_y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - 1)}]

# loads by fence, and each partition's pin apart, behind any buffers that
# timing-driven placement put on the net, which are removed
set groups [dict create]
set nets [list $port_net]
set removed 0
set buffers_behind {}
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set key [$inst getName]
    } elseif {[string match BUF* [$master getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
      lappend buffers_behind $inst
      continue
    } elseif {[string match INV* [$master getName]]} {
      utl::error FLW 22 "scan_en reaches an inverter, [$inst getName]"
    } elseif {[$inst getRegion] ne "NULL"} {
      set key [[$inst getRegion] getName]
    } else {
      set key unfenced
    }
    dict lappend groups $key [list $iterm [load_xy $iterm]]
  }
}
foreach key [dict keys $groups] {
  foreach load [dict get $groups $key] {
    [lindex $load 0] disconnect
  }
}
foreach inst $buffers_behind {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr removed
}

# buffer driving a group, at the member nearest the group's centre, which
# lies inside the group's fence, or else at the centre itself, which halves
# the longest wire between two far nodes
set ::tree_count 0
proc drive_group {master items place} {
  set points {}
  foreach item $items {
    lappend points [lrange $item 0 1]
  }
  lassign [$place $points] x y
  set buffer [tree_buffer $master "scan_en_node_[incr ::tree_count]" $x $y]
  set net [[$buffer findITerm Y] getNet]
  foreach item $items {
    [[lindex $item 2] findITerm A] connect $net
  }
  return [list $x $y $buffer]
}

# subtree over buffers (x y inst): groups of up to fanout near each
# other, joined in pairs above, so that no net spans more than its half
proc build_tree {items fanout master} {
  if {[llength $items] <= $fanout} {
    return [drive_group $master $items [expr {$fanout == 2 ? "centre" : "snap"}]]
  }
  set halves {}
  foreach half [split_loads [lmap item $items {list [lindex $item 2] [lrange $item 0 1]}] \
      [expr {([llength $items] + 1) / 2}]] {
    lappend halves [lmap load $half {list {*}[lindex $load 1] [lindex $load 0]}]
  }
  set nodes {}
  foreach half $halves {
    lappend nodes [build_tree $half $fanout $master]
  }
  return [drive_group $master $nodes centre]
}

# leaves, and a branch for each fence and each partition pin
set leaves 0
set branches {}
foreach key [lsort [dict keys $groups]] {
  set loads [dict get $groups $key]
  set leaf_points {}
  foreach group [split_loads $loads $leaf_limit] {
    set points {}
    foreach load $group {
      lappend points [lindex $load 1]
    }
    lassign [snap $points] x y
    set leaf [tree_buffer $leaf_master "scan_en_leaf_[incr leaves]" $x $y]
    set net [[$leaf findITerm Y] getNet]
    foreach load $group {
      [lindex $load 0] connect $net
    }
    lappend leaf_points [list $x $y $leaf]
  }
  if {[llength $leaf_points] == 1} {
    lappend branches [lindex $leaf_points 0]
  } else {
    lappend branches [build_tree $leaf_points 8 $branch_master]
  }
}

# branches joined in pairs up to the root
set top [build_tree $branches 2 $trunk_master]
set root [tree_buffer $trunk_master scan_en_node_0 $pin_x $pin_y]
[$root findITerm A] connect $port_net
[[lindex $top 2] findITerm A] connect [[$root findITerm Y] getNet]

# kept out of the repair
foreach inst $::tree_cells {
  $inst setDoNotTouch 1
}
foreach net $::tree_nets {
  $net setDoNotTouch 1
}
adopt_fenced_cells $::tree_cells
utl::info FLW 21 "scan_en tree: $leaves leaves, [llength $branches] branches, [llength $::tree_cells] buffers, $removed placement buffers removed"
