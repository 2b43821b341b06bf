# Functional ECO on the routed top
#
# The cones that eco_cones.tcl found changed are built again from the new
# netlist: new registers as scan flops, cone cells with new names, the old
# cones swept where nothing reads them any more. Fill comes out of the
# merge fence, the new cells are legalized into its free sites with every
# other cell locked, and only the nets whose pins changed are routed again.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] netlist.tcl]
source [file join [file dirname [info script]] .. hacc_top hold_repair.tcl]
read_db $::env(ECO_START)
source $::env(ECO_CONES)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]

# the release's own wires, for the clock arrivals that new flops are
# matched to
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_start.spef
foreach corner [sta::corners] {
  read_spef -corner [$corner name] $::env(RESULTS_DIR)/eco_start.spef
}
global_route -start_incremental

set fence [$block findRegion $::env(ECO_FENCE)]
set fence_box [lindex [$fence getBoundaries] 0]
set fence_x [expr {([$fence_box xMin] + [$fence_box xMax]) / 2}]
set fence_y [expr {([$fence_box yMin] + [$fence_box yMax]) / 2}]

set report [open $::env(ECO_REPORT) w]
proc note {line} {
  puts $::report $line
  utl::info FLW 70 $line
}

# Pins join and leave nets built on purpose too, which are kept from the
# repair by dont-touch; they stay kept.
proc join_net {term net} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $term connect $net
  $net setDoNotTouch $kept
}

proc leave_net {term} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    return
  }
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $term disconnect
  $net setDoNotTouch $kept
}

set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && $net ne ""} {
    dict set ::touched [$net getName] 1
  }
}

# registers of the release by the name that the RTL gives them
set registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
    dict set registers [register_name [$inst getName]] $inst
  }
}

# A register whose logic changed can come out of synthesis under another
# name (cand_end_q$_SDFF_PP0_ became cand_end_q$_SDFFE_PP0P_), and the
# equivalence check pairs registers by name, so the layout's register takes
# the new netlist's name.
set renamed {}
foreach entry $eco_register_names {
  lassign $entry name full_name
  if {[dict exists $registers $name]} {
    set inst [dict get $registers $name]
    if {[$inst getName] ne $full_name} {
      lappend renamed [list [$inst getName] $full_name]
      $inst rename $full_name
    }
  }
}
note "registers renamed to the new netlist's names: [llength $renamed]"
set new_names [dict create]
foreach pair $renamed {
  dict set new_names {*}$pair
}

# New registers, as scan flops of the same drive and threshold
set new_registers {}
set clock_sources [dict create]
set net_map [dict create]
foreach entry $eco_registers {
  lassign $entry name full_name master clock pins
  if {[dict exists $registers $name]} {
    utl::error FLW 71 "register $name of the new netlist is already in the layout"
  }
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
    utl::error FLW 72 "no scan flop for $name ($master)"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $full_name]
  dict set registers $name $inst
  dict set clock_sources $name $clock
  lappend new_registers $inst
  foreach {pin net_name} $pins {
    if {$pin eq "QN"} {
      set net [odb::dbNet_create $block "eco_[string map {/ _ \[ _ \] _} $name]_qn"]
      join_net [$inst findITerm QN] $net
      dict set net_map $net_name $net
    }
  }
}
note "new registers: [llength $new_registers]"

