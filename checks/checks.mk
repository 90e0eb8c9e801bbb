# Own checks: scan shift, X after reset, clock tree. Included by the Makefile after flow/config.mk and tools/tools.mk.

CHECK_BUILD := $(BUILD)/checks
CHECK_SIM ?= tools/sim_four_state.sh
CHECK_PYTHON ?= python3
CHECK_MACRO_MODELS := tb/models/fakeram_256x128.v tb/models/fakeregfile_128x64.v
CHECK_CELLS := $(CHECK_BUILD)/cells.v

.PHONY: checks checks-bad scan-shift scan-shift-bad xprop xprop-bad clocks clocks-bad

checks: scan-shift xprop clocks
checks-bad: scan-shift-bad xprop-bad clocks-bad

# Cell models for netlist simulation, from the platform's own
$(CHECK_CELLS): checks/cell_models.py
	$(CHECK_PYTHON) checks/cell_models.py $(FLOW_HOME)/platforms/$(PLATFORM)/verilog $@

# Scan shift
# SCAN_STAGE=place takes the placed netlist, SCAN_STAGE=final the routed one.
SCAN_STAGE ?= place
SCAN_NETLIST := $(BUILD)/$(SCAN_STAGE).v
SCAN_DATABASE := $(BUILD)/$(if $(filter final,$(SCAN_STAGE)),route,$(SCAN_STAGE)).odb
SCAN_RUN = env CHECK_SIM="$(CHECK_SIM)" $(CHECK_PYTHON) checks/scan_shift/run.py --cells $(CHECK_CELLS) \
	--macros $(CHECK_MACRO_MODELS) --settings flow/settings.tcl

scan-shift: $(SCAN_DATABASE) $(CHECK_CELLS)
	$(SCAN_RUN) --netlist $(SCAN_NETLIST) --work $(CHECK_BUILD)/scan_shift_$(SCAN_STAGE)

# A copy with two links of one chain swapped must fail on that chain alone.
scan-shift-bad: $(SCAN_DATABASE) $(CHECK_CELLS)
	$(CHECK_PYTHON) tests/cases/swap_scan_links.py $(SCAN_NETLIST) $(CHECK_BUILD)/swapped_links.v
	@if $(SCAN_RUN) --netlist $(CHECK_BUILD)/swapped_links.v --work $(CHECK_BUILD)/scan_shift_bad > $(CHECK_BUILD)/scan_shift_bad.log 2>&1; then \
		echo "scan-shift-bad: the check passed a netlist with swapped links" >&2; exit 1; fi
	@grep -E '^ +3 +clk .*FAIL' $(CHECK_BUILD)/scan_shift_bad.log && test "$$(grep -c FAIL $(CHECK_BUILD)/scan_shift_bad.log)" -eq 2 \
		|| { tail -20 $(CHECK_BUILD)/scan_shift_bad.log; echo "scan-shift-bad: not failed on chain 3 alone" >&2; exit 1; }
	@echo "scan-shift-bad: fails as it must"

# X after reset, on the RTL and on a netlist (XPROP_STAGE=place or final)
XPROP_STAGE ?= place
XPROP_DATABASE := $(BUILD)/$(if $(filter final,$(XPROP_STAGE)),route,$(XPROP_STAGE)).odb
XPROP_RUN = env CHECK_SIM="$(CHECK_SIM)" checks/xprop/run.sh

xprop: $(XPROP_DATABASE) $(CHECK_CELLS)
	@status=0; \
	$(XPROP_RUN) rtl $(CHECK_BUILD)/xprop_rtl || status=1; \
	$(XPROP_RUN) netlist $(CHECK_BUILD)/xprop_$(XPROP_STAGE) $(BUILD)/$(XPROP_STAGE).v $(CHECK_CELLS) || status=1; \
	if [ $$status -ne 0 ]; then echo "xprop: FAIL"; exit 1; fi; echo "xprop: PASS"

# The RTL with the reset of egress_valid removed must fail on egress_valid.
xprop-bad:
	@if $(XPROP_RUN) rtl $(CHECK_BUILD)/xprop_bad tests/cases/xprop_egress_valid_no_reset.patch > $(CHECK_BUILD)/xprop_bad.log 2>&1; then \
		echo "xprop-bad: the check passed the RTL without the egress_valid reset" >&2; exit 1; fi
	@grep 'egress_valid unknown' $(CHECK_BUILD)/xprop_bad.log \
		|| { tail -20 $(CHECK_BUILD)/xprop_bad.log; echo "xprop-bad: not failed on egress_valid" >&2; exit 1; }
	@echo "xprop-bad: fails as it must"

# Clock trees after the tree stage (CLOCKS_STAGE=cts) or after routing (CLOCKS_STAGE=final)
CLOCKS_STAGE ?= cts
CLOCKS_DEF := $(BUILD)/$(CLOCKS_STAGE).def
CLOCKS_DATABASE := $(BUILD)/$(if $(filter final,$(CLOCKS_STAGE)),route,$(CLOCKS_STAGE)).odb
CLOCK_SLEW_TT_PS ?= 60
CLOCKS_RUN = env CHECK_TIMER=tools/layout_query.sh $(CHECK_PYTHON) checks/clocks/run.py --def $(CLOCKS_DEF)

clocks: $(CLOCKS_DATABASE)
	$(CLOCKS_RUN) --typical-slew-ps $(CLOCK_SLEW_TT_PS) --work $(CHECK_BUILD)/clocks_$(CLOCKS_STAGE)

# With the typical limit at 20 ps, under the register clock pins' slew, the check must fail on those pins.
clocks-bad: $(CLOCKS_DATABASE)
	@if $(CLOCKS_RUN) --typical-slew-ps 20 --work $(CHECK_BUILD)/clocks_bad > $(CHECK_BUILD)/clocks_bad.log 2>&1; then \
		echo "clocks-bad: the check passed a 20 ps slew limit" >&2; exit 1; fi
	@grep -E '^clocks: func tt clk: [0-9]+ pins over 20 ps' $(CHECK_BUILD)/clocks_bad.log \
		|| { tail -20 $(CHECK_BUILD)/clocks_bad.log; echo "clocks-bad: not failed on the slew limit" >&2; exit 1; }
	@echo "clocks-bad: fails as it must"
