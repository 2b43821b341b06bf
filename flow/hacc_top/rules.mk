# Make rules of the top level: synthesis and the layout through placement

TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_ROOT := $(abspath $(TOP_FLOW)/../..)
include $(TOP_ROOT)/tools/top.mk

TOP_BUILD ?= $(TOP_ROOT)/build/hacc_top
TOP_WORK ?= $(TOP_BUILD)/work
TOP_THREADS ?= 8
TOP_SYNTH_THREADS ?= 4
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
	@{ sha256sum $(filter-out top-always,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

TOP_SYNTH_INPUTS = $(TOP_RTL) $(TOP_SDC) $(TOP_MACRO_LIBS) $(TOP_ROOT)/tools/synth_top.tcl

$(TOP_BUILD)/stamps/synth.sum: $(TOP_SYNTH_INPUTS) top-always
	$(call top_stamp,$(TOP_CELL_LIBS) $(TOP_DONT_USE))

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/stamps/synth.sum
	@mkdir -p $(TOP_BUILD)/synth
	TOP_THREADS=$(TOP_SYNTH_THREADS) TOP_RTL="$(TOP_RTL)" TOP_INCLUDE="$(TOP_ROOT)/rtl" \
	TOP_SDC=$(TOP_SDC) TOP_CELL_LIBS="$(TOP_CELL_LIBS)" TOP_MACRO_LIBS="$(TOP_MACRO_LIBS)" \
	TOP_DONT_USE="$(TOP_DONT_USE)" TOP_NETLIST=$(TOP_BUILD)/synth/synth.v \
	TOP_REPORTS=$(TOP_BUILD)/synth \
	$(TOP_SYNTH_COMMAND) > $(TOP_BUILD)/synth/synth.log 2>&1 || (tail -20 $(TOP_BUILD)/synth/synth.log; exit 1)
	cp $(TOP_BUILD)/synth/synth.v $@

.PHONY: top-synth
top-synth: $(TOP_BUILD)/synth.v

# layout through placement
TOP_FLOW_HOOKS = $(wildcard $(TOP_FLOW)/*.tcl) $(TOP_FLOW)/config.mk $(TOP_FLOW)/pin_order.cfg
TOP_PLACE_INPUTS = $(TOP_BUILD)/synth.v $(TOP_SDC) $(TOP_FUNC_SDC) $(TOP_FLOW_HOOKS) \
  $(SLICE_VIEWS)/hacc_slice.lef $(SLICE_VIEWS)/hacc_slice_slow.lib
TOP_RESULTS = $(TOP_WORK)/results/asap7/hacc_top/base
TOP_FLOW_MAKE = $(MAKE) -C $(TOP_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_FLOW)/config.mk WORK_HOME=$(TOP_WORK) FLOW_HOME=$(FLOW_HOME) \
  TOP_BUILD_DIR=$(TOP_BUILD) SDC_FILE=$(TOP_SDC) SLICE_VIEWS=$(SLICE_VIEWS) \
  NUM_CORES=$(TOP_THREADS) $(TOP_FLOW_TOOLS)

$(TOP_BUILD)/stamps/place.sum: $(TOP_PLACE_INPUTS) top-always
	$(call top_stamp,$(FLOW_HOME))

$(TOP_BUILD)/placed.odb: $(TOP_BUILD)/stamps/place.sum
	rm -rf $(TOP_WORK)
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_BUILD)/synth.v $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW_MAKE) -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc place
	$(TOP_FLOW_MAKE) RUN_SCRIPT=$(TOP_FLOW)/place_report.tcl RUN_LOG_NAME_STEM=3_place_report \
	  TOP_FUNC_SDC=$(TOP_FUNC_SDC) TOP_TIMING_REPORT=$(TOP_BUILD)/place_timing.rpt \
	  TOP_PLACED_DEF=$(TOP_BUILD)/placed.def run
	cp $(TOP_RESULTS)/scan_chains.txt $(TOP_BUILD)/scan_chains.txt
	cp $(TOP_RESULTS)/bump_sources.toml $(TOP_BUILD)/bump_sources.toml
	cd $(TOP_BUILD) && FLOW_HOME=$(FLOW_HOME) SLICE_VIEWS=$(SLICE_VIEWS) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit \
	  $(TOP_FLOW)/picture.tcl > $(TOP_WORK)/picture.log 2>&1
	cp $(TOP_RESULTS)/3_place.odb $@

.PHONY: top-place
top-place: $(TOP_BUILD)/placed.odb

# early sign-off of the placed top
.PHONY: top-early
top-early: $(TOP_BUILD)/placed.odb
	cd $(TOP_ROOT) && signoff run signoff/hacc_top.toml --early $(TOP_BUILD)/placed.def \
	  --out $(TOP_ROOT)/build/flow_top/early

.PHONY: top-always
top-always:
