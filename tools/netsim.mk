# Scan shift and four-state reset simulations, included by the root Makefile

POPPY ?= poppy
NETSIM := $(BUILD)/netsim
NETSIM_THREADS ?= 2

# Netlists and chain lists, the placed ones unless given. A netlist is
# written from its database and named after it (hacc_slice_final.v from
# final.odb).
NETSIM_SLICE_DB ?= $(BUILD)/hacc_slice/placed.odb
NETSIM_TOP_DB ?= $(BUILD)/hacc_top/placed.odb
SLICE_SIM_NETLIST ?= $(NETSIM)/hacc_slice_$(basename $(notdir $(NETSIM_SLICE_DB))).v
TOP_SIM_NETLIST ?= $(NETSIM)/hacc_top_$(basename $(notdir $(NETSIM_TOP_DB))).v
SLICE_SIM_CHAINS ?= $(BUILD)/hacc_slice/scan_chains.txt
TOP_SIM_CHAINS ?= $(BUILD)/hacc_top/scan_chains.txt

NETSIM_MODELS := tb/hacc_bench_pkg.sv tb/models/fakeregfile_128x64.sv tb/models/fakeram_256x64.sv
NETSIM_RTL = $(SLICE_RTL) $(filter-out $(addprefix %/,$(notdir $(SLICE_RTL))),$(TOP_RTL))

.PHONY: slice-scan-sim top-scan-sim scan-sim-negative reset-sim reset-sim-negative

# cell models
# The kit has behavioural models of its RVT cells alone. The LVT and SLVT
# cells have the same functions, so their models are copies under the other
# names, and the kit's guards keep the shared primitives to one definition.
NETSIM_CELL_MODELS := $(ASAP7)/verilog/stdcell

