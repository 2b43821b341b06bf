# Top level, four hacc_slice partitions and two spill banks as macros

export DESIGN_NAME = hacc_top
export DESIGN_NICKNAME = hacc_top
export PLATFORM = asap7

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(TOP_FLOW_DIR)/../..)

# netlist and constraints
export TOP_BUILD_DIR ?= $(PROJECT_DIR)/build/hacc_top
export SYNTH_NETLIST_FILES = $(TOP_BUILD_DIR)/synth.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/hacc_top_flow.sdc

# libraries, slow corner, flops and clock buffers from the first flavour
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export SLICE_VIEWS ?= $(PROJECT_DIR)/build/hacc_slice/views
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/hacc_slice.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/hacc_slice_slow.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# floorplan
TOP_OUTLINE := $(shell tclsh $(TOP_FLOW_DIR)/floorplan.tcl $(SLICE_VIEWS)/hacc_slice.lef)
export DIE_AREA = $(wordlist 1,4,$(TOP_OUTLINE))
export CORE_AREA = $(wordlist 5,8,$(TOP_OUTLINE))
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export TOP_PIN_ORDER = $(TOP_FLOW_DIR)/pin_order.cfg
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macro_place.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(TOP_FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/bumps.tcl

# routing layers, M8 and M9 carry the grid alone
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export LAYER_PARASITICS_FILE = $(TOP_FLOW_DIR)/layer_rc.tcl

# placement
export PLACE_DENSITY = 0.45
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export DONT_BUFFER_PORTS = 1
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/after_global_place.tcl
export POST_RESIZE_TCL = $(TOP_FLOW_DIR)/place_repair.tcl
export TOP_SCAN_CHAINS = 8

export SKIP_REPORT_METRICS = 1
