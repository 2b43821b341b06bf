# Hand-off views of the partition and the top

HANDOFF ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(HANDOFF)/work
HANDOFF_SLICE_DB ?= $(SLICE)/final.odb
HANDOFF_SLICE_GDS ?= $(SLICE)/final.gds
HANDOFF_TOP_DB ?= $(TOP_BUILD)/final.odb
HANDOFF_TOP_GDS ?= $(TOP_BUILD)/final.gds

# The kit has one set of extraction rules, so the three SPEF files of a level
# hold the same values. The corners differ in their Liberty only.
HANDOFF_RC_RULES ?= $(ASAP7)/rcx_patterns.rules
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift capture

# The partition's model comes from the constraints that the top was built
# against, the top's from its functional mode.
HANDOFF_SLICE_MODEL_SDC ?= hacc_slice_flow.sdc
HANDOFF_TOP_MODEL_SDC ?= hacc_top_func.sdc

# The mode constraints place their port delays with the sign-off tool's
# procedures, so their hand-off copies follow that file too.
HANDOFF_PROCEDURES ?= /opt/signoff/sdc.tcl
HANDOFF_THREADS ?= 2

HANDOFF_SCRIPTS := flow/handoff/corner.tcl flow/handoff/abstract.tcl flow/handoff/constraints.tcl \
  flow/handoff/port_slacks.tcl flow/handoff/package.sh tools/physical_cells.tcl $(HANDOFF_PROCEDURES)

handoff_corner_code = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
handoff_slice_libs = $(call slice_corner_libs,$(1)) $(SLICE_MACRO_LIBS)
handoff_top_libs = $(subst _SS_,_$(call handoff_corner_code,$(1))_,$(TOP_CELL_LIBS)) \
  $(ASAP7)/lib/NLDM/fakeram_256x64.lib $(HANDOFF)/hacc_slice/hacc_slice_$(1).lib

# The mode constraints are one file a corner, or one for all corners where
# their figures agree, so they are not listed here.
handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v _physical.v _pins.txt \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef)) $(HANDOFF)/$(1)/MANIFEST.txt

# blocks inside the top, for the sessions that link its netlist
HANDOFF_TOP_LEFS := $(ASAP7)/lef/fakeram_256x64.lef $(HANDOFF)/hacc_slice/hacc_slice.lef

# Views of one level. The timing models are written one corner a session and
# from constraints without set_driving_cell, which would add the input
# driver's delay to every arc. The mode constraints are read on the netlist
# one mode and corner a session, as sign-off reads them, and written with
# their port delays as figures.
# $(1) level, $(2) database, $(3) GDS, $(4) libraries of a corner,
# $(5) constraints of the model, $(6) views of the levels below,
# $(7) abstracts of the blocks inside
define handoff_level
$(HANDOFF_WORK)/$(1)/views.stamp: $(2) $(3) $(6) FORCE
	$$(call content_stamp,$(2) $(3) $(6) $(wildcard constraints/$(1)_*.sdc) $(HANDOFF_SCRIPTS) \
	  $(HANDOFF_RC_RULES),$(5) $(foreach corner,$(HANDOFF_CORNERS),$(call $(4),$(corner))))

$(HANDOFF_WORK)/$(1)/views.done: $(HANDOFF_WORK)/$(1)/views.stamp
	rm -rf $(HANDOFF)/$(1) $(HANDOFF_WORK)/$(1)/sdc $(HANDOFF_WORK)/$(1)/modes
	mkdir -p $(HANDOFF)/$(1) $(HANDOFF_WORK)/$(1)/sdc $(HANDOFF_WORK)/$(1)/modes
	for file in constraints/$(1)_*.sdc; do \
	  grep -v '^\s*set_driving_cell' $$$$file > $(HANDOFF_WORK)/$(1)/sdc/$$$${file##*/}; \
	done
	@$(foreach corner,$(HANDOFF_CORNERS),\
	  HANDOFF_LEVEL=$(1) HANDOFF_CORNER=$(corner) HANDOFF_LIBS='$(call $(4),$(corner))' \
	  HANDOFF_DB=$(2) HANDOFF_RC_RULES=$(HANDOFF_RC_RULES) HANDOFF_SDC=$(HANDOFF_WORK)/$(1)/sdc/$(5) \
	  HANDOFF_FOLDER=$(HANDOFF)/$(1) \
	    $(call layout_script,flow/handoff/corner.tcl,$(HANDOFF_WORK)/$(1)/corner_$(corner).log);)
	@HANDOFF_LEVEL=$(1) HANDOFF_DB=$(2) HANDOFF_FOLDER=$(HANDOFF)/$(1) \
	HANDOFF_PHYSICAL_CELLS=tools/physical_cells.tcl \
	  $(call layout_script,flow/handoff/abstract.tcl,$(HANDOFF_WORK)/$(1)/abstract.log)
	@$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(mode) HANDOFF_CORNER=$(corner) HANDOFF_FOLDER=$(HANDOFF)/$(1) \
	  HANDOFF_LEFS='$(CHECK_LEFS) $(7)' HANDOFF_LIBS='$(call $(4),$(corner))' \
	  HANDOFF_SDC=constraints/$(1)_$(mode).sdc \
	  HANDOFF_OUTPUT=$(HANDOFF_WORK)/$(1)/modes/$(1)_$(mode)_$(corner).sdc \
	  HANDOFF_SLACKS=$(HANDOFF_WORK)/$(1)/modes/$(1)_$(mode)_$(corner).slacks \
	    openroad -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff/constraints.tcl \
	    > $(HANDOFF_WORK)/$(1)/modes/$(1)_$(mode)_$(corner).log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/$(1)/modes/$(1)_$(mode)_$(corner).log; exit 1; };))
	flow/handoff/package.sh $(1) $(HANDOFF)/$(1) $(2) $(3) $(5) $(HANDOFF_RC_RULES) '$(HANDOFF_MODES)' \
	  '$(HANDOFF_CORNERS)' $(HANDOFF_WORK)/$(1)/modes
	@touch $$@
	@ls $(HANDOFF)/$(1)