$(NETSIM)/cells.f: $(wildcard $(NETSIM_CELL_MODELS)/asap7sc7p5t_*_RVT_*.v)
	@mkdir -p $(NETSIM)/cells
	@for group in AO INVBUF OA SEQ SIMPLE; do \
	  model=$$(ls $(NETSIM_CELL_MODELS)/asap7sc7p5t_$${group}_RVT_*.v); \
	  cp $$model $(NETSIM)/cells/$${group}_R.v; \
	  for vt in L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(NETSIM)/cells/$${group}_$$vt.v; \
	  done; \
	done
	@ls $(NETSIM)/cells/*.v > $@

# netlist of a database: $(1) database, $(2) netlist, $(3) log
netsim_netlist = test -f $(1) || { echo "missing $(1)"; exit 1; }; \
  NETSIM_DB=$(1) NETSIM_NETLIST=$(2) \
  $(LAYPNR) -no_splash -threads $(NETSIM_THREADS) -exit tools/netsim_netlist.tcl > $(3) 2>&1 \
  || { tail -20 $(3); exit 1; }

$(SLICE_SIM_NETLIST): FORCE
	@mkdir -p $(NETSIM)
	@$(call netsim_netlist,$(NETSIM_SLICE_DB),$@,$(NETSIM)/hacc_slice_netlist.log)

$(TOP_SIM_NETLIST): FORCE
	@mkdir -p $(NETSIM)
	@$(call netsim_netlist,$(NETSIM_TOP_DB),$@,$(NETSIM)/hacc_top_netlist.log)

# chain tables
# One line a chain: number, flops, inverted. Every chain cell is an SDFH,
# whose only output QN inverts, so a chain with an odd count inverts. The
# count listed must equal the length that the list states for the chain.
slice_chain_table = awk -v base=$(2) \
  '/^\# chain [0-9]+:/ { stated[$$3 + 0] = $$(NF - 1); next } \
   /^\#/ || NF < 3 { next } \
   { count[$$1]++ } \
   END { for (c in count) { \
           if ((c in stated) && stated[c] != count[c]) { \
             print "chain " c ": " count[c] " flops listed, " stated[c] " stated" > "/dev/stderr"; exit 1 } \
           print c + base, count[c], count[c] % 2 } }' $(1)

top_chain_table = awk \
  '/^chain / { chain = $$2; stated[chain] = $$NF; next } \
   /^[ \t]+[^ \t\#]/ { count[chain]++ } \
   END { for (c in count) { \
           if (stated[c] != count[c]) { \
             print "chain " c ": " count[c] " flops listed, " stated[c] " stated" > "/dev/stderr"; exit 1 } \
           print c, count[c], count[c] % 2 } }' $(1)

$(NETSIM)/slice_chains.txt: FORCE
	@mkdir -p $(NETSIM)
	@$(call slice_chain_table,$(SLICE_SIM_CHAINS),0) | sort -n > $@

# chains 0 to 7 of the top, then 8k+8 to 8k+15 of slice k
$(NETSIM)/top_chains.txt: FORCE
	@mkdir -p $(NETSIM)
	@{ $(call top_chain_table,$(TOP_SIM_CHAINS)); \
	  for slice in 0 1 2 3; do $(call slice_chain_table,$(SLICE_SIM_CHAINS),$$((8 * slice + 8))); done; \
	} | sort -n > $@

# one simulation: $(1) testbench, $(2) sources, $(3) plusargs, $(4) log,
# $(5) line that a passing run prints
netsim_run = status=0; \
  $(POPPY) sim --timescale 1ns/1ps --threads $(NETSIM_THREADS) --build-threads $(NETSIM_THREADS) \
    --seed 1 -f $(NETSIM)/cells.f $(2) --top $(1) $(3) > $(4) 2>&1 || status=$$?; \
  grep -E 'pattern [0-9]+:|: FAIL|shift:|capture:|phases:|domains:|reset:|unknown at|phase order|FATAL|error:' $(4) | head -40 || true; \
  if [ $$status = 0 ] && ! grep -q '$(5)' $(4); then echo "no pass line in $(4)"; status=1; fi; \
  if [ $$status != 0 ]; then echo "failed, log in $(4)"; fi; \
  exit $$status

# scan shift
slice-scan-sim: $(NETSIM)/cells.f $(SLICE_SIM_NETLIST) $(NETSIM)/slice_chains.txt
	@echo "shift of hacc_slice, $(SLICE_SIM_NETLIST)"
	@$(call netsim_run,hacc_slice_scan_tb,-nospecify $(NETSIM_MODELS) $(SLICE_SIM_NETLIST) \
	  tests/scan/scan_chain_pkg.sv tests/scan/hacc_slice_scan_tb.sv,\
	  +chains=$(NETSIM)/slice_chains.txt,$(NETSIM)/slice_scan.log,hacc_slice shift: all)

top-scan-sim: $(NETSIM)/cells.f $(SLICE_SIM_NETLIST) $(TOP_SIM_NETLIST) $(NETSIM)/top_chains.txt
	@echo "shift of hacc_top, $(TOP_SIM_NETLIST) with $(SLICE_SIM_NETLIST)"
	@$(call netsim_run,hacc_top_scan_tb,-nospecify $(NETSIM_MODELS) $(SLICE_SIM_NETLIST) $(TOP_SIM_NETLIST) \
	  tests/scan/scan_chain_pkg.sv tests/scan/hacc_top_scan_harness.sv tests/scan/hacc_top_scan_tb.sv,\
	  +chains=$(NETSIM)/top_chains.txt,$(NETSIM)/top_scan.log,hacc_top shift: all)

# The check must fail on a partition whose chain 3 skips one flop, and on a
# table that gives chain 5 one flop too many.
NETSIM_BYPASS_CHAIN ?= 3
NETSIM_BYPASS_POSITION ?= 40

scan-sim-negative: $(NETSIM)/cells.f $(SLICE_SIM_NETLIST) $(NETSIM)/slice_chains.txt
	@mkdir -p $(NETSIM)/negative
	@from=$$(awk '$$1 == $(NETSIM_BYPASS_CHAIN) && $$2 == $(NETSIM_BYPASS_POSITION) - 1 { print $$3 }' $(SLICE_SIM_CHAINS)); \
	to=$$(awk '$$1 == $(NETSIM_BYPASS_CHAIN) && $$2 == $(NETSIM_BYPASS_POSITION) { print $$3 }' $(SLICE_SIM_CHAINS)); \
	test -n "$$from" && test -n "$$to" || { echo "no chain $(NETSIM_BYPASS_CHAIN) position $(NETSIM_BYPASS_POSITION)"; exit 1; }; \
	export NETSIM_BYPASS_FROM="$$from" NETSIM_BYPASS_TO="$$to"; \
	  $(call netsim_netlist,$(NETSIM_SLICE_DB),$(NETSIM)/negative/hacc_slice_bypassed.v,$(NETSIM)/negative/netlist.log)
	@grep 'damaged:' $(NETSIM)/negative/netlist.log
	@if ($(call netsim_run,hacc_slice_scan_tb,-nospecify $(NETSIM_MODELS) $(NETSIM)/negative/hacc_slice_bypassed.v \
	  tests/scan/scan_chain_pkg.sv tests/scan/hacc_slice_scan_tb.sv,\
	  +chains=$(NETSIM)/slice_chains.txt,$(NETSIM)/negative/bypassed.log,hacc_slice shift: all)); then \
	  echo "the shift check passed a chain that skips a flop"; exit 1; fi
	@grep -q 'chain $(NETSIM_BYPASS_CHAIN): FAIL' $(NETSIM)/negative/bypassed.log
	@test "$$(grep -c ': FAIL' $(NETSIM)/negative/bypassed.log)" = 2
	@echo "the shift check failed the bypassed chain, as it must"
	@awk '$$1 == 5 { $$2 += 1; $$3 = $$2 % 2 } { print }' $(NETSIM)/slice_chains.txt > $(NETSIM)/negative/wrong_chains.txt
	@if ($(call netsim_run,hacc_slice_scan_tb,-nospecify $(NETSIM_MODELS) $(SLICE_SIM_NETLIST) \
	  tests/scan/scan_chain_pkg.sv tests/scan/hacc_slice_scan_tb.sv,\
	  +chains=$(NETSIM)/negative/wrong_chains.txt,$(NETSIM)/negative/wrong_length.log,hacc_slice shift: all)); then \
	  echo "the shift check passed a wrong chain length"; exit 1; fi
	@grep -q 'chain 5: FAIL' $(NETSIM)/negative/wrong_length.log
	@echo "the shift check failed the wrong chain length, as it must"

# four-state reset, of the RTL and of the netlists
reset-sim: $(NETSIM)/cells.f $(SLICE_SIM_NETLIST) $(TOP_SIM_NETLIST)
	@echo "reset of the hacc_top RTL"
	@$(call netsim_run,hacc_reset_tb,-I rtl $(NETSIM_MODELS) $(NETSIM_RTL) tests/reset/hacc_reset_tb.sv,,\
	  $(NETSIM)/reset_rtl.log,every control output known)
	@echo "reset of the hacc_top netlist, $(TOP_SIM_NETLIST) with $(SLICE_SIM_NETLIST)"
	@$(call netsim_run,hacc_reset_tb,-nospecify $(NETSIM_MODELS) $(SLICE_SIM_NETLIST) $(TOP_SIM_NETLIST) \
	  tests/reset/hacc_reset_tb.sv,,$(NETSIM)/reset_netlist.log,every control output known)

# The check must fail on a copy of the TAP whose tdo is forced to X, and on
# the netlist when rst_n is never asserted.
reset-sim-negative: $(NETSIM)/cells.f $(SLICE_SIM_NETLIST) $(TOP_SIM_NETLIST)
	@mkdir -p $(NETSIM)/negative
	@sed -E "s/^([[:space:]]*assign tdo = ).*;/\11'bx;/" rtl/hacc_tap.sv > $(NETSIM)/negative/hacc_tap.sv
	@if cmp -s rtl/hacc_tap.sv $(NETSIM)/negative/hacc_tap.sv; then echo "tdo not found in the TAP"; exit 1; fi
	@if ($(call netsim_run,hacc_reset_tb,-I rtl $(NETSIM_MODELS) \
	  $(patsubst %/hacc_tap.sv,$(NETSIM)/negative/hacc_tap.sv,$(NETSIM_RTL)) tests/reset/hacc_reset_tb.sv,,\
	  $(NETSIM)/negative/reset_tdo.log,every control output known)); then \
	  echo "the reset check passed an unknown tdo"; exit 1; fi
	@grep -q 'unknown at .*: tdo' $(NETSIM)/negative/reset_tdo.log
	@echo "the reset check failed the unknown tdo, as it must"
	@if ($(call netsim_run,hacc_reset_tb,-nospecify $(NETSIM_MODELS) $(SLICE_SIM_NETLIST) $(TOP_SIM_NETLIST) \
	  tests/reset/hacc_reset_tb.sv,+reset_cycles=0,$(NETSIM)/negative/reset_none.log,every control output known)); then \
	  echo "the reset check passed a netlist that was never reset"; exit 1; fi
	@grep -q 'unknown at' $(NETSIM)/negative/reset_none.log
	@echo "the reset check failed the netlist without reset, as it must"

# Shift activity for the IR analysis of the shift workload
# The final netlists go through the shift with random data in every chain,
# and the window after the chains are full is dumped as VCD. The chain lists
# are those beside the databases.
SHIFT_IR ?= $(BUILD)/shift_ir
SHIFT_SLICE_DB ?= $(BUILD)/hacc_slice/final.odb
SHIFT_TOP_DB ?= $(BUILD)/hacc_top/final.odb
SHIFT_SLICE_CHAINS ?= $(dir $(SHIFT_SLICE_DB))scan_chains.txt
SHIFT_TOP_CHAINS ?= $(dir $(SHIFT_TOP_DB))scan_chains.txt
SHIFT_FRAMES ?= 20
SHIFT_VCD ?= $(SHIFT_IR)/shift.vcd

.PHONY: shift-activity
$(SHIFT_IR)/hacc_slice_final.v: FORCE
	@mkdir -p $(SHIFT_IR)
	@$(call netsim_netlist,$(SHIFT_SLICE_DB),$@,$(SHIFT_IR)/hacc_slice_netlist.log)

$(SHIFT_IR)/hacc_top_final.v: FORCE
	@mkdir -p $(SHIFT_IR)
	@$(call netsim_netlist,$(SHIFT_TOP_DB),$@,$(SHIFT_IR)/hacc_top_netlist.log)

$(SHIFT_IR)/top_chains.txt: FORCE
	@mkdir -p $(SHIFT_IR)
	@{ $(call top_chain_table,$(SHIFT_TOP_CHAINS)); \
	  for slice in 0 1 2 3; do $(call slice_chain_table,$(SHIFT_SLICE_CHAINS),$$((8 * slice + 8))); done; \
	} | sort -n > $@

shift-activity: $(SHIFT_VCD)

$(SHIFT_VCD): $(NETSIM)/cells.f $(SHIFT_IR)/hacc_slice_final.v $(SHIFT_IR)/hacc_top_final.v \
  $(SHIFT_IR)/top_chains.txt tests/scan/hacc_top_scan_harness.sv tests/ir/hacc_top_shift_activity_tb.sv FORCE
	@echo "shift activity of hacc_top, $(SHIFT_TOP_DB) with $(SHIFT_SLICE_DB)"
	@rm -f $@
	@$(call netsim_run,hacc_top_shift_activity_tb,-nospecify $(NETSIM_MODELS) \
	  $(SHIFT_IR)/hacc_slice_final.v $(SHIFT_IR)/hacc_top_final.v \
	  tests/scan/scan_chain_pkg.sv tests/scan/hacc_top_scan_harness.sv tests/ir/hacc_top_shift_activity_tb.sv,\
	  +chains=$(SHIFT_IR)/top_chains.txt +vcd=$@ +frames=$(SHIFT_FRAMES),$(SHIFT_IR)/shift_activity.log,all 40 chains shift)
	@grep 'hacc_top activity:' $(SHIFT_IR)/shift_activity.log
	@test -s $@ || { echo "no activity written to $@"; exit 1; }
