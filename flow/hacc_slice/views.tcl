# Abstract and timing view of the routed hacc_slice, one corner a session

foreach lib $::env(SLICE_CELL_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SLICE_MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(SLICE_DB)

# extracted wires around the constraints, as in the final report
set ::clock_tree_built 1
read_spef $::env(SLICE_SPEF)
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SLICE_SPEF)

# The model keeps the derates of the constraints, the banks' 10% among them,
# so the top must not derate this cell a second time.
set corner $::env(SLICE_CORNER)
write_timing_model -library_name hacc_slice_$corner -cell_name hacc_slice \
  $::env(SLICE_VIEWS)/hacc_slice_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(SLICE_VIEWS)/hacc_slice.lef
}
