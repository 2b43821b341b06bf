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

# GDS: each partition's own layout is merged in; the spill RAM has none
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/hacc_slice/final.gds
export GDS_ALLOW_EMPTY = fake.*

# Both corners from placement on, so that hold is repaired at the fast one.
# The spill bank has only a typical view, in both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/hacc_slice_fast.lib \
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

# Clock nets may use M2 and M3 as well. Kept to M4 and up, the leaf nets of
# the north strip's 4,500 registers ran on the layer that its east-west
# wires need most, and in a 44.55 um strip added about 570 tracks of
# overflow there.
export MIN_CLK_ROUTING_LAYER = M2
export LAYER_PARASITICS_FILE = $(TOP_FLOW_DIR)/layer_rc.tcl
export FASTROUTE_TCL = $(TOP_FLOW_DIR)/fastroute.tcl

# placement
export PLACE_DENSITY = 0.45
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export DONT_BUFFER_PORTS = 1
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/before_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/after_global_place.tcl
export POST_RESIZE_TCL = $(TOP_FLOW_DIR)/place_repair.tcl
export TOP_SCAN_CHAINS = 8

export SKIP_REPORT_METRICS = 1

# clock tree, with timing repaired in the hook once port budgets follow it
# Port registers must stand within 30 ps of the mean arrival, so skew is
# bounded at 30 ps. Unbounded,
# the tree builder spent 550 ps of skew on the through-bus and the drain.
# LVT buffers cut the slow corner's latency from about 540 to 350 ps, and
# with it the 10% spread of early and late derates that input ports, with
# no minimum delay, must make up in hold.
# The tree builder may copy the top's clock mux near its loads, and how
# many copies it makes changes from one placement to the next: none in
# release 1.3, 11 after the strip repeaters moved in release 1.3.1, where
# the copies' select input then saw 384 ps of slew, 5,268 hold buffers
# went in and shift hold still missed by 43 ps at FF. Copies are barred, so
# every layout has the one mux that release 1.3 had, and phase 0 comes to
# it on the phase generator's own network. (An earlier tree, before the
# port budgets and queue copies, had the crossbar's and hash's gated
# registers up to 230 ps late without copies; the tree of release 1.3.1
# meets setup by 66.7 ps and hold by 5.5 ps at sign-off.)
# The bound on skew and the bar on copies are options of the tree builder
# in use (TOP_CTS_TOOL_ARGS, with the tools' make settings).
export CTS_ARGS = $(TOP_CTS_TOOL_ARGS) -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
  BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/before_cts.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/after_cts.tcl

# Hold repair aims just below zero, on top of the constraints' 10 ps hold
# uncertainty. At +5 ps the repair also padded every end that met hold
# narrowly: 2,650 buffers for 178 ends at global route, and hold buffers
# came to 9.5% of the cell area against a limit of 8%. The hooks after the
# tree and after global routing repair hold with the kit's delay cells; the
# flow's own repair after global routing leaves hold to them.
export TOP_HOLD_MARGIN = -1
export HOLD_SLACK_MARGIN = -1000
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/after_global_route.tcl
export SKIP_INCREMENTAL_REPAIR = 1
