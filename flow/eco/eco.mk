# Functional ECO on the routed top of the release
#
# The release's RTL, model, bench and scripts stay as they are, so that make
# still builds its database. The change stands in eco/ as patches, applied
# here to a copy of the sources, whose synthesis gives the cones that the
# ECO builds into the routed database.

ECO_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ECO_BUILD ?= $(TOP_ROOT)/build/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_WORK = $(ECO_BUILD)/work
ECO_RESULTS = $(ECO_WORK)/results/asap7/hacc_top/base
ECO_PATCHES = $(sort $(wildcard $(TOP_ROOT)/eco/*.patch))
ECO_RTL := $(patsubst $(TOP_ROOT)/%,$(ECO_SRC)/%,$(TOP_RTL))
ECO_SOURCES = $(wildcard $(TOP_ROOT)/rtl/*.sv) $(wildcard $(TOP_ROOT)/model/*.sv) \
  $(wildcard $(TOP_ROOT)/tb/*.sv) $(wildcard $(TOP_ROOT)/tb/models/*.sv) $(TOP_ROOT)/design.json

# cells of the new registers and cones go into the gaps of this fence, with
# the fill taken out within this many um of it
ECO_FENCE ?= merge
ECO_FILL_MARGIN ?= 2

# New flops a clock leaf net may take, and loads of a scan_en leaf, which
# the tree built with at most 64
ECO_CLOCK_LEAF_LOADS ?= 8
ECO_CLOCK_REACH ?= 80
ECO_CLOCK_PS_PER_UM ?= 0.5
ECO_CLOCK ?= clk
ECO_SCAN_LEAF_LOADS ?= 64

# margins of the repair of the new cells, in ps
ECO_SETUP_MARGIN ?= 30
ECO_HOLD_MARGIN ?= 6

# patched copy of the sources
$(ECO_BUILD)/stamps/src.sum: $(ECO_SOURCES) $(ECO_PATCHES) top-always
	$(call top_stamp,)

$(ECO_BUILD)/src.done: $(ECO_BUILD)/stamps/src.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cd $(TOP_ROOT) && cp -r --parents rtl model tb design.json $(ECO_SRC)/
	@test -n "$(ECO_PATCHES)" || { echo "no patch in eco/"; exit 1; }
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

.PHONY: eco-src
eco-src: $(ECO_BUILD)/src.done

# synthesis of the patched RTL with the top's own settings and floorplan
$(ECO_BUILD)/stamps/synth.sum: $(ECO_BUILD)/src.done $(TOP_BUILD)/floorplan.def $(TOP_SDC) \
  $(TOP_ROOT)/tools/synth_top.tcl top-always | $(TOP_SLICE_VIEWS)
	$(call top_stamp,$(TOP_CELL_LIBS) $(TOP_DONT_USE),$(SLICE_VIEWS)/hacc_slice_slow.lib $(TOP_SYNTH_LEFS) $(ECO_RTL))

$(ECO_BUILD)/synth.v: TOP_RTL := $(ECO_RTL)
$(ECO_BUILD)/synth.v: $(ECO_BUILD)/stamps/synth.sum
	@mkdir -p $(TOP_BUILD)/eco_synth
	$(call top_synthesize,eco_synth,$(TOP_BUILD)/floorplan.def)
	cp $(TOP_BUILD)/eco_synth/synth.v $@

.PHONY: eco-synth
eco-synth: $(ECO_BUILD)/synth.v

# cones of the changed registers: signatures of the release's netlist, then
# the changed cones of the new one
eco_cones = ECO_PASS=$(1) ECO_NETLIST=$(2) ECO_SIGNATURES=$(ECO_BUILD)/release_signatures.txt \
  ECO_CONES=$(ECO_BUILD)/cones.tcl ECO_NET_SIGNATURES=$(ECO_BUILD)/release_nets.txt \
  ECO_DRIVERS=$(ECO_BUILD)/layout_drivers.txt ECO_LIBS='$(TOP_CELL_LIBS) $(TOP_MACRO_LIBS)' ECO_LEFS='$(TOP_SYNTH_LEFS)' \
  $(call layout_script,$(ECO_FLOW)/cones.tcl,$(3))

$(ECO_BUILD)/layout_drivers.txt: $(TOP_BUILD)/final.odb $(ECO_FLOW)/drivers.tcl
	ECO_LAYOUT=$(TOP_BUILD)/final.odb ECO_DRIVERS=$@ $(call layout_script,$(ECO_FLOW)/drivers.tcl,$(ECO_BUILD)/drivers.log)

$(ECO_BUILD)/cones.tcl: $(ECO_BUILD)/synth.v $(TOP_BUILD)/synth.v $(ECO_FLOW)/cones.tcl $(ECO_FLOW)/netlist.tcl $(ECO_BUILD)/layout_drivers.txt
	$(call eco_cones,release,$(TOP_BUILD)/synth.v,$(ECO_BUILD)/cones_release.log)
	$(call eco_cones,change,$(ECO_BUILD)/synth.v,$(ECO_BUILD)/cones_change.log)
	grep 'FLW-006[12]' $(ECO_BUILD)/cones_change.log

# the ECO on the routed top, then fill, reports and GDS as the flow makes them
ECO_FLOW_MAKE = $(TOP_FLOW_MAKE) WORK_HOME=$(ECO_WORK)

ECO_SETTINGS = $(ECO_FENCE) $(ECO_FILL_MARGIN) $(ECO_CLOCK_LEAF_LOADS) $(ECO_CLOCK_REACH) \
  $(ECO_CLOCK_PS_PER_UM) $(ECO_CLOCK) \
  $(ECO_SCAN_LEAF_LOADS) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN)

$(ECO_BUILD)/stamps/eco.sum: $(ECO_BUILD)/cones.tcl $(TOP_BUILD)/final.odb $(TOP_BUILD)/scan_chains.txt \
  $(ECO_FLOW)/function.tcl $(ECO_FLOW)/netlist.tcl $(TOP_FLOW)/hold_repair.tcl $(TOP_FLOW)/config.mk top-always
	$(call top_stamp,$(ECO_SETTINGS) $(TOP_FLOW_TOOLS))

$(ECO_BUILD)/eco.odb: $(ECO_BUILD)/stamps/eco.sum
	rm -rf $(ECO_WORK)
	mkdir -p $(ECO_RESULTS)
	$(ECO_FLOW_MAKE) RUN_SCRIPT=$(ECO_FLOW)/function.tcl RUN_LOG_NAME_STEM=eco_function \
	  ECO_START=$(TOP_BUILD)/final.odb ECO_CONES=$(ECO_BUILD)/cones.tcl ECO_FENCE=$(ECO_FENCE) \
	  ECO_FILL_MARGIN=$(ECO_FILL_MARGIN) ECO_CLOCK_LEAF_LOADS=$(ECO_CLOCK_LEAF_LOADS) ECO_CLOCK_REACH=$(ECO_CLOCK_REACH) \
	  ECO_CLOCK_PS_PER_UM=$(ECO_CLOCK_PS_PER_UM) ECO_CLOCK=$(ECO_CLOCK) \
	  ECO_SCAN_LEAF_LOADS=$(ECO_SCAN_LEAF_LOADS) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_CHAINS=$(TOP_BUILD)/scan_chains.txt \
	  ECO_CHAINS_OUT=$(ECO_BUILD)/scan_chains.txt ECO_REPORT=$(ECO_BUILD)/eco_report.txt \
	  ECO_LISTS=$(ECO_BUILD)/eco_lists.tcl ECO_OUTPUT=$@.new run
	mv $@.new $@

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/eco.odb
	cp $(ECO_BUILD)/eco.odb $(ECO_RESULTS)/5_2_route.odb
	cp $(TOP_BUILD)/cts.sdc $(ECO_RESULTS)/5_1_grt.sdc
	$(ECO_FLOW_MAKE) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc \
	  do-6_final.sdc do-6_report do-gds
	cp $(ECO_RESULTS)/6_final.def $(ECO_BUILD)/final.def
	cp $(ECO_RESULTS)/6_final.gds $(ECO_BUILD)/final.gds
	cp $(ECO_RESULTS)/6_final.odb $@

.PHONY: eco-final
eco-final: $(ECO_BUILD)/final.odb

# the design as sign-off reads it: the patched copy's RTL, model and bench
$(ECO_BUILD)/design.json: $(ECO_BUILD)/src.done $(TOP_ROOT)/design.json
	sed -e 's#"\(rtl\|tb\|model\)/#"build/eco/src/\1/#g' $(TOP_ROOT)/design.json > $@

# The frozen comparison's exceptions, from the ECO's lists: the gates swept
# from the old cones, the new registers and the fill taken out. The file
# is committed, so the frozen check also fails when the ECO changes and
# the list does not follow.
ECO_FROZEN = $(TOP_ROOT)/signoff/hacc_top_eco_frozen.toml
.PHONY: eco-frozen-list
eco-frozen-list: $(ECO_BUILD)/final.odb $(ECO_FLOW)/frozen_list.tcl
	ECO_LISTS=$(ECO_BUILD)/eco_lists.tcl ECO_START_DEF=$(TOP_BUILD)/final.def ECO_FINAL_DEF=$(ECO_BUILD)/final.def \
	  ECO_FROZEN=$(ECO_FROZEN) tclsh $(ECO_FLOW)/frozen_list.tcl

# The project's own checks on the ECO's layout, as make signoff runs them
# on the top's: hand-off views, flat timing with the partitions, threshold
# mix and hold buffers, shift phases, the nets built on purpose, the routed
# floorplan and the simulations of the final netlists.
ECO_CHECK_VARS = HANDOFF=$(ECO_BUILD)/handoff HANDOFF_TOP_DB=$(ECO_BUILD)/final.odb \
  HANDOFF_TOP_GDS=$(ECO_BUILD)/final.gds FINAL_CHECKS=$(ECO_BUILD)/final_checks \
  FINAL_TOP_DEF=$(ECO_BUILD)/final.def FINAL_KEPT_DB=$(ECO_BUILD)/final.odb
ECO_NETSIM = NETSIM=$(ECO_BUILD)/netsim NETSIM_SLICE_DB=$(TOP_ROOT)/build/hacc_slice/final.odb \
  NETSIM_TOP_DB=$(ECO_BUILD)/final.odb TOP_SIM_CHAINS=$(ECO_BUILD)/scan_chains.txt \
  NETSIM_RTL='$(SLICE_RTL) $(filter-out $(addprefix %/,$(notdir $(SLICE_RTL))),$(ECO_RTL))'

.PHONY: eco-handoff eco-final-checks eco-sims
eco-handoff: $(ECO_BUILD)/final.odb
	$(MAKE) handoff handoff-check $(ECO_CHECK_VARS)

eco-final-checks: eco-handoff
	$(MAKE) -k final-checks $(ECO_CHECK_VARS)

eco-sims: $(ECO_BUILD)/final.odb
	$(MAKE) -k top-scan-sim reset-sim top-capture-sim top-tap-sim $(ECO_NETSIM)
