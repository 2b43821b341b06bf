# Builds of the sparse hash score accumulator

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help
.PHONY: help FORCE

BUILD := build
FLOW_HOME ?= /opt/orfs/flow
ASAP7 := $(FLOW_HOME)/platforms/asap7

include tools/flow.mk
include tools/equivalence.mk
include tools/netsim.mk
-include flow/hacc_top/rules.mk
-include flow/eco/eco.mk

help:
	@echo "make slice-synth    synthesize hacc_slice into $(SLICE)/synth.v"
	@echo "make slice-place    floorplan, scan and placement of hacc_slice"
	@echo "make slice-cts      clock tree of hacc_slice and the repair after it"
	@echo "make slice-route    global and detailed routing of hacc_slice"
	@echo "make slice-final    fill, GDS, final database and timing of hacc_slice"
	@echo "make slice-views    abstract and timing views of the routed hacc_slice"
	@echo "make slice-early    early sign-off of the placed hacc_slice"
	@echo "make slice-clean    remove the partition's build"
	@echo "make slice-equivalence     prove the placed partition equal to its RTL"
	@echo "make top-synth      synthesize hacc_top with the partition as a block"
	@echo "make top-place      floorplan, grid, scan and placement of hacc_top"
	@echo "make slice-floorplan-check, top-floorplan-check, slice-place-gate"
	@echo "                    the project's checks of the placed levels"
	@echo "make ci-checks-negative    the same checks on damaged inputs, which must fail"
	@echo "make slice-scan-sim, top-scan-sim, reset-sim"
	@echo "                    scan shift and four-state reset of the netlists"
	@echo "make slice-capture-sim, top-capture-sim"
	@echo "                    one capture cycle of the netlists against the RTL"
	@echo "make slice-mbist-sim, top-tap-sim"
	@echo "                    MBIST of every macro, with stuck bits, and IDCODE and BYPASS"
	@echo "make run-pictures   pictures of the placed levels for runs/"
	@echo "make handoff        GDS, LEF, Liberty, SPEF, netlists and SDC of both levels"
	@echo "make final-checks   flat timing, threshold mix, hold buffers, shift phases and"
	@echo "                    floorplan of the routed levels"
	@echo "make buffer-causes  buffers and inverters of the routed levels by cause"
	@echo "make repair-nets    the top's nets that setup and electrical repair buffered, by unit"
	@echo "make clock-power    clock power and clock gates open, both levels, from build/signoff"
	@echo "make recover-power  trial of sizing and threshold by slack on the routed levels (a report)"
	@echo "make hold-classes   endpoints of the hold buffers by class, and the worst 20"
	@echo "make shift-ir       IR drop of both levels at 1.25 times the shift workload"
	@echo "make shift-signoff  power and IR checks of the sign-off command at the shift"
	@echo "                    workload, on both levels"
	@echo "make timing-reports slack, worst paths and clocks of both levels by mode and"
	@echo "                    corner, from the sign-off runs in build/signoff"
	@echo "make signoff        everything from the committed files, the sign-off command"
	@echo "                    on both levels and the project's own checks (SIGNOFF_FLAGS=--release"
	@echo "                    for the release bars; --record is refused)"
	@echo "make signoff-record the record of both levels' sign-off figures, a run of its own"

FORCE:

# A stamp is rewritten only when the content of its inputs changes, so that a
# step reruns after an edit and not after a change of file dates. The new
# stamp is written under a name of its own shell, so that two make runs
# side by side never share it.
define content_stamp
	@mkdir -p $(@D); new=$@.new.$$$$; \
	{ sha256sum $(sort $(1)); echo '$(2)'; } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "inputs changed: $(@F)"; fi
endef

# Partition hacc_slice

SLICE := $(BUILD)/hacc_slice
SLICE_WORK := $(BUILD)/flow_slice
SLICE_RESULTS := $(SLICE_WORK)/results/asap7/hacc_slice/base
SLICE_LAYOUT_REPORTS := $(SLICE_WORK)/reports/asap7/hacc_slice/base
SLICE_CONFIG := flow/hacc_slice/config.mk

