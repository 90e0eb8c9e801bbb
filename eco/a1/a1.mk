# A1 and B1: the drop interrupt as a metal-only ECO of A0 and of B0.
# Included at the end of the Makefile, after eco/b0/b0.mk, whose input lists and source copy it reuses.

A1_BUILD := build/$(TOP)_a1
B1_BUILD := build/$(TOP)_b1
A1_SRC := $(A1_BUILD)/src
B1_SRC := $(B1_BUILD)/src
A1_DESIGN_JSON := designs/$(TOP)_a1.json
B1_DESIGN_JSON := designs/$(TOP)_b1.json
A1_THREADS ?= 4
A1_PATCH := eco/a1/irq_drop.patch
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
A1_RTL_FILES = $(call design_files,$(A1_DESIGN_JSON))
B1_RTL_FILES = $(call design_files,$(B1_DESIGN_JSON))

.PHONY: a1-src b1-src a1-synth b1-synth a1-function b1-function

# Input hashes of a stage in BUILD, as b0_inputs_rule keeps them for B0
define a1_inputs_rule
$(1)/$(2).inputs: $(3) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(3) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Sources: a fresh copy of A0's, with lazy matching for B1, then the drop interrupt
A1_SRC_INPUTS = $(DESIGN_JSON) $(A1_DESIGN_JSON) $(A0_SOURCES) $(A1_PATCH) eco/b0/sources.py
B1_SRC_INPUTS = $(DESIGN_JSON) $(B1_DESIGN_JSON) $(A0_SOURCES) eco/b0/lazy.patch $(A1_PATCH) eco/b0/sources.py
$(eval $(call a1_inputs_rule,$(A1_BUILD),src,$(A1_SRC_INPUTS)))
$(eval $(call a1_inputs_rule,$(B1_BUILD),src,$(B1_SRC_INPUTS)))

a1-src: $(A1_SRC)/applied
$(A1_SRC)/applied: $(A1_BUILD)/src.inputs
	python3 eco/b0/sources.py $(DESIGN_JSON) $(A1_DESIGN_JSON) $(A1_SRC)
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(A1_SRC) < $(A1_PATCH)
	touch $@
$(A1_SRC)/%: $(A1_SRC)/applied ;

b1-src: $(B1_SRC)/applied
$(B1_SRC)/applied: $(B1_BUILD)/src.inputs
	python3 eco/b0/sources.py $(DESIGN_JSON) $(B1_DESIGN_JSON) $(B1_SRC)
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(B1_SRC) < eco/b0/lazy.patch
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(B1_SRC) < $(A1_PATCH)
	touch $@
$(B1_SRC)/%: $(B1_SRC)/applied ;

# Synthesis of the patched RTL with A0's script and constraints, as b0-synth runs it
A1_SYNTH_INPUTS = $(A1_DESIGN_JSON) $(A1_RTL_FILES) $(filter-out $(DESIGN_JSON) $(RTL_FILES),$(SYNTH_INPUTS))
B1_SYNTH_INPUTS = $(B1_DESIGN_JSON) $(B1_RTL_FILES) $(filter-out $(DESIGN_JSON) $(RTL_FILES),$(SYNTH_INPUTS))
$(eval $(call a1_inputs_rule,$(A1_BUILD),synth,$(A1_SYNTH_INPUTS)))
$(eval $(call a1_inputs_rule,$(B1_BUILD),synth,$(B1_SYNTH_INPUTS)))

a1-synth: $(A1_BUILD)/synth.v
$(A1_BUILD)/synth.v: private THREADS := $(A1_THREADS)
$(A1_BUILD)/synth.v: private RTL_FILES = $(A1_RTL_FILES)
$(A1_BUILD)/synth.v: $(A1_BUILD)/synth.inputs
	rm -rf $(A1_BUILD)/synth && mkdir -p $(A1_BUILD)/synth
	$(call synth_run,$(A1_BUILD)/synth,$(A1_BUILD)/synth.v)

b1-synth: $(B1_BUILD)/synth.v
$(B1_BUILD)/synth.v: private THREADS := $(A1_THREADS)
$(B1_BUILD)/synth.v: private RTL_FILES = $(B1_RTL_FILES)
$(B1_BUILD)/synth.v: $(B1_BUILD)/synth.inputs
	rm -rf $(B1_BUILD)/synth && mkdir -p $(B1_BUILD)/synth
	$(call synth_run,$(B1_BUILD)/synth,$(B1_BUILD)/synth.v)

# Function sign-off of each stepping on its patched sources, in a folder of its own
a1-function: $(A1_SRC)/applied
	signoff run signoff/$(TOP)_a1.toml -j $(A1_THREADS) --only lock,design,bench,coverage,mutants --out build/signoff_function_a1

b1-function: $(B1_SRC)/applied
	signoff run signoff/$(TOP)_b1.toml -j $(A1_THREADS) --only lock,design,bench,coverage,mutants --out build/signoff_function_b1
