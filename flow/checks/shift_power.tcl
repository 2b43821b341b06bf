# Power of every instance of hacc_top and its partitions at the shift workload

foreach lef $::env(SHIFT_LEFS) {
  read_lef $lef
}
foreach lib $::env(SHIFT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SHIFT_SLICE_NETLIST)
read_verilog $::env(SHIFT_TOP_NETLIST)
link_design -hier hacc_top
read_sdc $::env(SHIFT_SDC)

# parasitics, the partition's once for each copy
set slices {}
foreach slice [get_cells -filter "ref_name =~ hacc_slice*" *] {
  lappend slices [get_full_name $slice]
}
if {[llength $slices] != 4} {
  error "expected 4 partitions in hacc_top, found [llength $slices]"
}
read_spef $::env(SHIFT_TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(SHIFT_SLICE_SPEF)
}

# activity
# A dump that misses part of the design would leave those pins at the
# default activity, so the run stops unless nearly every pin is annotated.
read_vcd -scope $::env(SHIFT_SCOPE) $::env(SHIFT_VCD)
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
puts $annotation
if {![regexp {vcd\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> missing]} {
  error "no activity annotation report"
}
set annotated_share [expr {100.0 * $annotated / ($annotated + $missing)}]
puts [format "activity from the dump on %.2f%% of %d pins" $annotated_share [expr {$annotated + $missing}]]
if {$annotated_share < 99.0} {
  error "activity: only [format %.2f $annotated_share]% of the pins are annotated from $::env(SHIFT_VCD)"
}

report_power

# macro power that Liberty leaves out, in mW an instance
array set macro_mw $::env(SHIFT_MACRO_MW)

# Names go out without their escapes and with the partition apart, as the
# two databases name the instances.
set scene [sta::cmd_scene]
set out [open $::env(SHIFT_POWER_TABLE) w]
puts $out "block\tinstance\tcell\tliberty_w\tadded_w\tpower_w"
array set block_w {}
array set macro_count {}
foreach inst [get_cells -hierarchical *] {
  if {![$inst is_leaf]} {
    continue
  }
  set name [get_full_name $inst]
  set block hacc_top
  foreach slice $slices {
    if {[string first "$slice/" $name] == 0} {
      set block $slice
      set name [string range $name [string length "$slice/"] end]
      break
    }
  }
  set name [string map {\\ {}} $name]
  set cell [get_property $inst ref_name]
  set liberty_w [lindex [sta::instance_power $inst $scene] 3]
  set added_w 0.0
  if {[info exists macro_mw($cell)]} {
    set added_w [expr {1e-3 * $macro_mw($cell)}]
    incr macro_count($cell)
  }
  set power_w [expr {$liberty_w + $added_w}]
  puts $out [format "%s\t%s\t%s\t%.6e\t%.6e\t%.6e" $block $name $cell $liberty_w $added_w $power_w]
  if {![info exists block_w($block)]} {
    set block_w($block) 0.0
  }
  set block_w($block) [expr {$block_w($block) + $power_w}]
}
close $out

foreach cell [array names macro_mw] {
  if {![info exists macro_count($cell)]} {
    error "no instance of $cell, whose power is to be added"
  }
}

# totals
set total_w 0.0
set summary [open $::env(SHIFT_POWER_SUMMARY) w]
foreach block [lsort [array names block_w]] {
  puts $summary [format "%s\t%.4f" $block [expr {1e3 * $block_w($block)}]]
  set total_w [expr {$total_w + $block_w($block)}]
}
puts $summary [format "total\t%.4f" [expr {1e3 * $total_w}]]
close $summary
foreach cell [lsort [array names macro_count]] {
  puts "added: $macro_mw($cell) mW to each of $macro_count($cell) $cell"
}
puts [format "shift power: %.2f mW in all, the top's own cells %.2f mW" [expr {1e3 * $total_w}] [expr {1e3 * $block_w(hacc_top)}]]
