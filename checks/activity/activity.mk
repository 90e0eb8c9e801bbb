# SRAM duty on the RTL and the block's own power at TT on a routed build, for the workload run and its link and
# idle variants (checks/activity/README.rst). Included by the Makefile after tools/tools.mk and checks/checks.mk.

include tools/activity.mk

ACTIVITY_BUILD ?= build/activity
ACTIVITY_BENCH := $(ACTIVITY_BUILD)/bench.sv
ACTIVITY_CELLS := $(ACTIVITY_BUILD)/cells.v
ACTIVITY_PLUSARGS := +test=workload +seed=1 +period_ns=0.909
ACTIVITY_MODELS := model/ice_model_pkg.sv $(CHECK_MACRO_MODELS)
IDLE_FROM_NS := 10000
IDLE_TO_NS := 30000
variant_plusargs = $(ACTIVITY_PLUSARGS) $(if $(filter workload,$(1)),,+variant=$(1))
bench_passed = grep -q '^BENCH PASS$$' $(1) || { tail -20 $(1); echo "activity: bench failed in $(1)" >&2; exit 1; }

.PHONY: bench-variant bench-variant-bad macro-duty own-power

# Inputs hashed by content, so that a new date alone rebuilds nothing
define activity_inputs
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

bench-variant: $(ACTIVITY_BENCH)
$(ACTIVITY_BENCH): tb/galaxite_ice_tb.sv checks/activity/bench_variant.py
	python3 checks/activity/bench_variant.py tb/galaxite_ice_tb.sv $@

# A bench whose workload gap line differs from the locked text must stop the script.
bench-variant-bad:
	@mkdir -p $(ACTIVITY_BUILD)
	python3 tests/cases/bench_gap_line_changed.py tb/galaxite_ice_tb.sv $(ACTIVITY_BUILD)/bad_bench.sv
	@rm -f $(ACTIVITY_BUILD)/bad_variant.sv
	@if python3 checks/activity/bench_variant.py $(ACTIVITY_BUILD)/bad_bench.sv $(ACTIVITY_BUILD)/bad_variant.sv \
		> $(ACTIVITY_BUILD)/bench_variant_bad.log 2>&1; then \
		echo "bench-variant-bad: the script edited a bench without its anchor" >&2; exit 1; fi
	@cat $(ACTIVITY_BUILD)/bench_variant_bad.log
	@grep -q "ingress_gap_percent = 0;' found 0 times" $(ACTIVITY_BUILD)/bench_variant_bad.log && test ! -e $(ACTIVITY_BUILD)/bad_variant.sv \
		|| { echo "bench-variant-bad: not stopped on the gap line" >&2; exit 1; }
	@echo "bench-variant-bad: fails as it must"

$(ACTIVITY_CELLS): checks/cell_models.py
	$(CHECK_PYTHON) checks/cell_models.py $(FLOW_HOME)/platforms/$(PLATFORM)/verilog $@

# SRAM duty on the RTL: the workload on the locked bench, link and idle on the copy, each with the probe beside it
DUTY_BUILD := $(ACTIVITY_BUILD)/duty
# The SRAM wrappers' clock gates are cells of the kit, so the RTL takes the cell models too.
DUTY_LOCKED_FILES = $(ACTIVITY_CELLS) $(RTL_FILES) $(ACTIVITY_MODELS) tb/galaxite_ice_tb.sv checks/activity/macro_duty.sv
DUTY_VARIANT_FILES = $(ACTIVITY_CELLS) $(RTL_FILES) $(ACTIVITY_MODELS) $(ACTIVITY_BENCH) checks/activity/macro_duty.sv
$(eval $(call activity_inputs,$(DUTY_BUILD)/locked.inputs,$(DUTY_LOCKED_FILES) tools/activity_sim.sh))
$(eval $(call activity_inputs,$(DUTY_BUILD)/variants.inputs,$(DUTY_VARIANT_FILES) tools/activity_sim.sh))

$(DUTY_BUILD)/locked/obj/bench: $(DUTY_BUILD)/locked.inputs
	$(call activity_sim_build,$(DUTY_BUILD)/locked,$(DUTY_LOCKED_FILES),0)
$(DUTY_BUILD)/variants/obj/bench: $(DUTY_BUILD)/variants.inputs
	$(call activity_sim_build,$(DUTY_BUILD)/variants,$(DUTY_VARIANT_FILES),0)

