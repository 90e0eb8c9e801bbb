# Views of a routed build for the chip's top level, in BUILD/views. Included by the Makefile after B0's rules.
#
#   make views                              A0, from $(BUILD)/final.odb
#   make b0-views                           B0, from $(B0_BUILD)/final.odb
#   make views-bad, b0-views-bad            the views check on damaged copies, which must fail
#   make handoff                            GDS and views of both revisions in build/handoff, with manifests
#   make handoff-bad                        the manifest step on a folder with a missing and a changed file
#   make model-compare, b0-model-compare    each model's port arcs against sign-off's timing of the routed block
#   make model-compare-bad                  the comparison on a model without egress_valid's arcs, which must fail

VIEWS_THREADS := 4
VIEWS_MODELS := func_ss func_ff func_tt shift_ss shift_ff
VIEWS_MODES := func shift
VIEWS_CHECK = python3 flow/check_views.py --tech-lef $(FLOW_HOME)/platforms/$(PLATFORM)/lef/asap7_tech_1x_201209.lef \
	--top $(TOP) --models $(VIEWS_MODELS)
VIEWS_INPUTS = flow/views.tcl flow/views_spef.tcl tools/layout_query.sh flow/clip_abstract.py flow/libraries.tcl flow/settings.tcl flow/read_constraints.tcl \
	$(foreach mode,$(VIEWS_MODES),constraints/$(mode).sdc) tools/tools.mk

.PHONY: views views-bad b0-views b0-views-bad

# Rules for one build folder: $(1) the folder, $(2) the target's name
define views_rules
$(1)/views.inputs: $(1)/final.odb $(1)/final.def $(VIEWS_INPUTS) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(1)/final.odb $(1)/final.def $(VIEWS_INPUTS) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(1)/views/%: private BUILD := $(1)
$(1)/views/%: private THREADS := $(VIEWS_THREADS)

# Abstract, netlist and parasitics; the abstract's obstructions are then cut to the L outline.
# The parasitics are extracted as sign-off extracts them. The SPEF's divider becomes '|', since the synchronizers'
# flat names hold a '/', which a reader would take for hierarchy; the design is flat, so no name needs a divider.
$(1)/views/$(TOP).lef: $(1)/views.inputs
	rm -rf $(1)/views && mkdir -p $(1)/views/work
	env VIEWS_STEP=layout $$(call pnr_run,flow/views.tcl,$(1)/views/work/layout.log)
	env VIEWS_DEF=$(1)/final.def VIEWS_SPEF=$(1)/views/work/extracted.spef tools/layout_query.sh flow/views_spef.tcl \
		> $(1)/views/work/spef.log 2>&1 || { tail -20 $(1)/views/work/spef.log; exit 1; }
	sed '0,/^\*DIVIDER \//s//*DIVIDER |/' $(1)/views/work/extracted.spef > $(1)/views/$(TOP).spef
	grep -q '^\*DIVIDER |$$$$' $(1)/views/$(TOP).spef || { echo "views: SPEF divider not set" >&2; exit 1; }
	rm $(1)/views/work/extracted.spef
	python3 flow/clip_abstract.py $(1)/views/work/abstract.lef $(1)/final.def $$@
$(1)/views/$(TOP).v $(1)/views/$(TOP).spef: $(1)/views/$(TOP).lef ;

# Constraints of each mode as signed off, with ss and ff loaded
$(1)/views/$(TOP)_%.sdc: $(1)/views/$(TOP).lef
	env VIEWS_STEP=sdc VIEWS_MODE=$$* $$(call pnr_run,flow/views.tcl,$(1)/views/work/sdc_$$*.log)

# Timing models, one corner a session
$(1)/views/$(TOP)_%.lib: $(1)/views/$(TOP).lef
	env VIEWS_STEP=model VIEWS_MODE=$$(word 1,$$(subst _, ,$$*)) VIEWS_CORNER=$$(word 2,$$(subst _, ,$$*)) \
		$$(call pnr_run,flow/views.tcl,$(1)/views/work/model_$$*.log)
	@grep '^views:' $(1)/views/work/model_$$*.log