# Leaves: the cones start at registers, ports and block pins of the
# release. A buffered signal is taken from the copy nearest the fence.
proc nearest_copy {net} {
  set best $net
  set best_distance ""
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    set driver [driver_of $current]
    if {$driver ne ""} {
      lassign [$driver getAvgXY] found x y
      set distance [expr {abs($x - $::fence_x) + abs($y - $::fence_y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $current
        set best_distance $distance
      }
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $best
}

foreach entry $eco_leaves {
  lassign $entry net_name kind where pin
  if {[dict exists $net_map $net_name]} {
    continue
  }
  switch $kind {
    register {
      if {![dict exists $registers $where]} {
        utl::error FLW 73 "leaf register $where is not in the layout"
      }
      set iterm [[dict get $registers $where] findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco_[string map {/ _ \[ _ \] _} $where]_[string tolower $pin]"]
        join_net $iterm $net
      }
    }
    block - gate {
      set inst [$block findInst $where]
      if {$inst eq "NULL"} {
        utl::error FLW 74 "leaf cell $where is not in the layout"
      }
      set net [nearest_copy [[$inst findITerm $pin] getNet]]
    }
    port {
      set net [nearest_copy [[$block findBTerm $where] getNet]]
    }
    existing {
      set net [$block findNet $where]
      if {$net eq "NULL"} {
        utl::error FLW 80 "net $where of the release's netlist is not in the layout"
      }
      set net [nearest_copy $net]
    }
  }
  touch $net
  dict set net_map $net_name $net
}

# Cone cells, with new names
set added {}
set count 0
foreach entry $eco_cells {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] "eco_cell_[incr count]"]
  lappend added $inst
  foreach {pin net_name} $pins {
    if {![dict exists $net_map $net_name]} {
      dict set net_map $net_name [odb::dbNet_create $block "eco_net_[dict size $net_map]"]
    }
    join_net [$inst findITerm $pin] [dict get $net_map $net_name]
    touch [dict get $net_map $net_name]
  }
}
note "cone cells added: [llength $added]"

# Changed endpoints take their new cones; the old ones are swept
set old_nets {}
foreach entry $eco_endpoints {
  lassign $entry key net_name
  if {![dict exists $net_map $net_name]} {
    utl::error FLW 75 "no net for $key"
  }
  set net [dict get $net_map $net_name]
  if {[regexp {^R:(.*)/([^/]+)$} $key -> name pin]} {
    set term [[dict get $registers $name] findITerm $pin]
  } elseif {[regexp {^[GM]:(.*)/([^/]+)$} $key -> name pin]} {
    set term [[$block findInst $name] findITerm $pin]
  } else {
    utl::error FLW 76 "endpoint $key is not a register, gate or block pin"
  }
  set old [$term getNet]
  if {$old ne "NULL"} {
    leave_net $term
    lappend old_nets $old
    touch $old
  }
  join_net $term $net
  touch $net
}
if {[llength $eco_removed_endpoints]} {
  utl::error FLW 77 "endpoints gone in the new netlist: $eco_removed_endpoints"
}

set swept {}
while {[llength $old_nets]} {
  set old_nets [lassign $old_nets net]
  if {[$net isSpecial] || [llength [$net getBTerms]]} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  set driver [driver_of $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]
        || [llength [lsearch -all -inline -not [lmap i [$inst getITerms] {expr {[$i isOutputSignal] && [$i getNet] ne "NULL" && [$i getNet] ne $net}}] 0]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend old_nets [$iterm getNet]
        touch [$iterm getNet]
      }
    }
    lappend swept [$inst getName]
    odb::dbInst_destroy $inst
  }
  dict unset ::touched [$net getName]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  odb::dbNet_destroy $net
}
note "gates swept: [llength $swept]"

# The routed top is filled, so fill comes out around the new cells before
# each legalization, within the fence.
set removed_fill {}
proc clear_fill {cells} {
  set margin [expr {round($::env(ECO_FILL_MARGIN) * $::dbu)}]
  set boxes {}
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    lappend boxes [list [expr {$x - $margin}] [expr {$y - $margin}] \
      [expr {$x + [$master getWidth] + $margin}] [expr {$y + [$master getHeight] + $margin}]]
  }
  set removed 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER" && ![string match FILLER_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] <= [$::fence_box xMin] || [$box xMin] >= [$::fence_box xMax]
        || [$box yMax] <= [$::fence_box yMin] || [$box yMin] >= [$::fence_box yMax]} {
      continue
    }
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        lappend ::removed_fill [$inst getName]
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  return $removed
}

