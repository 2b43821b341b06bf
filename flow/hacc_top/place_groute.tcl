# Global route of the placed top, for its congestion report

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(RESULTS_DIR)/3_place.sdc
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)

# Overflow is allowed here, so that the report shows where it lies.
global_route -allow_congestion -verbose -congestion_report_file $::env(TOP_CONGESTION_REPORT)
write_db $::env(TOP_GROUTE_DB)