$(2): $(foreach mode,$(VIEWS_MODES),$(1)/views/$(TOP)_$(mode).sdc) $(foreach model,$(VIEWS_MODELS),$(1)/views/$(TOP)_$(model).lib)
	$(VIEWS_CHECK) --def $(1)/final.def --views $(1)/views > $(1)/views/work/check.log 2>&1 || { cat $(1)/views/work/check.log; exit 1; }
	@cat $(1)/views/work/check.log

# A copy with one pin left out of the abstract, the slow corner's clock-to-output in the fast model and a driving
# cell in the functional models' SDC must fail on those three, and a model session on a SPEF without
# sram_clock_0's parasitics must stop.
$(2)-bad: private BUILD := $(1)/views_bad_spef
$(2)-bad: private THREADS := $(VIEWS_THREADS)
$(2)-bad: $(2)
	rm -rf $(1)/views_bad_spef && mkdir -p $(1)/views_bad_spef/views/work
	ln -s $$(abspath $(1)/final.odb) $(1)/views_bad_spef/final.odb
	python3 tests/cases/spef_without_net.py $(1)/views/$(TOP).spef $(1)/views_bad_spef/views/$(TOP).spef sram_clock_0
	@if env VIEWS_STEP=model VIEWS_MODE=func VIEWS_CORNER=ff $$(call pnr_run,flow/views.tcl,$(1)/views_bad_spef/model.log) \
		> /dev/null; then echo "$(2)-bad: a model was written from a SPEF without sram_clock_0" >&2; exit 1; fi
	@grep '^views: 1 drivers with loads' $(1)/views_bad_spef/model.log \
		|| { tail -5 $(1)/views_bad_spef/model.log; echo "$(2)-bad: not stopped on the missing parasitics" >&2; exit 1; }
	rm -rf $(1)/views_bad && cp -r $(1)/views $(1)/views_bad
	python3 tests/cases/views_damaged.py $(1)/views $(1)/views_bad $(TOP)
	@if $(VIEWS_CHECK) --def $(1)/final.def --views $(1)/views_bad > $(1)/views_bad/check.log 2>&1; then echo "$(2)-bad: the check passed damaged views" >&2; exit 1; fi
	@grep -E '^views (sessions|lef_pins|corners func) +FAIL' $(1)/views_bad/check.log
	@test "$$$$(grep -cE '^views (sessions|lef_pins|corners func) +FAIL' $(1)/views_bad/check.log)" -eq 3 \
		&& test "$$$$(grep -c ' FAIL ' $(1)/views_bad/check.log)" -eq 3 \
		|| { cat $(1)/views_bad/check.log; echo "$(2)-bad: not failed on the SDC, the pin and the corner alone" >&2; exit 1; }
	@echo "$(2)-bad: fails as it must"
endef

$(eval $(call views_rules,$(BUILD),views))
$(eval $(call views_rules,$(B0_BUILD),b0-views))

# Hand-off of every stepping: GDS and views copied from the build folders once their check and its bad inputs have
# run, and a manifest of each folder
HANDOFF := build/handoff
HANDOFF_RUN ?=
HANDOFF_VIEWS = $(TOP).lef $(TOP).v $(TOP).spef $(foreach mode,$(VIEWS_MODES),$(TOP)_$(mode).sdc) \
	$(foreach model,$(VIEWS_MODELS),$(TOP)_$(model).lib)
HANDOFF_FILES = $(TOP).gds=$(1)/final.gds $(foreach name,$(HANDOFF_VIEWS),$(name)=$(1)/views/$(name))
HANDOFF_MANIFEST = python3 flow/manifest.py --top $(TOP) --run "$(HANDOFF_RUN)" --build $(1) --check-log $(1)/views/work/check.log

.PHONY: handoff handoff-bad handoff-a0 handoff-b0

