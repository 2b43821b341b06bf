# Equivalence of the placed hacc_slice with its RTL, included by the root Makefile

EQCHECK ?= eqcheck
EQUIVALENCE := $(BUILD)/equivalence
EQUIVALENCE_THREADS ?= 4
EQUIVALENCE_WALL ?= 600
EQUIVALENCE_DAMAGED ?= u_drain/beat_first_q[0]

.PHONY: slice-equivalence slice-equivalence-negative

# reference, netlist, job and check in folder $(1), with register $(2) damaged if given
# The checker refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the real folder and reads everything from in/.
define slice_equivalence_check
	@rm -rf $(1)
	@mkdir -p $(1)/in

	@echo "reference of hacc_slice, log in $(1)/ref.log"
	@$(GATESYN) ref --top hacc_slice --threads $(EQUIVALENCE_THREADS) \
	  $(addprefix --lib ,$(SLICE_CELL_LIBS) $(SLICE_MACRO_LIBS)) $(addprefix -I ,$(SLICE_INCLUDE)) \
	  --remove-port scan_out --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(SLICE_RTL) \
	  > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	@cp -r $(SLICE)/synth_stages $(1)/in/stages

	@echo "placed netlist of hacc_slice, log in $(1)/netlist.log"
	@SLICE_DB=$(SLICE)/placed.odb SLICE_NETLIST=$(1)/placed.v SLICE_CHECK_NETLIST=$(1)/in/net.v \
	SLICE_DAMAGED_REGISTER='$(2)' \
	  $(LAYPNR) -no_splash -threads $(EQUIVALENCE_THREADS) -exit tools/slice_netlist.tcl \
	  > $(1)/netlist.log 2>&1 || { tail -20 $(1)/netlist.log; exit 1; }

	@{ cat tools/slice_equivalence.yaml; \
	  echo "liberty_files:"; printf "  - '%s'\n" $(SLICE_CELL_LIBS) $(SLICE_MACRO_LIBS); \
	  echo "threads: $(EQUIVALENCE_THREADS)"; \
	  echo "budget_wall_s: $(EQUIVALENCE_WALL)"; } > $(1)/job.yaml

	@echo "equivalence check, log in $(1)/eqcheck.out"
	@cd "$$(realpath $(1))"; status=0; \
	  $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 || status=$$?; \
	  echo $$status > exit_code
endef

# Only exit 0 is a proof. A fault can also end as exit 2, no answer.
slice-equivalence: $(BUILD)/hacc_slice/placed.odb
	$(call slice_equivalence_check,$(EQUIVALENCE)/slice,)
	@if [ "$$(cat $(EQUIVALENCE)/slice/exit_code)" != 0 ]; then \
	  tail -15 $(EQUIVALENCE)/slice/eqcheck.out; \
	  echo "hacc_slice: placed netlist not proved equal to the RTL"; exit 1; fi
	@grep -o 'Verdict: .*' $(EQUIVALENCE)/slice/eqcheck.out

# The check must find the inverted D input of one register as a difference
# (exit 1), not end without an answer.
slice-equivalence-negative: $(BUILD)/hacc_slice/placed.odb
	$(call slice_equivalence_check,$(EQUIVALENCE)/slice_damaged,$(EQUIVALENCE_DAMAGED))
	@grep 'damaged:' $(EQUIVALENCE)/slice_damaged/netlist.log
	@if [ "$$(cat $(EQUIVALENCE)/slice_damaged/exit_code)" != 1 ] \
	  || ! grep -q 'Verdict: NOT-EQUIVALENT' $(EQUIVALENCE)/slice_damaged/eqcheck.out; then \
	  tail -15 $(EQUIVALENCE)/slice_damaged/eqcheck.out; \
	  echo "hacc_slice: the damaged netlist was not found different"; exit 1; fi
	@grep -o 'Verdict: .*' $(EQUIVALENCE)/slice_damaged/eqcheck.out
	@echo "hacc_slice: the damaged netlist was found different, as it must be"
