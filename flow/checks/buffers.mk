# Buffers by cause and the endpoints of the hold buffers, on the routed levels

BUFFERS_MK := $(lastword $(MAKEFILE_LIST))
BUFFERS := $(FINAL_CHECKS)/buffers
BUFFERS_NEGATIVE := $(FINAL_CHECKS)/negative/buffers
BUFFERS_TOP := $(BUILD)/hacc_top

# Each level's final database is compared with an earlier stage, the placed
# one unless given. The partition's placed copy is only made by slice-place,
# so its stage comes from the flow's own results.
BUFFERS_SLICE_DB ?= $(SLICE)/final.odb
BUFFERS_TOP_DB ?= $(BUFFERS_TOP)/final.odb
BUFFERS_SLICE_STAGE ?= $(SLICE_RESULTS)/3_place.odb
BUFFERS_TOP_STAGE ?= $(BUFFERS_TOP)/placed.odb

.PHONY: buffer-causes buffer-causes-negative hold-classes hold-classes-negative

# Buffers and inverters by cause
BUFFER_CAUSES_SCRIPTS := flow/checks/buffer_causes.tcl flow/checks/inserted_cells.tcl \
  flow/checks/check_env.tcl $(BUFFERS_MK)

# $(1) level, $(2) database, $(3) synthesized netlist, $(4) stage, $(5) log, $(6) more settings
buffer_causes = CAUSES_LEVEL=$(1) CAUSES_DB=$(2) CAUSES_NETLIST=$(3) CAUSES_STAGE=$(4) \
  CAUSES_REPORT=$(basename $(5)).txt $(6) $(call layout_script,flow/checks/buffer_causes.tcl,$(5))

# $(1) level, $(2) final database, $(3) earlier stage, $(4) synthesized netlist
define buffer_causes_rule
$(BUFFERS)/$(1)_causes.ok: $(2) $(BUFFER_CAUSES_SCRIPTS)
	@mkdir -p $$(@D)
	@rm -f $$@
	@$$(call buffer_causes,$(1),$(3),$(4),$$(notdir $(3)),$(BUFFERS)/$(1)_stage.log,\
	  CAUSES_COUNTS=$(BUFFERS)/$(1)_stage.counts)
	@$$(call buffer_causes,$(1),$(2),$(4),final,$(BUFFERS)/$(1)_causes.log,\
	  CAUSES_BEFORE=$(BUFFERS)/$(1)_stage.counts)
	@cat $(BUFFERS)/$(1)_causes.txt
	@$$(call final_result,$(BUFFERS)/$(1)_causes.log)
	@touch $$@
endef
$(eval $(call buffer_causes_rule,hacc_slice,$(BUFFERS_SLICE_DB),$(BUFFERS_SLICE_STAGE),$(SLICE)/synth.v))
$(eval $(call buffer_causes_rule,hacc_top,$(BUFFERS_TOP_DB),$(BUFFERS_TOP_STAGE),$(BUFFERS_TOP)/synth.v))

buffer-causes: $(BUFFERS)/hacc_slice_causes.ok $(BUFFERS)/hacc_top_causes.ok

# A copy of the partition's DEF in which one hold buffer takes a name that
# no step gives and another a clock tree name off the clock nets
buffer-causes-negative: $(FINAL_SLICE_DEF) $(BUFFER_CAUSES_SCRIPTS)
	@mkdir -p $(BUFFERS_NEGATIVE)
	set -- $$(grep -m2 -o '^ *- hold[0-9]* ' $(FINAL_SLICE_DEF)); test $$# = 4; \
	  sed -e "s/ $$2 / stray_buffer /" -e "s/ $$4 / clkbuf_stray /" $(FINAL_SLICE_DEF) \
	  > $(BUFFERS_NEGATIVE)/causes.def
	@if ($(call buffer_causes,hacc_slice,$(BUFFERS_NEGATIVE)/causes.def,$(SLICE)/synth.v,damaged,\
	  $(BUFFERS_NEGATIVE)/causes.log,CAUSES_LEFS='$(FINAL_SLICE_LEFS)')) > /dev/null; then \
	  echo "buffer causes passed a damaged partition"; exit 1; fi
	grep '^FAIL buffer-causes/hacc_slice: 2 ' $(BUFFERS_NEGATIVE)/causes.log
	grep '^  stray_buffer .* neither the flow nor synthesis' $(BUFFERS_NEGATIVE)/causes.log
	grep '^  clkbuf_stray .* drives no clock net' $(BUFFERS_NEGATIVE)/causes.log
	@echo "buffer causes failed the damaged partition, as it must"

