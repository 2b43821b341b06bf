# Checks of the routed levels, included at the end of the root Makefile

FINAL_CHECKS_MK := $(lastword $(MAKEFILE_LIST))
FINAL_CHECKS := $(BUILD)/final_checks
HANDOFF ?= $(BUILD)/handoff

# routed levels and their hand-off views
FINAL_SLICE_DEF ?= $(SLICE)/final.def
FINAL_TOP_DEF ?= $(BUILD)/hacc_top/final.def
FINAL_SLICE_LEF ?= $(SLICE)/views/hacc_slice.lef
FINAL_TOP_NETLIST ?= $(HANDOFF)/hacc_top/hacc_top.v
FINAL_SLICE_NETLIST ?= $(HANDOFF)/hacc_slice/hacc_slice.v
FINAL_TOP_SPEF_slow ?= $(HANDOFF)/hacc_top/hacc_top_slow.spef
FINAL_TOP_SPEF_fast ?= $(HANDOFF)/hacc_top/hacc_top_fast.spef
FINAL_SLICE_SPEF_slow ?= $(HANDOFF)/hacc_slice/hacc_slice_slow.spef
FINAL_SLICE_SPEF_fast ?= $(HANDOFF)/hacc_slice/hacc_slice_fast.spef

FINAL_SLICE_LEFS = $(CHECK_LEFS)
FINAL_TOP_LEFS = $(CHECK_LEFS) $(ASAP7)/lef/fakeram_256x64.lef $(FINAL_SLICE_LEF)
FINAL_MACROS := fakeregfile_128x64 fakeram_256x64
FINAL_MACRO_LIBS := $(foreach macro,$(FINAL_MACROS),$(ASAP7)/lib/NLDM/$(macro).lib)
FINAL_INSTANCES := u_slice0 u_slice1 u_slice2 u_slice3

# limits
FINAL_SLVT_PCT := 35
FINAL_HOLD_PCT := 8
# The requirement's 1.5 ns between shift phases at the flops, with the
# 100 ps that release 1.3.1 holds as its floor
FINAL_PHASE_GAP_PS := 1600
FINAL_PHASES := 5

.PHONY: flat-timing cell-mix phase-separation final-floorplan-check final-checks
.PHONY: flat-timing-negative cell-mix-negative phase-separation-negative \
  final-floorplan-check-negative final-checks-negative

final-checks: flat-timing cell-mix phase-separation final-floorplan-check kept-slew
final-checks-negative: flat-timing-negative cell-mix-negative phase-separation-negative \
  final-floorplan-check-negative kept-slew-negative

# Each run leaves its log and report, and a stamp only when it passed, so
# that a failed check runs again on the next call.
final_result = grep -E '^(PASS|FAIL)' $(1)

# Flat timing
#
# The top's netlist with the partition's under each instance, one mode at one
# corner a session. With both corners loaded the clock latencies would mix.
FINAL_MODES := func shift capture
FINAL_CORNERS := slow fast
FINAL_TIMING := $(FINAL_CHECKS)/timing

# $(1) mode, $(2) corner, $(3) constraints, $(4) log, $(5) report, $(6) slice SPEF
final_timing = TIMING_MODE=$(1) TIMING_CORNER=$(2) TIMING_SDC='$(3)' TIMING_REPORT=$(5) \
  TIMING_CELL_LIBS='$(call slice_corner_libs,$(2))' TIMING_MACRO_LIBS='$(FINAL_MACRO_LIBS)' \
  TIMING_MACROS='$(FINAL_MACROS)' TIMING_INSTANCES='$(FINAL_INSTANCES)' \
  TIMING_TOP_NETLIST=$(FINAL_TOP_NETLIST) TIMING_SLICE_NETLIST=$(FINAL_SLICE_NETLIST) \
  TIMING_TOP_SPEF=$(FINAL_TOP_SPEF_$(2)) TIMING_SLICE_SPEF=$(6) \
  TIMING_ARRIVALS=$(if $(filter shift,$(1)),$(FINAL_TIMING)/arrivals_$(2).txt) TIMING_PHASE_CLOCKS='scan_phase*' \
  $(call layout_script,flow/checks/flat_timing.tcl,$(4)) \
  && { ! grep 'not found' $(4) || { echo "FAIL constraints: a name in them matches nothing"; exit 1; }; }

