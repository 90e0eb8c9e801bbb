# Galaxite-ICE build: synthesis, layout stages and checks
#
# A stage runs again when the content of one of its inputs changes: each has a list of input hashes
# (BUILD/NAME.inputs) that is rewritten only when it differs, so file dates alone trigger nothing.

include flow/config.mk
DESIGN_JSON ?= design.json
BUILD := build/$(TOP)
export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk
include checks/checks.mk

RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
FLOW_COMMON := flow/config.mk flow/libraries.tcl flow/settings.tcl flow/setup.tcl flow/query.tcl flow/outline.tcl flow/steps.tcl $(PNR_STEPS) tools/tools.mk

.PHONY: all synth floorplan place cts route clock-eco gds signoff a0-signoff ir-study ci-flow equiv early check-floorplan check-floorplan-bad picture picture-routed clock-levels clean FORCE
all: place

# Input lists
define inputs_rule
$(BUILD)/$(1).inputs: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

SYNTH_INPUTS = $(DESIGN_JSON) $(RTL_FILES) constraints/func.sdc $(SYNTH_SCRIPT) flow/libraries.tcl tools/tools.mk
FLOORPLAN_INPUTS = $(BUILD)/synth.v constraints/func.sdc $(FLOW_COMMON) flow/read_constraints.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/spares.tcl flow/power.tcl
PLACE_INPUTS = $(BUILD)/floorplan.odb constraints/func.sdc $(FLOW_COMMON) flow/read_constraints.tcl flow/place.tcl flow/scan_stitch.tcl flow/slvt.tcl flow/report_timing.tcl flow/checks.tcl

$(eval $(call inputs_rule,synth,$(SYNTH_INPUTS)))
$(eval $(call inputs_rule,floorplan,$(FLOORPLAN_INPUTS)))
CTS_INPUTS = $(BUILD)/place.odb constraints/func.sdc $(FLOW_COMMON) flow/read_constraints.tcl flow/cts.tcl flow/slvt.tcl flow/report_timing.tcl
$(eval $(call inputs_rule,place,$(PLACE_INPUTS)))
ROUTE_INPUTS = $(BUILD)/cts.odb constraints/func.sdc $(FLOW_COMMON) flow/read_constraints.tcl flow/route.tcl flow/slvt.tcl flow/report_timing.tcl
$(eval $(call inputs_rule,cts,$(CTS_INPUTS)))
CLOCK_ECO_INPUTS = $(BUILD)/route.odb constraints/func.sdc $(FLOW_COMMON) flow/read_constraints.tcl flow/clock_eco.tcl \
	flow/clock_slew.tcl flow/slvt.tcl flow/report_timing.tcl checks/clocks/clocks.tcl tools/layout_query.sh
GDS_INPUTS = $(BUILD)/final.odb flow/gds.py
$(eval $(call inputs_rule,route,$(ROUTE_INPUTS)))
$(eval $(call inputs_rule,clock_eco,$(CLOCK_ECO_INPUTS)))
$(eval $(call inputs_rule,gds,$(GDS_INPUTS)))

# Synthesis
synth: $(BUILD)/synth.v
$(BUILD)/synth.v: $(BUILD)/synth.inputs
	rm -rf $(BUILD)/synth && mkdir -p $(BUILD)/synth
	$(call synth_run,$(BUILD)/synth,$(BUILD)/synth.v)

# Floorplan: outline, macros, taps, pins, scan swap, power grid
floorplan: $(BUILD)/floorplan.odb
$(BUILD)/floorplan.odb: $(BUILD)/floorplan.inputs
	$(call pnr_run,flow/floorplan.tcl,$(BUILD)/floorplan.log)

# Placement: global placement, scan stitch, repair, placed timing
place: $(BUILD)/place.odb
$(BUILD)/place.odb: $(BUILD)/place.inputs
	$(call pnr_run,flow/place.tcl,$(BUILD)/place.log)

# Clock tree: trees, SRAM clock branch, setup and hold repair
cts: $(BUILD)/cts.odb
$(BUILD)/cts.odb: $(BUILD)/cts.inputs
	$(call pnr_run,flow/cts.tcl,$(BUILD)/cts.log)

# Routing: global route, repair on its wires, detailed route, fill
route: $(BUILD)/route.odb
$(BUILD)/route.odb: $(BUILD)/route.inputs
	$(call pnr_run,flow/route.tcl,$(BUILD)/route.log)