# Endpoints of the hold buffers
#
# They are timed as the repair saw them, at the fast corner and with the
# constraints that the layout was built against.
HOLD_CLASSES_SCRIPTS := flow/checks/hold_classes.tcl flow/checks/inserted_cells.tcl \
  flow/checks/check_env.tcl $(BUFFERS_MK)
HOLD_SLICE_SPEF ?= $(SLICE_RESULTS)/6_final.spef
HOLD_TOP_SPEF ?= $(BUFFERS_TOP)/work/results/asap7/hacc_top/base/6_final.spef
HOLD_SLICE_LIBS = $(call slice_corner_libs,fast) $(SLICE_MACRO_LIBS)
HOLD_TOP_LIBS = $(subst _SS_,_FF_,$(TOP_CELL_LIBS)) $(ASAP7)/lib/NLDM/fakeram_256x64.lib \
  $(SLICE)/views/hacc_slice_fast.lib

# $(1) level, $(2) database, $(3) libraries, $(4) wires, $(5) constraints, $(6) log
hold_classes = HOLD_LEVEL=$(1) HOLD_DB=$(2) HOLD_LIBS='$(3)' HOLD_SPEF=$(4) HOLD_SDC=$(5) \
  HOLD_CORNER=fast HOLD_REPORT=$(basename $(6)).txt \
  $(call layout_script,flow/checks/hold_classes.tcl,$(6)) \
  && { ! grep 'not found' $(6) || { echo "FAIL constraints: a name in them matches nothing"; exit 1; }; }

$(BUFFERS)/hacc_slice_hold.ok: $(BUFFERS_SLICE_DB) $(SLICE_SDC) $(HOLD_CLASSES_SCRIPTS)
	@mkdir -p $(@D)
	@rm -f $@
	@$(call hold_classes,hacc_slice,$(BUFFERS_SLICE_DB),$(HOLD_SLICE_LIBS),$(HOLD_SLICE_SPEF),$(SLICE_SDC),$(BUFFERS)/hacc_slice_hold.log)
	@cat $(BUFFERS)/hacc_slice_hold.txt
	@$(call final_result,$(BUFFERS)/hacc_slice_hold.log)
	@touch $@

$(BUFFERS)/hacc_top_hold.ok: $(BUFFERS_TOP_DB) constraints/hacc_top_flow.sdc constraints/hacc_top_phases.sdc \
  $(HOLD_CLASSES_SCRIPTS)
	@mkdir -p $(@D)
	@rm -f $@
	@HOLD_PHASE_SDC=constraints/hacc_top_phases.sdc \
	  $(call hold_classes,hacc_top,$(BUFFERS_TOP_DB),$(HOLD_TOP_LIBS),$(HOLD_TOP_SPEF),constraints/hacc_top_flow.sdc,$(BUFFERS)/hacc_top_hold.log)
	@cat $(BUFFERS)/hacc_top_hold.txt
	@$(call final_result,$(BUFFERS)/hacc_top_hold.log)
	@touch $@

hold-classes: $(BUFFERS)/hacc_slice_hold.ok $(BUFFERS)/hacc_top_hold.ok

# The partition's constraints with hold left out at every register, which
# leaves its hold buffers with no path to judge
hold-classes-negative: $(BUFFERS_SLICE_DB) $(SLICE_SDC) $(HOLD_CLASSES_SCRIPTS)
	@mkdir -p $(BUFFERS_NEGATIVE)
	{ cat $(SLICE_SDC); echo 'set_false_path -hold -to [all_registers -data_pins]'; } \
	  > $(BUFFERS_NEGATIVE)/hold.sdc
	@if ($(call hold_classes,hacc_slice,$(BUFFERS_SLICE_DB),$(HOLD_SLICE_LIBS),$(HOLD_SLICE_SPEF),$(BUFFERS_NEGATIVE)/hold.sdc,$(BUFFERS_NEGATIVE)/hold.log)) > /dev/null; then \
	  echo "hold classes passed constraints without hold checks"; exit 1; fi
	grep '^FAIL hold-classes/hacc_slice: .* reach no endpoint' $(BUFFERS_NEGATIVE)/hold.log
	@echo "hold classes failed the constraints without hold checks, as it must"

# Nets that the setup and electrical repair buffered, by source and sink
# unit, with their span: a report for the records
.PHONY: repair-nets
repair-nets: $(BUFFERS)/hacc_top_repair_nets.txt
	@cat $<

$(BUFFERS)/hacc_top_repair_nets.txt: $(BUFFERS_TOP_DB) flow/checks/repair_nets.tcl flow/checks/check_env.tcl
	@mkdir -p $(@D)
	@rm -f $@
	@REPAIR_DB=$(BUFFERS_TOP_DB) REPAIR_REPORT=$@ \
	  $(call layout_script,flow/checks/repair_nets.tcl,$(BUFFERS)/hacc_top_repair_nets.log)
	@test -s $@

