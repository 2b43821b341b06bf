# Hold repair of the top, shared by the steps after the tree and after
# global routing

# Hold repair may use the kit's delay cells, which the platform keeps from
# every other step. Each of the 800 inputs of the through-bus and postings
# needs 40 to 55 ps, and in buffers alone the repair came to 5,400 cells.
proc repair_hold_with_delay_cells {} {
  set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* \
    */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -verbose
  set_dont_use $delay_cells
}