FINAL_TIMING_INPUTS = $(FINAL_TOP_NETLIST) $(FINAL_SLICE_NETLIST) flow/checks/flat_timing.tcl flow/checks/flat_design.tcl \
  flow/checks/timing_listing.tcl $(wildcard constraints/hacc_top_*.sdc) $(FINAL_CHECKS_MK)

define flat_timing_rule
$(FINAL_TIMING)/$(1)_$(2).ok: $(FINAL_TIMING_INPUTS) $(FINAL_TOP_SPEF_$(2)) $(FINAL_SLICE_SPEF_$(2))
	@mkdir -p $$(@D)
	@rm -f $$@
	@$$(call final_timing,$(1),$(2),constraints/hacc_top_$(1).sdc,$(FINAL_TIMING)/$(1)_$(2).log,$(FINAL_TIMING)/$(1)_$(2).rpt,$(FINAL_SLICE_SPEF_$(2)))
	@$$(call final_result,$(FINAL_TIMING)/$(1)_$(2).log)
	@touch $$@
endef
$(foreach mode,$(FINAL_MODES),$(foreach corner,$(FINAL_CORNERS),\
  $(eval $(call flat_timing_rule,$(mode),$(corner)))))

flat-timing: $(foreach mode,$(FINAL_MODES),$(foreach corner,$(FINAL_CORNERS),$(FINAL_TIMING)/$(mode)_$(corner).ok))
	@grep -h '^\(slack\|totals\)' $(foreach mode,$(FINAL_MODES),$(foreach corner,$(FINAL_CORNERS),$(FINAL_TIMING)/$(mode)_$(corner).rpt))

# Arrival of each shift phase at its clock mux, the mux's copies and the
# registers behind each, at SS and FF: a report for the records.
PHASE_SPREAD_SDC ?= constraints/hacc_top_shift.sdc
PHASE_SPREAD_INPUTS = $(FINAL_TIMING_INPUTS) flow/checks/phase_spread.tcl
.PHONY: phase-spread
phase-spread: $(foreach corner,$(FINAL_CORNERS),$(FINAL_TIMING)/phase_spread_$(corner).txt)
	@cat $^

$(FINAL_TIMING)/phase_spread_%.txt: $(PHASE_SPREAD_INPUTS) $(FINAL_TOP_SPEF_slow) $(FINAL_TOP_SPEF_fast)
	@mkdir -p $(@D)
	@rm -f $@
	@TIMING_CORNER=$* TIMING_SDC=$(PHASE_SPREAD_SDC) PHASE_SPREAD_REPORT=$@ \
	  TIMING_CELL_LIBS='$(call slice_corner_libs,$*)' TIMING_MACRO_LIBS='$(FINAL_MACRO_LIBS)' \
	  TIMING_MACROS='$(FINAL_MACROS)' TIMING_INSTANCES='$(FINAL_INSTANCES)' \
	  TIMING_TOP_NETLIST=$(FINAL_TOP_NETLIST) TIMING_SLICE_NETLIST=$(FINAL_SLICE_NETLIST) \
	  TIMING_TOP_SPEF=$(FINAL_TOP_SPEF_$*) TIMING_SLICE_SPEF=$(FINAL_SLICE_SPEF_$*) \
	  $(call layout_script,flow/checks/phase_spread.tcl,$(FINAL_TIMING)/phase_spread_$*.log)
	@test -s $@

# Settling time of scan_en from the port to its last load, in both levels'
# netlists at SS and FF: a report for the integration notes.
SETTLING_INPUTS = $(FINAL_TIMING_INPUTS) flow/checks/scan_en_settling.tcl
.PHONY: scan-en-settling
scan-en-settling: $(foreach corner,$(FINAL_CORNERS),$(FINAL_TIMING)/scan_en_settling_$(corner).txt)
	@cat $^

