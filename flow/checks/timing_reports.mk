# Timing reports of both levels by mode and corner, included at the end of the root Makefile

TIMING_REPORTS_MK := $(lastword $(MAKEFILE_LIST))
TIMING_REPORTS := $(BUILD)/reports
TIMING_SIGNOFF ?= $(BUILD)/signoff
TIMING_REPORT_LEVELS := hacc_slice hacc_top
TIMING_REPORT_MODES := func shift capture
TIMING_REPORT_CORNERS := SS TT FF

# Libraries of a level at a corner, as the sign-off configurations give them.
# The partition's views are named after the corner's role.
timing_report_role = $(if $(filter SS,$(1)),slow,$(if $(filter FF,$(1)),fast,typical))
timing_report_libs_hacc_slice = $(call slice_cell_libs,$(1)) $(SLICE_MACRO_LIBS)
timing_report_libs_hacc_top = $(subst _SS_,_$(1)_,$(TOP_CELL_LIBS)) $(SLICE_MACRO_LIBS) \
  $(ASAP7)/lib/NLDM/fakeram_256x64.lib $(abspath $(SLICE)/views/hacc_slice_$(call timing_report_role,$(1)).lib)

TIMING_REPORT_SCRIPTS := flow/checks/timing_reports.tcl flow/checks/timing_listing.tcl flow/checks/check_env.tcl

# One session a level, mode and corner, on the netlist and parasitics that the
# sign-off run left in its folder.
# $(1) level, $(2) mode, $(3) corner, $(4) report, $(5) figures, $(6) log, $(7) parasitics
timing_report = REPORT_LEVEL=$(1) REPORT_MODE=$(2) REPORT_CORNER=$(3) REPORT_FILE=$(4) REPORT_FIGURES=$(5) \
  REPORT_LIBS='$(call timing_report_libs_$(1),$(3))' REPORT_SIGNOFF_LIBERTY=$(TIMING_SIGNOFF)/$(1)/liberty \
  REPORT_DB=$(TIMING_SIGNOFF)/$(1)/layout/final.odb REPORT_SPEF=$(7) REPORT_SDC=constraints/$(1)_$(2).sdc \
  openroad -no_splash -threads 1 -exit flow/checks/timing_reports.tcl > $(6) 2>&1 \
  || { grep -E '^FAIL|Error' $(6) || tail -20 $(6); exit 1; }; \
  if grep 'not found' $(6); then echo "FAIL $(1) $(2) $(3): a name in the constraints or parasitics matches nothing"; exit 1; fi

define timing_report_rule
$(TIMING_REPORTS)/timing/$(1)/$(2)_$(3).tsv: $(TIMING_SIGNOFF)/$(1)/report.json constraints/$(1)_$(2).sdc \
  $(TIMING_REPORT_SCRIPTS) $(TIMING_REPORTS_MK)
	@mkdir -p $$(@D)
	@rm -f $$@
	@$$(call timing_report,$(1),$(2),$(3),$$(@D)/$(2)_$(3).rpt,$$@.new,$$(@D)/$(2)_$(3).log,$(TIMING_SIGNOFF)/$(1)/parasitics/$(3).spef)
	@mv $$@.new $$@
endef
$(foreach level,$(TIMING_REPORT_LEVELS),$(foreach mode,$(TIMING_REPORT_MODES),$(foreach corner,$(TIMING_REPORT_CORNERS),\
  $(eval $(call timing_report_rule,$(level),$(mode),$(corner))))))

$(foreach level,$(TIMING_REPORT_LEVELS),$(TIMING_SIGNOFF)/$(level)/report.json):
	@echo "missing $@: run the sign-off command on $(notdir $(@D)), at least its timing (--only timing)"; exit 1

TIMING_REPORT_TABLES := $(foreach level,$(TIMING_REPORT_LEVELS),$(foreach mode,$(TIMING_REPORT_MODES),\
  $(foreach corner,$(TIMING_REPORT_CORNERS),$(TIMING_REPORTS)/timing/$(level)/$(mode)_$(corner).tsv)))

