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

# setup repair on the global routes
# The flow's repair_design at this step also buffers the nets that run
# over the partitions against switching neighbours, which no limit asks
# for. Release 1.2 had no room for it and the repair was taken back; with
# the scan_en tree and the launch inverters it found room, added 24,183
# buffers and overflowed global routing. The flow's repair is skipped
# (SKIP_INCREMENTAL_REPAIR) and setup alone is repaired here, with the
# flow's margins.
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
adopt_fenced_cells [$block getInsts]
global_route -start_incremental
detailed_placement
global_route -end_incremental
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
# The test modes' constraints create each phase where the phase generator
# makes it, so the way from there to the domain's clock mux and to the
# copies of the mux that the tree builder makes is the phase's own clock
# network, and its common part is credited as reconvergence pessimism. The
# phases were earlier created at the muxes' test inputs, where that part
# was source latency without credit, and a second hold pass with the phases
# here added 1,151 buffers for it. That pass is gone; the phases' hold at
# global route is only reported, beside clk, with test_mode free and the
# TAP's crossings left out as in the test modes' constraints. The
# constraints of this session are not kept: the steps after it start again
# from those of the tree.
source [file join [file dirname $::env(TOP_TEST_SDC)] hacc_top_phases.sdc]
set phases [get_clocks scan_phase*]
set_false_path -from [get_clocks clk] -to $phases
set_false_path -from $phases -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to $phases
set_false_path -hold -from $phases -to [get_clocks tck]
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "hold with the test phases beside clk, not repaired:"
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay min -digits 1 -fields {fanout cap slew}
