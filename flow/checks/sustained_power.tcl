# Power table of the sustained workload from the per-instance figures of sign-off's power run

array set macro_mw $::env(SHIFT_MACRO_MW)

proc read_instances {file} {
  if {![file exists $file]} {
    error "no power figures in $file, run sign-off first"
  }
  set handle [open $file]
  gets $handle header
  if {[lrange [split $header \t] 0 1] ne {instance cell} || [lindex [split $header \t] end] ne "total_w"} {
    error "$file: unexpected columns: $header"
  }
  set rows {}
  while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    lappend rows [lindex $fields 0] [lindex $fields 1] [lindex $fields end]
  }
  close $handle
  return $rows
}

# Macro figures in the table are Liberty's alone, so the macro power of the
# requirements is added here as in the shift table.
proc write_rows {out block rows} {
  global macro_mw
  set total_w 0.0
  foreach {name cell liberty_w} $rows {
    set added_w 0.0
    if {[info exists macro_mw($cell)]} {
      set added_w [expr {1e-3 * $macro_mw($cell)}]
    }
    set power_w [expr {$liberty_w + $added_w}]
    set total_w [expr {$total_w + $power_w}]
    puts $out [format "%s\t%s\t%s\t%.6e\t%.6e\t%.6e" $block $name $cell $liberty_w $added_w $power_w]
  }
  return $total_w
}

set top_rows [read_instances $::env(SUSTAINED_TOP_INSTANCES)]
set slice_rows [read_instances $::env(SUSTAINED_SLICE_INSTANCES)]

set out [open $::env(SUSTAINED_POWER_TABLE) w]
puts $out "block\tinstance\tcell\tliberty_w\tadded_w\tpower_w"
set own_rows {}
set partitions {}
foreach {name cell liberty_w} $top_rows {
  if {$cell eq "hacc_slice"} {
    lappend partitions $name
  } else {
    lappend own_rows $name $cell $liberty_w
  }
}
if {[llength $partitions] != 4} {
  error "expected 4 partitions in $::env(SUSTAINED_TOP_INSTANCES), found [llength $partitions]"
}
set total_w [write_rows $out hacc_top $own_rows]
foreach partition [lsort $partitions] {
  set total_w [expr {$total_w + [write_rows $out $partition $slice_rows]}]
}
close $out

set summary [open $::env(SUSTAINED_POWER_SUMMARY) w]
puts $summary [format "total\t%.4f" [expr {1e3 * $total_w}]]
close $summary
puts [format "sustained power: %.2f mW in all" [expr {1e3 * $total_w}]]
