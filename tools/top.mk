# Tool commands of the top level's flow, used by flow/hacc_top/rules.mk

GATESYN ?= gatesyn
ifndef LAYPNR
LAYPNR := $(shell command -v laypnr)
endif

TOP_SYNTH_COMMAND = $(GATESYN) --run-record $(TOP_BUILD)/$(1)/synth.run.json $(TOP_ROOT)/tools/synth_top.tcl
TOP_FLOW_TOOLS = OPENROAD_EXE=$(LAYPNR)