# Clock power and the cycles that each clock gate is open, at the sustained
# workload, from the sign-off runs in build/signoff: a report for the records
CLOCK_POWER_SIGNOFF ?= $(BUILD)/signoff

.PHONY: clock-power clock-power-negative
clock-power: $(BUFFERS)/hacc_slice_clock_power.txt $(BUFFERS)/hacc_top_clock_power.txt
	@cat $^

$(BUFFERS)/%_clock_power.txt: $(CLOCK_POWER_SIGNOFF)/%/power/instances.tsv flow/checks/clock_power.py
	@mkdir -p $(@D)
	@rm -f $@
	python3 flow/checks/clock_power.py $(CLOCK_POWER_SIGNOFF)/$* $* $@

# The partition's run with a line of its activity table cut short
clock-power-negative: flow/checks/clock_power.py
	@rm -rf $(BUFFERS_NEGATIVE)/clock_power
	@mkdir -p $(BUFFERS_NEGATIVE)/clock_power/activity $(BUFFERS_NEGATIVE)/clock_power/power
	cp $(CLOCK_POWER_SIGNOFF)/hacc_slice/power/instances.tsv $(BUFFERS_NEGATIVE)/clock_power/power/
	sed '5s/ [^ ]*}$$//' $(CLOCK_POWER_SIGNOFF)/hacc_slice/activity/activity.tcl \
	  > $(BUFFERS_NEGATIVE)/clock_power/activity/activity.tcl
	@if python3 flow/checks/clock_power.py $(BUFFERS_NEGATIVE)/clock_power hacc_slice \
	  $(BUFFERS_NEGATIVE)/clock_power/report.txt > $(BUFFERS_NEGATIVE)/clock_power/run.log; then \
	  echo "clock power passed a damaged activity table"; exit 1; fi
	grep '^FAIL clock-power: .*:5: unparsed line' $(BUFFERS_NEGATIVE)/clock_power/run.log
	@echo "clock power failed the damaged activity table, as it must"

# Sizing and threshold by slack on each routed level, as a trial that
# changes no database (flow/checks/recover_power.tcl): a report for the
# records, at the slow corner with the setup floor of the power recovery
RECOVER_SETUP_MARGIN ?= 20
RECOVER_SLICE_LIBS = $(call slice_corner_libs,slow) $(SLICE_MACRO_LIBS)
RECOVER_SLICE_POWER_LIBS = $(call slice_corner_libs,typical) $(SLICE_MACRO_LIBS)
RECOVER_TOP_LIBS = $(TOP_CELL_LIBS) $(TOP_MACRO_LIBS)
RECOVER_TOP_POWER_LIBS = $(subst _SS_,_TT_,$(TOP_CELL_LIBS)) $(ASAP7)/lib/NLDM/fakeram_256x64.lib \
  $(SLICE)/views/hacc_slice_typical.lib

# $(1) level, $(2) database, $(3) slow libraries, $(4) typical libraries,
# $(5) wires, $(6) constraints, $(7) cells kept out
recover_power = RECOVER_LEVEL=$(1) RECOVER_DB=$(2) RECOVER_LIBS='$(3)' RECOVER_POWER_LIBS='$(4)' \
  RECOVER_SPEF=$(5) RECOVER_SDC=$(6) RECOVER_DONT_USE='$(7)' \
  RECOVER_SETUP_MARGIN=$(RECOVER_SETUP_MARGIN) \
  RECOVER_ACTIVITY=$(wildcard $(CLOCK_POWER_SIGNOFF)/$(1)/activity/activity.tcl) \
  RECOVER_REPORT=$(BUFFERS)/$(1)_recover_power.txt \
  $(call layout_script,flow/checks/recover_power.tcl,$(BUFFERS)/$(1)_recover_power.log)

.PHONY: recover-power
recover-power: $(BUFFERS_SLICE_DB) $(BUFFERS_TOP_DB) flow/checks/recover_power.tcl flow/checks/check_env.tcl
	@mkdir -p $(BUFFERS)
	@$(call recover_power,hacc_slice,$(BUFFERS_SLICE_DB),$(RECOVER_SLICE_LIBS),$(RECOVER_SLICE_POWER_LIBS),$(HOLD_SLICE_SPEF),$(SLICE_SDC),$(SLICE_DONT_USE))
	@$(call recover_power,hacc_top,$(BUFFERS_TOP_DB),$(RECOVER_TOP_LIBS),$(RECOVER_TOP_POWER_LIBS),$(HOLD_TOP_SPEF),constraints/hacc_top_flow.sdc,$(TOP_DONT_USE))
	@cat $(BUFFERS)/hacc_slice_recover_power.txt $(BUFFERS)/hacc_top_recover_power.txt