# Rules for one revision: $(1) the build folder, $(2) the revision, $(3) its views target
define handoff_rules
handoff-$(2): $(1)/final.gds $(3)-bad
	rm -rf $(HANDOFF)/$(2) && mkdir -p $(HANDOFF)/$(2)
	cp $(1)/final.gds $(HANDOFF)/$(2)/$(TOP).gds
	cp $(addprefix $(1)/views/,$(HANDOFF_VIEWS)) $(HANDOFF)/$(2)/
	$(call HANDOFF_MANIFEST,$(1)) --folder $(HANDOFF)/$(2) --revision $(2) $(call HANDOFF_FILES,$(1))
endef

$(eval $(call handoff_rules,$(BUILD),a0,views))
$(eval $(call handoff_rules,$(B0_BUILD),b0,b0-views))

# A0's folder linked without its SPEF and with a changed SDC: the manifest must refuse it and name both.
handoff-bad: handoff-a0
	rm -rf $(HANDOFF)/bad && mkdir -p $(HANDOFF)/bad
	ln $(addprefix $(HANDOFF)/a0/,$(filter-out $(TOP).spef $(TOP)_func.sdc,$(TOP).gds $(HANDOFF_VIEWS))) $(HANDOFF)/bad/
	sed '1s/^/# changed\n/' $(HANDOFF)/a0/$(TOP)_func.sdc > $(HANDOFF)/bad/$(TOP)_func.sdc
	@if $(call HANDOFF_MANIFEST,$(BUILD)) --folder $(HANDOFF)/bad --revision bad $(call HANDOFF_FILES,$(BUILD)) \
		> $(HANDOFF)/bad.log 2>&1; then echo "handoff-bad: a manifest was written for a bad folder" >&2; exit 1; fi
	@cat $(HANDOFF)/bad.log
	@grep -q '$(TOP).spef: missing' $(HANDOFF)/bad.log && grep -q '$(TOP)_func.sdc: differs from its source' $(HANDOFF)/bad.log \
		&& test ! -e $(HANDOFF)/bad/manifest.txt \
		|| { echo "handoff-bad: not refused for the missing SPEF and the changed SDC" >&2; exit 1; }
	@echo "handoff-bad: fails as it must"

handoff: handoff-a0 handoff-b0 handoff-bad model-compare b0-model-compare model-compare-bad
	@for revision in a0 b0 a1 b1; do sed -n '/^run/,/^check/p' $(HANDOFF)/$$revision/manifest.txt; done

# Timing models against sign-off's timing of the routed block. For each mode and corner, one session times every port
# flat on the routed DEF with sign-off's SPEF, its libraries and the mode's constraints as its timer held them, and
# another times the model inside a wrapper with the same port budgets, counted from the reference registers' arrival
# in the first. Sign-off must have run on the build (make signoff); give another run by MODEL_COMPARE_SIGNOFF or
# B0_MODEL_COMPARE_SIGNOFF. The flat sessions take one thread and about eight minutes each, so make -j4 runs them
# side by side.
MODEL_COMPARE_SIGNOFF ?= build/signoff_$(TOP)
B0_MODEL_COMPARE_SIGNOFF ?= build/signoff_$(TOP)_b0
MODEL_COMPARE_SESSIONS := func_ss func_ff shift_ss shift_ff
MODEL_COMPARE_PORTS := ingress_valid ingress_data[0] ingress_last ingress_ready egress_ready egress_valid egress_data[0] \
	egress_data[63] apb_psel apb_pwrite apb_paddr[2] apb_pwdata[0] apb_prdata[0] apb_pready apb_irq
MODEL_COMPARE = python3 flow/model_compare.py

# Rules for one build: $(1) the build folder, $(2) the sign-off folder, $(3) the target's name. Every session runs
# again on each call.
define model_compare_rules
$(1)/model_compare/%: private BUILD := $(1)
$(1)/model_compare/%: private THREADS := 1
$(1)/model_compare/%: private MODE = $$(word 1,$$(subst _, ,$$*))
$(1)/model_compare/%: private CORNER = $$(word 2,$$(subst _, ,$$*))

