# After global routing: hold repair on its parasitics, with the delay cells

source [file join [file dirname [info script]] fences.tcl]
source [file join [file dirname [info script]] hold_repair.tcl]

# The flow's own repair in this step bars the kit's delay cells, and here
# it buffered about 950 paths for 30 ends that missed hold by up to 17 ps,
# which took the top's hold buffers to 8.3% of its cell area. That repair
# runs with hold left out (HOLD_SLACK_MARGIN), and hold is repaired here as
# after the clock tree.
set block [ord::get_db_block]
estimate_parasitics -global_routing

# hold repair, then the new cells legalized and their nets routed
proc repair_hold_and_route {} {
  repair_hold_with_delay_cells
  adopt_fenced_cells [[ord::get_db_block] getInsts]
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

repair_hold_and_route

# Hold in the test modes
#
# The tree builder copies each domain's clock mux near its loads, and a
# phase reaches the copies over repair buffers of its own, so in shift and
# capture the registers behind two copies of one mux see their phase up to
# 50 ps apart, which the flow's constraints, on clk alone, do not time. The
# phases are created here as the test modes' constraints create them, beside
# clk, with test_mode free, so that one more pass of hold repair sees both
# the phases' hold and clk's setup. A pass with the shift mode's
# constraints alone added 1,151 buffers and left func setup 10.6 ps short
# at sign-off. The constraints of this session are not kept: the steps
# after it start again from those of the tree.
set test_sdc [open $::env(TOP_TEST_SDC)]
foreach line [split [read $test_sdc] \n] {
  if {[string match create_generated_clock* $line]} {
    eval $line
  }
}
close $test_sdc
set phases [get_clocks scan_phase*]
set_false_path -from [get_clocks clk] -to $phases
set_false_path -from $phases -to [get_clocks clk]
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -min -digits 1
repair_hold_and_route
