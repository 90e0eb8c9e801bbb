# Own checks: scan shift, X after reset, clock trees and the routed floorplan, on one build folder.
# Included by the Makefile after flow/config.mk and tools/tools.mk. CHECK_DESIGN_BUILD and CHECK_TOP name the build
# folder and its top; the b0-* targets set them for B0.

CHECK_DESIGN_BUILD ?= $(BUILD)
CHECK_TOP ?= $(TOP)
CHECK_RTL_FILES ?= $(RTL_FILES)
CHECK_RTL_ROOT ?= .
CHECK_BUILD = $(CHECK_DESIGN_BUILD)/checks
CHECK_SIM ?= tools/sim_four_state.sh
CHECK_PYTHON ?= python3
CHECK_MACRO_MODELS := tb/models/fakeram_256x128.v tb/models/fakeregfile_128x64.v
CHECK_CELLS = $(CHECK_BUILD)/cells.v
CHECK_RESULT := checks/result.sh
check_database = $(CHECK_DESIGN_BUILD)/$(1).odb

.PHONY: checks checks-bad scan-shift scan-shift-bad xprop xprop-bad clocks clocks-bad check-floorplan-final \
	check-floorplan-final-bad signoff-checks signoff-checks-bad

checks: scan-shift xprop clocks
checks-bad: scan-shift-bad xprop-bad clocks-bad

# Cell models for netlist simulation, from the platform's own
$(CHECK_CELLS): checks/cell_models.py
	$(CHECK_PYTHON) checks/cell_models.py $(FLOW_HOME)/platforms/$(PLATFORM)/verilog $@

# Scan shift
# SCAN_STAGE=place takes the placed netlist, SCAN_STAGE=final the routed one.
SCAN_STAGE ?= place
SCAN_NETLIST = $(CHECK_DESIGN_BUILD)/$(SCAN_STAGE).v
SCAN_NAME = scan-shift $(CHECK_DESIGN_BUILD) $(SCAN_STAGE)
SCAN_RUN = env CHECK_SIM="$(CHECK_SIM)" $(CHECK_PYTHON) checks/scan_shift/run.py --cells $(CHECK_CELLS) \
	--macros $(CHECK_MACRO_MODELS) --settings flow/settings.tcl --top $(CHECK_TOP)

scan-shift: $(call check_database,$(SCAN_STAGE)) $(CHECK_CELLS)
	@$(CHECK_RESULT) "$(SCAN_NAME)" $(CHECK_BUILD)/scan_shift_$(SCAN_STAGE).log '^' '^scan_shift: PASS' \
		$(SCAN_RUN) --netlist $(SCAN_NETLIST) --work $(CHECK_BUILD)/scan_shift_$(SCAN_STAGE)

# A copy with two links of one chain swapped must fail on that chain alone.
scan-shift-bad: $(call check_database,$(SCAN_STAGE)) $(CHECK_CELLS)
	@mkdir -p $(CHECK_BUILD)
	$(CHECK_PYTHON) tests/cases/swap_scan_links.py $(SCAN_NETLIST) $(CHECK_BUILD)/swapped_links.v
	@if $(CHECK_RESULT) "$(SCAN_NAME) swapped links" $(CHECK_BUILD)/scan_shift_bad.log '^' '^scan_shift: PASS' \
		$(SCAN_RUN) --netlist $(CHECK_BUILD)/swapped_links.v --work $(CHECK_BUILD)/scan_shift_bad > $(CHECK_BUILD)/scan_shift_bad.result; then \
		echo "scan-shift-bad: the check passed a netlist with swapped links" >&2; exit 1; fi
	@grep -E '^ +3 +clk .*FAIL' $(CHECK_BUILD)/scan_shift_bad.log && test "$$(grep -c FAIL $(CHECK_BUILD)/scan_shift_bad.log)" -eq 2 \
		&& grep -q '^result: .* FAIL$$' $(CHECK_BUILD)/scan_shift_bad.result \
		|| { tail -20 $(CHECK_BUILD)/scan_shift_bad.log; echo "scan-shift-bad: not failed on chain 3 alone" >&2; exit 1; }
	@echo "scan-shift-bad: fails as it must"

# X after reset, on the RTL and on a netlist (XPROP_STAGE=place or final)
XPROP_STAGE ?= place
XPROP_NAME = xprop $(CHECK_DESIGN_BUILD) $(XPROP_STAGE)
XPROP_RUN = env CHECK_SIM="$(CHECK_SIM)" CHECK_TOP=$(CHECK_TOP) CHECK_RTL_FILES="$(CHECK_RTL_FILES)" CHECK_CELL_MODELS=$(CHECK_CELLS) \
	CHECK_RTL_ROOT=$(CHECK_RTL_ROOT) checks/xprop/run.sh