set new_cells [concat $new_registers $added]
foreach inst $new_cells {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [$cell getPlacementStatus] in {PLACED LOCKED FIRM}} {
        lassign [$cell getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  set x [expr {[llength $xs] ? [tcl::mathop::+ {*}$xs] / [llength $xs] : $fence_x}]
  set y [expr {[llength $ys] ? [tcl::mathop::+ {*}$ys] / [llength $ys] : $fence_y}]
  set x [expr {min(max($x, [$fence_box xMin]), [$fence_box xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$fence_box yMin]), [$fence_box yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $fence addInst $inst
}

# Each new cell moves to the mean of the cells it connects to, new ones
# where they stand, a few times over, so that the cones gather between
# their leaves before they are legalized.
set position [dict create]
foreach inst $new_cells {
  dict set position [$inst getName] [$inst getLocation]
}
# Thirty rounds: each cell moves to the mean of the cells it connects to,
# new ones where they stand, and of its anchor, counted three times, if it
# has one.
proc gather {cells anchors} {
  for {set round 0} {$round < 30} {incr round} {
    foreach inst $cells {
      set xs {}
      set ys {}
      if {[dict exists $anchors [$inst getName]]} {
        lassign [dict get $anchors [$inst getName]] ax ay
        set xs [lrepeat 3 $ax]
        set ys [lrepeat 3 $ay]
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} {
          continue
        }
        foreach other [$net getITerms] {
          set cell [$other getInst]
          if {$cell eq $inst} {
            continue
          }
          if {[dict exists $::position [$cell getName]]} {
            lassign [dict get $::position [$cell getName]] x y
          } else {
            lassign [$cell getLocation] x y
          }
          lappend xs $x
          lappend ys $y
        }
      }
      if {[llength $xs]} {
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set x [expr {min(max($x, [$::fence_box xMin]), [$::fence_box xMax] - [[$inst getMaster] getWidth])}]
        set y [expr {min(max($y, [$::fence_box yMin]), [$::fence_box yMax] - [[$inst getMaster] getHeight])}]
        dict set ::position [$inst getName] [list $x $y]
      }
    }
  }
}
gather $new_cells [dict create]

# Clock: each new flop hangs on a leaf net of its clock's tree, with no new
# gate, so it is clocked with its neighbours of that phase.
proc tree_leaves {source} {
  set pin [lindex [split $source /] end]
  set name [join [lrange [split $source /] 0 end-1] /]
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 78 "clock source $source is not in the layout"
  }
  set pending [list [[$inst findITerm $pin] getNet]]
  foreach copy [$::block getInsts] {
    if {[string match "clone_*_[string map {/ _} $name]" [$copy getName]]} {
      lappend pending [[$copy findITerm $pin] getNet]
    }
  }
  set leaves {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[regexp {^(BUF|INV|CLKBUF)} $master]} {
        lappend pending [[$load findITerm Y] getNet]
      } elseif {[[$load getMaster] isSequential] && ![string match ICG* $master]} {
        incr registers
      }
    }
    if {$registers > 0 && [driver_of $net] ne ""} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Each new flop takes a leaf net of its clock's tree whose arrival comes
# closest to the mean arrival at the registers that launch into it, among
# the leaves with room within reach, with a small cost for distance. The
# nearest leaf alone came up to 63 ps early at SS against the drain's
# registers, which the take path lacked, and one leaf that took 16 far
# flops slowed to 260 ps of slew at their clock pins. The arrivals are
# those of the functional clock alone: with the test clock through the
# clock mux, the arrival at a register read 1,099 ps for 444 ps.
proc launch_registers {inst} {
  set registers {}
  set pending [list [[$inst findITerm D] getNet]]
  set seen [dict create]
  while {[llength $pending] && [dict size $seen] < 400} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [driver_of $net]
    if {$driver eq ""} {
      continue
    }
    set cell [$driver getInst]
    set master [$cell getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      if {$cell ne $inst && [[$cell findITerm CLK] getNet] ne "NULL"} {
        lappend registers $cell
      }
      continue
    }
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pending [$iterm getNet]
      }
    }
  }
  return $registers
}

