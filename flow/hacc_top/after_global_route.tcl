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

repair_hold_with_delay_cells
adopt_fenced_cells [$block getInsts]

# new cells legalized, and their nets routed
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
