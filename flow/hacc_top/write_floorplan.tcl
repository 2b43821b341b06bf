# Floorplan of the top as DEF, for the synthesis that follows it

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/2_2_floorplan_macro.odb
write_def $::env(TOP_FLOORPLAN_DEF)