proc clock_arrival {iterm} {
  set arrival [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
  if {$arrival eq "" || $arrival > 1e9} {
    return ""
  }
  return $arrival
}

foreach clock [all_clocks] {
  if {[get_name $clock] ne $::env(ECO_CLOCK)} {
    delete_clock $clock
  }
}
set leaves_of [dict create]
set chosen_leaf [dict create]
set leaf_arrival [dict create]
set clock_added [dict create]
set fed_by_new [dict create]
foreach inst $new_registers {
  set count 0
  foreach register [launch_registers $inst] {
    if {[lsearch -exact $new_registers $register] >= 0} {
      incr count
    }
  }
  dict set fed_by_new [$inst getName] $count
}
set ordered [lsort -command {apply {{a b} {
  expr {[dict get $::fed_by_new [$a getName]] - [dict get $::fed_by_new [$b getName]]}
}}} $new_registers]
foreach inst $ordered {
  set source [dict get $clock_sources [register_name [$inst getName]]]
  if {![dict exists $leaves_of $source]} {
    set leaves [tree_leaves $source]
    if {[llength $leaves] == 0} {
      utl::error FLW 79 "no leaf nets under $source"
    }
    dict set leaves_of $source $leaves
    foreach net $leaves {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
          set arrival [clock_arrival $iterm]
          if {$arrival ne ""} {
            dict set leaf_arrival [$net getName] $arrival
            break
          }
        }
      }
    }
  }
  set launches {}
  foreach register [launch_registers $inst] {
    set arrival [clock_arrival [$register findITerm CLK]]
    if {$arrival ne ""} {
      lappend launches $arrival
    }
  }
  set target [expr {[llength $launches] ? [tcl::mathop::+ {*}$launches] / [llength $launches] : ""}]
  lassign [dict get $position [$inst getName]] x y
  set best ""
  set best_cost ""
  foreach net [dict get $leaves_of $source] {
    set name [$net getName]
    if {![dict exists $leaf_arrival $name] || ([dict exists $clock_added $name]
        && [dict get $clock_added $name] >= $::env(ECO_CLOCK_LEAF_LOADS))} {
      continue
    }
    lassign [[driver_of $net] getAvgXY] found bx by
    set distance [expr {double(abs($bx - $x) + abs($by - $y)) / $dbu}]
    if {$distance > $::env(ECO_CLOCK_REACH)} {
      continue
    }
    set skew [expr {$target eq "" ? 0.0 : abs([dict get $leaf_arrival $name] - $target)}]
    set cost [expr {$skew + $::env(ECO_CLOCK_PS_PER_UM) * $distance}]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 81 "no clock leaf with room within $::env(ECO_CLOCK_REACH) um of [$inst getName]"
  }
  dict set chosen_leaf [$inst getName] $best
  dict incr clock_added [$best getName]
  note [format "clock: %s on %s, %.1f um from its buffer, arrival %.1f ps against a launch mean of %s ps" \
    [$inst getName] [$best getName] $best_distance [dict get $leaf_arrival [$best getName]] \
    [expr {$target eq "" ? "-" : [format %.1f $target]}]]
}
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]


# The flops then move toward their leaf's buffer as well, three times the
# pull of a data pin, so that the clock wire stays short: flops 60 to 75 um
# from their leaf saw 78 ps of clock slew at TT against sign-off's 60 ps.
set anchors [dict create]
foreach inst $new_registers {
  lassign [[driver_of [dict get $chosen_leaf [$inst getName]]] getAvgXY] found lx ly
  dict set anchors [$inst getName] [list $lx $ly]
}
gather $new_registers $anchors

foreach inst $new_cells {
  $inst setLocation {*}[dict get $position [$inst getName]]
}
note "fill cells removed around the new cells: [clear_fill $new_cells]"

# legalizing with every other cell locked
proc legalize {cells} {
  set moving [dict create]
  foreach inst $cells {
    dict set moving [$inst getName] 1
  }
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize $new_cells

# clock pins to the chosen leaves
foreach inst $new_registers {
  set best [dict get $chosen_leaf [$inst getName]]
  join_net [$inst findITerm CLK] $best
  touch $best
}

set retimed_flops [dict create]
dict for {name count} $clock_added {
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isInputSignal]} {
      dict set retimed_flops [[$iterm getInst] getName] 1
    }
  }
}

