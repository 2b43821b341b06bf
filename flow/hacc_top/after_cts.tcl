# After the clock tree: fences back, then timing repair

source [file join [file dirname [info script]] fences.tcl]
source [file join [file dirname [info script]] hold_repair.tcl]

set block [ord::get_db_block]
foreach fence $::top_fences {
  lassign $fence name boxes members
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  foreach member $members {
    set inst [$block findInst $member]
    if {$inst ne "NULL"} {
      $region addInst $inst
    }
  }
}
adopt_fenced_cells [$block getInsts]

# Phase 0 to the copies of the top's clock mux
#
# The tree builder copies the top's clock mux near its loads, and the
# placement's repair had buffered phase 0 to the mux as a data net. The
# copies' phase inputs then hung on that net at different points of a chain
# of small buffers, and in the test modes the registers of one copy were
# clocked 370 ps after those of the next at SS (a shift hold miss of
# 113 ps). The buffers behind the net that the tree builder made for the
# copies are taken out, and one buffer at the middle of the copies drives
# all their phase inputs on one net.
set feed_pins {}
set feed_xs {}
set feed_ys {}
foreach inst [$block getInsts] {
  if {[$inst getName] eq "u_test/u_clk_mux_top/u_mux"
      || [string match clone_*_u_test_u_clk_mux_top_u_mux [$inst getName]]} {
    lappend feed_pins [$inst findITerm B1]
    lassign [$inst getLocation] x y
    lappend feed_xs $x
    lappend feed_ys $y
  }
}
proc net_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
# With no copy there is nothing to even out. The walk back stops at the
# tree builder's buffer in front of the copies: a layout without copies,
# where it ran back to the phase generator, took out the common chain as
# well, and the gap from phase 4 to phase 0 at SS fell from 1,673.2 ps
# (release 1.2) to 1,506.6 ps.
if {[llength $feed_pins] < 2} {
  set feed_pins {}
}
set source_net ""
if {[llength $feed_pins] > 0} {
  set net [[lindex $feed_pins 0] getNet]
  while {1} {
    set driver [net_driver_inst $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    if {[string match *clkgate_enable* [$driver getName]]} {
      set source_net [[$driver findITerm Y] getNet]
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$source_net eq ""} {
    utl::warn FLW 27 "no buffer of the tree builder in front of the top mux's copies; phase 0 left as placed"
    set feed_pins {}
  }
}
foreach pin $feed_pins {
  $pin disconnect
}
set removed 0
if {[llength $feed_pins] > 0} {
  set changed 1
  while {$changed} {
    set changed 0
    set pending [list $source_net]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
          continue
        }
        set output [[$inst findITerm Y] getNet]
        if {[llength [$output getITerms]] == 1} {
          odb::dbInst_destroy $inst
          odb::dbNet_destroy $output
          incr removed
          set changed 1
        } else {
          lappend pending $output
        }
      }
    }
  }
  set feed [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] phase_feed_top]
  [$feed findITerm A] connect $source_net
  set feed_output [odb::dbNet_create $block phase_feed_top_net]
  [$feed findITerm Y] connect $feed_output
  foreach pin $feed_pins {
    $pin connect $feed_output
  }
  set count [llength $feed_xs]
  $feed setLocation [expr {round([tcl::mathop::+ {*}$feed_xs] / double($count))}] \
    [expr {round([tcl::mathop::+ {*}$feed_ys] / double($count))}]
  $feed setPlacementStatus PLACED
  $feed setDoNotTouch 1
  $feed_output setDoNotTouch 1
  adopt_fenced_cells [list $feed]
  utl::info FLW 26 "phase 0 to the top's clock mux and its [expr {$count - 1}] copies on one net, $removed buffers removed"
}

# Spill banks on an early branch
#
# Each spill bank hangs on the output of an ungated tree buffer within
# 90 um of its clock pin, two stages above the leaves where there is one
# and else one stage, so that it is clocked about
# two buffer delays ahead of the registers that drive its inputs. Their
# 50 ps hold time then needs no chain of delay cells at FF, and the read
# data leaves that much earlier. Stages are counted from the clk port
# through every cell of the tree (buffers, the domain's clock mux and the
# copies that the tree builder makes of it, clock gates), and only plain
# buffers are taken as branch points. A first version counted from the
# mux's own output through buffers alone, which missed the subtrees of the
# mux's copies, and hung bank 1 on a buffer 423 um away, whose subtree
# then came up to 120 ps late.
proc tree_levels {root} {
  set levels [dict create]
  set gated [dict create]
  set leaves {}
  set front [list [list $root 0]]
  set depth 0
  while {[llength $front] > 0} {
    set next {}
    foreach entry $front {
      lassign $entry net behind_gate
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![$iterm isInputSignal] || [$master isBlock] || [dict exists $levels $inst]} {
          continue
        }
        set is_gate [expr {[$inst findITerm GCLK] ne "NULL"}]
        if {[$master isSequential] && !$is_gate} {
          lappend leaves $depth
          continue
        }
        dict set levels $inst [expr {$depth + 1}]
        dict set gated $inst [expr {$behind_gate || $is_gate}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [list [$output getNet] [dict get $gated $inst]]
          }
        }
      }
    }
    set front $next
    incr depth
  }
  return [list $levels $gated $leaves]
}

foreach entry $::spill_clock_pins {
  lassign $entry bank_name net_name
  set bank [$block findInst $bank_name]
  lassign [tree_levels [[$block findBTerm clk] getNet]] levels gated leaves
  if {[llength $leaves] == 0} {
    utl::error FLW 21 "no registers found on the tree of clk"
  }
  set leaf_level [lindex [lsort -integer $leaves] [expr {[llength $leaves] / 2}]]
  set target [expr {max(1, $leaf_level - 2)}]
  set pin_box [[$bank findITerm clk] getBBox]
  set reach [expr {90 * [$block getDbUnitsPerMicron]}]
  set best {}
  set best_key {}
  dict for {inst level} $levels {
    if {![string match BUF* [[$inst getMaster] getName]] || [dict get $gated $inst]
        || $level < $target || $level > $target + 1} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - [$pin_box xCenter]) + abs($y - [$pin_box yCenter])}]
    if {$distance > $reach} {
      continue
    }
    set key [list [expr {abs($level - $target)}] $distance]
    if {$best eq {} || [lindex $key 0] < [lindex $best_key 0] ||
        ([lindex $key 0] == [lindex $best_key 0] && $distance < [lindex $best_key 1])} {
      set best $inst
      set best_key $key
      set best_level $level
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    utl::error FLW 22 "no ungated tree buffer at level $target or [expr {$target + 1}] within 90 um of $bank_name among [dict size $levels] cells of the tree of clk"
  }
  [$bank findITerm clk] connect [[$best findITerm Y] getNet]
  utl::info FLW 23 [format "%s clocked from %s, level %d of %d, %.0f um away" $bank_name \
    [$best getName] $best_level $leaf_level [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Port budgets count from the tree's mean arrival, so the constraints are
# read again once it stands.
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup, then hold at both corners
repair_timing -setup -verbose

repair_hold_with_delay_cells

adopt_fenced_cells [$block getInsts]
detailed_placement
check_placement