$(call handoff_files,$(1)): $(HANDOFF_WORK)/$(1)/views.done
	@test -f $$@
endef

HANDOFF_SLICE_BELOW :=
HANDOFF_TOP_BELOW := $(HANDOFF)/hacc_slice/hacc_slice.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/hacc_slice/hacc_slice_$(corner).lib)

$(eval $(call handoff_level,hacc_slice,$(HANDOFF_SLICE_DB),$(HANDOFF_SLICE_GDS),handoff_slice_libs,$(HANDOFF_SLICE_MODEL_SDC),$(HANDOFF_SLICE_BELOW),))
$(eval $(call handoff_level,hacc_top,$(HANDOFF_TOP_DB),$(HANDOFF_TOP_GDS),handoff_top_libs,$(HANDOFF_TOP_MODEL_SDC),$(HANDOFF_TOP_BELOW),$(HANDOFF_TOP_LEFS)))

.PHONY: handoff slice-handoff top-handoff
slice-handoff: $(call handoff_files,hacc_slice)
top-handoff: $(call handoff_files,hacc_top)
handoff: slice-handoff top-handoff

# Checks of one level's views. The timing models are read back with a few of
# their arcs at every corner, both netlists are linked against the abstracts,
# each mode's constraints are read from the folder alone on the netlist and
# the wires of every corner and must give the port slacks of the source
# constraints, and pins, outline and checksums are compared across the files
# and with the floorplan's pin script.
# $(1) level, $(2) target, $(3) abstracts below the level, $(4) libraries of
# a corner, $(5) inputs and $(6) outputs of the arcs, $(7) blocks placed,
# $(8) pin script of the floorplan
define handoff_check
.PHONY: $(2)
$(2): $(call handoff_files,$(1))
	@HANDOFF_LEVEL=$(1) HANDOFF_FOLDER=$(HANDOFF)/$(1) HANDOFF_WORK=$(HANDOFF_WORK)/$(1) \
	HANDOFF_CORNERS='$(HANDOFF_CORNERS)' HANDOFF_CHECK_CLOCK=clk \
	HANDOFF_CHECK_INPUTS='$(5)' HANDOFF_CHECK_OUTPUTS='$(6)' \
	  sta -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff/check_models.tcl \
	  > $(HANDOFF_WORK)/$(1)/check_models.log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(1)/check_models.log; exit 1; }
	@sed -n '/^arc/,$$$$p' $(HANDOFF_WORK)/$(1)/check_models.log
	@$(foreach netlist,$(1) $(1)_physical,\
	  HANDOFF_LEVEL=$(1) HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(netlist).v HANDOFF_LEFS='$(CHECK_LEFS) $(3)' \
	  HANDOFF_PORTS=$(HANDOFF_WORK)/$(1)/$(netlist).ports \
	    openroad -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff/check_netlist.tcl \
	    > $(HANDOFF_WORK)/$(1)/check_$(netlist).log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(1)/check_$(netlist).log; exit 1; }; \
	  echo "$(netlist).v:" $$$$(grep -h '^instances' $(HANDOFF_WORK)/$(1)/check_$(netlist).log | tr -s ' ' | cut -d' ' -f2-);)
	@$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  sdc=$(HANDOFF)/$(1)/$(1)_$(mode)_$(corner).sdc; test -f $$$$sdc || sdc=$(HANDOFF)/$(1)/$(1)_$(mode).sdc; \
	  log=$(HANDOFF_WORK)/$(1)/check_$(mode)_$(corner).log; \
	  HANDOFF_LEVEL=$(1) HANDOFF_FOLDER=$(HANDOFF)/$(1) HANDOFF_CORNER=$(corner) HANDOFF_SDC=$$$$sdc \
	  HANDOFF_LIBS='$(call $(4),$(corner))' HANDOFF_SLACKS=$(HANDOFF_WORK)/$(1)/check_$(mode)_$(corner).slacks \
	    sta -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff/check_constraints.tcl > $$$$log 2>&1 \
	    || { grep '^FAIL' $$$$log || tail -20 $$$$log; exit 1; }; \
	  if grep -E 'not found|^Error|unannotated' $$$$log; then \
	    echo "FAIL constraints: $$$${sdc##*/} at the $(corner) corner"; exit 1; fi; \
	  echo "PASS constraints: $$$${sdc##*/} at the $(corner) corner, read from the folder alone," \
	    $$$$(grep -h '^clocks\|^parasitics' $$$$log); \
	  python3 flow/handoff/compare_slacks.py $(1)_$(mode)_$(corner) \
	    $(HANDOFF_WORK)/$(1)/modes/$(1)_$(mode)_$(corner).slacks $(HANDOFF_WORK)/$(1)/check_$(mode)_$(corner).slacks;))
	@python3 flow/handoff/check_files.py $(1) $(HANDOFF)/$(1) $(HANDOFF_WORK)/$(1)/$(1).ports $(7)
	@python3 flow/handoff/check_pins.py $(1) $(HANDOFF)/$(1) $(8)