# scan_en: the nearest leaf of its tree
set scan_leaves {}
foreach inst [$block getInsts] {
  if {[string match scan_en_leaf_* [$inst getName]]} {
    lappend scan_leaves $inst
  }
}
set loaded_leaves [dict create]
foreach inst $new_registers {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance ""
  foreach leaf $scan_leaves {
    set used [llength [lsearch -all -inline -not [lmap i [[[$leaf findITerm Y] getNet] getITerms] {$i isInputSignal}] 0]]
    if {$used >= $::env(ECO_SCAN_LEAF_LOADS)} {
      continue
    }
    lassign [$leaf getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set net [[$best findITerm Y] getNet]
  join_net [$inst findITerm SE] $net
  touch $net
  dict incr loaded_leaves [$best getName]
}
dict for {name added_loads} $loaded_leaves {
  set leaf [$block findInst $name]
  set loads [llength [lsearch -all -inline -not [lmap i [[[$leaf findITerm Y] getNet] getITerms] {$i isInputSignal}] 0]]
  note "scan_en: $name drives $loads loads, $added_loads of them new"
}

# Scan chains: each new flop goes into the shortest chain, after the
# member nearest to it, so that the chains stay within one of each other.
set chains {}
set file [open $::env(ECO_CHAINS)]
set header {}
while {[gets $file line] >= 0} {
  if {[string match #* $line]} {
    lappend header $line
  } elseif {[regexp {^chain (\d+) (\S+) (\S+) (\d+)$} $line -> k in out length]} {
    lappend chains [list $k $in $out {}]
  } elseif {[string trim $line] ne ""} {
    set member [string trim $line]
    if {[dict exists $new_names $member]} {
      set member [dict get $new_names $member]
    }
    set chain [lindex $chains end]
    lset chain 3 [concat [lindex $chain 3] [list $member]]
    lset chains end $chain
  }
}
close $file
foreach inst [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $new_registers] {
  set shortest ""
  foreach index [lsearch -all $chains *] {
    set length [llength [lindex $chains $index 3]]
    if {$shortest eq "" || $length < [llength [lindex $chains $shortest 3]]} {
      set shortest $index
    }
  }
  lassign [lindex $chains $shortest] k in out members
  lassign [$inst getLocation] x y
  set at 0
  set best_distance ""
  foreach member $members position [lsearch -all $members *] {
    lassign [[$block findInst $member] getLocation] mx my
    set distance [expr {abs($mx - $x) + abs($my - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set at $position
      set best_distance $distance
    }
  }
  set previous [$block findInst [lindex $members $at]]
  set chain_net [[$previous findITerm QN] getNet]
  join_net [$inst findITerm SI] $chain_net
  touch $chain_net
  set own [[$inst findITerm QN] getNet]
  if {$at + 1 < [llength $members]} {
    set next [[$block findInst [lindex $members [expr {$at + 1}]]] findITerm SI]
    leave_net $next
    join_net $next $own
  } else {
    set port [$block findBTerm $out]
    leave_net $port
    join_net $port $own
  }
  touch $own
  lset chains $shortest 3 [linsert $members [expr {$at + 1}] [$inst getName]]
}
set chain_file [open $::env(ECO_CHAINS_OUT) w]
foreach line $header {
  puts $chain_file $line
}
set lengths {}
foreach chain $chains {
  lassign $chain k in out members
  puts $chain_file "chain $k $in $out [llength $members]"
  foreach member $members {
    puts $chain_file "  $member"
  }
  lappend lengths [llength $members]
}
close $chain_file
note "scan chains: lengths [join $lengths { }]"

# Repair of the new cells alone: every other cell is held by dont-touch
# while the repair sizes and buffers, and so is every net but those that a
# new cell drives or loads. A new load on an old net can need a buffer: a
# reused net with 31 new loads saw 425 ps at SS. The scan links into flops
# whose clock leaf took new flops stay free too, since that leaf now comes
# later: one such link missed hold at FF by 1.2 ps.
proc hold_old {} {
  set ::held_cells {}
  foreach inst [$::block getInsts] {
    if {![dict exists $::is_new [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend ::held_cells $inst
    }
  }
  set ::held_nets {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} {
      continue
    }
    set driver [driver_of $net]
    if {$driver ne "" && [dict exists $::is_new [[$driver getInst] getName]]} {
      continue
    }
    set free 0
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && ([dict exists $::is_new [$load getName]]
          || ([[$iterm getMTerm] getName] eq "SI" && [dict exists $::retimed_flops [$load getName]]))} {
        set free 1
      }
    }
    if {!$free} {
      $net setDoNotTouch 1
      lappend ::held_nets $net
    }
  }
  set ::masters [dict create]
  foreach inst [$::block getInsts] {
    dict set ::masters [$inst getName] [[$inst getMaster] getName]
  }
}

# releases what hold_old held, and returns the cells that the repair added
# or resized, the added ones joined to the fence and counted as new
proc release_old {} {
  foreach inst $::held_cells {
    $inst setDoNotTouch 0
  }
  foreach net $::held_nets {
    $net setDoNotTouch 0
  }
  set added {}
  set resized {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::masters $name]} {
      lappend added $inst
      $::fence addInst $inst
      dict set ::is_new $name 1
    } elseif {[dict get $::masters $name] ne [[$inst getMaster] getName]} {
      lappend resized $inst
    }
  }
  return [list $added $resized]
}

proc new_cells {} {
  set cells {}
  foreach name [dict keys $::is_new] {
    set inst [$::block findInst $name]
    if {$inst ne "NULL"} {
      lappend cells $inst
    }
  }
  return $cells
}

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1

# routes the nets of the given cells and every net touched so far again
proc route_changed {cells round} {
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
  set rerouted 0
  foreach name [dict keys $::touched] {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  note "$round: nets routed again: $rerouted"
  set ::touched [dict create]
  global_route -end_incremental
  repair_antennas -iterations 3
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc_$round.rpt -verbose 1 {*}$::route_args
}

proc extract_and_read {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  foreach corner [sta::corners] {
    read_spef -corner [$corner name] $spef
  }
  read_sdc $::env(TOP_FLOW_SDC)
  set_propagated_clock [all_clocks]
}

# Before routing, the repair works on estimated wires and mends only setup
# and slew: on them, hold wanted chains of four delay cells between new
# flops that the extracted wires did not need.
set is_new [dict create]
foreach inst $new_cells {
  dict set is_new [$inst getName] 1
}
hold_old
estimate_parasitics -placement
repair_design -slew_margin 10
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
lassign [release_old] repaired resized
note "repair before routing: [llength $repaired] buffers added, [llength $resized] cells resized"
note "fill cells removed around the repair's cells: [clear_fill $repaired]"
legalize [new_cells]
route_changed [concat [new_cells] $resized] first
extract_and_read eco_first

# On the extracted wires, slew, setup and hold of the new cells once more.
# An old net that took new loads can pass its limit at its old loads too:
# three inputs came to 359 to 362 ps at SS with the repair before routing
# alone.
global_route -start_incremental
hold_old
repair_design -slew_margin 10
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
set ::env(TOP_HOLD_MARGIN) $::env(ECO_HOLD_MARGIN)
repair_hold_with_delay_cells
lassign [release_old] repaired resized
note "repair after routing: [llength $repaired] cells added, [llength $resized] cells resized"
note "fill cells removed around the repair's cells: [clear_fill $repaired]"
legalize [new_cells]
route_changed [concat $repaired $resized] second
extract_and_read eco_function
set new_cells [new_cells]
set added [lsearch -all -inline -not -exact [lmap inst $new_cells {expr {[lsearch -exact $new_registers $inst] < 0 ? $inst : ""}}] ""]

# Timing of the new paths on the extracted wires
set ends {}
foreach entry $eco_endpoints {
  lassign $entry key
  if {[regexp {^R:(.*)/([^/]+)$} $key -> name pin]} {
    lappend ends [get_pins "[[dict get $registers $name] getName]/$pin"]
  }
}
foreach inst $new_registers {
  lappend ends [get_pins "[$inst getName]/SI"]
}
foreach kind {max min} {
  set worst ""
  set worst_pin ""
  foreach pin $ends {
    set slack [get_property $pin [expr {$kind eq "max" ? "slack_max" : "slack_min"}]]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
      set worst_pin [get_full_name $pin]
    }
  }
  note "[expr {$kind eq "max" ? "setup" : "hold"}] at the [llength $ends] changed endpoints and new scan inputs: worst [format %.1f $worst] ps at $worst_pin"
}
set worst_clock_slew 0.0
foreach inst $new_registers {
  set slew [get_property [get_pins "[$inst getName]/CLK"] slew_max]
  set worst_clock_slew [expr {max($worst_clock_slew, $slew)}]
}
note [format "clock slew at the new flops, worst of the loaded corners: %.1f ps" $worst_clock_slew]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
check_antennas

# lists for the records and the frozen comparison
set out [open $::env(ECO_LISTS) w]
puts $out [list swept $swept]
puts $out [list renamed $renamed]
puts $out [list removed_fill $removed_fill]
puts $out [list new_registers [lmap inst $new_registers {$inst getName}]]
puts $out [list cone_cells [lmap inst $added {$inst getName}]]
close $out
close $report
write_db $::env(ECO_OUTPUT)