$(FINAL_TIMING)/scan_en_settling_%.txt: $(SETTLING_INPUTS) $(FINAL_TOP_SPEF_slow) $(FINAL_TOP_SPEF_fast)
	@mkdir -p $(@D)
	@rm -f $@
	@TIMING_CORNER=$* SETTLING_REPORT=$@ \
	  TIMING_CELL_LIBS='$(call slice_corner_libs,$*)' TIMING_MACRO_LIBS='$(FINAL_MACRO_LIBS)' \
	  TIMING_MACROS='$(FINAL_MACROS)' TIMING_INSTANCES='$(FINAL_INSTANCES)' \
	  TIMING_TOP_NETLIST=$(FINAL_TOP_NETLIST) TIMING_SLICE_NETLIST=$(FINAL_SLICE_NETLIST) \
	  TIMING_TOP_SPEF=$(FINAL_TOP_SPEF_$*) TIMING_SLICE_SPEF=$(FINAL_SLICE_SPEF_$*) \
	  $(call layout_script,flow/checks/scan_en_settling.tcl,$(FINAL_TIMING)/scan_en_settling_$*.log)
	@test -s $@

# The clock of the core is cut to 500 ps and the hold margin raised to
# 400 ps in one copy of the constraints, another names a port that does not
# exist and a third leaves out scan_clk. A missing partition SPEF must
# stop the session too.
FINAL_NEGATIVE := $(FINAL_CHECKS)/negative

flat-timing-negative: $(FINAL_TIMING_INPUTS) $(FINAL_TOP_SPEF_slow) $(FINAL_SLICE_SPEF_slow)
	@mkdir -p $(FINAL_NEGATIVE)/tight $(FINAL_NEGATIVE)/unmatched
	cp constraints/hacc_top_func.sdc $(FINAL_NEGATIVE)/tight/
	sed -e 's/-name clk -period 1250/-name clk -period 500/' -e 's/-hold 10 /-hold 400 /' \
	  constraints/hacc_top_flow.sdc > $(FINAL_NEGATIVE)/tight/hacc_top_flow.sdc
	@if ($(call final_timing,func,slow,$(FINAL_NEGATIVE)/tight/hacc_top_func.sdc,$(FINAL_NEGATIVE)/timing.log,$(FINAL_NEGATIVE)/timing.rpt,$(FINAL_SLICE_SPEF_slow))) > /dev/null; then \
	  echo "flat timing passed damaged constraints"; exit 1; fi
	grep '^FAIL setup/func/slow' $(FINAL_NEGATIVE)/timing.log
	grep '^FAIL hold/func/slow' $(FINAL_NEGATIVE)/timing.log
	cp constraints/hacc_top_func.sdc $(FINAL_NEGATIVE)/unmatched/
	{ cat constraints/hacc_top_flow.sdc; echo 'set_false_path -from [get_ports no_such_port]'; } \
	  > $(FINAL_NEGATIVE)/unmatched/hacc_top_flow.sdc
	@if ($(call final_timing,func,slow,$(FINAL_NEGATIVE)/unmatched/hacc_top_func.sdc,$(FINAL_NEGATIVE)/timing_names.log,$(FINAL_NEGATIVE)/timing_names.rpt,$(FINAL_SLICE_SPEF_slow))) > $(FINAL_NEGATIVE)/timing_names.out; then \
	  echo "flat timing passed constraints that name a missing port"; exit 1; fi
	grep '^FAIL constraints' $(FINAL_NEGATIVE)/timing_names.out
	mkdir -p $(FINAL_NEGATIVE)/unclocked
	cp constraints/hacc_top_func.sdc $(FINAL_NEGATIVE)/unclocked/
	grep -v 'create_clock -name scan_clk' constraints/hacc_top_flow.sdc > $(FINAL_NEGATIVE)/unclocked/hacc_top_flow.sdc
	@if ($(call final_timing,func,slow,$(FINAL_NEGATIVE)/unclocked/hacc_top_func.sdc,$(FINAL_NEGATIVE)/timing_clocks.log,$(FINAL_NEGATIVE)/timing_clocks.rpt,$(FINAL_SLICE_SPEF_slow))) > /dev/null; then \
	  echo "flat timing passed constraints that leave the phase ring unclocked"; exit 1; fi
	grep '^FAIL unclocked' $(FINAL_NEGATIVE)/timing_clocks.log
	@if ($(call final_timing,func,slow,constraints/hacc_top_func.sdc,$(FINAL_NEGATIVE)/timing_spef.log,$(FINAL_NEGATIVE)/timing_spef.rpt,$(FINAL_NEGATIVE)/no_such.spef)) > /dev/null; then \
	  echo "flat timing passed without the partition's wires"; exit 1; fi
	grep '^FAIL setup: .*no_such.spef is missing' $(FINAL_NEGATIVE)/timing_spef.log
	@echo "flat timing failed the damaged inputs, as it must"