$(1)/model_compare/wrapper.v: $(1)/views/$(TOP).v FORCE
	@for file in $(foreach corner,SS FF,$(2)/parasitics/$(corner).spef $(foreach mode,func shift,$\
		$(2)/timing/$(mode)/$(corner)/effective.sdc $(2)/timing/$(mode)/$(corner)/sta.tsv)); do test -s $$$$file \
		|| { echo "$(3): no $$$$file; sign-off must run on the build first" >&2; exit 1; }; done
	rm -rf $(1)/model_compare && mkdir -p $(1)/model_compare
	$(MODEL_COMPARE) wrapper --netlist $$< --top $(TOP) --out $$@

# The block flat, with sign-off's SPEF of the corner and the constraints as its timer held them there
$(1)/model_compare/block_%.rpt: $(1)/model_compare/wrapper.v $(1)/final.def
	env COMPARE_STEP=block COMPARE_MODE=$$(MODE) COMPARE_CORNER=$$(CORNER) COMPARE_DEF=$(1)/final.def \
		COMPARE_SPEF=$(2)/parasitics/$$(call uppercase,$$(CORNER)).spef \
		COMPARE_CONSTRAINTS=$(2)/timing/$$(MODE)/$$(call uppercase,$$(CORNER))/effective.sdc COMPARE_LIBERTY=$(2)/liberty \
		COMPARE_OUT=$$@ \
		COMPARE_SDC=$(1)/model_compare/block_$$*.sdc tools/layout_query.sh flow/model_compare.tcl \
		> $(1)/model_compare/block_$$*.log 2>&1 || { tail -20 $(1)/model_compare/block_$$*.log; exit 1; }

# The model in its wrapper, with the block's budgets and reference arrivals
$(1)/model_compare/model_%.rpt: $(1)/model_compare/block_%.rpt $(1)/views/$(TOP)_%.lib
	$(MODEL_COMPARE) constraints --constraints $(1)/model_compare/block_$$*.sdc --block $$< \
		--out $(1)/model_compare/wrapper_$$*.sdc
	env COMPARE_STEP=model COMPARE_MODE=$$(MODE) COMPARE_CORNER=$$(CORNER) COMPARE_LIB=$(1)/views/$(TOP)_$$*.lib \
		COMPARE_WRAPPER=$(1)/model_compare/wrapper.v COMPARE_TOP=$(TOP)_wrapper COMPARE_SDC=$(1)/model_compare/wrapper_$$*.sdc \
		COMPARE_OUT=$$@ $$(call pnr_run,flow/model_compare.tcl,$(1)/model_compare/model_$$*.log)

.SECONDARY: $(foreach session,$(MODEL_COMPARE_SESSIONS),$(1)/model_compare/block_$(session).rpt $(1)/model_compare/model_$(session).rpt)
.PHONY: $(3)
$(3): $(foreach session,$(MODEL_COMPARE_SESSIONS),$(1)/model_compare/model_$(session).rpt)
	$(MODEL_COMPARE) table $(foreach session,$(MODEL_COMPARE_SESSIONS),--session $(subst _,$(comma),$(session)),$\
		$(1)/model_compare/block_$(session).rpt,$(1)/model_compare/model_$(session).rpt,$\
		$(1)/model_compare/block_$(session).sdc,$(1)/views/$(TOP)_$(session).lib,$\
		$(2)/timing/$(word 1,$(subst _, ,$(session)))/$(call uppercase,$(word 2,$(subst _, ,$(session))))/sta.tsv) \
		--ports $(MODEL_COMPARE_PORTS) --out $(1)/model_compare/table.tsv --exceptions $(1)/model_compare/exceptions.tsv \
		> $(1)/model_compare/table.log 2>&1 || { cat $(1)/model_compare/table.log; exit 1; }
	@cat $(1)/model_compare/table.log
endef
comma := ,
uppercase = $(subst s,S,$(subst f,F,$(1)))

$(eval $(call model_compare_rules,$(BUILD),$(MODEL_COMPARE_SIGNOFF),model-compare))
$(eval $(call model_compare_rules,$(B0_BUILD),$(B0_MODEL_COMPARE_SIGNOFF),b0-model-compare))