endef

# ports of the reported arcs, and blocks in the layout (the kit's register
# files and RAMs are empty cells there)
HANDOFF_SLICE_INPUTS := req_valid drain_ready spill_ready
HANDOFF_SLICE_OUTPUTS := req_ready drain_valid spill_valid idle
HANDOFF_SLICE_BLOCKS := fakeregfile_128x64=8,empty
HANDOFF_TOP_INPUTS := post_valid cand_ready
HANDOFF_TOP_OUTPUTS := cand_valid post_ready
HANDOFF_TOP_BLOCKS := hacc_slice=4 fakeram_256x64=2,empty
HANDOFF_SLICE_PIN_SCRIPT := flow/hacc_slice/pin_order.tcl
HANDOFF_TOP_PIN_SCRIPT := flow/hacc_top/pin_order.cfg

$(eval $(call handoff_check,hacc_slice,slice-handoff-check,,handoff_slice_libs,\
  $(HANDOFF_SLICE_INPUTS),$(HANDOFF_SLICE_OUTPUTS),$(HANDOFF_SLICE_BLOCKS),$(HANDOFF_SLICE_PIN_SCRIPT)))
$(eval $(call handoff_check,hacc_top,top-handoff-check,$(HANDOFF_TOP_LEFS),handoff_top_libs,\
  $(HANDOFF_TOP_INPUTS),$(HANDOFF_TOP_OUTPUTS),$(HANDOFF_TOP_BLOCKS),$(HANDOFF_TOP_PIN_SCRIPT)))

.PHONY: handoff-check
handoff-check: slice-handoff-check top-handoff-check

