# A1 and B1 layouts: the drop interrupt as a metal-only ECO on A0's and B0's routed databases, and their sign-off.
# Included after eco/a1/a1.mk. The base's own databases are never written here.

ECO_LIB_DIR := $(FLOW_HOME)/platforms/$(PLATFORM)/lib/NLDM
ECO_LIBS_SS := $(foreach group,SIMPLE_RVT_SS_nldm_211120 INVBUF_RVT_SS_nldm_220122 AO_RVT_SS_nldm_211120 OA_RVT_SS_nldm_211120,\
	$(ECO_LIB_DIR)/asap7sc7p5t_$(group).lib.gz) $(ECO_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
ECO_LIBS_ALL_VT := $(ECO_LIBS_SS) $(subst _RVT_,_SLVT_,$(ECO_LIBS_SS))
ECO_LAYOUT_COMMON := eco/a1/spare_eco.tcl flow/spares.tcl constraints/func.sdc flow/read_constraints.tcl $(FLOW_COMMON)

# eco_layout_rules: stepping, its build folder, its base's build folder
define eco_layout_rules
$(2)/eco/joins.inputs: $(3)/final.odb eco/a1/joins.py FORCE
	@mkdir -p $$(@D)
	@sha256sum $(3)/final.v eco/a1/joins.py > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
$(2)/eco/joins.tcl: $(2)/eco/joins.inputs
	python3 eco/a1/joins.py --netlist $(3)/final.v $$(foreach lib,$(ECO_LIBS_ALL_VT),--lib $$(lib)) --out $$@ \
		--svh $(2)/eco/joins.svh
$(2)/eco/joins.svh: $(2)/eco/joins.tcl ;

$(2)/eco/delta.inputs: $(2)/eco/joins.svh eco/a1/irq_drop_delta.sv eco/a1/irq_drop_delta.sdc eco/a1/barred_cells.py \
		flow/settings.tcl tools/tools.mk FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out FORCE,$$^) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
$(2)/eco/delta.v: $(2)/eco/delta.inputs
	python3 eco/a1/barred_cells.py $(ECO_LIBS_SS) > $(2)/eco/barred.txt
	$$(call eco_map_run,eco/a1/irq_drop_delta.sv,irq_drop_delta,$(2)/eco/barred.txt,$$@,$(ECO_LIBS_SS),\
		eco/a1/irq_drop_delta.sdc,$(2)/eco)

$(2)/eco_layout.inputs: $(3)/final.odb $(2)/eco/joins.tcl $(2)/eco/delta.v $(ECO_LAYOUT_COMMON) FORCE
	@sha256sum $(3)/final.odb $(2)/eco/joins.tcl $(2)/eco/delta.v $(ECO_LAYOUT_COMMON) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
$(2)/final.odb: $(2)/eco_layout.inputs
	env ECO_BASE_DB=$(3)/final.odb ECO_JOINS=$(2)/eco/joins.tcl ECO_NETLIST=$(2)/eco/delta.v ECO_OUT=$(2) \
		$$(call pnr_run,eco/a1/spare_eco.tcl,$(2)/eco_layout.log)
	@cat $(2)/eco_report.txt
$(2)/final.def $(2)/final.v: $(2)/final.odb ;

$(2)/gds.inputs: $(2)/final.odb flow/gds.py FORCE
	@sha256sum $(2)/final.def flow/gds.py > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
$(2)/final.gds: $(2)/gds.inputs
	$(PYTHON) flow/gds.py $(2)/final.def $$@ > $(2)/gds.log 2>&1 || (tail -5 $(2)/gds.log; exit 1)
	@tail -1 $(2)/gds.log

.PHONY: $(1)-layout $(1)-gds
$(1)-layout: $(2)/final.odb
$(1)-gds: $(2)/final.gds
endef

