# Separation of the shift phases at the flops, from the flat timing's arrival tables

source [file join [file dirname [info script]] check_env.tcl]

set minimum [need_env PHASE_MIN_PS]
set expected [need_env PHASE_COUNT]
set report [open [need_env PHASE_REPORT] w]
set failures 0

proc say {line} {
  puts $line
  puts $::report $line
}

say [format "%-6s %-12s %9s %9s  %-12s %9s %9s  %9s %9s  %s" corner from edge_ps late_ps to edge_ps early_ps gap_ps min_ps result]

# One table a corner: clock, period, edge, flops, early and late latency
foreach table [need_env PHASE_ARRIVALS] {
  if {![file isfile $table]} {
    say "FAIL setup: $table is missing"
    exit 1
  }
  set file [open $table]
  set corner ""
  set phases {}
  foreach line [split [read $file] \n] {
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    if {[regexp {^corner (\S+)$} $line -> corner]} {
      continue
    }
    if {[scan $line "%s %f %f %d %f %f" clock period edge flops early late] != 6} {
      say "FAIL setup: unreadable line in $table: $line"
      exit 1
    }
    lappend phases [list $clock $period $edge $flops $early $late]
  }
  close $file
  if {$corner eq "" || [llength $phases] != $expected} {
    say "FAIL setup: $table names corner '$corner' and lists [llength $phases] phases, not $expected"
    exit 1
  }

  # Each phase against the next by edge, and the last against the first one
  # period later. Every gap runs from the latest arrival of the earlier phase
  # to the earliest arrival of the later one.
  set phases [lsort -real -index 2 $phases]
  for {set index 0} {$index < [llength $phases]} {incr index} {
    lassign [lindex $phases $index] from period edge_from flops early_from late_from
    set next [expr {($index + 1) % [llength $phases]}]
    lassign [lindex $phases $next] to period_to edge_to flops_to early_to late_to
    if {$next == 0} {
      set edge_to [expr {$edge_to + $period}]
    }
    set gap [expr {($edge_to + $early_to) - ($edge_from + $late_from)}]
    set ok [expr {$gap >= $minimum}]
    if {!$ok} {
      incr failures
    }
    say [format "%-6s %-12s %9.1f %9.1f  %-12s %9.1f %9.1f  %9.1f %9.1f  %s" $corner $from $edge_from $late_from \
      $to $edge_to $early_to $gap $minimum [expr {$ok ? "PASS" : "FAIL"}]]
  }
}

close $report
puts "$failures failed"
exit [expr {$failures ? 1 : 0}]
