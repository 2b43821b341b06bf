# Make rules of the top level: synthesis and the layout through global routing

TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_ROOT := $(abspath $(TOP_FLOW)/../..)
include $(TOP_ROOT)/tools/top.mk

TOP_BUILD ?= $(TOP_ROOT)/build/hacc_top
TOP_WORK ?= $(TOP_BUILD)/work
TOP_THREADS ?= 8
# The top's netlist and layout are built and signed off at 8 threads, and
# repeat exactly only at that count.
TOP_SYNTH_THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
TOP_PLATFORM = $(FLOW_HOME)/platforms/asap7

# sources and views
TOP_RTL = $(addprefix $(TOP_ROOT)/rtl/, \
  hacc_pkg.sv hacc_clock_gate.sv hacc_clock_mux.sv hacc_sync.sv \
  hacc_reset_sync.sv hacc_ram_sp_256x64.sv hacc_phase_gen.sv hacc_tap.sv \
  hacc_mbist_seq.sv hacc_spill_mbist.sv hacc_test.sv hacc_ingress.sv \
  hacc_hash.sv hacc_slice_queue.sv hacc_crossbar.sv hacc_spill.sv \
  hacc_drain.sv hacc_config.sv hacc_feat_pipe.sv hacc_top.sv)
TOP_SDC ?= $(TOP_ROOT)/constraints/hacc_top_flow.sdc
TOP_FUNC_SDC ?= $(TOP_ROOT)/constraints/hacc_top_func.sdc
SLICE_VIEWS ?= $(TOP_ROOT)/build/hacc_slice/views
TOP_CELL_LIBS = $(foreach flavour,L R, \
  $(foreach group,AO_$(flavour)VT_SS_nldm_211120.lib.gz \
                  INVBUF_$(flavour)VT_SS_nldm_220122.lib.gz \
                  OA_$(flavour)VT_SS_nldm_211120.lib.gz \
                  SIMPLE_$(flavour)VT_SS_nldm_211120.lib.gz \
                  SEQ_$(flavour)VT_SS_nldm_220123.lib, \
    $(TOP_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)))
TOP_MACRO_LIBS = $(TOP_PLATFORM)/lib/NLDM/fakeram_256x64.lib $(SLICE_VIEWS)/hacc_slice_slow.lib
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*

# Content stamps: each is rewritten only when the checksums of its inputs,
# or the settings given as $(1), change, so a stage reruns on new content
# and not on a new date alone.
define top_stamp
	@mkdir -p $(dir $@)
	@new=$@.new.$$$$; { sha256sum $(filter-out top-always,$^) $(2); echo '$(1)'; } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# The top needs the partition's views, so a clean build makes them through
# the partition's own rules first. Only their checksums decide whether the
# top's synthesis runs again.
TOP_SLICE_VIEWS = $(SLICE_VIEWS)/hacc_slice.lef $(SLICE_VIEWS)/hacc_slice_slow.lib \
  $(SLICE_VIEWS)/hacc_slice_fast.lib

TOP_SYNTH_INPUTS = $(TOP_RTL) $(TOP_SDC) $(filter-out $(TOP_SLICE_VIEWS),$(TOP_MACRO_LIBS)) \
  $(TOP_ROOT)/tools/synth_top.tcl

# Synthesis runs twice. The first netlist only serves the floorplan steps of
# the flow, whose die, pins, macros and unit fences the second synthesis
# reads, so that paths over the long wires of the north strip and from the
# outer partitions get faster logic. Without the floorplan the drain
# merge's score compare came out as a ripple of 25 gates, which missed by
# up to 149 ps at global route once the wires from the outer partitions
# were in.
top_synthesize = TOP_THREADS=$(TOP_SYNTH_THREADS) TOP_RTL="$(TOP_RTL)" TOP_INCLUDE="$(TOP_ROOT)/rtl" \
	TOP_SDC=$(TOP_SDC) TOP_CELL_LIBS="$(TOP_CELL_LIBS)" TOP_MACRO_LIBS="$(TOP_MACRO_LIBS)" \
	TOP_DONT_USE="$(TOP_DONT_USE)" TOP_NETLIST=$(TOP_BUILD)/$(1)/synth.v \
	TOP_REPORTS=$(TOP_BUILD)/$(1) TOP_FLOORPLAN_DEF=$(2) TOP_LEFS="$(TOP_SYNTH_LEFS)" \
	$(call TOP_SYNTH_COMMAND,$(1)) > $(TOP_BUILD)/$(1)/synth.log 2>&1 || (tail -20 $(TOP_BUILD)/$(1)/synth.log; exit 1)

