# Static IR drop at the shift workload, included by the root Makefile

SHIFT_IR ?= $(BUILD)/shift_ir
SHIFT_SLICE_DB ?= $(BUILD)/hacc_slice/final.odb
SHIFT_TOP_DB ?= $(BUILD)/hacc_top/final.odb
SHIFT_SLICE_SPEF ?= $(SLICE_RESULTS)/6_final.spef
SHIFT_TOP_SPEF ?= $(BUILD)/hacc_top/work/results/asap7/hacc_top/base/6_final.spef
SHIFT_BUMPS ?= signoff/hacc_top_bumps.toml
SHIFT_VCD ?= $(SHIFT_IR)/shift.vcd

# sign-off's power run of the sustained workload, per instance
SUSTAINED_SIGNOFF ?= $(BUILD)/signoff
SUSTAINED_TOP_INSTANCES ?= $(SUSTAINED_SIGNOFF)/hacc_top/power/instances.tsv
SUSTAINED_SLICE_INSTANCES ?= $(SUSTAINED_SIGNOFF)/hacc_slice/power/instances.tsv

# Typical corner, as for the power of the sustained workload. Liberty gives
# the macros only their pins, so the requirements' figure of each macro is
# added on top of it, for both workloads alike.
SHIFT_LIBS := $(call slice_cell_libs,TT) $(ASAP7)/lib/NLDM/fakeregfile_128x64.lib \
  $(ASAP7)/lib/NLDM/fakeram_256x64.lib
SHIFT_LEFS := $(SLICE_TECH_LEF) $(SLICE_CELL_LEFS) $(ASAP7)/lef/fakeram_256x64.lef
SHIFT_MACRO_MW := fakeregfile_128x64 1.5 fakeram_256x64 0.8
SHIFT_SDC := constraints/hacc_top_shift.sdc

# limit of a rail across both levels, at 1.25 times the workload
IR_SCALE := 1.25
IR_SUPPLY_V := 0.7
IR_LIMIT_PCT := 3.0

.PHONY: shift-power shift-ir shift-ir-negative

# power of each instance at the shift
# Instance names that hold a slash come out of the simulator without their
# escape, so the timer would find none of their pins. The dump's scope names
# get the escape back first.
SHIFT_POWER := $(SHIFT_IR)/power

shift-power: $(SHIFT_POWER)/instances.tsv

$(SHIFT_POWER)/instances.tsv: $(SHIFT_VCD) flow/checks/shift_power.tcl
	@mkdir -p $(SHIFT_POWER)
	@for file in $(SHIFT_SLICE_SPEF) $(SHIFT_TOP_SPEF); do \
	  test -f $$file || { echo "missing parasitics $$file"; exit 1; }; done
	awk '$$1 == "$$scope" && $$3 ~ /[\/\[\]]/ { name = $$3; gsub(/[\/\[\]]/, "\\\\&", name); $$3 = name } { print }' \
	  $(SHIFT_VCD) > $(SHIFT_POWER)/shift.vcd
	@SHIFT_LEFS='$(SHIFT_LEFS)' SHIFT_LIBS='$(SHIFT_LIBS)' SHIFT_SDC=$(SHIFT_SDC) \
	SHIFT_SLICE_NETLIST=$(SHIFT_IR)/hacc_slice_final.v SHIFT_TOP_NETLIST=$(SHIFT_IR)/hacc_top_final.v \
	SHIFT_SLICE_SPEF=$(SHIFT_SLICE_SPEF) SHIFT_TOP_SPEF=$(SHIFT_TOP_SPEF) \
	SHIFT_VCD=$(SHIFT_POWER)/shift.vcd SHIFT_SCOPE=hacc_top_shift_activity_tb/harness/dut \
	SHIFT_MACRO_MW='$(SHIFT_MACRO_MW)' SHIFT_POWER_TABLE=$@.new SHIFT_POWER_SUMMARY=$(SHIFT_POWER)/summary.txt \
	  $(call layout_script,flow/checks/shift_power.tcl,$(SHIFT_POWER)/power.log)
	@mv $@.new $@
	@grep -E '^(activity from|added:|shift power:)' $(SHIFT_POWER)/power.log

