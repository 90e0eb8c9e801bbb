# Commands and options of the four tools. The Makefile at the root holds only tool-neutral steps.

# Synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
# leak_price: the share by which an SLVT cell counts as larger than its RVT twin
SYNTH_SLVT_PRICE := 0.5
synth_run = env SYNTH_TOP=$(TOP) SYNTH_OUT=$(1) SYNTH_NETLIST=$(2) SYNTH_THREADS=$(THREADS) SYNTH_SLVT_PRICE=$(SYNTH_SLVT_PRICE) \
	SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=constraints/func.sdc $(SYNTH) $(SYNTH_SCRIPT) > $(1)/synth.log 2>&1

# Place and route
PNR := laypnr
PNR_STEPS := tools/pnr_steps.tcl
pnr_run_in = env BUILD_DIR=$(BUILD) PNR_STEPS=$(PNR_STEPS) $(PNR)
pnr_run = env BUILD_DIR=$(BUILD) PNR_STEPS=$(PNR_STEPS) $(PNR) -threads $(THREADS) -no_init -exit $(1) > $(2) 2>&1 || (tail -20 $(2); exit 1)

# Clock ECO: the clock check's TT session on the routed DEF, then the edits in the layout tool
clock_eco_run = rm -rf $(1)/clock_eco && mkdir -p $(1)/clock_eco && \
	{ env CLOCKS_MODE=func CLOCKS_CORNER=tt CLOCKS_DEF=$(1)/route.def CLOCKS_OUT=$(1)/clock_eco/func_tt.pins \
		tools/layout_query.sh checks/clocks/clocks.tcl > $(1)/clock_eco/func_tt.log 2>&1 \
		|| { tail -20 $(1)/clock_eco/func_tt.log; exit 1; }; } && \
	{ env CLOCK_ECO_PINS=$(1)/clock_eco/func_tt.pins $(pnr_run_in) -threads $(THREADS) -no_init -exit flow/clock_eco.tcl \
		> $(1)/clock_eco.log 2>&1 || { tail -20 $(1)/clock_eco.log; exit 1; }; }

# Simulation
SIM := poppy
# Model self-test and unit benches, in the simulator that sign-off's bench runs in
UNIT_SIM := tools/verilator_run.sh

# Equivalence
EQUIV := eqcheck
EQUIV_WALL_S := 1200
equiv_run = tools/equiv.sh $(1) $(2) $(TOP) $(THREADS) $(EQUIV_WALL_S) "$(RTL_FILES)"

# Cells of each unit, from a synthesis that keeps the units apart
unit_cells_run = env UNIT_OUT=$(1) SYNTH_THREADS=$(THREADS) SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=constraints/func.sdc \
	$(SYNTH) tools/unit_cells.tcl > $(1)/unit_cells.log 2>&1 || (tail -20 $(1)/unit_cells.log; exit 1)

# ECO logic onto the spare cells' masters: every other cell of the libraries is barred.
# eco_map_run: source, top, file of barred cells, netlist, libraries, constraints, include folder
eco_map_run = $(SYNTH) --top $(2) $(foreach lib,$(5),--lib $(lib)) $$(sed 's/^/--dont-use /' $(3)) --sdc $(6) -I $(7) \
	--same-polarity -o $(4) $(1) > $(4).log 2>&1 || (tail -20 $(4).log; exit 1)