xprop: $(call check_database,$(XPROP_STAGE)) $(CHECK_CELLS) $(CHECK_RTL_FILES)
	@$(CHECK_RESULT) "$(XPROP_NAME)" $(CHECK_BUILD)/xprop_$(XPROP_STAGE).log '^xprop' '^xprop: PASS' \
		$(XPROP_RUN) both $(CHECK_BUILD)/xprop_$(XPROP_STAGE) $(CHECK_DESIGN_BUILD)/$(XPROP_STAGE).v $(CHECK_CELLS)

# The RTL with the reset of egress_valid removed must fail on egress_valid.
xprop-bad: $(CHECK_RTL_FILES) $(CHECK_CELLS)
	@mkdir -p $(CHECK_BUILD)
	@if $(CHECK_RESULT) "xprop $(CHECK_DESIGN_BUILD) rtl without the egress_valid reset" $(CHECK_BUILD)/xprop_bad.log '^' \
		'^xprop rtl: PASS' $(XPROP_RUN) rtl $(CHECK_BUILD)/xprop_bad tests/cases/xprop_egress_valid_no_reset.patch \
		> $(CHECK_BUILD)/xprop_bad.result; then \
		echo "xprop-bad: the check passed the RTL without the egress_valid reset" >&2; exit 1; fi
	@grep 'egress_valid unknown' $(CHECK_BUILD)/xprop_bad.log && grep -q '^result: .* FAIL$$' $(CHECK_BUILD)/xprop_bad.result \
		|| { tail -20 $(CHECK_BUILD)/xprop_bad.log; echo "xprop-bad: not failed on egress_valid" >&2; exit 1; }
	@echo "xprop-bad: fails as it must"

# Clock trees after the tree stage (CLOCKS_STAGE=cts) or after routing (CLOCKS_STAGE=final)
# Each mode and corner is a timer session of its own, CLOCKS_JOBS of them at once, each on one thread.
CLOCKS_STAGE ?= cts
CLOCKS_JOBS ?= 3
CLOCK_SLEW_TT_PS ?= 60
CLOCKS_NAME = clocks $(CHECK_DESIGN_BUILD) $(CLOCKS_STAGE)
CLOCKS_RUN = env CHECK_TIMER=tools/layout_query.sh $(CHECK_PYTHON) checks/clocks/run.py \
	--def $(CHECK_DESIGN_BUILD)/$(CLOCKS_STAGE).def --jobs $(CLOCKS_JOBS)

clocks: $(call check_database,$(CLOCKS_STAGE))
	@$(CHECK_RESULT) "$(CLOCKS_NAME)" $(CHECK_BUILD)/clocks_$(CLOCKS_STAGE).log '^' '^clocks: PASS' \
		$(CLOCKS_RUN) --typical-slew-ps $(CLOCK_SLEW_TT_PS) --work $(CHECK_BUILD)/clocks_$(CLOCKS_STAGE)