# power of each instance at the sustained workload, from sign-off's run
$(SHIFT_IR)/sustained/instances.tsv: $(SUSTAINED_TOP_INSTANCES) $(SUSTAINED_SLICE_INSTANCES) \
  flow/checks/sustained_power.tcl
	@mkdir -p $(@D)
	@SHIFT_MACRO_MW='$(SHIFT_MACRO_MW)' SUSTAINED_TOP_INSTANCES=$(SUSTAINED_TOP_INSTANCES) \
	SUSTAINED_SLICE_INSTANCES=$(SUSTAINED_SLICE_INSTANCES) SUSTAINED_POWER_TABLE=$@.new \
	SUSTAINED_POWER_SUMMARY=$(@D)/summary.txt tclsh flow/checks/sustained_power.tcl
	@mv $@.new $@

$(SUSTAINED_TOP_INSTANCES) $(SUSTAINED_SLICE_INSTANCES):
	@echo "missing $@: the sustained workload's power comes from a sign-off run"; exit 1

# IR of one level: $(1) level, $(2) database, $(3) power table, $(4) folder, $(5) bumps
shift_ir_level = @mkdir -p $(4) && \
  IR_LEVEL=$(1) IR_DB=$(2) IR_POWER_TABLE=$(3) IR_OUT=$(4) IR_BUMPS=$(5) \
  IR_LIBS='$(SHIFT_LIBS)' IR_SCALE=$(IR_SCALE) IR_SUPPLY_V=$(IR_SUPPLY_V) \
  IR_LAYER_RC=flow/hacc_top/layer_rc.tcl PLATFORM_DIR=$(ASAP7) \
  $(call layout_script,flow/checks/shift_ir.tcl,$(4)/ir.log) && \
  grep -E '^(partition charged|charged|$(1) V)' $(4)/ir.log

# report of both levels and both workloads: $(1) top folder, $(2) report
shift_ir_report = IR_LIMIT_PCT=$(IR_LIMIT_PCT) IR_SCALE=$(IR_SCALE) \
  SHIFT_POWER_SUMMARY=$(SHIFT_POWER)/summary.txt SUSTAINED_POWER_SUMMARY=$(SHIFT_IR)/sustained/summary.txt \
  SHIFT_TOP_RESULTS=$(1)/results.tsv SHIFT_SLICE_RESULTS=$(SHIFT_IR)/shift_slice/results.tsv \
  SUSTAINED_TOP_RESULTS=$(SHIFT_IR)/sustained_top/results.tsv \
  SUSTAINED_SLICE_RESULTS=$(SHIFT_IR)/sustained_slice/results.tsv \
  IR_REPORT=$(2) tclsh flow/checks/shift_ir_report.tcl

SHIFT_IR_SCRIPTS := flow/checks/shift_ir.tcl flow/hacc_top/layer_rc.tcl

$(SHIFT_IR)/levels.done: $(SHIFT_POWER)/instances.tsv $(SHIFT_IR)/sustained/instances.tsv \
  $(SHIFT_SLICE_DB) $(SHIFT_TOP_DB) $(SHIFT_BUMPS) $(SHIFT_IR_SCRIPTS)
	$(call shift_ir_level,hacc_slice,$(SHIFT_SLICE_DB),$(SHIFT_POWER)/instances.tsv,$(SHIFT_IR)/shift_slice,$(SHIFT_BUMPS))
	$(call shift_ir_level,hacc_top,$(SHIFT_TOP_DB),$(SHIFT_POWER)/instances.tsv,$(SHIFT_IR)/shift_top,$(SHIFT_BUMPS))
	$(call shift_ir_level,hacc_slice,$(SHIFT_SLICE_DB),$(SHIFT_IR)/sustained/instances.tsv,$(SHIFT_IR)/sustained_slice,$(SHIFT_BUMPS))
	$(call shift_ir_level,hacc_top,$(SHIFT_TOP_DB),$(SHIFT_IR)/sustained/instances.tsv,$(SHIFT_IR)/sustained_top,$(SHIFT_BUMPS))
	@touch $@