# Threshold mix and hold buffers
#
# The partition runs first and leaves its counts, which the top's run adds
# once for each instance to judge the whole design.
FINAL_MIX := $(FINAL_CHECKS)/cell_mix

# $(1) level, $(2) DEF, $(3) LEFs, $(4) log, $(5) more settings
final_mix = MIX_LEVEL=$(1) MIX_DEF=$(2) MIX_LEFS='$(3)' MIX_SLVT_PCT=$(FINAL_SLVT_PCT) \
  MIX_HOLD_PCT=$(FINAL_HOLD_PCT) $(5) $(call layout_script,flow/checks/cell_mix.tcl,$(4))

$(FINAL_MIX)/hacc_slice.ok: $(FINAL_SLICE_DEF) flow/checks/cell_mix.tcl $(FINAL_CHECKS_MK)
	@mkdir -p $(@D)
	@rm -f $@
	@$(call final_mix,hacc_slice,$(FINAL_SLICE_DEF),$(FINAL_SLICE_LEFS),$(FINAL_MIX)/hacc_slice.log,\
	  MIX_COUNTS=$(FINAL_MIX)/hacc_slice_counts.txt)
	@$(call final_result,$(FINAL_MIX)/hacc_slice.log)
	@touch $@

$(FINAL_MIX)/hacc_top.ok: $(FINAL_TOP_DEF) $(FINAL_SLICE_LEF) $(FINAL_MIX)/hacc_slice.ok flow/checks/cell_mix.tcl
	@rm -f $@
	@$(call final_mix,hacc_top,$(FINAL_TOP_DEF),$(FINAL_TOP_LEFS),$(FINAL_MIX)/hacc_top.log,\
	  MIX_PARTITION=hacc_slice MIX_PARTITION_COUNTS=$(FINAL_MIX)/hacc_slice_counts.txt)
	@$(call final_result,$(FINAL_MIX)/hacc_top.log)
	@touch $@

cell-mix: $(FINAL_MIX)/hacc_top.ok

# A copy of the partition with every RVT cell turned SLVT and every hold
# buffer made a BUFx24
cell-mix-negative: $(FINAL_SLICE_DEF) flow/checks/cell_mix.tcl
	@mkdir -p $(FINAL_NEGATIVE)
	sed -e '/^ *- /s/_ASAP7_75t_R /_ASAP7_75t_SL /' \
	  -e 's/^\( *- [^ ]*hold[0-9]* \)[^ ]* /\1BUFx24_ASAP7_75t_SL /' \
	  $(FINAL_SLICE_DEF) > $(FINAL_NEGATIVE)/cell_mix.def
	@if ($(call final_mix,hacc_slice,$(FINAL_NEGATIVE)/cell_mix.def,$(FINAL_SLICE_LEFS),$(FINAL_NEGATIVE)/cell_mix.log,)); then \
	  echo "cell mix passed a damaged partition"; exit 1; fi
	grep '^FAIL slvt/hacc_slice' $(FINAL_NEGATIVE)/cell_mix.log
	grep '^FAIL hold-buffers/hacc_slice' $(FINAL_NEGATIVE)/cell_mix.log
	@echo "cell mix failed the damaged partition, as it must"