# summary: $(1) summary file, $(2) sign-off folder, $(3) folder of the sessions
timing_summary = python3 flow/checks/timing_summary.py $(1) $(2) $(3) '$(TIMING_REPORT_LEVELS)' \
  '$(TIMING_REPORT_MODES)' '$(TIMING_REPORT_CORNERS)'

.PHONY: timing-reports timing-reports-negative
timing-reports: $(TIMING_REPORT_TABLES) flow/checks/timing_summary.py
	@$(call timing_summary,$(TIMING_REPORTS)/timing_summary.txt,$(TIMING_SIGNOFF),$(TIMING_REPORTS)/timing)

# The summary must fail without one session's figures, on a sign-off run
# that lacks one mode's slack at one corner, and on a run of other
# constraints. A session must fail without its parasitics.
TIMING_NEGATIVE := $(TIMING_REPORTS)/negative

timing-reports-negative: $(TIMING_REPORT_TABLES) flow/checks/timing_summary.py $(TIMING_REPORT_SCRIPTS)
	rm -rf $(TIMING_NEGATIVE)
	mkdir -p $(TIMING_NEGATIVE)/missing $(TIMING_NEGATIVE)/signoff/hacc_slice $(TIMING_NEGATIVE)/signoff/hacc_top
	cp -r $(TIMING_REPORTS)/timing/. $(TIMING_NEGATIVE)/missing/
	rm $(TIMING_NEGATIVE)/missing/hacc_top/shift_FF.tsv
	@if $(call timing_summary,$(TIMING_NEGATIVE)/missing.txt,$(TIMING_SIGNOFF),$(TIMING_NEGATIVE)/missing) \
	  > $(TIMING_NEGATIVE)/missing.log; then echo "the summary passed without the top's shift report at FF"; exit 1; fi
	grep '^FAIL timing reports: hacc_top shift FF: no timing report' $(TIMING_NEGATIVE)/missing.log
	python3 -c 'import json, sys; run = json.load(open(sys.argv[1])); del run["figures"]["setup_slack_capture_TT_ns"]; \
	  json.dump(run, open(sys.argv[2], "w"))' $(TIMING_SIGNOFF)/hacc_slice/report.json \
	  $(TIMING_NEGATIVE)/signoff/hacc_slice/report.json
	python3 -c 'import json, sys; run = json.load(open(sys.argv[1])); \
	  run["inputs"]["constraints/hacc_top_func.sdc"] = "0" * 64; json.dump(run, open(sys.argv[2], "w"))' \
	  $(TIMING_SIGNOFF)/hacc_top/report.json $(TIMING_NEGATIVE)/signoff/hacc_top/report.json
	@if $(call timing_summary,$(TIMING_NEGATIVE)/damaged.txt,$(TIMING_NEGATIVE)/signoff,$(TIMING_REPORTS)/timing) \
	  > $(TIMING_NEGATIVE)/damaged.log; then echo "the summary passed damaged sign-off runs"; exit 1; fi
	grep '^FAIL timing reports: hacc_slice: no figure setup_slack_capture_TT_ns' $(TIMING_NEGATIVE)/damaged.log
	grep '^FAIL timing reports: hacc_top: constraints/hacc_top_func.sdc has changed' $(TIMING_NEGATIVE)/damaged.log
	@if ($(call timing_report,hacc_slice,func,SS,$(TIMING_NEGATIVE)/no_wires.rpt,$(TIMING_NEGATIVE)/no_wires.tsv,\
	  $(TIMING_NEGATIVE)/no_wires.log,$(TIMING_NEGATIVE)/no_such.spef)) > /dev/null; then \
	  echo "a timing session ran without parasitics"; exit 1; fi
	grep '^FAIL setup: .*no_such.spef is missing' $(TIMING_NEGATIVE)/no_wires.log
	@echo "the timing reports failed the damaged inputs, as they must"