SLICE_INCLUDE := rtl
SLICE_RTL := $(addprefix rtl/,hacc_pkg.sv hacc_clock_gate.sv hacc_ram_1r1w_128x64.sv \
  hacc_slice_in.sv hacc_probe.sv hacc_deep_lines.sv hacc_table.sv hacc_slice_drain.sv hacc_slice_mbist.sv \
  hacc_slice.sv)
SLICE_SDC ?= constraints/hacc_slice_flow.sdc

# Cells at the three thresholds. DFFHQx4 has no scan twin, and the
# asynchronous flop none either, so neither may be chosen.
SLICE_VT := LVT RVT SLVT
slice_cell_libs = $(foreach vt,$(SLICE_VT),$(addprefix $(ASAP7)/lib/NLDM/asap7sc7p5t_,\
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))
SLICE_CELL_LIBS := $(call slice_cell_libs,SS)
SLICE_MACRO_LIBS := $(ASAP7)/lib/NLDM/fakeregfile_128x64.lib
SLICE_TECH_LEF := $(ASAP7)/lef/asap7_tech_1x_201209.lef
SLICE_CELL_LEFS := $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7)/lef/fakeregfile_128x64.lef
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFASRHQNx1_*

.PHONY: slice-synth slice-place slice-views slice-early slice-clean

# synthesis
slice-synth: $(SLICE)/synth.v

$(SLICE_WORK)/synth.stamp: FORCE
	$(call content_stamp,$(SLICE_RTL) $(SLICE_SDC) tools/synth_slice.tcl,$(SLICE_DONT_USE) $(SLICE_CELL_LIBS))

$(SLICE)/synth.v: $(SLICE_WORK)/synth.stamp flow/hacc_slice/synth_report.tcl
	@mkdir -p $(SLICE)
	$(call synthesize_slice,$@,$(SLICE))
	@SLICE_CELL_LIBS='$(SLICE_CELL_LIBS)' SLICE_MACRO_LIBS='$(SLICE_MACRO_LIBS)' \
	SLICE_TECH_LEF=$(SLICE_TECH_LEF) SLICE_CELL_LEFS='$(SLICE_CELL_LEFS)' \
	SLICE_NETLIST=$@ SLICE_CELL_COUNT=$(SLICE)/synth_cells.txt \
	  $(call layout_script,flow/hacc_slice/synth_report.tcl,$(SLICE)/synth_report.log)
	@cat $(SLICE)/synth_cells.txt

# Layout stages. Each reruns when its own inputs change or the stage before
# it ran, and starts from the database that the stage before saved.
# $(1) stage, $(2) stage before, $(3) inputs, $(4) steps of the flow
define slice_stage
$(SLICE_WORK)/$(1).stamp: $(3) FORCE
	$$(call content_stamp,$(SLICE_CONFIG) $(3))

$(SLICE_WORK)/$(1).done: $(SLICE_WORK)/$(1).stamp $(if $(2),$(SLICE_WORK)/$(2).done)
	$(4)
	@touch $$@
endef

slice_import = mkdir -p $(SLICE_RESULTS) \
  && cp $(SLICE)/synth.v $(SLICE_RESULTS)/1_2_yosys.v \
  && cp $(SLICE_SDC) $(SLICE_RESULTS)/1_2_yosys.sdc \
  && $(call slice_layout,do-1_synth do-2_1_floorplan)

$(eval $(call slice_stage,floorplan,,$(SLICE)/synth.v $(SLICE_SDC) \
  flow/hacc_slice/floorplan.tcl flow/hacc_slice/pin_order.tcl flow/hacc_slice/scan_swap.tcl,\
  $(slice_import)))
$(eval $(call slice_stage,macros,floorplan,flow/hacc_slice/macro_place.tcl,\
  $(call slice_layout,do-2_2_floorplan_macro)))
$(eval $(call slice_stage,taps,macros,,\
  $(call slice_layout,do-2_3_floorplan_tapcell)))
$(eval $(call slice_stage,grid,taps,flow/hacc_slice/pdn.tcl,\
  $(call slice_layout,do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc)))
$(eval $(call slice_stage,stitch,grid,flow/hacc_slice/scan_stitch.tcl,\
  $(call slice_layout,do-3_1_place_gp_skip_io do-3_2_place_iop)))
$(eval $(call slice_stage,place,stitch,,\
  $(call slice_layout,do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)))

