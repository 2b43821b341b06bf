# Layout settings of the hacc_slice partition

export DESIGN_NAME = hacc_slice
export DESIGN_NICKNAME = hacc_slice
export PLATFORM = asap7

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

# netlist and constraints come from the project's own synthesis step
export VERILOG_FILES = $(RESULTS_DIR)/1_2_yosys.v
export SDC_FILE = $(RESULTS_DIR)/1_2_yosys.sdc

# cells and macros
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Repair works on the slow and fast corners together. The banks have a
# typical view only, which serves both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan, with the outline derived in floorplan.tcl
export DIE_AREA = 0 0 73.872 85.59
export CORE_AREA = 1.08 1.08 72.792 84.51
export FOOTPRINT_TCL = $(FLOW_DIR)floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)scan_swap.tcl

# macros, taps and supplies
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)macro_place.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(FLOW_DIR)pdn.tcl

# M5 supply straps, which the pins keep clear of
export SUPPLY_STRAP_PITCH = 2.688
export SUPPLY_STRAP_OFFSET = 1.176

# routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5

# placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)scan_stitch.tcl


export SKIP_REPORT_METRICS = 1

# clock tree and the repair after it
export PRE_CTS_TCL = $(FLOW_DIR)clock_tree_banks.tcl
export POST_CTS_TCL = $(FLOW_DIR)clock_tree_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# The stage clears SDC_FILE, so the constraints come under a name of our own.
export CLOCKED_SDC_FILE = $(RESULTS_DIR)/1_2_yosys.sdc

# Hold is repaired to 20 ps. At 10 ps, sign-off on the extracted wires read
# the fast corner 8 ps worse than the flow did, and at 15 ps the partition
# of four bank columns ended 1.4 ps short at sign-off, on the first flop of
# a scan chain behind its port. At 25 ps repair added 739 hold buffers, the
# bank pin channels crowded and detailed routing ended with 290 faults.
export HOLD_SLACK_MARGIN = 20

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)global_route.tcl

# fill
export PRE_FILLCELL_TCL = $(FLOW_DIR)fill.tcl