TOP_SYNTH_LEFS = $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(TOP_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(TOP_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(TOP_PLATFORM)/lef/fakeram_256x64.lef $(SLICE_VIEWS)/hacc_slice.lef

$(TOP_BUILD)/stamps/synth_first.sum: $(TOP_SYNTH_INPUTS) top-always | $(TOP_SLICE_VIEWS)
	$(call top_stamp,$(TOP_CELL_LIBS) $(TOP_DONT_USE),$(SLICE_VIEWS)/hacc_slice_slow.lib)

$(TOP_BUILD)/synth_first.v: $(TOP_BUILD)/stamps/synth_first.sum
	@mkdir -p $(TOP_BUILD)/synth_first
	$(call top_synthesize,synth_first,)
	cp $(TOP_BUILD)/synth_first/synth.v $@

# floorplan of the first netlist: outline, pins, grid-free macros and fences
TOP_FLOORPLAN_WORK = $(TOP_BUILD)/floorplan_work
TOP_FLOORPLAN_RESULTS = $(TOP_FLOORPLAN_WORK)/results/asap7/hacc_top/base
TOP_FLOORPLAN_HOOKS = $(addprefix $(TOP_FLOW)/,floorplan.tcl pins.tcl pin_order.cfg macro_place.tcl \
  scan_swap.tcl write_floorplan.tcl config.mk)

$(TOP_BUILD)/stamps/floorplan.sum: $(TOP_BUILD)/synth_first.v $(TOP_SDC) $(TOP_FLOORPLAN_HOOKS) top-always
	$(call top_stamp,$(FLOW_HOME),$(TOP_SLICE_VIEWS))

$(TOP_BUILD)/floorplan.def: $(TOP_BUILD)/stamps/floorplan.sum
	rm -rf $(TOP_FLOORPLAN_WORK)
	mkdir -p $(TOP_FLOORPLAN_RESULTS) $(TOP_WORK)
	cp $(TOP_BUILD)/synth_first.v $(TOP_FLOORPLAN_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_FLOORPLAN_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW_MAKE) WORK_HOME=$(TOP_FLOORPLAN_WORK) SYNTH_NETLIST_FILES=$(TOP_BUILD)/synth_first.v \
	  -o $(TOP_FLOORPLAN_RESULTS)/1_2_yosys.v -o $(TOP_FLOORPLAN_RESULTS)/1_2_yosys.sdc \
	  do-1_synth do-2_1_floorplan do-2_2_floorplan_macro
	$(TOP_FLOW_MAKE) WORK_HOME=$(TOP_FLOORPLAN_WORK) RUN_SCRIPT=$(TOP_FLOW)/write_floorplan.tcl \
	  RUN_LOG_NAME_STEM=2_2_write_floorplan TOP_FLOORPLAN_DEF=$@ run

$(TOP_BUILD)/stamps/synth.sum: $(TOP_SYNTH_INPUTS) $(TOP_BUILD)/floorplan.def top-always | $(TOP_SLICE_VIEWS)
	$(call top_stamp,$(TOP_CELL_LIBS) $(TOP_DONT_USE),$(SLICE_VIEWS)/hacc_slice_slow.lib $(TOP_SYNTH_LEFS))

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/stamps/synth.sum
	@mkdir -p $(TOP_BUILD)/synth
	$(call top_synthesize,synth,$(TOP_BUILD)/floorplan.def)
	cp $(TOP_BUILD)/synth/synth.v $@

.PHONY: top-synth
top-synth: $(TOP_BUILD)/synth.v

# layout through placement
TOP_LATER_HOOKS = $(addprefix $(TOP_FLOW)/,place_groute.tcl before_cts.tcl after_cts.tcl \
  after_global_route.tcl hold_repair.tcl groute_report.tcl eco.tcl)
TOP_FLOW_HOOKS = $(filter-out $(TOP_LATER_HOOKS),$(wildcard $(TOP_FLOW)/*.tcl)) \
  $(TOP_FLOW)/config.mk $(TOP_FLOW)/pin_order.cfg
TOP_PLACE_INPUTS = $(TOP_BUILD)/synth.v $(TOP_SDC) $(TOP_FUNC_SDC) $(TOP_FLOW_HOOKS)
TOP_RESULTS = $(TOP_WORK)/results/asap7/hacc_top/base
TOP_FLOW_MAKE = $(MAKE) -C $(TOP_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_FLOW)/config.mk WORK_HOME=$(TOP_WORK) FLOW_HOME=$(FLOW_HOME) \
  TOP_BUILD_DIR=$(TOP_BUILD) SDC_FILE=$(TOP_SDC) TOP_FLOW_SDC=$(TOP_SDC) SLICE_VIEWS=$(SLICE_VIEWS) \
  TOP_TEST_SDC=$(TOP_ROOT)/constraints/hacc_top_test.sdc \
  NUM_CORES=$(TOP_THREADS) $(TOP_FLOW_TOOLS)

$(TOP_BUILD)/stamps/place.sum: $(TOP_PLACE_INPUTS) top-always
	$(call top_stamp,$(FLOW_HOME),$(TOP_SLICE_VIEWS))

$(TOP_BUILD)/placed.odb: $(TOP_BUILD)/stamps/place.sum
	rm -rf $(TOP_WORK)
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_BUILD)/synth.v $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW_MAKE) -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc place
	$(TOP_FLOW_MAKE) RUN_SCRIPT=$(TOP_FLOW)/place_report.tcl RUN_LOG_NAME_STEM=3_place_report CORNERS=slow \
	  TOP_FUNC_SDC=$(TOP_FUNC_SDC) TOP_TIMING_REPORT=$(TOP_BUILD)/place_timing.rpt \
	  TOP_PLACED_DEF=$(TOP_BUILD)/placed.def run
	cp $(TOP_RESULTS)/scan_chains.txt $(TOP_BUILD)/scan_chains.txt
	cp $(TOP_RESULTS)/bump_sources.toml $(TOP_BUILD)/bump_sources.toml
	cd $(TOP_BUILD) && FLOW_HOME=$(FLOW_HOME) SLICE_VIEWS=$(SLICE_VIEWS) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit \
	  $(TOP_FLOW)/picture.tcl > $(TOP_WORK)/picture.log 2>&1
	cp $(TOP_RESULTS)/3_place.sdc $(TOP_BUILD)/placed.sdc
	cp $(TOP_RESULTS)/3_place.odb $@

.PHONY: top-place
top-place: $(TOP_BUILD)/placed.odb

# Global route of the placed top alone, for its congestion map. The flow's
# own global route comes after the clock tree.
TOP_MAP_LEFS = $(SLICE_VIEWS)/hacc_slice.lef $(TOP_PLATFORM)/lef/fakeram_256x64.lef

$(TOP_BUILD)/stamps/place_groute.sum: $(TOP_BUILD)/placed.odb $(TOP_FLOW)/place_groute.tcl \
  $(TOP_FLOW)/congestion_map.py top-always
	$(call top_stamp,)

$(TOP_BUILD)/place_groute.odb: $(TOP_BUILD)/stamps/place_groute.sum
	cp $(TOP_BUILD)/placed.odb $(TOP_RESULTS)/3_place.odb
	cp $(TOP_BUILD)/placed.sdc $(TOP_RESULTS)/3_place.sdc
	rm -f $(TOP_BUILD)/place_congestion.rpt
	$(TOP_FLOW_MAKE) RUN_SCRIPT=$(TOP_FLOW)/place_groute.tcl RUN_LOG_NAME_STEM=3_place_groute \
	  TOP_CONGESTION_REPORT=$(TOP_BUILD)/place_congestion.rpt TOP_GROUTE_DB=$@ run
	test -f $(TOP_BUILD)/place_congestion.rpt || touch $(TOP_BUILD)/place_congestion.rpt
	python3 $(TOP_FLOW)/congestion_map.py $(TOP_BUILD)/placed.def $(TOP_BUILD)/place_congestion.rpt \
	  $(TOP_BUILD)/place_congestion.png $(TOP_MAP_LEFS)

.PHONY: top-place-groute
top-place-groute: $(TOP_BUILD)/place_groute.odb

# clock tree
$(TOP_BUILD)/stamps/cts.sum: $(TOP_BUILD)/placed.odb $(TOP_FLOW)/before_cts.tcl $(TOP_FLOW)/after_cts.tcl \
  $(TOP_FLOW)/hold_repair.tcl \
  $(TOP_FLOW)/config.mk top-always
	$(call top_stamp,$(TOP_FLOW_TOOLS))

# Each stage starts from the copies of the one before, since a new
# placement clears the flow's folder.
$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/stamps/cts.sum
	rm -f $(TOP_RESULTS)/4_* $(TOP_RESULTS)/5_*
	cp $(TOP_BUILD)/placed.odb $(TOP_RESULTS)/3_place.odb
	cp $(TOP_BUILD)/placed.sdc $(TOP_RESULTS)/3_place.sdc
	$(TOP_FLOW_MAKE) do-cts
	cp $(TOP_RESULTS)/4_cts.sdc $(TOP_BUILD)/cts.sdc
	cp $(TOP_RESULTS)/4_cts.odb $@

.PHONY: top-cts
top-cts: $(TOP_BUILD)/cts.odb

# global route after the tree, with timing at both corners in func mode
TOP_REPORTS = $(TOP_WORK)/reports/asap7/hacc_top/base

$(TOP_BUILD)/stamps/groute.sum: $(TOP_BUILD)/cts.odb $(TOP_FLOW)/after_global_route.tcl \
  $(TOP_ROOT)/constraints/hacc_top_test.sdc $(TOP_ROOT)/constraints/hacc_top_phases.sdc \
  $(TOP_FLOW)/groute_report.tcl $(TOP_FUNC_SDC) \
  $(TOP_FLOW)/congestion_map.py top-always
	$(call top_stamp,)

$(TOP_BUILD)/groute.odb: $(TOP_BUILD)/stamps/groute.sum
	rm -f $(TOP_RESULTS)/5_*
	cp $(TOP_BUILD)/cts.odb $(TOP_RESULTS)/4_cts.odb
	cp $(TOP_BUILD)/cts.sdc $(TOP_RESULTS)/4_cts.sdc
	rm -f $(TOP_BUILD)/groute_congestion.rpt
	$(TOP_FLOW_MAKE) do-grt
	$(TOP_FLOW_MAKE) RUN_SCRIPT=$(TOP_FLOW)/groute_report.tcl RUN_LOG_NAME_STEM=5_1_grt_report_slow \
	  CORNERS=slow TOP_FUNC_SDC=$(TOP_FUNC_SDC) TOP_TIMING_REPORT=$(TOP_BUILD)/groute_timing_slow.rpt \
	  TOP_CONGESTION_REPORT=$(TOP_BUILD)/groute_congestion.rpt TOP_GROUTE_DEF=$(TOP_BUILD)/groute.def run
	$(TOP_FLOW_MAKE) RUN_SCRIPT=$(TOP_FLOW)/groute_report.tcl RUN_LOG_NAME_STEM=5_1_grt_report_fast \
	  CORNERS=fast TOP_FUNC_SDC=$(TOP_FUNC_SDC) TOP_TIMING_REPORT=$(TOP_BUILD)/groute_timing_fast.rpt \
	  TOP_CONGESTION_REPORT=$(TOP_REPORTS)/congestion_fast.rpt run
	test -f $(TOP_BUILD)/groute_congestion.rpt || touch $(TOP_BUILD)/groute_congestion.rpt
	@echo "gcell edges over capacity after global route: $$(grep -c 'violation type' $(TOP_BUILD)/groute_congestion.rpt)"
	python3 $(TOP_FLOW)/congestion_map.py $(TOP_BUILD)/groute.def $(TOP_BUILD)/groute_congestion.rpt \
	  $(TOP_BUILD)/groute_congestion.png $(TOP_MAP_LEFS)
	cp $(TOP_RESULTS)/5_1_grt.odb $@

.PHONY: top-groute
top-groute: $(TOP_BUILD)/groute.odb

# early sign-off of the placed top
.PHONY: top-early
top-early: $(TOP_BUILD)/placed.odb
	cd $(TOP_ROOT) && signoff run signoff/hacc_top.toml --early $(TOP_BUILD)/placed.def \
	  --out $(TOP_ROOT)/build/flow_top/early

.PHONY: top-always
top-always:

# Detailed routing, fill and the GDS, each from the saved database of the
# stage before, since a new placement clears the flow's folder
$(TOP_BUILD)/stamps/route.sum: $(TOP_BUILD)/groute.odb top-always
	$(call top_stamp,)

$(TOP_BUILD)/route.odb: $(TOP_BUILD)/stamps/route.sum
	rm -f $(TOP_RESULTS)/5_2_* $(TOP_RESULTS)/5_3_* $(TOP_RESULTS)/5_route* $(TOP_RESULTS)/6_*
	cp $(TOP_BUILD)/groute.odb $(TOP_RESULTS)/5_1_grt.odb
	cp $(TOP_BUILD)/cts.sdc $(TOP_RESULTS)/5_1_grt.sdc
	$(TOP_FLOW_MAKE) do-5_2_route
	cp $(TOP_RESULTS)/5_2_route.odb $@

# Repair of the last hold and slew misses on the extracted wires of the
# routed database, in ps and percent
TOP_ECO_HOLD_MARGIN ?= 6
TOP_ECO_SLEW_MARGIN ?= 10
TOP_ECO_SLEW_LIMIT ?= 320

$(TOP_BUILD)/stamps/eco.sum: $(TOP_BUILD)/route.odb $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/hold_repair.tcl \
  $(TOP_FLOW)/fences.tcl top-always
	$(call top_stamp,$(TOP_ECO_HOLD_MARGIN) $(TOP_ECO_SLEW_MARGIN) $(TOP_ECO_SLEW_LIMIT))

$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/stamps/eco.sum
	$(TOP_FLOW_MAKE) RUN_SCRIPT=$(TOP_FLOW)/eco.tcl RUN_LOG_NAME_STEM=5_2_eco \
	  TOP_ECO_INPUT=$(TOP_BUILD)/route.odb TOP_ECO_OUTPUT=$@.new \
	  TOP_ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) TOP_ECO_SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN) \
	  TOP_ECO_SLEW_LIMIT=$(TOP_ECO_SLEW_LIMIT) run
	mv $@.new $@

$(TOP_BUILD)/stamps/final.sum: $(TOP_BUILD)/eco.odb $(SLICE_VIEWS)/../final.gds top-always
	$(call top_stamp,)

$(TOP_BUILD)/final.odb: $(TOP_BUILD)/stamps/final.sum
	cp $(TOP_BUILD)/eco.odb $(TOP_RESULTS)/5_2_route.odb
	cp $(TOP_BUILD)/cts.sdc $(TOP_RESULTS)/5_1_grt.sdc
	$(TOP_FLOW_MAKE) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc \
	  do-6_final.sdc do-6_report do-gds
	cp $(TOP_RESULTS)/6_final.def $(TOP_BUILD)/final.def
	cp $(TOP_RESULTS)/6_final.gds $(TOP_BUILD)/final.gds
	cp $(TOP_RESULTS)/6_final.odb $@

$(TOP_BUILD)/final.def $(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.odb
	@test -f $@

.PHONY: top-route top-final
top-route: $(TOP_BUILD)/route.odb
top-final: $(TOP_BUILD)/final.odb