# The checks must fail on a damaged copy of the partition's views: the slow
# model renamed as the fast one, one pin turned round in the abstract, a mode
# file that sources the sign-off procedures again, another whose first input
# delay lost its figure, and the first two pins of the pin order swapped.
HANDOFF_DAMAGED := $(HANDOFF_WORK)/damaged
.PHONY: handoff-check-negative
handoff-check-negative: slice-handoff-check
	rm -rf $(HANDOFF_DAMAGED)
	mkdir -p $(HANDOFF_DAMAGED)
	cp -r $(HANDOFF)/hacc_slice $(HANDOFF_DAMAGED)/
	sed 's/^library (hacc_slice_slow)/library (hacc_slice_fast)/' $(HANDOFF)/hacc_slice/hacc_slice_slow.lib \
	  > $(HANDOFF_DAMAGED)/hacc_slice/hacc_slice_fast.lib
	sed -i '0,/DIRECTION INPUT ;/s//DIRECTION OUTPUT ;/' $(HANDOFF_DAMAGED)/hacc_slice/hacc_slice.lef
	sdc=$(HANDOFF_DAMAGED)/hacc_slice/hacc_slice_func_slow.sdc; test -f $$sdc || sdc=$${sdc%_slow.sdc}.sdc; \
	  sed -i '1i source $(HANDOFF_PROCEDURES)' $$sdc
	sdc=$(HANDOFF_DAMAGED)/hacc_slice/hacc_slice_shift_slow.sdc; test -f $$sdc || sdc=$${sdc%_slow.sdc}.sdc; \
	  sed -i '0,/^\(set_input_delay .* -max\) [-0-9.]* /s//\1 0.000 /' $$sdc
	awk '!/^#/ && swapped < 2 {row[swapped++] = $$0; if (swapped == 2) {split(row[0], first); \
	  split(row[1], second); print second[1] substr(row[0], length(first[1]) + 1); \
	  print first[1] substr(row[1], length(second[1]) + 1)}; next} {print}' \
	  $(HANDOFF)/hacc_slice/hacc_slice_pins.txt > $(HANDOFF_DAMAGED)/hacc_slice/hacc_slice_pins.txt
	@if HANDOFF_LEVEL=hacc_slice HANDOFF_FOLDER=$(HANDOFF_DAMAGED)/hacc_slice HANDOFF_WORK=$(HANDOFF_DAMAGED) \
	  HANDOFF_CORNERS='$(HANDOFF_CORNERS)' HANDOFF_CHECK_CLOCK=clk \
	  HANDOFF_CHECK_INPUTS='$(HANDOFF_SLICE_INPUTS)' HANDOFF_CHECK_OUTPUTS='$(HANDOFF_SLICE_OUTPUTS)' \
	  sta -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff/check_models.tcl > $(HANDOFF_DAMAGED)/models.log 2>&1; then \
	  echo "model check passed a fast model with slow arcs"; exit 1; fi
	grep -q '^FAIL models' $(HANDOFF_DAMAGED)/models.log
	@sdc=$(HANDOFF_DAMAGED)/hacc_slice/hacc_slice_func_slow.sdc; test -f $$sdc || sdc=$${sdc%_slow.sdc}.sdc; \
	if HANDOFF_LEVEL=hacc_slice HANDOFF_FOLDER=$(HANDOFF_DAMAGED)/hacc_slice HANDOFF_CORNER=slow \
	  HANDOFF_SDC=$$sdc HANDOFF_LIBS='$(call handoff_slice_libs,slow)' HANDOFF_SLACKS=$(HANDOFF_DAMAGED)/func.slacks \
	  sta -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff/check_constraints.tcl > $(HANDOFF_DAMAGED)/func.log 2>&1; then \
	  echo "constraints check passed $${sdc##*/}, which sources $(HANDOFF_PROCEDURES)"; exit 1; fi
	grep '^FAIL constraints: .*reaches outside the folder: source $(HANDOFF_PROCEDURES)' $(HANDOFF_DAMAGED)/func.log
	@sdc=$(HANDOFF_DAMAGED)/hacc_slice/hacc_slice_shift_slow.sdc; test -f $$sdc || sdc=$${sdc%_slow.sdc}.sdc; \
	HANDOFF_LEVEL=hacc_slice HANDOFF_FOLDER=$(HANDOFF_DAMAGED)/hacc_slice HANDOFF_CORNER=slow \
	HANDOFF_SDC=$$sdc HANDOFF_LIBS='$(call handoff_slice_libs,slow)' HANDOFF_SLACKS=$(HANDOFF_DAMAGED)/shift.slacks \
	  sta -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff/check_constraints.tcl > $(HANDOFF_DAMAGED)/shift.log 2>&1
	@if python3 flow/handoff/compare_slacks.py hacc_slice_shift_slow $(HANDOFF_WORK)/hacc_slice/modes/hacc_slice_shift_slow.slacks \
	  $(HANDOFF_DAMAGED)/shift.slacks > $(HANDOFF_DAMAGED)/slacks.log; then \
	  echo "slack comparison passed an input delay without its figure"; exit 1; fi
	head -3 $(HANDOFF_DAMAGED)/slacks.log
	@if python3 flow/handoff/check_files.py hacc_slice $(HANDOFF_DAMAGED)/hacc_slice \
	  $(HANDOFF_WORK)/hacc_slice/hacc_slice.ports $(HANDOFF_SLICE_BLOCKS) > $(HANDOFF_DAMAGED)/files.log; then \
	  echo "file check passed a pin turned round"; exit 1; fi
	grep -q '^FAIL netlist-pins' $(HANDOFF_DAMAGED)/files.log
	grep -q '^FAIL manifest' $(HANDOFF_DAMAGED)/files.log
	@if python3 flow/handoff/check_pins.py hacc_slice $(HANDOFF_DAMAGED)/hacc_slice $(HANDOFF_SLICE_PIN_SCRIPT) \
	  > $(HANDOFF_DAMAGED)/pins.log; then \
	  echo "pin check passed a pin order with two pins swapped"; exit 1; fi
	grep '^FAIL pin-order-abstract' $(HANDOFF_DAMAGED)/pins.log
	grep 'position [0-9]* against [0-9]*' $(HANDOFF_DAMAGED)/pins.log
	grep '^FAIL pin-order-floorplan' -A 2 $(HANDOFF_DAMAGED)/pins.log
	@echo "hand-off checks failed the damaged views, as they must"
