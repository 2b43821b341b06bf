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
.PHONY: slice-capture-sim top-capture-sim capture-sim-negative
.PHONY: slice-mbist-sim top-tap-sim mbist-sim-negative tap-sim-negative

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
  grep -E 'pattern [0-9]+:|: FAIL|shift:|capture:|capture edges|outputs:|phases:|domains:|reset:|mbist:|tap |reads [01]$$|unknown at|phase order|FATAL|error:' $(4) | head -40 || true; \
  if [ $$status = 0 ] && ! grep -q '$(5)' $(4); then echo "no pass line in $(4)"; status=1; fi; \
  if [ $$status != 0 ]; then echo "failed, log in $(4)"; fi; \
  exit $$status

# scan shift
slice-scan-sim: $(NETSIM)/cells.f $(SLICE_SIM_NETLIST) $(NETSIM)/slice_chains.txt
	@echo "shift of hacc_slice, $(SLICE_SIM_NETLIST)"
	@$(call netsim_run,hacc_slice_scan_tb,-nospecify $(NETSIM_MODELS) $(SLICE_SIM_NETLIST) \
	  tests/cases/scan/scan_chain_pkg.sv tests/cases/scan/hacc_slice_scan_tb.sv,\
	  +chains=$(NETSIM)/slice_chains.txt,$(NETSIM)/slice_scan.log,hacc_slice shift: all)

top-scan-sim: $(NETSIM)/cells.f $(SLICE_SIM_NETLIST) $(TOP_SIM_NETLIST) $(NETSIM)/top_chains.txt
	@echo "shift of hacc_top, $(TOP_SIM_NETLIST) with $(SLICE_SIM_NETLIST)"
	@$(call netsim_run,hacc_top_scan_tb,-nospecify $(NETSIM_MODELS) $(SLICE_SIM_NETLIST) $(TOP_SIM_NETLIST) \
	  tests/cases/scan/scan_chain_pkg.sv tests/cases/scan/hacc_top_scan_harness.sv tests/cases/scan/hacc_top_scan_tb.sv,\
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
	  tests/cases/scan/scan_chain_pkg.sv tests/cases/scan/hacc_slice_scan_tb.sv,\
	  +chains=$(NETSIM)/slice_chains.txt,$(NETSIM)/negative/bypassed.log,hacc_slice shift: all)); then \
	  echo "the shift check passed a chain that skips a flop"; exit 1; fi
	@grep -q 'chain $(NETSIM_BYPASS_CHAIN): FAIL' $(NETSIM)/negative/bypassed.log
	@test "$$(grep -c ': FAIL' $(NETSIM)/negative/bypassed.log)" = 2
	@echo "the shift check failed the bypassed chain, as it must"
	@awk '$$1 == 5 { $$2 += 1; $$3 = $$2 % 2 } { print }' $(NETSIM)/slice_chains.txt > $(NETSIM)/negative/wrong_chains.txt
	@if ($(call netsim_run,hacc_slice_scan_tb,-nospecify $(NETSIM_MODELS) $(SLICE_SIM_NETLIST) \
	  tests/cases/scan/scan_chain_pkg.sv tests/cases/scan/hacc_slice_scan_tb.sv,\
	  +chains=$(NETSIM)/negative/wrong_chains.txt,$(NETSIM)/negative/wrong_length.log,hacc_slice shift: all)); then \
	  echo "the shift check passed a wrong chain length"; exit 1; fi
	@grep -q 'chain 5: FAIL' $(NETSIM)/negative/wrong_length.log
	@echo "the shift check failed the wrong chain length, as it must"

# four-state reset, of the RTL and of the netlists
reset-sim: $(NETSIM)/cells.f $(SLICE_SIM_NETLIST) $(TOP_SIM_NETLIST)
	@echo "reset of the hacc_top RTL"
	@$(call netsim_run,hacc_reset_tb,-I rtl $(NETSIM_MODELS) $(NETSIM_RTL) tests/cases/reset/hacc_reset_tb.sv,,\
	  $(NETSIM)/reset_rtl.log,every control output known)
	@echo "reset of the hacc_top netlist, $(TOP_SIM_NETLIST) with $(SLICE_SIM_NETLIST)"
	@$(call netsim_run,hacc_reset_tb,-nospecify $(NETSIM_MODELS) $(SLICE_SIM_NETLIST) $(TOP_SIM_NETLIST) \
	  tests/cases/reset/hacc_reset_tb.sv,,$(NETSIM)/reset_netlist.log,every control output known)

