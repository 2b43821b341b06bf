# Tool commands of the flow, included by the root Makefile

GATESYN ?= gatesyn
ifndef LAYPNR
LAYPNR := $(shell command -v laypnr)
endif
# Results repeat exactly only at the same thread counts: the partition's
# layout is built and signed off at 4.
SYNTH_THREADS ?= 4
LAYOUT_THREADS ?= 4

# synthesis of the slice: $(1) netlist, $(2) folder of reports and log
define synthesize_slice
	@echo "synthesis of hacc_slice, log in $(2)/synth.log"
	@SLICE_THREADS=$(SYNTH_THREADS) \
	SLICE_CELL_LIBS='$(SLICE_CELL_LIBS)' \
	SLICE_MACRO_LIBS='$(SLICE_MACRO_LIBS)' \
	SLICE_DONT_USE='$(SLICE_DONT_USE)' \
	SLICE_INCLUDE='$(SLICE_INCLUDE)' \
	SLICE_RTL='$(SLICE_RTL)' \
	SLICE_SDC='$(SLICE_SDC)' \
	SLICE_NETLIST=$(1) \
	SLICE_REPORTS=$(2) \
	$(GATESYN) --run-record $(2)/synth.run.json tools/synth_slice.tcl > $(2)/synth.log 2>&1 \
	  || { tail -30 $(2)/synth.log; exit 1; }
	@grep -h 'FLOW-04[0-2]\|PROOF-001' $(2)/synth.log
endef

# stages of OpenROAD-flow-scripts for the slice, under laypnr
slice_layout = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/hacc_slice/config.mk \
  WORK_HOME=$(CURDIR)/$(SLICE_WORK) \
  OPENROAD_EXE=$(LAYPNR) \
  NUM_CORES=$(LAYOUT_THREADS) \
  DONT_USE_CELLS='$(SLICE_DONT_USE)' \
  $(1)

# a layout script of the project's own: $(1) script, $(2) log
layout_script = $(LAYPNR) -no_splash -threads $(LAYOUT_THREADS) -exit $(1) > $(2) 2>&1 \
  || { tail -30 $(2); exit 1; }

# commands of the flow and its checks, all from the machine's image
TOOL_COMMANDS := gatesyn laypnr eqcheck poppy openroad verilator signoff
.PHONY: tools-check
tools-check:
	@for tool in $(TOOL_COMMANDS); do \
	  command -v $$tool > /dev/null || { echo "missing command: $$tool"; exit 1; }; \
	  echo "$$tool: $$(command -v $$tool)"; \
	done