slice-place: $(SLICE)/placed.odb $(SLICE)/placed.png

# placed database, its DEF and the timing in func mode
SLICE_FUNC_SDC ?= constraints/hacc_slice_func.sdc

$(SLICE)/placed.odb: $(SLICE_WORK)/place.done flow/hacc_slice/place_report.tcl
	cp $(SLICE_RESULTS)/3_place.odb $@
	cp $(SLICE_RESULTS)/scan_chains.txt $(SLICE)/scan_chains.txt
	@SLICE_CELL_LIBS='$(SLICE_CELL_LIBS)' SLICE_MACRO_LIBS='$(SLICE_MACRO_LIBS)' \
	SLICE_DB=$@ SLICE_DEF=$(SLICE)/placed.def SLICE_SDC=$(SLICE_FUNC_SDC) SLICE_RC=$(ASAP7)/setRC.tcl \
	SLICE_TIMING_REPORT=$(SLICE)/place_timing.rpt \
	  $(call layout_script,flow/hacc_slice/place_report.tcl,$(SLICE_WORK)/place_report.log)
	@head -4 $(SLICE)/place_timing.rpt

$(SLICE)/placed.png: $(SLICE)/placed.odb flow/hacc_slice/picture.tcl
	@SLICE_TECH_LEF=$(SLICE_TECH_LEF) SLICE_CELL_LEFS='$(SLICE_CELL_LEFS)' \
	SLICE_DEF=$(SLICE)/placed.def SLICE_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/hacc_slice/picture.tcl > $(SLICE_WORK)/picture.log 2>&1

# clock tree, routing, fill and the GDS
$(eval $(call slice_stage,cts,place,flow/hacc_slice/clock_tree_banks.tcl flow/hacc_slice/clock_tree_repair.tcl,\
  $(call slice_layout,do-4_1_cts do-4_cts)))
$(eval $(call slice_stage,global_route,cts,flow/hacc_slice/global_route.tcl,\
  $(call slice_layout,do-5_1_grt)))
$(eval $(call slice_stage,route,global_route,,\
  $(call slice_layout,do-5_2_route)))
$(eval $(call slice_stage,final,route,flow/hacc_slice/fill.tcl,\
  $(call slice_layout,do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc \
    do-6_final.sdc do-6_report do-gds)))

.PHONY: slice-cts slice-route slice-final
slice-cts: $(SLICE_WORK)/cts.done
slice-route: $(SLICE_WORK)/route.done
slice-final: $(SLICE)/final.odb $(SLICE)/final.png

# Final database, DEF and GDS, and the slack of each mode at every corner on
# the extracted wires, one session each as in sign-off
SLICE_MODES := func shift capture

$(SLICE)/final.odb: $(SLICE_WORK)/final.done flow/hacc_slice/final_report.tcl
	cp $(SLICE_RESULTS)/6_final.def $(SLICE)/final.def
	cp $(SLICE_RESULTS)/6_final.gds $(SLICE)/final.gds
	@mkdir -p $(SLICE)/final_timing
	@$(foreach mode,$(SLICE_MODES),$(foreach corner,$(SLICE_CORNERS),\
	  SLICE_CELL_LIBS='$(call slice_corner_libs,$(corner))' SLICE_MACRO_LIBS='$(SLICE_MACRO_LIBS)' \
	  SLICE_DB=$(SLICE_RESULTS)/6_final.odb SLICE_SPEF=$(SLICE_RESULTS)/6_final.spef \
	  SLICE_SDC=constraints/hacc_slice_$(mode).sdc SLICE_MODE=$(mode) SLICE_CORNER=$(corner) \
	  SLICE_TIMING_REPORT=$(SLICE)/final_timing/$(mode)_$(corner).rpt \
	    $(call layout_script,flow/hacc_slice/final_report.tcl,$(SLICE_WORK)/final_report_$(mode)_$(corner).log);))
	cp $(SLICE_RESULTS)/6_final.odb $@
	@grep -h '^slack' $(foreach mode,$(SLICE_MODES),$(foreach corner,$(SLICE_CORNERS),$(SLICE)/final_timing/$(mode)_$(corner).rpt))

$(SLICE)/final.def $(SLICE)/final.gds: $(SLICE)/final.odb
	@test -f $@