# Shift phases, from the arrival tables of the flat timing in shift mode
final_phases = PHASE_MIN_PS=$(FINAL_PHASE_GAP_PS) PHASE_COUNT=$(FINAL_PHASES) PHASE_REPORT=$(2) \
  PHASE_ARRIVALS='$(1)' tclsh flow/checks/phase_separation.tcl > $(3) 2>&1

FINAL_ARRIVALS = $(foreach corner,$(FINAL_CORNERS),$(FINAL_TIMING)/arrivals_$(corner).txt)

$(FINAL_CHECKS)/phases.ok: $(foreach corner,$(FINAL_CORNERS),$(FINAL_TIMING)/shift_$(corner).ok) \
  flow/checks/phase_separation.tcl $(FINAL_CHECKS_MK)
	@rm -f $@
	@$(call final_phases,$(FINAL_ARRIVALS),$(FINAL_CHECKS)/phases.txt,$(FINAL_CHECKS)/phases.log) \
	  || { cat $(FINAL_CHECKS)/phases.log; exit 1; }
	@cat $(FINAL_CHECKS)/phases.txt
	@touch $@

phase-separation: $(FINAL_CHECKS)/phases.ok

# Phase 0 arrives 700 ps later at the slow corner in a copy of its table
phase-separation-negative: $(FINAL_TIMING)/shift_slow.ok flow/checks/phase_separation.tcl
	@mkdir -p $(FINAL_NEGATIVE)
	awk '$$1 == "scan_phase0" { $$6 += 700 } { print }' $(FINAL_TIMING)/arrivals_slow.txt \
	  > $(FINAL_NEGATIVE)/arrivals_slow.txt
	@if ($(call final_phases,$(FINAL_NEGATIVE)/arrivals_slow.txt,$(FINAL_NEGATIVE)/phases.txt,$(FINAL_NEGATIVE)/phases.log)); then \
	  echo "phase separation passed a damaged table"; exit 1; fi
	grep -E '^slow +scan_phase0 .* FAIL$$' $(FINAL_NEGATIVE)/phases.log
	@echo "phase separation failed the damaged table, as it must"

# Floorplan targets of the routed levels
#
# The routed DEF loses its fill and decaps and is then held to the same
# targets as the placed one. Its signal wires are checked against the top
# routing layer first.
FINAL_FLOORPLAN := $(FINAL_CHECKS)/floorplan

# $(1) level, $(2) DEF, $(3) LEFs, $(4) top signal layer, $(5) flow settings, $(6) folder
final_floorplan = FINAL_DEF=$(2) FINAL_LEFS='$(3)' FINAL_TOP_LAYER=$(4) FINAL_CHECK_DEF=$(6)/$(1).def \
  $(call layout_script,flow/checks/final_floorplan.tcl,$(6)/$(1)_wires.log) \
  && $(call final_result,$(6)/$(1)_wires.log) \
  && CHECK_LEVEL=$(1) CHECK_DEF=$(6)/$(1).def CHECK_CONFIG=$(5) CHECK_LEFS='$(3)' \
  $(call layout_script,flow/checks/floorplan_check.tcl,$(6)/$(1).log) \
  && $(call final_result,$(6)/$(1).log)

FINAL_FLOORPLAN_SCRIPTS := flow/checks/final_floorplan.tcl flow/checks/floorplan_check.tcl $(FINAL_CHECKS_MK)

$(FINAL_FLOORPLAN)/hacc_slice.ok: $(FINAL_SLICE_DEF) $(SLICE_CONFIG) $(FINAL_FLOORPLAN_SCRIPTS)
	@mkdir -p $(@D)
	@rm -f $@
	@$(call final_floorplan,hacc_slice,$(FINAL_SLICE_DEF),$(FINAL_SLICE_LEFS),M5,$(SLICE_CONFIG),$(@D))
	@touch $@

$(FINAL_FLOORPLAN)/hacc_top.ok: $(FINAL_TOP_DEF) $(FINAL_SLICE_LEF) flow/hacc_top/config.mk $(FINAL_FLOORPLAN_SCRIPTS)
	@mkdir -p $(@D)
	@rm -f $@
	@$(call final_floorplan,hacc_top,$(FINAL_TOP_DEF),$(FINAL_TOP_LEFS),M7,flow/hacc_top/config.mk,$(@D))
	@touch $@