# The check must fail on a copy of the TAP whose tdo is forced to X, and on
# the netlist when rst_n is never asserted.
reset-sim-negative: $(NETSIM)/cells.f $(SLICE_SIM_NETLIST) $(TOP_SIM_NETLIST)
	@mkdir -p $(NETSIM)/negative
	@sed -E "s/^([[:space:]]*assign tdo = ).*;/\11'bx;/" rtl/hacc_tap.sv > $(NETSIM)/negative/hacc_tap.sv
	@if cmp -s rtl/hacc_tap.sv $(NETSIM)/negative/hacc_tap.sv; then echo "tdo not found in the TAP"; exit 1; fi
	@if ($(call netsim_run,hacc_reset_tb,-I rtl $(NETSIM_MODELS) \
	  $(patsubst %/hacc_tap.sv,$(NETSIM)/negative/hacc_tap.sv,$(NETSIM_RTL)) tests/cases/reset/hacc_reset_tb.sv,,\
	  $(NETSIM)/negative/reset_tdo.log,every control output known)); then \
	  echo "the reset check passed an unknown tdo"; exit 1; fi
	@grep -q 'unknown at .*: tdo' $(NETSIM)/negative/reset_tdo.log
	@echo "the reset check failed the unknown tdo, as it must"
	@if ($(call netsim_run,hacc_reset_tb,-nospecify $(NETSIM_MODELS) $(SLICE_SIM_NETLIST) $(TOP_SIM_NETLIST) \
	  tests/cases/reset/hacc_reset_tb.sv,+reset_cycles=0,$(NETSIM)/negative/reset_none.log,every control output known)); then \
	  echo "the reset check passed a netlist that was never reset"; exit 1; fi
	@grep -q 'unknown at' $(NETSIM)/negative/reset_none.log
	@echo "the reset check failed the netlist without reset, as it must"

# Capture against the RTL
# The netlist and the RTL run side by side in one simulation, so the
# netlist's levels are renamed hacc_slice_netlist and hacc_top_netlist. The
# map names, for every flop on a chain, the RTL register that it holds.
CAPTURE := $(NETSIM)/capture
CAPTURE_MAP := tests/cases/capture/capture_map.py
CAPTURE_BENCH := tests/cases/capture/capture_pkg.sv

# $(1) netlist, $(2) renamed copy, $(3) partitions instantiated in it
capture_rename = sed -E 's/^module (hacc_slice|hacc_top) /module \1_netlist /; \
    s/^( *)hacc_slice (u_slice[0-9]+ )/\1hacc_slice_netlist \2/' $(1) > $(2); \
  test "$$(grep -cE '^module hacc_(slice|top)_netlist ' $(2))" = 1 \
    && test "$$(grep -cE '^ *hacc_slice_netlist u_slice' $(2))" = $(3) \
    || { echo "$(2): the level or its $(3) partitions were not renamed"; exit 1; }

# $(1) partition netlist, $(2) its copy, $(3) map, $(4) testbench log
slice_capture = $(call capture_rename,$(1),$(2),0); \
  python3 $(CAPTURE_MAP) --slice-chains $(SLICE_SIM_CHAINS) --slice-netlist $(1) --output $(3); \
  $(call netsim_run,hacc_slice_capture_tb,-I rtl -I $(dir $(3)) $(NETSIM_MODELS) $(SLICE_RTL) \
    -nospecify $(2) $(CAPTURE_BENCH) tests/cases/capture/hacc_slice_capture_tb.sv,,$(4),hacc_slice capture: all)

# $(1) partition netlist, $(2) top netlist, $(3) folder of the copies and map, $(4) log
top_capture = $(call capture_rename,$(1),$(3)/hacc_slice_netlist.v,0); \
  $(call capture_rename,$(2),$(3)/hacc_top_netlist.v,4); \
  python3 $(CAPTURE_MAP) --slice-chains $(SLICE_SIM_CHAINS) --slice-netlist $(1) \
    --top-chains $(TOP_SIM_CHAINS) --top-netlist $(2) --output $(3)/capture_map.svh; \
  $(call netsim_run,hacc_top_capture_tb,-I rtl -I $(3) $(NETSIM_MODELS) $(NETSIM_RTL) \
    -nospecify $(3)/hacc_slice_netlist.v $(3)/hacc_top_netlist.v $(CAPTURE_BENCH) \
    tests/cases/capture/hacc_top_capture_tb.sv,,$(4),hacc_top capture: all)

