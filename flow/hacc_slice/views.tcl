# Abstract and timing view of the placed hacc_slice, one corner a session

foreach lib $::env(SLICE_CELL_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SLICE_MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(SLICE_DB)
read_sdc $::env(SLICE_SDC)
source $::env(SLICE_RC)
estimate_parasitics -placement

# The model keeps the derates of the constraints, the banks' 10% among them,
# so the top must not derate this cell a second time.
set corner $::env(SLICE_CORNER)
write_timing_model -library_name hacc_slice_$corner -cell_name hacc_slice \
  $::env(SLICE_VIEWS)/hacc_slice_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(SLICE_VIEWS)/hacc_slice.lef
}
