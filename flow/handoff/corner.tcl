# Parasitics and timing model of a routed level at one corner

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)

set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set folder $::env(HANDOFF_FOLDER)

# extraction
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(HANDOFF_RC_RULES)
write_spef $folder/${level}_$corner.spef

# The port delays count from the registers' mean clock arrival, so the wires
# are read before the constraints, and again after them for the loads that
# the constraints set.
set ::clock_tree_built 1
read_spef $folder/${level}_$corner.spef
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $folder/${level}_$corner.spef

write_timing_model -library_name ${level}_$corner -cell_name $level $folder/${level}_$corner.lib
