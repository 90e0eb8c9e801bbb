# B0: lazy matching, built as an ECO inside A0's outline, pins, macros and power grid.
# Included at the end of the Makefile, after A0's stages, whose input lists and tool calls it reuses.

A0_BUILD := $(BUILD)
B0_BUILD := build/$(TOP)_b0
B0_SRC := $(B0_BUILD)/src
B0_DESIGN_JSON := designs/$(TOP)_b0.json
B0_THREADS ?= 4
B0_RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(B0_DESIGN_JSON))
A0_SOURCES = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); b = d["bench"]; \
	print(" ".join(d["files"] + d["inc"] + b["files"] + b["inc"] + b["data"] + [d["model"]]))' $(DESIGN_JSON))

.PHONY: b0-src b0-synth b0-unit-cells b0-unit-cells-routed b0-floorplan b0-place b0-cts b0-route b0-clock-eco b0-gds b0-signoff b0-check-floorplan b0-check-frozen b0-check-frozen-bad

define b0_inputs_rule
$(B0_BUILD)/$(1).inputs: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# A0's DEFs come with its databases.
$(A0_BUILD)/floorplan.def: $(A0_BUILD)/floorplan.odb ;
$(A0_BUILD)/final.def: $(A0_BUILD)/final.odb ;

# Sources: a fresh copy of A0's, patched
B0_SRC_INPUTS = $(DESIGN_JSON) $(B0_DESIGN_JSON) $(A0_SOURCES) eco/b0/lazy.patch eco/b0/sources.py
$(eval $(call b0_inputs_rule,src,$(B0_SRC_INPUTS)))
b0-src: $(B0_SRC)/applied
$(B0_SRC)/applied: $(B0_BUILD)/src.inputs
	python3 eco/b0/sources.py $(DESIGN_JSON) $(B0_DESIGN_JSON) $(B0_SRC)
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(B0_SRC) < eco/b0/lazy.patch
	touch $@
$(B0_SRC)/%: $(B0_SRC)/applied ;

# Synthesis of the patched RTL, with A0's script and constraints
B0_SYNTH_INPUTS = $(B0_DESIGN_JSON) $(B0_RTL_FILES) $(filter-out $(DESIGN_JSON) $(RTL_FILES),$(SYNTH_INPUTS))
$(eval $(call b0_inputs_rule,synth,$(B0_SYNTH_INPUTS)))
b0-synth: $(B0_BUILD)/synth.v
$(B0_BUILD)/synth.v: private THREADS := $(B0_THREADS)
$(B0_BUILD)/synth.v: private RTL_FILES = $(B0_RTL_FILES)
$(B0_BUILD)/synth.v: $(B0_BUILD)/synth.inputs
	rm -rf $(B0_BUILD)/synth && mkdir -p $(B0_BUILD)/synth
	$(call synth_run,$(B0_BUILD)/synth,$(B0_BUILD)/synth.v)

# Cells of each unit, as A0's unit-cells target counts them
b0-unit-cells: private THREADS := $(B0_THREADS)
b0-unit-cells: private RTL_FILES = $(B0_RTL_FILES)
b0-unit-cells: $(B0_SRC)/applied
	mkdir -p $(B0_BUILD)/unit_cells
	$(call unit_cells_run,$(B0_BUILD)/unit_cells)
	python3 flow/unit_table.py $(B0_BUILD)/unit_cells/units.v

b0-unit-cells-routed: $(B0_BUILD)/final.odb
	python3 flow/unit_table_routed.py $(B0_BUILD)/final.v

# Floorplan: A0's die, rows, tracks, pins, macros, taps and power grid from its floorplan DEF, then B0's netlist
# and the scan swap. Nothing of the floorplan is computed again.
B0_FLOORPLAN_INPUTS = $(B0_BUILD)/synth.v $(A0_BUILD)/floorplan.def eco/b0/floorplan.tcl constraints/func.sdc $(FLOW_COMMON) \
	flow/read_constraints.tcl flow/scan_swap.tcl flow/spares.tcl
$(eval $(call b0_inputs_rule,floorplan,$(B0_FLOORPLAN_INPUTS)))
b0-floorplan: $(B0_BUILD)/floorplan.odb
$(B0_BUILD)/floorplan.odb: private BUILD := $(B0_BUILD)
$(B0_BUILD)/floorplan.odb: private THREADS := $(B0_THREADS)
$(B0_BUILD)/floorplan.odb: $(B0_BUILD)/floorplan.inputs
	env A0_FLOORPLAN_DEF=$(A0_BUILD)/floorplan.def $(call pnr_run,eco/b0/floorplan.tcl,$(B0_BUILD)/floorplan.log)

# Placement, tree and routing: A0's scripts on B0's databases
$(eval $(call b0_inputs_rule,place,$(B0_BUILD)/floorplan.odb $(filter-out $(A0_BUILD)/%,$(PLACE_INPUTS))))
$(eval $(call b0_inputs_rule,cts,$(B0_BUILD)/place.odb $(filter-out $(A0_BUILD)/%,$(CTS_INPUTS))))
$(eval $(call b0_inputs_rule,route,$(B0_BUILD)/cts.odb $(filter-out $(A0_BUILD)/%,$(ROUTE_INPUTS))))
$(eval $(call b0_inputs_rule,clock_eco,$(B0_BUILD)/route.odb $(filter-out $(A0_BUILD)/%,$(CLOCK_ECO_INPUTS))))
$(eval $(call b0_inputs_rule,gds,$(B0_BUILD)/final.odb $(filter-out $(A0_BUILD)/%,$(GDS_INPUTS))))