# Clock ECO: the routed DEF's clock-tree slews at TT from the clock check's own session, then the edits of the
# nets over the limit, with their routing, timing repair and fill (flow/clock_eco.tcl)
clock-eco: $(BUILD)/final.odb
$(BUILD)/final.odb: $(BUILD)/clock_eco.inputs
	$(call clock_eco_run,$(BUILD))

# GDS: the routed DEF merged with the cells' layouts
PYTHON ?= python3
gds: $(BUILD)/final.gds
$(BUILD)/final.gds: $(BUILD)/gds.inputs
	$(PYTHON) flow/gds.py $(BUILD)/final.def $(BUILD)/final.gds > $(BUILD)/gds.log 2>&1 || (tail -5 $(BUILD)/gds.log; exit 1)
	@tail -1 $(BUILD)/gds.log

# Sign-off of every level: A0 to GDS, its sign-off and own checks, then B0 from its patch with the frozen
# floorplan check, its sign-off and own checks, then the A1 and B1 steppings as metal-only ECOs of A0 and B0, each
# with its frozen check, sign-off and own checks. Every step runs after a failure, and any failure fails the target.
# SIGNOFF_FLAGS passes options to both sign-off runs, such as --release for a release build.
SIGNOFF_FLAGS ?=
SIGNOFF_STEPS := a0-signoff b0-signoff a1-signoff b1-signoff
signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
		echo "signoff: $$step started $$(date -u +%H:%M:%S)"; \
		$(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
		echo "signoff: $$step ended $$(date -u +%H:%M:%S)"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed$$failed"; exit 1; fi; \
	echo "signoff: A0, B0, A1 and B1 passed sign-off and the own checks"

# A0: both modes at SS and FF in a folder of its own, then the own checks on the routed build
a0-signoff: $(BUILD)/final.gds
	@status=0; \
	signoff run signoff/$(TOP).toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff_$(TOP) || status=1; \
	$(MAKE) --no-print-directory signoff-checks || status=1; \
	exit $$status

# Drop against the bump pitch: sign-off's IR check on the routed A0 with the bumps on coarser arrays, fed over
# every M9 strap, and on the chosen array as the configuration gives it (runs/power-01.rst). A failing drop is a
# result here, so only an unfinished check fails.
IR_STUDY := build/ir_study
IR_PITCHES := 21.6 32.4 43.2 64.8
IR_STUDY_RUNS := $(foreach pitch,$(IR_PITCHES),pitch_$(pitch)) all_straps chosen
$(IR_STUDY)/%/report.json: $(BUILD)/final.gds flow/bumps.py signoff/$(TOP).toml
	mkdir -p $(IR_STUDY)
	$(if $(filter chosen,$*),cp signoff/$(TOP).toml $(IR_STUDY)/$*.toml,python3 flow/bumps.py $(BUILD)/final.def \
		$(if $(filter all_straps,$*),--all-straps,--pitch $(patsubst pitch_%,%,$*)) --config signoff/$(TOP).toml --out $(IR_STUDY)/$*.toml)
	signoff run $(IR_STUDY)/$*.toml --only ir -j 2 --out $(IR_STUDY)/$* > $(IR_STUDY)/$*.log 2>&1 || true
	test -f $@ || { cat $(IR_STUDY)/$*.log; exit 1; }
ir-study: $(foreach run,$(IR_STUDY_RUNS),$(IR_STUDY)/$(run)/report.json)
	python3 flow/ir_table.py $^

# Checks of the placed design
check-floorplan: $(BUILD)/place.odb
	env CHECK_DEF=$(BUILD)/place.def openroad -no_init -exit flow/check_floorplan.tcl > $(BUILD)/check_floorplan.log 2>&1 || (tail -20 $(BUILD)/check_floorplan.log; exit 1)
	@grep '^check' $(BUILD)/check_floorplan.log

# The same check on a copy with a turned macro, a moved pin, a cut test enable, a moved spare and an untied spare
# input must fail.
check-floorplan-bad: $(BUILD)/place.odb
	python3 tests/cases/bad_placement.py $(BUILD)/place.def $(BUILD)/bad_place.def
	@if env CHECK_DEF=$(BUILD)/bad_place.def openroad -no_init -exit flow/check_floorplan.tcl > $(BUILD)/check_floorplan_bad.log 2>&1; then \
		echo "check-floorplan-bad: the check passed a bad placement" >&2; exit 1; fi
	@grep -q 'check macro_orientation *FAIL' $(BUILD)/check_floorplan_bad.log && grep -q 'check pin_sides *FAIL' $(BUILD)/check_floorplan_bad.log \
		&& grep -q 'check gate_test_enables *FAIL.* 1 with a test enable off scan_en' $(BUILD)/check_floorplan_bad.log \
		&& grep -q 'check spare_cells *FAIL.*cluster 7 at .*; 1 spare cells used or untied spare_c03_nor2x1_1' $(BUILD)/check_floorplan_bad.log \
		|| { echo "check-floorplan-bad: not failed for the turned macro, the moved pin, the cut test enable and the spares" >&2; exit 1; }
	@echo "check-floorplan-bad: fails as it must"

equiv: $(BUILD)/place.odb
	$(call equiv_run,$(BUILD)/place.v,$(BUILD)/equiv)

early: $(BUILD)/place.odb
	signoff run signoff/$(TOP).toml --early $(BUILD)/place.def --out build/signoff_early

ci-flow: place check-floorplan check-floorplan-bad equiv early

# Picture of the placed design
# Cells show only at about 10 pixels a micron, so the picture is drawn large and then reduced.
picture: $(BUILD)/place.odb
	env PICTURE_DEF=$(BUILD)/place.def PICTURE_PNG=$(BUILD)/place.png PICTURE_WIDTH=2400 QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1
	convert $(BUILD)/place.png -resize 1100x -colors 32 doc/layout_placed.png

# Picture of the routed design
picture-routed: $(BUILD)/final.gds
	env PICTURE_DEF=$(BUILD)/final.def PICTURE_PNG=$(BUILD)/final.png PICTURE_WIDTH=2400 QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit flow/picture.tcl > $(BUILD)/picture_final.log 2>&1
	convert $(BUILD)/final.png -resize 1000x -colors 24 doc/layout.png

# Clock tree of the routed design level by level, on sign-off's parasitics and instance power. It reads a
# finished sign-off run; for B0 give CLOCK_LEVELS_BUILD=build/$(TOP)_b0 CLOCK_LEVELS_SIGNOFF=build/signoff_$(TOP)_b0.
CLOCK_LEVELS_BUILD ?= $(BUILD)
CLOCK_LEVELS_SIGNOFF ?= build/signoff_$(TOP)
clock-levels:
	env CLOCK_LEVELS_DEF=$(CLOCK_LEVELS_BUILD)/final.def CLOCK_LEVELS_POWER=$(CLOCK_LEVELS_SIGNOFF)/power/instances.tsv \
		$(foreach corner,SS TT FF,CLOCK_LEVELS_SPEF_$(corner)=$(CLOCK_LEVELS_SIGNOFF)/parasitics/$(corner).spef) \
		CLOCK_LEVELS_OUT=$(CLOCK_LEVELS_BUILD)/clock_levels.txt CLOCK_LEVELS_CELLS=$(CLOCK_LEVELS_BUILD)/clock_levels_cells.tsv \
		openroad -no_init -exit flow/clock_levels.tcl > $(CLOCK_LEVELS_BUILD)/clock_levels.log 2>&1 \
		|| (tail -20 $(CLOCK_LEVELS_BUILD)/clock_levels.log; exit 1)
	@cat $(CLOCK_LEVELS_BUILD)/clock_levels.txt

clean:
	rm -rf $(BUILD)

# Function checks: lock, design description, the testbench on the RTL and mutants
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
function:
	signoff run signoff/$(TOP).toml --only $(FUNCTION_CHECKS) --out build/signoff_function

# Model self-test and unit benches on the simulator that sign-off uses (tests/unit/README.rst)
unit:
	SIM=$(UNIT_SIM) UNIT_OUT=build/unit tests/unit/run.sh

# The unit benches' bad input: the GHASH bench on a copy of the RTL whose accumulator ORs in each block
unit-bad:
	SIM=$(UNIT_SIM) OUT=build/unit_bad tests/unit/patched_run.sh unit_bad ghash tests/cases/ghash_sum_or.patch \
		'FAIL: twelve messages of 1 to 12 random blocks equal the bitwise'

# The power-up rule's bad input: the config run must fail on an early core reset release and pass under the rule
power-up-breach:
	OUT=build/power_up_breach tests/bench/power_up_breach.sh

# The two-port macro model's row check on a design that reads the row it writes
row-collision:
	OUT=build/row_collision tests/bench/patched_run.sh row_collision tests/cases/window_read_on_write.patch \
		close_match 'u_window.u_even.u_macro: read and write of row'

# The macro model's clock check on a design whose single-port macros are clocked in every cycle
gate-enable:
	OUT=build/gate_enable tests/bench/patched_run.sh gate_enable tests/cases/ram_gate_enable_tied.patch \
		config 'u_sram.u_macro: clk rose with ce_in 0'

# The presetn sweeps of apb_reset on staging that is cleared at the edge that drops the core request
staging-clear:
	OUT=build/staging_clear tests/bench/patched_run.sh staging_clear tests/cases/staging_clear_with_request.patch \
		apb_reset 'SA 14 after a queued ARM, SA 14, L=.*: SPI 00000000'

# Landing checks: function checks, then the flow through global placement with its own checks
ci: function unit unit-bad power-up-breach row-collision gate-enable staging-clear ci-flow

.PHONY: function unit unit-bad power-up-breach row-collision gate-enable staging-clear ci

# Cell count and area of each unit of the plan
unit-cells:
	mkdir -p build/unit_cells
	$(call unit_cells_run,build/unit_cells)
	python3 flow/unit_table.py build/unit_cells/units.v

.PHONY: unit-cells

# Cells and area of each unit in the routed netlist, after scan, the tree and repair
unit-cells-routed: $(BUILD)/final.odb
	python3 flow/unit_table_routed.py $(BUILD)/final.v

# Hold study: the flow's hold slack at FF on each kind of its wires against sign-off's, on the endpoints that hold
# buffers feed, and the buffers by stage, zone and cause (runs/hold-01.rst). Sign-off must have run on this build.
HOLD_STUDY ?= $(BUILD)/hold_study
HOLD_SIGNOFF ?= build/signoff_$(TOP)
hold_study_run = env HOLD_DB=$(BUILD)/$(1).odb HOLD_WIRES=$(2) HOLD_OUT=$(HOLD_STUDY)/$(3) \
	$(call pnr_run,flow/hold_study.tcl,$(HOLD_STUDY)/$(3).log)
define hold_study_recipe
	test -f $(HOLD_SIGNOFF)/timing/func/FF/sta.tsv
	rm -rf $(HOLD_STUDY) && mkdir -p $(HOLD_STUDY)
	$(call hold_study_run,cts,none,cts)
	$(call hold_study_run,groute,none,groute)
	$(call hold_study_run,route,none,route)
	$(call hold_study_run,cts,placement,cts_placement)
	$(call hold_study_run,final,placement,final_placement)
	$(call hold_study_run,final,global_route,final_global_route)
	$(call hold_study_run,final,extracted_without_cuts,final_without_cuts)
	$(call hold_study_run,final,extracted,final_extracted)
	$(call hold_study_run,final,$(HOLD_SIGNOFF)/parasitics/FF.spef,final_signoff_spef)
	python3 flow/hold_study.py --buffers $(HOLD_STUDY)/final_extracted.buffers --signoff $(HOLD_SIGNOFF) --extracted final_extracted \
		$(foreach stage,cts groute route,--stage $(stage) $(HOLD_STUDY)/$(stage).buffers) \
		$(foreach view,cts_placement final_placement final_global_route final_without_cuts final_extracted final_signoff_spef,\
			--view $(view) $(HOLD_STUDY)/$(view).ff) > $(HOLD_STUDY)/report.txt
	@cat $(HOLD_STUDY)/report.txt
endef

hold-study: $(BUILD)/final.odb
	$(hold_study_recipe)

.PHONY: unit-cells-routed hold-study

# B0, the lazy-matching revision, built in A0's floorplan
include eco/b0/b0.mk

# Views for the chip's top level
include flow/views.mk

# SRAM duty and the block's own power at other loads
include checks/activity/activity.mk

# A1 and B1, the drop interrupt as a metal-only ECO of A0 and B0
include eco/a1/a1.mk
include eco/a1/layout.mk