slice-capture-sim: $(NETSIM)/cells.f $(SLICE_SIM_NETLIST)
	@mkdir -p $(CAPTURE)/slice
	@echo "capture of hacc_slice, $(SLICE_SIM_NETLIST) against the RTL"
	@$(call slice_capture,$(SLICE_SIM_NETLIST),$(CAPTURE)/slice/hacc_slice_netlist.v,\
	  $(CAPTURE)/slice/capture_map.svh,$(NETSIM)/slice_capture.log)

top-capture-sim: $(NETSIM)/cells.f $(SLICE_SIM_NETLIST) $(TOP_SIM_NETLIST)
	@mkdir -p $(CAPTURE)/top
	@echo "capture of hacc_top, $(TOP_SIM_NETLIST) with $(SLICE_SIM_NETLIST), against the RTL"
	@$(call top_capture,$(SLICE_SIM_NETLIST),$(TOP_SIM_NETLIST),$(CAPTURE)/top,$(NETSIM)/top_capture.log)

# The check must fail on a partition, and on a top, in which one flop takes
# the D input of another. The shift check passes the same partition.
CAPTURE_SLICE_FROM ?= u_drain/sweeping_q
CAPTURE_SLICE_TO ?= u_probe/compare_valid_q
CAPTURE_TOP_FROM ?= u_ingress/quiet_q
CAPTURE_TOP_TO ?= u_config/query_active_q

# instance of an RTL register in a chain list: $(1) register, $(2) list
chain_flop = $$(grep -oE '(^| )$(1)\$$_[A-Z0-9_]+' $(2) | tr -d ' ' | head -1)

capture-sim-negative: $(NETSIM)/cells.f $(SLICE_SIM_NETLIST) $(TOP_SIM_NETLIST) $(NETSIM)/slice_chains.txt
	@mkdir -p $(CAPTURE)/negative/top
	@export NETSIM_REWIRE_FROM="$(call chain_flop,$(CAPTURE_SLICE_FROM),$(SLICE_SIM_CHAINS))" \
	  NETSIM_REWIRE_TO="$(call chain_flop,$(CAPTURE_SLICE_TO),$(SLICE_SIM_CHAINS))"; \
	test -n "$$NETSIM_REWIRE_FROM" && test -n "$$NETSIM_REWIRE_TO" \
	  || { echo "$(CAPTURE_SLICE_FROM) or $(CAPTURE_SLICE_TO) is on no chain"; exit 1; }; \
	$(call netsim_netlist,$(NETSIM_SLICE_DB),$(CAPTURE)/negative/hacc_slice_rewired.v,$(CAPTURE)/negative/slice_netlist.log)
	@grep 'damaged:' $(CAPTURE)/negative/slice_netlist.log
	@$(call netsim_run,hacc_slice_scan_tb,-nospecify $(NETSIM_MODELS) $(CAPTURE)/negative/hacc_slice_rewired.v \
	  tests/cases/scan/scan_chain_pkg.sv tests/cases/scan/hacc_slice_scan_tb.sv,\
	  +chains=$(NETSIM)/slice_chains.txt,$(CAPTURE)/negative/rewired_shift.log,hacc_slice shift: all)
	@if ($(call slice_capture,$(CAPTURE)/negative/hacc_slice_rewired.v,$(CAPTURE)/negative/hacc_slice_netlist.v,\
	  $(CAPTURE)/negative/capture_map.svh,$(CAPTURE)/negative/slice_rewired.log)); then \
	  echo "the capture check passed a partition with a flop on the wrong D"; exit 1; fi
	@grep -q '$(CAPTURE_SLICE_TO).*netlist' $(CAPTURE)/negative/slice_rewired.log
	@test -z "$$(grep ', loaded ' $(CAPTURE)/negative/slice_rewired.log | grep -v '$(CAPTURE_SLICE_TO)')"
	@echo "the capture check failed $(CAPTURE_SLICE_TO) alone, as it must, and the shift check passed"
	@export NETSIM_REWIRE_FROM="$(call chain_flop,$(CAPTURE_TOP_FROM),$(TOP_SIM_CHAINS))" \
	  NETSIM_REWIRE_TO="$(call chain_flop,$(CAPTURE_TOP_TO),$(TOP_SIM_CHAINS))"; \
	test -n "$$NETSIM_REWIRE_FROM" && test -n "$$NETSIM_REWIRE_TO" \
	  || { echo "$(CAPTURE_TOP_FROM) or $(CAPTURE_TOP_TO) is on no chain"; exit 1; }; \
	$(call netsim_netlist,$(NETSIM_TOP_DB),$(CAPTURE)/negative/hacc_top_rewired.v,$(CAPTURE)/negative/top_netlist.log)
	@grep 'damaged:' $(CAPTURE)/negative/top_netlist.log
	@if ($(call top_capture,$(SLICE_SIM_NETLIST),$(CAPTURE)/negative/hacc_top_rewired.v,\
	  $(CAPTURE)/negative/top,$(CAPTURE)/negative/top_rewired.log)); then \
	  echo "the capture check passed a top with a flop on the wrong D"; exit 1; fi
	@grep -q '$(CAPTURE_TOP_TO).*netlist' $(CAPTURE)/negative/top_rewired.log
	@test -z "$$(grep ', loaded ' $(CAPTURE)/negative/top_rewired.log | grep -v '$(CAPTURE_TOP_TO)')"
	@echo "the capture check failed $(CAPTURE_TOP_TO) alone, as it must"