$(eval $(call eco_layout_rules,a1,$(A1_BUILD),$(A0_BUILD)))
$(eval $(call eco_layout_rules,b1,$(B1_BUILD),$(B0_BUILD)))
$(B0_BUILD)/final.v: $(B0_BUILD)/final.odb ;
$(A0_BUILD)/final.v: $(A0_BUILD)/final.odb ;

# Own checks of a stepping: the base's checks on its build folder and patched sources, spare cells used
CHECK_A1_SETTINGS = CHECK_DESIGN_BUILD=$(A1_BUILD) CHECK_RTL_ROOT=$(A1_SRC) \
	CHECK_RTL_FILES="$(A1_RTL_FILES)" CHECK_UTILIZATION="rounds_to 50" CHECK_SPARES_USED=1
CHECK_B1_SETTINGS = CHECK_DESIGN_BUILD=$(B1_BUILD) CHECK_RTL_ROOT=$(B1_SRC) \
	CHECK_RTL_FILES="$(B1_RTL_FILES)" CHECK_UTILIZATION="rounds_at_most 54" CHECK_SPARES_USED=1
.PHONY: $(addprefix a1-,$(CHECK_B0_TARGETS)) $(addprefix b1-,$(CHECK_B0_TARGETS))
$(addprefix a1-,$(CHECK_B0_TARGETS)):
	@$(MAKE) --no-print-directory $(patsubst a1-%,%,$@) $(CHECK_A1_SETTINGS)
$(addprefix b1-,$(CHECK_B0_TARGETS)):
	@$(MAKE) --no-print-directory $(patsubst b1-%,%,$@) $(CHECK_B1_SETTINGS)

# Sign-off of each stepping in a folder of its own: the base's frozen macros, rows and grid, sign-off with its
# [frozen] table, and the own checks
.PHONY: a1-signoff b1-signoff
a1-signoff: $(A1_BUILD)/final.gds $(A1_BUILD)/synth.v
	@status=0; \
	python3 eco/b0/check_frozen.py --reference $(A0_BUILD)/final.def --design $(A1_DESIGN_JSON) --candidate $(A1_BUILD)/final.def || status=1; \
	signoff run signoff/$(TOP)_a1.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff_$(TOP)_a1 || status=1; \
	$(MAKE) --no-print-directory a1-signoff-checks || status=1; \
	exit $$status
b1-signoff: $(B1_BUILD)/final.gds $(B1_BUILD)/synth.v
	@status=0; \
	python3 eco/b0/check_frozen.py --reference $(B0_BUILD)/final.def --base B0 --design $(B1_DESIGN_JSON) --candidate $(B1_BUILD)/final.def || status=1; \
	signoff run signoff/$(TOP)_b1.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff_$(TOP)_b1 || status=1; \
	$(MAKE) --no-print-directory b1-signoff-checks || status=1; \
	exit $$status

# Hand-off of the steppings: views, hand-off folders and the timing models' comparison, as for A0 and B0
A1_MODEL_COMPARE_SIGNOFF ?= build/signoff_$(TOP)_a1
B1_MODEL_COMPARE_SIGNOFF ?= build/signoff_$(TOP)_b1
.PHONY: a1-views a1-views-bad b1-views b1-views-bad handoff-a1 handoff-b1
$(eval $(call views_rules,$(A1_BUILD),a1-views))
$(eval $(call views_rules,$(B1_BUILD),b1-views))
$(eval $(call handoff_rules,$(A1_BUILD),a1,a1-views))
$(eval $(call handoff_rules,$(B1_BUILD),b1,b1-views))
$(eval $(call model_compare_rules,$(A1_BUILD),$(A1_MODEL_COMPARE_SIGNOFF),a1-model-compare))
$(eval $(call model_compare_rules,$(B1_BUILD),$(B1_MODEL_COMPARE_SIGNOFF),b1-model-compare))
handoff: handoff-a1 handoff-b1 a1-model-compare b1-model-compare