# With the typical limit at 20 ps, under the register clock pins' slew, the check must fail on those pins.
clocks-bad: $(call check_database,$(CLOCKS_STAGE))
	@mkdir -p $(CHECK_BUILD)
	@if $(CHECK_RESULT) "$(CLOCKS_NAME) at 20 ps" $(CHECK_BUILD)/clocks_bad.log '^' '^clocks: PASS' \
		$(CLOCKS_RUN) --typical-slew-ps 20 --work $(CHECK_BUILD)/clocks_bad > $(CHECK_BUILD)/clocks_bad.result; then \
		echo "clocks-bad: the check passed a 20 ps slew limit" >&2; exit 1; fi
	@grep -E '^clocks: func tt clk: [0-9]+ pins over 20 ps' $(CHECK_BUILD)/clocks_bad.log \
		&& grep -q '^result: .* FAIL$$' $(CHECK_BUILD)/clocks_bad.result \
		|| { tail -20 $(CHECK_BUILD)/clocks_bad.log; echo "clocks-bad: not failed on the slew limit" >&2; exit 1; }
	$(CHECK_PYTHON) tests/cases/unrouted_clock_net.py $(CHECK_DESIGN_BUILD)/$(CLOCKS_STAGE).def $(CHECK_BUILD)/unrouted_clock.def sram_clock_0
	@if $(CHECK_RESULT) "$(CLOCKS_NAME) with sram_clock_0 unrouted" $(CHECK_BUILD)/clocks_unrouted.log '^' '^clocks: PASS' \
		env CHECK_TIMER=tools/layout_query.sh $(CHECK_PYTHON) checks/clocks/run.py --def $(CHECK_BUILD)/unrouted_clock.def \
		--jobs $(CLOCKS_JOBS) --typical-slew-ps $(CLOCK_SLEW_TT_PS) --work $(CHECK_BUILD)/clocks_unrouted \
		> $(CHECK_BUILD)/clocks_unrouted.result; then \
		echo "clocks-bad: the check passed a clock net without wires" >&2; exit 1; fi
	@grep -q 'drivers with loads have no parasitics: .*_gate[.]u_icg/GCLK' $(CHECK_BUILD)/clocks_unrouted/*.log \
		|| { tail -20 $(CHECK_BUILD)/clocks_unrouted.log; echo "clocks-bad: not failed on the unannotated net" >&2; exit 1; }
	@echo "clocks-bad: fails as it must"

# Floorplan of the routed design: the placed check's items on final.def, fill left out
# Utilization is held to the design's target as rounded to a whole percent: A0's 50% exactly, B0's 54% at most.
CHECK_UTILIZATION ?= rounds_to 50
FLOORPLAN_NAME = check-floorplan $(CHECK_DESIGN_BUILD) final
CHECK_SPARES_USED ?= 0
FLOORPLAN_RUN = env CHECK_UTILIZATION="$(CHECK_UTILIZATION)" CHECK_SPARES_USED=$(CHECK_SPARES_USED) openroad -no_init -exit \
	flow/check_floorplan.tcl

check-floorplan-final: $(call check_database,final)
	@$(CHECK_RESULT) "$(FLOORPLAN_NAME)" $(CHECK_BUILD)/check_floorplan_final.log '^check ' '^check summary: .* PASS$$' \
		env CHECK_DEF=$(CHECK_DESIGN_BUILD)/final.def $(FLOORPLAN_RUN)

# A copy with one signal wire lifted to M8 must fail on the routing layers.
check-floorplan-final-bad: $(call check_database,final)
	@mkdir -p $(CHECK_BUILD)
	$(CHECK_PYTHON) tests/cases/signal_wire_on_m8.py $(CHECK_DESIGN_BUILD)/final.def $(CHECK_BUILD)/wire_on_m8.def
	@if $(CHECK_RESULT) "$(FLOORPLAN_NAME) wire on M8" $(CHECK_BUILD)/check_floorplan_final_bad.log '^check ' \
		'^check summary: .* PASS$$' env CHECK_DEF=$(CHECK_BUILD)/wire_on_m8.def $(FLOORPLAN_RUN) \
		> $(CHECK_BUILD)/check_floorplan_final_bad.result; then \
		echo "check-floorplan-final-bad: the check passed a signal wire on M8" >&2; exit 1; fi
	@grep -E '^check routing_layers +FAIL .* 1 signal nets and 0 pin shapes above M7' $(CHECK_BUILD)/check_floorplan_final_bad.log \
		&& grep -q '^result: .* FAIL$$' $(CHECK_BUILD)/check_floorplan_final_bad.result \
		|| { cat $(CHECK_BUILD)/check_floorplan_final_bad.result; \
			echo "check-floorplan-final-bad: not failed on the routing layers" >&2; exit 1; }
	@echo "check-floorplan-final-bad: fails as it must"

# Every own check on the routed design, each run even where another has failed
SIGNOFF_CHECKS := scan-shift xprop clocks check-floorplan-final
SIGNOFF_CHECK_STAGES := SCAN_STAGE=final XPROP_STAGE=final CLOCKS_STAGE=final

signoff-checks signoff-checks-bad:
	@failed=""; \
	for target in $(if $(filter %-bad,$@),$(addsuffix -bad,$(SIGNOFF_CHECKS)),$(SIGNOFF_CHECKS)); do \
		$(MAKE) --no-print-directory $$target $(SIGNOFF_CHECK_STAGES) || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "$@ $(CHECK_DESIGN_BUILD): failed$$failed"; echo "result: $@ $(CHECK_DESIGN_BUILD) FAIL"; exit 1; fi; \
	echo "result: $@ $(CHECK_DESIGN_BUILD) PASS"

# B0: the same checks on B0's build folder and patched sources, with B0's utilization target
CHECK_B0_BUILD ?= $(B0_BUILD)
CHECK_B0_RTL_ROOT ?= $(B0_SRC)
CHECK_B0_RTL_FILES ?= $(patsubst $(B0_SRC)/%,$(CHECK_B0_RTL_ROOT)/%,$(B0_RTL_FILES))
CHECK_B0_SETTINGS = CHECK_DESIGN_BUILD=$(CHECK_B0_BUILD) CHECK_RTL_ROOT=$(CHECK_B0_RTL_ROOT) \
	CHECK_RTL_FILES="$(CHECK_B0_RTL_FILES)" CHECK_UTILIZATION="rounds_at_most 54"
CHECK_B0_TARGETS := checks checks-bad scan-shift scan-shift-bad xprop xprop-bad clocks clocks-bad check-floorplan-final \
	check-floorplan-final-bad signoff-checks signoff-checks-bad

.PHONY: $(addprefix b0-,$(CHECK_B0_TARGETS))
$(addprefix b0-,$(CHECK_B0_TARGETS)):
	@$(MAKE) --no-print-directory $(patsubst b0-%,%,$@) $(CHECK_B0_SETTINGS)
