# Flat timing of hacc_top with its partitions, one mode at one corner

source [file join [file dirname [info script]] check_env.tcl]
source [file join [file dirname [info script]] timing_listing.tcl]
source [file join [file dirname [info script]] flat_design.tcl]

set mode [need_env TIMING_MODE]
set corner [need_env TIMING_CORNER]
set report [need_env TIMING_REPORT]
set instances [need_env TIMING_INSTANCES]

flat_read_netlists
foreach instance $instances {
  if {[get_cells -quiet $instance] eq "" || [llength [get_cells -quiet $instance/*]] == 0} {
    puts "FAIL setup: no partition instance $instance with cells in the top netlist"
    exit 1
  }
}
flat_read_constraints

# The top's constraints derate only its own macro. The partition's banks
# have a typical view alone too, so they get the same 10% here as in the
# partition's constraints.
set macros [need_env TIMING_MACROS]
foreach macro $macros {
  set cells [get_lib_cells -quiet */$macro]
  if {$cells eq ""} {
    puts "FAIL setup: no Liberty cell $macro to derate"
    exit 1
  }
  set_timing_derate -early 0.90 -cell_delay $cells
  set_timing_derate -late 1.10 -cell_delay $cells
}

set failures 0
proc result {ok name detail} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  if {!$ok} {
    incr ::failures
  }
}

# annotation
# A net whose driver has no extracted wire but which has loads would be
# timed as ideal. Drivers of unloaded nets (spare adder carries) are left
# out.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    lappend bare $name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend bare $name
  }
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  puts "FAIL setup: unreadable annotation report"
  exit 1
}
result [expr {[llength $bare] == 0}] annotation \
  "$unannotated drivers without wires, [llength $bare] of them with loads[expr {[llength $bare] ? ": [lrange $bare 0 4]" : ""}]"

# Unclocked registers, unconstrained endpoints and loops would leave paths
# out of the slack below.
set clean [check_setup -multiple_clock -loops -generated_clocks]
result $clean constraints "check_setup [expr {$clean ? "clean" : "reports the items above"}]"

# In the test modes the register files' clock gates are held shut (the
# banks are idle there), so their clock pins are unclocked and their inputs
# unconstrained. Those are expected; any other unclocked register pin or
# unconstrained endpoint fails.
set unclocked_report [with_output_to_variable report_text {
  check_setup -verbose -no_clock -unconstrained_endpoints
}]
set expected 0
set unexpected {}
foreach line [split $report_text "\n"] {
  set pin [string trim $line]
  if {$pin eq "" || [string match "Warning:*" $pin]} {
    continue
  }
  if {$mode ne "func" && [regexp {(^|/)u_macro/[a-z_]+(\[[0-9]+\])?$} $pin]} {
    set instance [file dirname $pin]
    set cell [get_cells -quiet $instance]
    if {$cell ne "" && [get_property [get_lib_cells -of_objects $cell] name] eq "fakeregfile_128x64"} {
      incr expected
      continue
    }
  }
  lappend unexpected $pin
}
foreach pin [lrange $unexpected 0 19] {
  puts "  unclocked or unconstrained: $pin"
}
result [expr {[llength $unexpected] == 0}] unclocked \
  "[llength $unexpected] unclocked pins or unconstrained endpoints, $expected at idle register files"

# slack
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
if {![string is double -strict $setup] || ![string is double -strict $hold] || abs($setup) > 1e20 || abs($hold) > 1e20} {
  puts "FAIL setup: no constrained path (setup '$setup', hold '$hold')"
  exit 1
}
result [expr {$setup >= 0}] setup/$mode/$corner [format "worst %.1f ps, total %.1f ps" $setup $setup_tns]
result [expr {$hold >= 0}] hold/$mode/$corner [format "worst %.1f ps, total %.1f ps" $hold $hold_tns]

lassign [slack_totals max] - - setup_violating
lassign [slack_totals min] - - hold_violating
set file [open $report w]
puts $file [format "slack %-8s %-5s setup %8.1f  tns %9.1f  hold %8.1f  tns %9.1f  (ps)" \
  $mode $corner $setup $setup_tns $hold $hold_tns]
puts $file [format "totals %-7s %-5s violating endpoints: setup %d, hold %d" $mode $corner $setup_violating $hold_violating]
puts $file ""
close $file
write_worst_paths max 10 $report
write_worst_paths min 10 $report

# Clock arrival of each phase at its flops, for the separation check, as
# latency after the phase's own edge. Macro clock pins are left out.
if {[info exists ::env(TIMING_ARRIVALS)] && $::env(TIMING_ARRIVALS) ne ""} {
  set table [open $::env(TIMING_ARRIVALS) w]
  puts $table "corner $corner"
  puts $table "# clock period_ps edge_ps flops early_ps late_ps early_pin late_pin"
  set phases [lsort [lmap clock [get_clocks -quiet [need_env TIMING_PHASE_CLOCKS]] {get_name $clock}]]
  if {[llength $phases] == 0} {
    puts "FAIL setup: no clock matches $::env(TIMING_PHASE_CLOCKS)"
    exit 1
  }
  foreach clock $phases {
    set object [lindex [get_clocks $clock] 0]
    set period [sta::time_sta_ui [$object period]]
    set edge [sta::time_sta_ui [lindex [$object waveform] 0]]
    set head "($clock ^) r "
    set early 1e30
    set late -1e30
    set count 0
    set unread {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      if {[get_property [get_cells -of_objects $pin] ref_name] in $::macros} {
        continue
      }
      with_output_to_variable text {report_arrival -digits 3 $pin}
      set at [string first $head $text]
      if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f min max] != 2} {
        lappend unread [get_full_name $pin]
        continue
      }
      incr count
      if {$min - $edge < $early} {
        set early [expr {$min - $edge}]
        set early_pin [get_full_name $pin]
      }
      if {$max - $edge > $late} {
        set late [expr {$max - $edge}]
        set late_pin [get_full_name $pin]
      }
    }
    if {$count == 0 || [llength $unread] > 0} {
      puts "FAIL setup: $clock reaches $count flops, and no rising arrival was read at [llength $unread] ([lrange $unread 0 2])"
      exit 1
    }
    puts $table [format "%s %.1f %.1f %d %.1f %.1f %s %s" $clock $period $edge $count $early $late $early_pin $late_pin]
  }
  close $table
}

puts "$failures failed"
exit [expr {$failures ? 1 : 0}]