# MBIST and the test access port
# The macro models take a stuck bit from the command line: +regfile_fault
# or +ram_fault names a place in the instance path, and +fault_word,
# +fault_bit and +fault_value the bit. The bench is told how many macros
# must have taken it (+faults) and which engines must fail (+expect_fail).
MBIST_BANKS := 0 1 2 3 4 5 6 7

# $(1) partition netlist, $(2) plusargs, $(3) log
slice_mbist = $(call netsim_run,hacc_slice_mbist_tb,-nospecify $(NETSIM_MODELS) $(1) \
  tests/cases/mbist/hacc_slice_mbist_tb.sv,$(2),$(3),hacc_slice mbist: pass)

# $(1) sources of the top, $(2) plusargs, $(3) log
top_tap = $(call netsim_run,hacc_top_tap_tb,$(1) tests/cases/tap/hacc_top_tap_tb.sv,$(2),$(3),hacc_top tap: IDCODE)

TAP_NETLISTS = -nospecify $(NETSIM_MODELS) $(SLICE_SIM_NETLIST) $(TOP_SIM_NETLIST)

# A clean run, then a stuck bit in each bank in turn, stuck at 0 in the odd
# banks and at 1 in the even ones.
slice-mbist-sim: $(NETSIM)/cells.f $(SLICE_SIM_NETLIST)
	@mkdir -p $(NETSIM)/mbist
	@echo "MBIST of hacc_slice, $(SLICE_SIM_NETLIST)"
	@$(call slice_mbist,$(SLICE_SIM_NETLIST),,$(NETSIM)/mbist/slice_clean.log)
	@for bank in $(MBIST_BANKS); do \
	  ($(call slice_mbist,$(SLICE_SIM_NETLIST),+regfile_fault=g_bank[$$bank] \
	    +fault_word=$$((bank * 17 + 3)) +fault_bit=$$((bank * 7 + 1)) +fault_value=$$(((bank + 1) % 2)) \
	    +faults=1 +expect_fail=1,$(NETSIM)/mbist/slice_bank$$bank.log)) || exit 1; \
	done

# IDCODE, BYPASS, a clean MBIST run and one refused in a query; then a stuck
# bit in bank 5 of slice 2 and in spill bank 1 together; then, for each b, a
# stuck bit in bank b of every slice and in one spill bank.
top-tap-sim: $(NETSIM)/cells.f $(SLICE_SIM_NETLIST) $(TOP_SIM_NETLIST)
	@mkdir -p $(NETSIM)/mbist
	@echo "TAP and MBIST of hacc_top, $(TOP_SIM_NETLIST) with $(SLICE_SIM_NETLIST)"
	@$(call top_tap,$(TAP_NETLISTS),,$(NETSIM)/mbist/top_clean.log)
	@$(call top_tap,$(TAP_NETLISTS),+regfile_fault=u_slice2.u_table.g_bank[5] +ram_fault=u_spill.u_bank1 \
	  +fault_word=37 +fault_bit=21 +fault_value=1 +faults=2 +expect_fail=10100,$(NETSIM)/mbist/top_two_faults.log)
	@for bank in $(MBIST_BANKS); do \
	  ($(call top_tap,$(TAP_NETLISTS),+regfile_fault=g_bank[$$bank] +ram_fault=u_bank$$((bank % 2)) \
	    +fault_word=$$(((bank * 29 + 11) % 128)) +fault_bit=$$((bank * 7 + 4)) +fault_value=$$(((bank + 1) % 2)) \
	    +faults=5 +expect_fail=11111,$(NETSIM)/mbist/top_bank$$bank.log)) || exit 1; \
	done