$(SLICE)/final.png: $(SLICE)/final.odb flow/hacc_slice/picture.tcl
	@SLICE_TECH_LEF=$(SLICE_TECH_LEF) SLICE_CELL_LEFS='$(SLICE_CELL_LEFS)' \
	SLICE_DEF=$(SLICE)/final.def SLICE_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/hacc_slice/picture.tcl > $(SLICE_WORK)/final_picture.log 2>&1

# Views for the top, one session a corner. The SDC loses its set_driving_cell
# lines, which would add the input driver's delay to every arc of the model.
SLICE_CORNERS := slow fast typical
slice_corner_libs = $(call slice_cell_libs,$(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT)))

SLICE_VIEW_FILES := $(SLICE)/views/hacc_slice.lef \
  $(foreach corner,$(SLICE_CORNERS),$(SLICE)/views/hacc_slice_$(corner).lib)

slice-views: $(SLICE_VIEW_FILES)

$(SLICE_VIEW_FILES) $(abspath $(SLICE_VIEW_FILES)): $(SLICE_WORK)/views.done
	@test -f $@

$(SLICE_WORK)/views.stamp: $(SLICE)/final.odb flow/hacc_slice/views.tcl $(SLICE_SDC) FORCE
	$(call content_stamp,$(SLICE)/final.odb flow/hacc_slice/views.tcl $(SLICE_SDC),\
	  $(foreach corner,$(SLICE_CORNERS),$(call slice_corner_libs,$(corner))))

$(SLICE_WORK)/views.done: $(SLICE_WORK)/views.stamp
	@mkdir -p $(SLICE)/views
	grep -v '^\s*set_driving_cell' $(SLICE_SDC) > $(SLICE_WORK)/views.sdc
	@$(foreach corner,$(SLICE_CORNERS),\
	  SLICE_CORNER=$(corner) SLICE_CELL_LIBS='$(call slice_corner_libs,$(corner))' \
	  SLICE_MACRO_LIBS='$(SLICE_MACRO_LIBS)' SLICE_DB=$(SLICE)/final.odb \
	  SLICE_SPEF=$(SLICE_RESULTS)/6_final.spef SLICE_SDC=$(SLICE_WORK)/views.sdc SLICE_VIEWS=$(SLICE)/views \
	  $(call layout_script,flow/hacc_slice/views.tcl,$(SLICE_WORK)/views_$(corner).log);)
	@touch $@
	@ls $(SLICE)/views

# early sign-off of the placed partition
slice-early: $(SLICE)/placed.odb
	signoff run signoff/hacc_slice.toml --early $(SLICE)/placed.def --out $(SLICE_WORK)/early

slice-clean:
	rm -rf $(SLICE) $(SLICE_WORK)

# Floorplan and scan targets of each placed level
CHECK_LEFS := $(SLICE_TECH_LEF) $(SLICE_CELL_LEFS)
floorplan_check = CHECK_LEVEL=$(1) CHECK_DEF=$(2) CHECK_CONFIG=$(3) CHECK_LEFS='$(4)' \
  openroad -no_splash -exit flow/checks/floorplan_check.tcl > $(5) 2>&1; status=$$?; \
  grep -E '^(PASS|FAIL)' $(5); exit $$status

.PHONY: slice-floorplan-check floorplan-check-negative
slice-floorplan-check: $(SLICE)/placed.odb
	@mkdir -p $(BUILD)/checks
	@$(call floorplan_check,hacc_slice,$(SLICE)/placed.def,$(SLICE_CONFIG),$(CHECK_LEFS),$(BUILD)/checks/slice_floorplan.log)

# The check must fail on a damaged copy of the placed partition: one bank
# turned to face outwards and one scan connection cut.
floorplan-check-negative: $(SLICE)/placed.odb
	@mkdir -p $(BUILD)/checks
	sed -e '0,/fakeregfile_128x64 + FIXED \(.*\) FN ;/s//fakeregfile_128x64 + FIXED \1 N ;/' \
	  -e '0,/ ( [^ ]* SI )/s///' $(SLICE)/placed.def > $(BUILD)/checks/damaged.def
	@if ($(call floorplan_check,hacc_slice,$(BUILD)/checks/damaged.def,$(SLICE_CONFIG),$(CHECK_LEFS),$(BUILD)/checks/damaged.log)); then \
	  echo "floorplan check passed a damaged layout"; exit 1; fi
	grep -q '^FAIL macro-orientation' $(BUILD)/checks/damaged.log
	grep -q '^FAIL chains' $(BUILD)/checks/damaged.log
	@echo "floorplan check failed the damaged layout, as it must"

