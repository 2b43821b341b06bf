# Synthesis of hacc_top at the slow corner, partitions and spill banks as macros

set_thread_count $env(TOP_THREADS)

# libraries
foreach lib $env(TOP_CELL_LIBS) {
  read_liberty $lib
}
foreach lib $env(TOP_MACRO_LIBS) {
  read_liberty $lib
}
set_dont_use $env(TOP_DONT_USE)

# Floorplan of the layout, where one is given: the die, pins, macros and
# unit fences, so that long wires count in the timing
if {$env(TOP_FLOORPLAN_DEF) ne ""} {
  foreach lef $env(TOP_LEFS) {
    read_lef $lef
  }
  read_def $env(TOP_FLOORPLAN_DEF)
}

# sources
set rtl_options {}
foreach dir $env(TOP_INCLUDE) {
  lappend rtl_options -include $dir
}
read_rtl -top hacc_top {*}$rtl_options $env(TOP_RTL)

# Every cell stays in its unit's module, so that placement can fence the
# units by name.
set_keep_hierarchy -all

# Registers keep their source names and are neither joined nor dropped when
# constant from reset, so the netlist pairs with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# one tie cell per port, so that scan stitching can free each scan_out alone
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# the constraints take their port budgets from the sign-off helper
read_sdc -read_dir /opt/signoff $env(TOP_SDC)

# Room for the wires behind the partitions' outputs. The drain streams run
# up to 110 um from the outer partitions to the drain merge in the middle
# of the strip, and global route found 250 to 400 ps from a partition's
# pin through the merge's slice multiplexer where the estimate, also with
# the floorplan, saw about 100 ps. The merge's 31-bit score compare was
# then built as a ripple of a dozen gates and missed by 90 to 180 ps, with
# the partitions' output delays counted up to 70% late. Paths from the
# drain pins get 250 ps less here, so that the compare is built for the
# time that is really left.
set_max_delay 1000 -through [get_pins u_slice*/drain_*]

# the instantiated clock gates stay even where an enable is constant
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

synthesize -effort high

report_results > $env(TOP_REPORTS)/synth_results.txt
report_estimate > $env(TOP_REPORTS)/synth_estimate.txt
report_cell_usage > $env(TOP_REPORTS)/synth_cells.txt
report_design_area > $env(TOP_REPORTS)/synth_area.txt
write_netlist $env(TOP_NETLIST)