b0-place: $(B0_BUILD)/place.odb
b0-cts: $(B0_BUILD)/cts.odb
b0-route: $(B0_BUILD)/route.odb
b0-clock-eco: $(B0_BUILD)/final.odb
$(B0_BUILD)/place.odb $(B0_BUILD)/cts.odb $(B0_BUILD)/route.odb $(B0_BUILD)/final.odb: private BUILD := $(B0_BUILD)
$(B0_BUILD)/place.odb $(B0_BUILD)/cts.odb $(B0_BUILD)/route.odb $(B0_BUILD)/final.odb: private THREADS := $(B0_THREADS)
$(B0_BUILD)/place.odb: $(B0_BUILD)/place.inputs
	$(call pnr_run,flow/place.tcl,$(B0_BUILD)/place.log)
$(B0_BUILD)/cts.odb: $(B0_BUILD)/cts.inputs
	$(call pnr_run,flow/cts.tcl,$(B0_BUILD)/cts.log)
$(B0_BUILD)/route.odb: $(B0_BUILD)/route.inputs
	$(call pnr_run,flow/route.tcl,$(B0_BUILD)/route.log)
$(B0_BUILD)/final.odb: $(B0_BUILD)/clock_eco.inputs
	$(call clock_eco_run,$(B0_BUILD))

b0-gds: $(B0_BUILD)/final.gds
$(B0_BUILD)/final.gds: $(B0_BUILD)/gds.inputs
	$(PYTHON) flow/gds.py $(B0_BUILD)/final.def $(B0_BUILD)/final.gds > $(B0_BUILD)/gds.log 2>&1 || (tail -5 $(B0_BUILD)/gds.log; exit 1)
	@tail -1 $(B0_BUILD)/gds.log

# A0's floorplan and scan checks on B0's placed DEF
b0-check-floorplan: $(B0_BUILD)/place.odb
	env CHECK_DEF=$(B0_BUILD)/place.def openroad -no_init -exit flow/check_floorplan.tcl > $(B0_BUILD)/check_floorplan.log 2>&1 \
		|| (tail -20 $(B0_BUILD)/check_floorplan.log; exit 1)
	@grep '^check' $(B0_BUILD)/check_floorplan.log

# Macros, rows and power grid of a B0 DEF against A0's routed DEF (B0_CHECK_STAGE=place or final)
B0_CHECK_STAGE ?= final
B0_CHECK_DEF := $(B0_BUILD)/$(B0_CHECK_STAGE).def
B0_CHECK_DATABASE := $(B0_BUILD)/$(B0_CHECK_STAGE).odb
B0_CHECK_RUN = python3 eco/b0/check_frozen.py --reference $(A0_BUILD)/final.def --design $(B0_DESIGN_JSON)

b0-check-frozen: $(B0_CHECK_DATABASE) $(A0_BUILD)/final.def
	$(B0_CHECK_RUN) --candidate $(B0_CHECK_DEF)

# A copy with one macro moved, one turned, one power strap shifted and one spare moved must fail on those four.
b0-check-frozen-bad: $(B0_CHECK_DATABASE) $(A0_BUILD)/final.def
	python3 tests/cases/b0_frozen_moved.py $(B0_CHECK_DEF) $(B0_BUILD)/frozen_bad.def
	@if $(B0_CHECK_RUN) --candidate $(B0_BUILD)/frozen_bad.def > $(B0_BUILD)/check_frozen_bad.log 2>&1; then \
		echo "b0-check-frozen-bad: the check passed a moved macro and strap" >&2; exit 1; fi
	@grep -q '^frozen macros *FAIL.* 2 differ' $(B0_BUILD)/check_frozen_bad.log && grep -q '^frozen power_grid *FAIL' $(B0_BUILD)/check_frozen_bad.log \
		&& grep -q '^frozen spares *FAIL.* 1 differ' $(B0_BUILD)/check_frozen_bad.log \
		|| { cat $(B0_BUILD)/check_frozen_bad.log; echo "b0-check-frozen-bad: not failed for the macros, the strap and the spare" >&2; exit 1; }
	@echo "b0-check-frozen-bad: fails as it must"

# Sign-off of B0 in a folder of its own, after the own check on the frozen floorplan
b0-signoff: $(B0_BUILD)/final.gds $(A0_BUILD)/final.def
	@status=0; \
	$(B0_CHECK_RUN) --candidate $(B0_BUILD)/final.def || status=1; \
	signoff run signoff/$(TOP)_b0.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff_$(TOP)_b0 || status=1; \
	$(MAKE) --no-print-directory b0-signoff-checks || status=1; \
	exit $$status

# Hold study of B0 on its own sign-off run, as hold-study does for A0
b0-hold-study: private BUILD := $(B0_BUILD)
b0-hold-study: private THREADS := $(B0_THREADS)
b0-hold-study: private HOLD_STUDY := $(B0_BUILD)/hold_study
b0-hold-study: private HOLD_SIGNOFF := build/signoff_$(TOP)_b0
b0-hold-study: $(B0_BUILD)/final.odb
	$(hold_study_recipe)

.PHONY: b0-hold-study