TOP_CHECK_LEFS := $(CHECK_LEFS) $(ASAP7)/lef/fakeram_256x64.lef $(SLICE)/views/hacc_slice.lef
.PHONY: top-floorplan-check
top-floorplan-check: $(BUILD)/hacc_top/placed.odb
	@mkdir -p $(BUILD)/checks
	@$(call floorplan_check,hacc_top,$(BUILD)/hacc_top/placed.def,flow/hacc_top/config.mk,$(TOP_CHECK_LEFS),$(BUILD)/checks/top_floorplan.log)

# Gate at the end of placement: constraints, macros, placement, supplies
place_gate = GATE_LEFS='$(1)' GATE_LIBS='$(2)' GATE_DEF=$(3) GATE_SDC='$(4)' \
  openroad -no_splash -exit flow/checks/place_gate.tcl > $(5) 2>&1; status=$$?; \
  grep -E '^(PASS|FAIL)|not found|STA-0' $(5) | grep -v 'STA-1212'; \
  if grep -q 'not found' $(5); then echo "FAIL constraints: a constraint matches nothing"; exit 1; fi; exit $$status

.PHONY: slice-place-gate
slice-place-gate: $(SLICE)/placed.odb
	@mkdir -p $(BUILD)/checks
	@$(call place_gate,$(CHECK_LEFS),$(SLICE_CELL_LIBS) $(SLICE_MACRO_LIBS),$(SLICE)/placed.def,$(SLICE_SDC),$(BUILD)/checks/slice_place_gate.log)

# The gate must stop a placement whose constraints leave endpoints free and
# name a port that does not exist.
.PHONY: place-gate-negative
place-gate-negative: $(SLICE)/placed.odb
	@mkdir -p $(BUILD)/checks
	printf 'create_clock -name clk -period 1250 [get_ports clk]\nset_false_path -from [get_ports no_such_port]\n' \
	  > $(BUILD)/checks/damaged.sdc
	@if ($(call place_gate,$(CHECK_LEFS),$(SLICE_CELL_LIBS) $(SLICE_MACRO_LIBS),$(SLICE)/placed.def,$(BUILD)/checks/damaged.sdc,$(BUILD)/checks/damaged_gate.log)); then \
	  echo "placement gate passed damaged constraints"; exit 1; fi
	grep -q '^FAIL constraints' $(BUILD)/checks/damaged_gate.log
	grep -q 'unconstrained endpoints' $(BUILD)/checks/damaged_gate.log
	@echo "placement gate stopped the damaged constraints, as it must"

# Steps of continuous integration, each a target of its own
.PHONY: ci-slice-place ci-checks-negative
ci-slice-place: slice-place slice-place-gate slice-floorplan-check
ci-checks-negative: floorplan-check-negative place-gate-negative

# The top's supply points go into its sign-off configuration as a copy,
# which the rebuilt check holds to the last build.
.PHONY: top-bump-sources
top-bump-sources: $(BUILD)/hacc_top/placed.odb
	cp $(BUILD)/hacc_top/bump_sources.toml signoff/hacc_top_bumps.toml

# Pictures of the placed levels kept in runs/ (the partition at a coarser
# resolution than its build picture, to keep the file small)
.PHONY: run-pictures
run-pictures: $(SLICE)/placed.odb $(BUILD)/hacc_top/placed.odb
	cp $(BUILD)/hacc_top/placed.png runs/hacc_top_placed.png
	SLICE_TECH_LEF=$(SLICE_TECH_LEF) SLICE_CELL_LEFS='$(SLICE_CELL_LEFS)' \
	SLICE_DEF=$(SLICE)/placed.def SLICE_PICTURE=runs/hacc_slice_placed.png \
	PICTURE_RESOLUTION=0.15 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/hacc_slice/picture.tcl > $(SLICE_WORK)/run_picture.log 2>&1