final-floorplan-check: $(FINAL_FLOORPLAN)/hacc_slice.ok $(FINAL_FLOORPLAN)/hacc_top.ok

# One signal wire of a copy of the partition raised from M4 to M6
final-floorplan-check-negative: $(FINAL_SLICE_DEF) $(FINAL_FLOORPLAN_SCRIPTS)
	@mkdir -p $(FINAL_NEGATIVE)/floorplan
	sed '0,/ NEW M4 (/s// NEW M6 (/' $(FINAL_SLICE_DEF) > $(FINAL_NEGATIVE)/floorplan_damaged.def
	@if ($(call final_floorplan,hacc_slice,$(FINAL_NEGATIVE)/floorplan_damaged.def,$(FINAL_SLICE_LEFS),M5,$(SLICE_CONFIG),$(FINAL_NEGATIVE)/floorplan)); then \
	  echo "floorplan check passed a damaged routed partition"; exit 1; fi
	grep '^FAIL signal-wires' $(FINAL_NEGATIVE)/floorplan/hacc_slice_wires.log
	@echo "floorplan check failed the damaged routed partition, as it must"

# Transition at every input on the top's nets built on purpose (dont-touch
# nets: strip repeaters, launch inverters, channel repeaters, scan_en tree,
# phase feed) at SS, against the routed repair's own aim of 90% of the
# library's 320 ps. Every such net and input is listed in the report.
FINAL_KEPT := $(FINAL_CHECKS)/kept
FINAL_KEPT_AIM_PS := 288
FINAL_KEPT_MIN_NETS := 1000
FINAL_KEPT_DB ?= $(BUILD)/hacc_top/final.odb
KEPT_INPUTS = $(FINAL_KEPT_DB) $(FINAL_TOP_SPEF_slow) $(HANDOFF)/hacc_slice/hacc_slice_slow.lib \
  flow/checks/kept_slew.tcl constraints/hacc_top_func.sdc constraints/hacc_top_flow.sdc

# $(1) aim, $(2) report, $(3) log
final_kept = KEPT_AIM_PS=$(1) KEPT_CORNER=slow KEPT_REPORT=$(2) KEPT_MIN_NETS=$(FINAL_KEPT_MIN_NETS) \
  KEPT_DB=$(FINAL_KEPT_DB) KEPT_SPEF=$(FINAL_TOP_SPEF_slow) KEPT_SDC=constraints/hacc_top_func.sdc \
  KEPT_LIBS='$(TOP_CELL_LIBS) $(ASAP7)/lib/NLDM/fakeram_256x64.lib $(HANDOFF)/hacc_slice/hacc_slice_slow.lib' \
  $(call layout_script,flow/checks/kept_slew.tcl,$(3))

.PHONY: kept-slew kept-slew-negative
$(FINAL_KEPT)/kept.ok: $(KEPT_INPUTS) $(FINAL_CHECKS_MK)
	@mkdir -p $(@D)
	@rm -f $@
	@$(call final_kept,$(FINAL_KEPT_AIM_PS),$(FINAL_KEPT)/kept_slew_slow.txt,$(FINAL_KEPT)/kept_slew_slow.log)
	@$(call final_result,$(FINAL_KEPT)/kept_slew_slow.log)
	@touch $@

kept-slew: $(FINAL_KEPT)/kept.ok

# The same layout against an aim of 150 ps must fail
kept-slew-negative: $(KEPT_INPUTS)
	@mkdir -p $(FINAL_NEGATIVE)
	@if ($(call final_kept,150,$(FINAL_NEGATIVE)/kept_slew.txt,$(FINAL_NEGATIVE)/kept_slew.log)) > /dev/null; then \
	  echo "kept-slew passed an aim of 150 ps"; exit 1; fi
	grep '^FAIL kept-slew/slow' $(FINAL_NEGATIVE)/kept_slew.log
	@echo "kept-slew failed the aim of 150 ps, as it must"