shift-ir: $(SHIFT_IR)/levels.done flow/checks/shift_ir_report.tcl
	@$(call shift_ir_report,$(SHIFT_IR)/shift_top,$(SHIFT_IR)/shift_ir.rpt)

# The check must fail on a top fed at one bump point a rail.
shift-ir-negative: $(SHIFT_IR)/levels.done flow/checks/shift_ir_report.tcl
	@mkdir -p $(SHIFT_IR)/negative
	awk '/^sources\./ { print; first = 1; next } first && /\[ *"M9"/ { print; first = 0; skip = 1; next } \
	  skip && /\[ *"M9"/ { next } /^\]/ { skip = 0 } { print }' $(SHIFT_BUMPS) > $(SHIFT_IR)/negative/one_bump.toml
	@test "$$(grep -c '"M9"' $(SHIFT_IR)/negative/one_bump.toml)" = 2
	$(call shift_ir_level,hacc_top,$(SHIFT_TOP_DB),$(SHIFT_POWER)/instances.tsv,$(SHIFT_IR)/negative,$(SHIFT_IR)/negative/one_bump.toml)
	@if ($(call shift_ir_report,$(SHIFT_IR)/negative,$(SHIFT_IR)/negative/shift_ir.rpt)) > /dev/null; then \
	  echo "the shift IR check passed a top fed at one bump a rail"; exit 1; fi
	@grep '^FAIL shift IR' $(SHIFT_IR)/negative/shift_ir.rpt
	@test "$$(grep -c '^FAIL shift IR' $(SHIFT_IR)/negative/shift_ir.rpt)" = 2
	@echo "the shift IR check failed the top fed at one bump a rail, as it must"

# Sign-off's power and IR checks at the shift workload
#
# The shift configurations run only these two checks, each level into its
# own folder, once the bench is seen to shift throughout their window. The
# top charges each partition with the power that it states under macro_mw,
# which must agree with the partition's own shift run within 1%, so the
# partition runs first.
SHIFT_SIGNOFF ?= $(BUILD)/signoff
SHIFT_SIGNOFF_JOBS ?= 3

# $(1) partition run, $(2) top configuration
shift_slice_power = python3 flow/checks/shift_slice_power.py $(1) $(2)

.PHONY: shift-signoff shift-signoff-negative
shift-signoff: shift-window
	signoff run signoff/hacc_slice_shift.toml --only power,ir -j $(SHIFT_SIGNOFF_JOBS) \
	  --out $(SHIFT_SIGNOFF)/hacc_slice_shift | tee $(BUILD)/signoff_hacc_slice_shift.log
	@$(call shift_slice_power,$(SHIFT_SIGNOFF)/hacc_slice_shift/report.json,signoff/hacc_top_shift.toml)
	signoff run signoff/hacc_top_shift.toml --only power,ir -j $(SHIFT_SIGNOFF_JOBS) \
	  --out $(SHIFT_SIGNOFF)/hacc_top_shift | tee $(BUILD)/signoff_hacc_top_shift.log

# The comparison must fail on a partition run whose power is 10% higher.
shift-signoff-negative: $(SHIFT_SIGNOFF)/hacc_slice_shift/report.json flow/checks/shift_slice_power.py
	@mkdir -p $(SHIFT_IR)/negative
	python3 -c 'import json, sys; run = json.load(open(sys.argv[1])); run["figures"]["power_mw"] *= 1.1; \
	  json.dump(run, open(sys.argv[2], "w"))' $< $(SHIFT_IR)/negative/slice_shift_report.json
	@if $(call shift_slice_power,$(SHIFT_IR)/negative/slice_shift_report.json,signoff/hacc_top_shift.toml) \
	  > $(SHIFT_IR)/negative/slice_shift_power.log; then \
	  echo "the shift power comparison passed a partition run 10% off"; exit 1; fi
	@grep '^FAIL shift power of hacc_slice' $(SHIFT_IR)/negative/slice_shift_power.log
	@echo "the shift power comparison failed the partition run 10% off, as it must"