# Hand-off views and the project's own checks on the final layouts. They use
# the partition's and the top's variables above, so they come last.
include flow/handoff.mk
include flow/checks/ir.mk
include flow/checks/final_checks.mk
include flow/checks/buffers.mk
include flow/checks/timing_reports.mk

# Sign-off of both levels from the committed files. Every level is built to
# GDS and hand-off views, the sign-off command judges the partition and then
# the top, and the project's own checks run on the final layouts. Every step
# runs even after another failed; the summary ends with one verdict line.
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=
SIGNOFF_SUMMARY := $(BUILD)/signoff_summary.txt
FINAL_NETSIM := NETSIM=$(BUILD)/netsim_final NETSIM_SLICE_DB=$(SLICE)/final.odb \
  NETSIM_TOP_DB=$(BUILD)/hacc_top/final.odb

# $(1) step name, $(2) command
signoff_step = echo "== $(1)"; \
  if ( $(2) ); then echo "PASS  $(1)" >> $(SIGNOFF_SUMMARY); \
  else echo "FAIL  $(1)" >> $(SIGNOFF_SUMMARY); fi
signoff_level = signoff run signoff/$(1).toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) | tee $(BUILD)/signoff_$(1).log; \
  tail -1 $(BUILD)/signoff_$(1).log | grep -q '^SIGNOFF PASS'

# The record is a run of its own, never part of make signoff: the sign-off
# command refuses --record beside --release, and a record taken inside a
# failing run would carry its figures. make signoff-record takes it level by
# level, the partition first, since the top's power and level checks read
# the partition's run; runs/signoff.csv is then committed.
SIGNOFF_RECORD_MESSAGE := make signoff takes no --record: take the record in a run of its own \
  with make signoff-record (the partition, then the top), commit runs/signoff.csv, then run \
  make signoff or make signoff SIGNOFF_FLAGS=--release

.PHONY: signoff signoff-record
signoff:
	@if [[ " $(SIGNOFF_FLAGS) " == *" --record "* ]]; then echo "$(SIGNOFF_RECORD_MESSAGE)"; exit 1; fi
	$(MAKE) slice-place slice-final slice-views top-final handoff
	@rm -f $(SIGNOFF_SUMMARY)
	@$(call signoff_step,sign-off of hacc_slice,$(call signoff_level,hacc_slice))
	@$(call signoff_step,sign-off of hacc_top,$(call signoff_level,hacc_top))
	@$(call signoff_step,hand-off views,$(MAKE) handoff-check)
	@$(call signoff_step,flat timing and final floorplan,$(MAKE) -k final-checks)
	@$(call signoff_step,timing reports by mode and corner,$(MAKE) timing-reports)
	@$(call signoff_step,IR at the shift workload,$(MAKE) shift-ir)
	@$(call signoff_step,sign-off power and IR at the shift workload,$(MAKE) shift-signoff)
	@$(call signoff_step,scan shift of the final netlists,$(MAKE) slice-scan-sim top-scan-sim $(FINAL_NETSIM))
	@$(call signoff_step,four-state reset of the final netlists,$(MAKE) reset-sim $(FINAL_NETSIM))
	@$(call signoff_step,capture of the final netlists,$(MAKE) slice-capture-sim top-capture-sim $(FINAL_NETSIM))
	@$(call signoff_step,MBIST and TAP of the final netlists,$(MAKE) slice-mbist-sim top-tap-sim $(FINAL_NETSIM))
	@cat $(SIGNOFF_SUMMARY)
	@if grep -q '^FAIL' $(SIGNOFF_SUMMARY); then echo "make signoff: FAIL"; exit 1; fi
	@echo "make signoff: PASS"

signoff-record:
	$(MAKE) slice-place slice-final slice-views top-final
	signoff run signoff/hacc_slice.toml --record -j $(SIGNOFF_JOBS) | tee $(BUILD)/signoff_record_hacc_slice.log
	signoff run signoff/hacc_top.toml --record -j $(SIGNOFF_JOBS) | tee $(BUILD)/signoff_record_hacc_top.log
	@tail -1 $(BUILD)/signoff_record_hacc_slice.log | grep -q '^SIGNOFF PASS'
	@tail -1 $(BUILD)/signoff_record_hacc_top.log | grep -q '^SIGNOFF PASS'