macro-duty: $(DUTY_BUILD)/locked/obj/bench $(DUTY_BUILD)/variants/obj/bench
	$(call activity_sim_run,$(DUTY_BUILD)/locked,$(DUTY_BUILD)/workload.log,$(call variant_plusargs,workload))
	$(call activity_sim_run,$(DUTY_BUILD)/variants,$(DUTY_BUILD)/link.log,$(call variant_plusargs,link))
	$(call activity_sim_run,$(DUTY_BUILD)/variants,$(DUTY_BUILD)/idle.log,$(call variant_plusargs,idle) \
		+duty_from_ns=$(IDLE_FROM_NS) +duty_to_ns=$(IDLE_TO_NS))
	@for run in workload link idle; do $(call bench_passed,$(DUTY_BUILD)/$$run.log); grep -h '^FIGURE\|^variant\|^IDLE' $(DUTY_BUILD)/$$run.log || true; done
	python3 checks/activity/duty_table.py workload=$(DUTY_BUILD)/workload.log link=$(DUTY_BUILD)/link.log \
		idle=$(DUTY_BUILD)/idle.log > $(DUTY_BUILD)/duty.txt
	@echo "macro-duty: table in $(DUTY_BUILD)/duty.txt"

# Own power of a routed build: the netlist runs the three benches with the activity dump, and the timer reads
# each dump with the build's DEF and sign-off's TT extraction. POWER_BUILD holds final.v and final.def, and
# POWER_SIGNOFF is sign-off's run folder on that build.
POWER_BUILD ?= $(BUILD)
POWER_SIGNOFF ?= build/signoff_$(TOP)
POWER_NETLIST ?= $(POWER_BUILD)/final.v
POWER_DEF ?= $(POWER_BUILD)/final.def
POWER_SPEF ?= $(POWER_SIGNOFF)/parasitics/TT.spef
POWER_OUT ?= $(ACTIVITY_BUILD)/power_$(notdir $(POWER_BUILD))
# B0's bench and model come from its patched sources (designs/galaxite_ice_b0.json), since its model matches lazily.
POWER_TB ?= tb/galaxite_ice_tb.sv
POWER_MODEL ?= model/ice_model_pkg.sv
POWER_BENCH := $(POWER_OUT)/bench.sv
POWER_FILES = $(ACTIVITY_CELLS) $(POWER_NETLIST) $(POWER_MODEL) $(CHECK_MACRO_MODELS) $(POWER_BENCH) \
	checks/activity/activity_dump.sv

$(POWER_BENCH): $(POWER_TB) checks/activity/bench_variant.py
	python3 checks/activity/bench_variant.py $(POWER_TB) $@
$(eval $(call activity_inputs,$(POWER_OUT)/bench.inputs,$(POWER_FILES) tools/activity_sim.sh))

$(POWER_OUT)/obj/bench: $(POWER_OUT)/bench.inputs
	$(call activity_sim_build,$(POWER_OUT),$(POWER_FILES),1)

# Runs: the workload and link runs whole, as sign-off takes its workload, and the idle run's window alone
POWER_RUNS := workload link idle
power_from = $(if $(filter idle,$(1)),+activity_from_ns=$(IDLE_FROM_NS))

# The timer's SAIF reader stops at names with '/', so those cells' pins are split off into a table of their own.
$(POWER_OUT)/%.saif: $(POWER_OUT)/obj/bench checks/activity/saif_split.py
	rm -f $@ $(POWER_OUT)/$*.raw.saif
	$(call activity_sim_run,$(POWER_OUT),$(POWER_OUT)/$*.log,$(call variant_plusargs,$*) \
		+activity_file=$(POWER_OUT)/$*.raw.saif $(call power_from,$*))
	@$(call bench_passed,$(POWER_OUT)/$*.log)
	python3 checks/activity/saif_split.py $(POWER_OUT)/$*.raw.saif galaxite_ice_tb/dut 0.909 \
		$(if $(filter idle,$*),$(IDLE_FROM_NS),0) $@.new $(POWER_OUT)/$*.pins
	rm $(POWER_OUT)/$*.raw.saif
	mv $@.new $@

$(POWER_OUT)/%.power: $(POWER_OUT)/%.saif $(POWER_DEF) $(POWER_SPEF) flow/own_power.tcl flow/libraries.tcl constraints/func.sdc
	env POWER_DEF=$(POWER_DEF) POWER_SPEF=$(POWER_SPEF) POWER_ACTIVITY=$< POWER_ACTIVITY_PINS=$(POWER_OUT)/$*.pins \
		POWER_SCOPE=galaxite_ice_tb/dut POWER_REPORT=$@.new openroad -no_init -threads 1 -exit flow/own_power.tcl \
		> $(POWER_OUT)/$*.power.log 2>&1 || { tail -20 $(POWER_OUT)/$*.power.log; exit 1; }
	mv $@.new $@

own-power: $(foreach run,$(POWER_RUNS),$(POWER_OUT)/$(run).power)
	python3 checks/activity/power_table.py $(if $(wildcard $(POWER_SIGNOFF)/report.json),--signoff $(POWER_SIGNOFF)/report.json) \
		$(foreach run,$(POWER_RUNS),$(run)=$(POWER_OUT)/$(run)) | tee $(POWER_OUT)/power.txt
