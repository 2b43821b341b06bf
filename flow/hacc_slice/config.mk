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

# floorplan, with the outline derived in floorplan.tcl
export DIE_AREA = 0 0 44.28 142.02
export CORE_AREA = 1.08 1.08 43.2 140.94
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