# The MBIST checks must fail when a bank the bench takes as clean has a
# stuck bit, and when the named faults reach no model.
mbist-sim-negative: $(NETSIM)/cells.f $(SLICE_SIM_NETLIST) $(TOP_SIM_NETLIST)
	@mkdir -p $(NETSIM)/negative
	@if ($(call slice_mbist,$(SLICE_SIM_NETLIST),+regfile_fault=g_bank[6] +fault_word=90 +fault_bit=63 \
	  +fault_value=1 +faults=1,$(NETSIM)/negative/slice_mbist_fault.log)); then \
	  echo "the partition's MBIST check passed a stuck bit"; exit 1; fi
	@grep -q 'mbist: FAIL' $(NETSIM)/negative/slice_mbist_fault.log
	@echo "the partition's MBIST check failed the stuck bit, as it must"
	@if ($(call top_tap,$(TAP_NETLISTS),+regfile_fault=u_slice1.u_table.g_bank[0] +fault_word=0 +fault_bit=0 \
	  +fault_value=1 +faults=1,$(NETSIM)/negative/top_mbist_fault.log)); then \
	  echo "the top's MBIST check passed a stuck bit"; exit 1; fi
	@grep -q 'MBIST result .*: FAIL' $(NETSIM)/negative/top_mbist_fault.log
	@echo "the top's MBIST check failed the stuck bit, as it must"
	@if ($(call top_tap,$(TAP_NETLISTS),+regfile_fault=u_slice9.u_table +ram_fault=u_spill.u_bank7 \
	  +fault_word=1 +fault_bit=1 +fault_value=1 +faults=2 +expect_fail=10100,$(NETSIM)/negative/top_mbist_nowhere.log)); then \
	  echo "the top's MBIST check passed faults that reached no model"; exit 1; fi
	@grep -q '0 macros took a fault, 2 named' $(NETSIM)/negative/top_mbist_nowhere.log
	@echo "the top's MBIST check refused faults that reached no model, as it must"

# The TAP checks must fail on copies of the RTL with another IDCODE and with
# a two-bit BYPASS register.
TAP_RTL_SOURCES = -I rtl $(NETSIM_MODELS) $(NETSIM_RTL)
TAP_IDCODE_SOURCES = $(patsubst %/hacc_pkg.sv,$(NETSIM)/negative/hacc_pkg.sv,$(TAP_RTL_SOURCES))
TAP_BYPASS_SOURCES = $(patsubst %/hacc_tap.sv,$(NETSIM)/negative/hacc_tap.sv,$(TAP_RTL_SOURCES))

