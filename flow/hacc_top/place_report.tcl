# Placed timing of hacc_top at the slow corner, functional mode

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(TOP_FUNC_SDC)
source $::env(LAYER_PARASITICS_FILE)

# ideal clocks and placement wires
estimate_parasitics -placement

set report $::env(TOP_TIMING_REPORT)
report_units > $report
report_worst_slack -max >> $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 10 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 3 >> $report

write_def $::env(TOP_PLACED_DEF)
