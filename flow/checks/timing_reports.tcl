# Timing report of one level in one mode at one corner, from a sign-off run's netlist and parasitics

source [file join [file dirname [info script]] check_env.tcl]
source [file join [file dirname [info script]] timing_listing.tcl]

set level [need_env REPORT_LEVEL]
set mode [need_env REPORT_MODE]
set corner [need_env REPORT_CORNER]
set report [need_env REPORT_FILE]
set figures [need_env REPORT_FIGURES]
set spef [need_file [need_env REPORT_SPEF]]

# The sign-off run keeps its own copies of the libraries that it had to
# amend (the clock gates' conditional arcs), and the session reads those
# copies in place of the kit's, so that both time the same arcs.
set copies [need_env REPORT_SIGNOFF_LIBERTY]
foreach lib [need_env REPORT_LIBS] {
  set copy $copies[file normalize $lib]
  read_liberty [need_file [expr {[file isfile $copy] ? $copy : $lib}]]
}
read_db [need_file [need_env REPORT_DB]]
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  puts "FAIL setup: $::env(REPORT_DB) holds no $level"
  exit 1
}

# The extraction writes hierarchical names with its own divider, which the
# reader must be told, while the SDC keeps the usual one.
set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
if {$divider eq ""} {
  puts "FAIL setup: no divider in $spef"
  exit 1
}
proc read_wires {} {
  sta::set_path_divider $::divider
  read_spef $::spef
  sta::set_path_divider /
}

# The port delays count from the registers' mean clock arrival, so the
# wires are read before the constraints and once more after them, because a
# load set later is not timed until then.
set_cmd_units -time ps -capacitance fF
set ::clock_tree_built 1
read_wires
foreach sdc [need_env REPORT_SDC] {
  read_sdc [need_file $sdc]
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
read_wires

# slack
if {[catch {
  lassign [slack_totals max] setup setup_tns setup_violating
  lassign [slack_totals min] hold hold_tns hold_violating
} message]} {
  puts "FAIL setup: $message"
  exit 1
}
set handle [open $report w]
puts $handle "$level in $mode mode at $corner, parasitics $spef"
puts $handle ""
puts $handle [format "%-5s %10s %12s %10s" side worst_ps tns_ps violating]
puts $handle [format "%-5s %10.1f %12.1f %10d" setup $setup $setup_tns $setup_violating]
puts $handle [format "%-5s %10.1f %12.1f %10d" hold $hold $hold_tns $hold_violating]
puts $handle ""
close $handle

set table [open $figures w]
puts $table [join [list slack $level $mode $corner [format %.1f $setup] [format %.1f $setup_tns] $setup_violating \
  [format %.1f $hold] [format %.1f $hold_tns] $hold_violating] \t]

# clocks, then the paths
set macros {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macros [$master getName]
    }
  }
}
foreach row [write_clock_summary $report $macros] {
  puts $table [join [concat clock $level $mode $corner $row] \t]
}
close $table
write_worst_paths max 10 $report
write_worst_paths min 10 $report

puts "timing report: $report"