# The comparison on bad inputs, each of which must fail on its own fault: A0's fast functional model without
# egress_valid's arcs, and copies of its block report with a line that no reader knows and with a path's slack
# taken out.
MODEL_COMPARE_BAD := $(BUILD)/model_compare_bad
model_compare_bad_table = $(MODEL_COMPARE) table --session func,ff,$(1),$(2),$(BUILD)/model_compare/block_func_ff.sdc,$(3),$\
	$(MODEL_COMPARE_SIGNOFF)/timing/func/FF/sta.tsv --ports egress_valid --out $(MODEL_COMPARE_BAD)/table.tsv \
	--exceptions $(MODEL_COMPARE_BAD)/exceptions.tsv
model_compare_bad_expect = if $(call model_compare_bad_table,$(1),$(2),$(3)) > $(MODEL_COMPARE_BAD)/$(4).log 2>&1; then \
		echo "model-compare-bad: the comparison passed with $(4)" >&2; exit 1; fi; \
	grep -c '^model_compare fault: ' $(MODEL_COMPARE_BAD)/$(4).log | grep -qx $(5) && grep -q '$(6)' $(MODEL_COMPARE_BAD)/$(4).log \
		|| { cat $(MODEL_COMPARE_BAD)/$(4).log; echo "model-compare-bad: not failed on $(4) alone" >&2; exit 1; }; \
	grep '^model_compare fault: ' $(MODEL_COMPARE_BAD)/$(4).log

.PHONY: model-compare-bad
model-compare-bad: private THREADS := 1
model-compare-bad: model-compare
	rm -rf $(MODEL_COMPARE_BAD) && mkdir -p $(MODEL_COMPARE_BAD)
	python3 tests/cases/model_without_arcs.py $(BUILD)/views/$(TOP)_func_ff.lib $(MODEL_COMPARE_BAD)/$(TOP)_func_ff.lib egress_valid
	env COMPARE_STEP=model COMPARE_MODE=func COMPARE_CORNER=ff COMPARE_LIB=$(MODEL_COMPARE_BAD)/$(TOP)_func_ff.lib \
		COMPARE_WRAPPER=$(BUILD)/model_compare/wrapper.v COMPARE_TOP=$(TOP)_wrapper COMPARE_SDC=$(BUILD)/model_compare/wrapper_func_ff.sdc \
		COMPARE_OUT=$(MODEL_COMPARE_BAD)/model_func_ff.rpt $(call pnr_run,flow/model_compare.tcl,$(MODEL_COMPARE_BAD)/model_func_ff.log)
	@$(call model_compare_bad_expect,$(BUILD)/model_compare/block_func_ff.rpt,$(MODEL_COMPARE_BAD)/model_func_ff.rpt,$\
		$(MODEL_COMPARE_BAD)/$(TOP)_func_ff.lib,missing_arcs,2,egress_valid hold. the model has no arc)
	python3 tests/cases/report_damaged.py $(BUILD)/model_compare/block_func_ff.rpt $(MODEL_COMPARE_BAD)/unread.rpt unread ingress_valid setup
	@$(call model_compare_bad_expect,$(MODEL_COMPARE_BAD)/unread.rpt,$(BUILD)/model_compare/model_func_ff.rpt,$\
		$(BUILD)/views/$(TOP)_func_ff.lib,unread,1,ingress_valid setup: .*step that no reader knows)
	python3 tests/cases/report_damaged.py $(BUILD)/model_compare/block_func_ff.rpt $(MODEL_COMPARE_BAD)/no_slack.rpt no_slack egress_ready hold
	@$(call model_compare_bad_expect,$(MODEL_COMPARE_BAD)/no_slack.rpt,$(BUILD)/model_compare/model_func_ff.rpt,$\
		$(BUILD)/views/$(TOP)_func_ff.lib,no_slack,1,egress_ready hold: path from .* lacks slack)
	@echo "model-compare-bad: fails as it must"
