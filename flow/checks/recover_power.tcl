# Trial of sizing and threshold by slack on a routed level: a report for the
# records, which changes no database.
#
# The level is read with its final extracted wires at the slow corner, for
# setup, and the typical one, for power. The resizer's power recovery then
# downsizes cells and raises thresholds where setup slack stays above the
# margin given. The report gives the cells changed, by old and new cell, and
# the worst setup slack and the power before and after. Power is the
# timer's, with the activity of sign-off's workload run where it is given,
# not sign-off's own figure, so only its change is a figure; the wires of
# the changed cells are not routed again, and hold is not judged (the
# session holds no fast corner).

source [file join [file dirname [info script]] check_env.tcl]

set level [need_env RECOVER_LEVEL]
set report [need_env RECOVER_REPORT]
set margin [need_env RECOVER_SETUP_MARGIN]
# setup at the slow corner, power at the typical one, as sign-off's power
define_corners slow typical
foreach lib [need_env RECOVER_LIBS] {
  read_liberty -corner slow [need_file $lib]
}
foreach lib [need_env RECOVER_POWER_LIBS] {
  read_liberty -corner typical [need_file $lib]
}
read_db [need_file [need_env RECOVER_DB]]
# the cells that the level's flow keeps out of every step
foreach pattern [need_env RECOVER_DONT_USE] {
  set_dont_use [get_lib_cells */$pattern]
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  puts "FAIL setup: $::env(RECOVER_DB) holds no block $level"
  exit 1
}
set spef [need_file [need_env RECOVER_SPEF]]
set ::clock_tree_built 1
proc read_wires {spef} {
  foreach corner {slow typical} {
    read_spef -corner $corner $spef
  }
}
read_wires $spef
read_sdc [need_file [need_env RECOVER_SDC]]
set_propagated_clock [all_clocks]
read_wires $spef
# the activity of sign-off's workload run where it is given, else a uniform
# input activity
if {[info exists ::env(RECOVER_ACTIVITY)] && $::env(RECOVER_ACTIVITY) ne ""} {
  # The file gives each pin's transitions a second and its duty, and hands
  # them to these two setters; the timer here counts transitions a cycle
  # of clk.
  namespace eval ::so {}
  set ::cycle_s [expr {[get_property [get_clocks clk] period] * 1e-12}]
  proc ::sta::set_power_pin_activity {pin density duty} {
    set_power_activity -pins $pin -activity [expr {$density * $::cycle_s}] -duty $duty \
      -clock clk
  }
  proc ::sta::set_power_input_port_activity {port density duty} {
    set_power_activity -input_ports $port -activity [expr {$density * $::cycle_s}] -duty $duty \
      -clock clk
  }
  source [need_file $::env(RECOVER_ACTIVITY)]
  set activity "sign-off's activity of the sustained workload"
} else {
  set_power_activity -input -activity 0.2
  set activity "uniform input activity 0.2"
}

proc total_power {} {
  return [lindex [sta::design_power [sta::find_corner typical]] 3]
}
proc worst_setup {} {
  return [worst_slack -max -corner slow]
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set slack_before [worst_setup]
set power_before [total_power]

repair_timing -recover_power 100 -setup_margin $margin

set changes [dict create]
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $before $name]} {
    dict incr changes "(new) -> $master"
    incr count
  } elseif {[dict get $before $name] ne $master} {
    dict incr changes "[dict get $before $name] -> $master"
    incr count
  }
}
set slack_after [worst_setup]
set power_after [total_power]

set out [open $report w]
puts $out "Power recovery by slack on $level (setup margin $margin ps, $activity; setup at SS, power at TT)"
puts $out [format "cells changed: %d of %d" $count [llength [$block getInsts]]]
puts $out [format "worst setup slack: %.1f ps before, %.1f ps after" $slack_before $slack_after]
puts $out [format "power of all instances: %.3f mW before, %.3f mW after (%+.2f%%)" \
  [expr {$power_before * 1e3}] [expr {$power_after * 1e3}] \
  [expr {($power_after - $power_before) / $power_before * 100.0}]]
puts $out "changes, by count:"
foreach {change n} [lsort -stride 2 -index 1 -integer -decreasing $changes] {
  puts $out [format "  %6d  %s" $n $change]
}
close $out
if {$power_before <= 0.0} {
  puts "FAIL recover-power/$level: no power read"
  exit 1
}
puts "DONE recover-power/$level: $count cells changed"
