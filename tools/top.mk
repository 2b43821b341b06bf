# Tool commands of the top level's flow, used by flow/hacc_top/rules.mk

GATESYN ?= gatesyn
ifndef LAYPNR
LAYPNR := $(shell command -v laypnr)
endif

TOP_SYNTH_COMMAND = $(GATESYN) --run-record $(TOP_BUILD)/$(1)/synth.run.json $(TOP_ROOT)/tools/synth_top.tcl
# laypnr's tree builder takes -max_skew as its bound on skew, and
# -no_gate_clones keeps it from copying the top's clock mux
TOP_FLOW_TOOLS = OPENROAD_EXE=$(LAYPNR) TOP_CTS_TOOL_ARGS='-max_skew 30 -no_gate_clones'
