# Timing repair after global placement, before legalization

source [file join [file dirname [info script]] fences.tcl]

# The flow repairs timing only after the clock tree. Placement already
# repairs setup under ideal clocks, so that the placed report shows paths
# that the netlist and floorplan leave, not wires that only lack buffers.
repair_timing -setup

adopt_fenced_cells [[ord::get_db_block] getInsts]
