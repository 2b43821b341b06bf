# The flat design of the top for the project's own timing: both netlists,
# each level's extracted wires and the constraints, one corner a session.
# The settings come from the environment (TIMING_*).

# cells, macros and both netlists. The partition's netlist is read last,
# so that it replaces any empty module of the same name in the top's
# netlist.
proc flat_read_netlists {} {
  foreach lib [concat [need_env TIMING_CELL_LIBS] [need_env TIMING_MACRO_LIBS]] {
    read_liberty [need_file $lib]
  }
  read_verilog [need_file [need_env TIMING_TOP_NETLIST]]
  read_verilog [need_file [need_env TIMING_SLICE_NETLIST]]
  link_design hacc_top
}

# extracted wires of the top, then of each partition under its instance
proc flat_read_wires {} {
  read_spef [need_file [need_env TIMING_TOP_SPEF]]
  foreach instance [need_env TIMING_INSTANCES] {
    read_spef -path $instance [need_file [need_env TIMING_SLICE_SPEF]]
  }
}

# The port delays in the constraints count from the registers' mean clock
# arrival, so the wires are read before the constraints, and once more after
# them because a load set later is not timed until then.
proc flat_read_constraints {} {
  set ::clock_tree_built 1
  flat_read_wires
  foreach sdc [need_env TIMING_SDC] {
    read_sdc [need_file $sdc]
  }
  set_propagated_clock [all_clocks]
  flat_read_wires
}
