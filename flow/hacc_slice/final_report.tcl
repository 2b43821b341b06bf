# Routed hacc_slice: slack of one mode at one corner, on the extracted wires

foreach lib $::env(SLICE_CELL_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SLICE_MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(SLICE_DB)

# The port delays in the constraints count from the registers' mean clock
# arrival, so the wires are read before the constraints, and once more after
# them because a load set later is not timed until then.
set ::clock_tree_built 1
read_spef $::env(SLICE_SPEF)
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SLICE_SPEF)

set mode $::env(SLICE_MODE)
set corner $::env(SLICE_CORNER)
set report $::env(SLICE_TIMING_REPORT)
set summary [open $report w]
puts $summary [format "slack %-8s %-8s setup %8.1f  tns %8.1f  hold %8.1f  tns %8.1f  (ps)" $mode $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $summary

report_clock_latency -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -format end -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -format end -digits 1 >> $report
report_checks -path_delay max -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $report
