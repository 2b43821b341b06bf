# Static IR of both levels against the limit of a rail, shift and sustained workloads side by side

set limit $::env(IR_LIMIT_PCT)
set scale $::env(IR_SCALE)

proc read_total {file} {
  set handle [open $file]
  set total ""
  while {[gets $handle line] >= 0} {
    lassign [split $line \t] name value
    if {$name eq "total"} {
      set total $value
    }
  }
  close $handle
  if {$total eq ""} {
    error "no total in $file"
  }
  return $total
}

# results.tsv of one level, as net -> {drop_pct worst_at partition_drop_pct partition_worst}
proc read_results {file level} {
  set handle [open $file]
  gets $handle header
  set results {}
  while {[gets $handle line] >= 0} {
    lassign [split $line \t] row_level net power_mw sources drop_mv drop_pct worst_at \
      partition_drop_mv partition_drop_pct partition_worst
    if {$row_level ne $level} {
      error "$file: a row of $row_level, expected $level"
    }
    dict set results $net [list $drop_pct [string map {\\ {}} $worst_at] $partition_drop_pct $partition_worst]
  }
  close $handle
  foreach net {VDD VSS} {
    if {![dict exists $results $net]} {
      error "$file: no result for $net"
    }
  }
  return $results
}

set workloads {}
foreach workload {shift sustained} {
  set prefix [string toupper $workload]
  dict set workloads $workload power [read_total $::env(${prefix}_POWER_SUMMARY)]
  dict set workloads $workload top [read_results $::env(${prefix}_TOP_RESULTS) hacc_top]
  dict set workloads $workload slice [read_results $::env(${prefix}_SLICE_RESULTS) hacc_slice]
}

# Per rail, the top's drop at the partition pins and the partition's own
# drop add up. The top's worst point elsewhere must also hold the limit.
set report [open $::env(IR_REPORT) w]
puts $report [format "Static IR at %.2f times the workload, at most %.1f%% a rail across both levels" $scale $limit]
puts $report ""
puts $report [format "%-10s %9s %9s %-4s %9s %11s %10s %9s  %s" workload power_mw scaled_mw rail top_pct top_at_part part_pct sum_pct worst]
set failures {}
set level_pct {}
foreach workload {shift sustained} {
  set power [dict get $workloads $workload power]
  foreach net {VDD VSS} {
    lassign [dict get $workloads $workload top $net] top_pct top_at top_partition_pct top_partition
    lassign [dict get $workloads $workload slice $net] slice_pct slice_at
    set sum_pct [expr {$top_partition_pct + $slice_pct}]
    set worst_pct [expr {max($sum_pct, $top_pct)}]
    set worst [expr {$sum_pct >= $top_pct ? "$top_partition + $slice_at" : $top_at}]
    dict set level_pct $workload $net $worst_pct
    puts $report [format "%-10s %9.2f %9.2f %-4s %9.3f %11.3f %10.3f %9.3f  %s" $workload $power \
      [expr {$scale * $power}] $net $top_pct $top_partition_pct $slice_pct $sum_pct $worst]
    if {$workload eq "shift" && $worst_pct > $limit} {
      lappend failures [format "FAIL shift IR %s: %.3f%% over the %.1f%% limit (top %.3f%% at %s, partition %.3f%%)" \
        $net $worst_pct $limit $top_partition_pct $top_partition $slice_pct]
    }
  }
}

set shift_mw [dict get $workloads shift power]
set sustained_mw [dict get $workloads sustained power]
set heavier [expr {$shift_mw > $sustained_mw ? "shift" : "sustained"}]
puts $report ""
puts $report [format "heavier workload: %s (shift %.2f mW, sustained %.2f mW)" $heavier $shift_mw $sustained_mw]
foreach net {VDD VSS} {
  puts $report [format "%s: %.3f%% at the shift, %.3f%% at the sustained workload" $net \
    [dict get $level_pct shift $net] [dict get $level_pct sustained $net]]
}
puts $report ""
if {[llength $failures] == 0} {
  puts $report [format "PASS shift IR: both rails within %.1f%% across both levels" $limit]
} else {
  puts $report [join $failures \n]
}
close $report

set handle [open $::env(IR_REPORT)]
puts -nonewline [read $handle]
close $handle
exit [expr {[llength $failures] > 0}]
