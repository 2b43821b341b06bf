# Synthesis of the hacc_slice partition at the slow corner

set_thread_count $env(SLICE_THREADS)

# libraries, macros last
foreach lib $env(SLICE_CELL_LIBS) {
  read_liberty $lib
}
foreach lib $env(SLICE_MACRO_LIBS) {
  read_liberty $lib
}
set_dont_use $env(SLICE_DONT_USE)

# sources
set rtl_options {}
foreach dir $env(SLICE_INCLUDE) {
  lappend rtl_options -include $dir
}
read_rtl -top hacc_slice {*}$rtl_options $env(SLICE_RTL)

# The units stay as modules for the per-unit count, but logic may move across
# their borders, so the probe loop is optimised as one piece.
set_keep_hierarchy -all -across

# Registers keep their source names and are neither joined nor dropped when
# constant from reset, so the netlist pairs with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Paths between registers are built 5% longer than the constraints say, as
# room for what placement and the clock tree lose.
set_layout_estimate -figures {derate 0.05}

# one tie cell per port, so that scan stitching can free each scan_out alone
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# the constraints source the port budget procedures of the sign-off tool
read_sdc -read_dir /opt/signoff $env(SLICE_SDC)

# the instantiated clock gates stay even where an enable is constant
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# the inner stages guide the equivalence check
synthesize -effort high -stages $env(SLICE_REPORTS)/synth_stages

report_results > $env(SLICE_REPORTS)/synth_results.txt
report_estimate > $env(SLICE_REPORTS)/synth_estimate.txt
report_cell_usage > $env(SLICE_REPORTS)/synth_stat.txt
report_design_area > $env(SLICE_REPORTS)/synth_area.txt
write_netlist $env(SLICE_NETLIST)