tap-sim-negative: $(NETSIM)/cells.f
	@mkdir -p $(NETSIM)/negative
	@sed -E "s/(IDCODE = 32'h)1ACC_0001;/\11ACC_0003;/" rtl/hacc_pkg.sv > $(NETSIM)/negative/hacc_pkg.sv
	@if cmp -s rtl/hacc_pkg.sv $(NETSIM)/negative/hacc_pkg.sv; then echo "IDCODE not found in the package"; exit 1; fi
	@if ($(call top_tap,$(TAP_IDCODE_SOURCES),,$(NETSIM)/negative/tap_idcode.log)); then \
	  echo "the TAP check passed a wrong IDCODE"; exit 1; fi
	@grep -q 'IDCODE after reset .*: FAIL' $(NETSIM)/negative/tap_idcode.log
	@echo "the TAP check failed the wrong IDCODE, as it must"
	@sed -E "s/^( *default: *dr_shifted = )\{31'b0, tdi\};/\1{30'b0, tdi, dr_q[1]};/" rtl/hacc_tap.sv \
	  > $(NETSIM)/negative/hacc_tap.sv
	@if cmp -s rtl/hacc_tap.sv $(NETSIM)/negative/hacc_tap.sv; then echo "BYPASS shift not found in the TAP"; exit 1; fi
	@if ($(call top_tap,$(TAP_BYPASS_SOURCES),,$(NETSIM)/negative/tap_bypass.log)); then \
	  echo "the TAP check passed a two-bit BYPASS"; exit 1; fi
	@grep -q 'BYPASS by 1111.*: FAIL' $(NETSIM)/negative/tap_bypass.log
	@echo "the TAP check failed the two-bit BYPASS, as it must"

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
  $(SHIFT_IR)/top_chains.txt tests/cases/scan/hacc_top_scan_harness.sv tests/cases/ir/hacc_top_shift_activity_tb.sv FORCE
	@echo "shift activity of hacc_top, $(SHIFT_TOP_DB) with $(SHIFT_SLICE_DB)"
	@rm -f $@
	@$(call netsim_run,hacc_top_shift_activity_tb,-nospecify $(NETSIM_MODELS) \
	  $(SHIFT_IR)/hacc_slice_final.v $(SHIFT_IR)/hacc_top_final.v \
	  tests/cases/scan/scan_chain_pkg.sv tests/cases/scan/hacc_top_scan_harness.sv tests/cases/ir/hacc_top_shift_activity_tb.sv,\
	  +chains=$(SHIFT_IR)/top_chains.txt +vcd=$@ +frames=$(SHIFT_FRAMES),$(SHIFT_IR)/shift_activity.log,all 40 chains shift)
	@grep 'hacc_top activity:' $(SHIFT_IR)/shift_activity.log
	@test -s $@ || { echo "no activity written to $@"; exit 1; }

# Window of the shift workload in the power configurations
# The bench marks no point of its test mode run, so the configurations give
# the shift window in ns. The bench runs on the RTL with the workload's
# plusargs and a probe that must find test_mode and scan_en high, and rst_n
# released, throughout each configuration's window.
SHIFT_CONFIGS := signoff/hacc_slice_shift.toml signoff/hacc_top_shift.toml
SHIFT_WINDOW_FILES = -I rtl $(NETSIM_MODELS) $(NETSIM_RTL) tb/hacc_read_rule.sv model/hacc_model.sv tb/hacc_tb_pkg.sv tb/hacc_tb.sv \
  tests/cases/ir/shift_window_probe.sv

# settings of one configuration into shell variables: $(1) configuration
shift_window_settings = from=$$(sed -n 's/^from_ns = //p' $(1)); to=$$(sed -n 's/^to_ns = //p' $(1)); \
  workload=$$(sed -n 's/^workload = "\(.*\)"$$/\1/p' $(1)); \
  test -n "$$from" && test -n "$$to" && test -n "$$workload" || { echo "no shift window in $(1)"; exit 1; }

.PHONY: shift-window shift-window-negative
shift-window: $(NETSIM)/cells.f $(SHIFT_CONFIGS) tests/cases/ir/shift_window_probe.sv
	@for config in $(SHIFT_CONFIGS); do \
	  $(call shift_window_settings,$$config); \
	  echo "$$config: $$workload, $$from to $$to ns"; \
	  ( $(call netsim_run,shift_window_probe,$(SHIFT_WINDOW_FILES),+$$workload +window_from_ns=$$from +window_to_ns=$$to,\
	    $(NETSIM)/shift_window_$$(basename $$config .toml).log,shift window: scan shift) ) || exit 1; \
	  grep -h '^shift window:' $(NETSIM)/shift_window_$$(basename $$config .toml).log; \
	done

# The probe must fail on the window moved 300 ns later, past the shift.
shift-window-negative: $(NETSIM)/cells.f $(SHIFT_CONFIGS) tests/cases/ir/shift_window_probe.sv
	@mkdir -p $(NETSIM)/negative
	@$(call shift_window_settings,signoff/hacc_top_shift.toml); \
	if ( $(call netsim_run,shift_window_probe,$(SHIFT_WINDOW_FILES),\
	  +$$workload +window_from_ns=$$((from + 300)) +window_to_ns=$$((to + 300)),\
	  $(NETSIM)/negative/shift_window_late.log,shift window: scan shift) ); then \
	  echo "the shift window check passed a window after the shift"; exit 1; fi
	@grep -q 'shift window: FAIL' $(NETSIM)/negative/shift_window_late.log
	@echo "the shift window check failed the late window, as it must"
