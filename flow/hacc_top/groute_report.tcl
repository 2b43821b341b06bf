# Globally routed timing of hacc_top in functional mode, one corner a run

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_1_grt.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)

# A fresh route of the final netlist shows the overflow that the flow's
# incremental routes leave.
global_route -allow_congestion -verbose -congestion_report_file $::env(TOP_CONGESTION_REPORT)
estimate_parasitics -global_routing

# The port budgets' reference register is chosen when the constraints are
# read, so they are read again on the routed wires.
read_sdc $::env(TOP_FUNC_SDC)
if {[info exists ::env(TOP_GROUTE_DEF)]} {
  write_def $::env(TOP_GROUTE_DEF)
}

set report $::env(TOP_TIMING_REPORT)
set out [open $report w]
puts $out "corner $::env(CORNERS)"
close $out
report_worst_slack -max >> $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_clock_skew -setup >> $report
report_clock_skew -hold >> $report
report_checks -path_delay max -group_path_count 10 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 10 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 3 >> $report
