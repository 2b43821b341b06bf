# Placed hacc_slice: DEF, and timing at the slow corner in func mode

foreach lib $::env(SLICE_CELL_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SLICE_MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(SLICE_DB)
write_def $::env(SLICE_DEF)

# ideal clocks, wires estimated from the placement
read_sdc $::env(SLICE_SDC)
source $::env(SLICE_RC)
estimate_parasitics -placement

set report $::env(SLICE_TIMING_REPORT)
report_worst_slack -max -digits 3 > $report
report_wns -digits 3 >> $report
report_tns -digits 3 >> $report

# cell mix
set block [ord::get_db_block]
array set by_threshold {L 0 R 0 SL 0}
set cells 0
set scan_flops 0
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock]} {
    continue
  }
  if {[string match TAPCELL* $master_name]} {
    incr taps
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master_name -> threshold]} {
    incr by_threshold($threshold)
  }
  if {[string match SDFH* $master_name]} {
    incr scan_flops
  }
}
set mix [open $report a]
puts $mix "\ncells $cells (taps $taps and banks left out), scan flops $scan_flops"
foreach threshold {L R SL} {
  puts $mix [format "%-5s %6d %5.1f%%" ${threshold}VT $by_threshold($threshold) \
    [expr {100.0 * $by_threshold($threshold) / $cells}]]
}
puts $mix ""
close $mix

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 >> $report
