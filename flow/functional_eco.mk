# Azurite-AME functional ECO of release 1.1
#
# The hold-repair stage of release 1.0 is called eco (flow/eco.tcl, build/eco). This file holds the functional
# ECO on the final database of release 1.0, whose targets all start with functional-eco.
#
# The Makefile no longer includes it, because the patches are part of the sources since release 2.2. It runs at
# commit 0135daf (release 2.1), after make final.

# The folders of the patched source and its netlist are named in the Makefile, which the layout variants share.
FUNCTIONAL_ECO_PATCHES = $(sort $(wildcard eco/*.patch))
FUNCTIONAL_ECO_CONFIG = signoff/$(DESIGN_NAME)_eco.toml
FUNCTIONAL_ECO_COPIED = $(ROOT_DESIGN_FILES) $(shell find tb model tests/unit/back -type f -not -name '*.pyc' | sort) \
                        tests/cases/README.rst design.json tools/tools.mk

.PHONY: functional-eco-source functional-eco-synth

functional-eco-source: $(FUNCTIONAL_ECO_DESIGN)
functional-eco-synth: $(FUNCTIONAL_ECO_NETLIST)

# Copy the design, bench and model, apply the patches and regenerate the cases
$(call stage_stamp,functional_eco_source,,$(FUNCTIONAL_ECO_COPIED) $(FUNCTIONAL_ECO_PATCHES) eco/prepare_source.py)
$(FUNCTIONAL_ECO_DESIGN): $(call stamp,functional_eco_source)
	rm -rf $(FUNCTIONAL_ECO_SOURCE) && mkdir -p $(FUNCTIONAL_ECO_SOURCE)
	cp -r rtl tb model design.json $(FUNCTIONAL_ECO_SOURCE)/
	mkdir -p $(FUNCTIONAL_ECO_SOURCE)/tests/cases $(FUNCTIONAL_ECO_SOURCE)/tests/unit $(FUNCTIONAL_ECO_SOURCE)/tools
	cp tests/cases/README.rst $(FUNCTIONAL_ECO_SOURCE)/tests/cases/
	cp -r tests/unit/back $(FUNCTIONAL_ECO_SOURCE)/tests/unit/
	cp tools/tools.mk $(FUNCTIONAL_ECO_SOURCE)/tools/
	@for patch in $(FUNCTIONAL_ECO_PATCHES); do \
	  echo "functional-eco: applying $$patch"; \
	  patch -s -p1 -d $(FUNCTIONAL_ECO_SOURCE) < $$patch || exit 1; \
	done
	python3 $(FUNCTIONAL_ECO_SOURCE)/model/make_cases.py > $(FUNCTIONAL_ECO_SOURCE)/make_cases.log 2>&1 \
	  || (tail -20 $(FUNCTIONAL_ECO_SOURCE)/make_cases.log; exit 1)
	@tail -1 $(FUNCTIONAL_ECO_SOURCE)/make_cases.log
	python3 eco/prepare_source.py --source $(FUNCTIONAL_ECO_SOURCE)

# Synthesize the patched copy with the settings of release 1.0
$(call stage_stamp,functional_eco_synth,functional_eco_source,$(FUNCTIONAL_ECO_DESIGN) $(SDC_FILES) tools/synth.tcl,$(FUNCTIONAL_ECO_FILES))
$(FUNCTIONAL_ECO_NETLIST): $(call stamp,functional_eco_synth)
	@mkdir -p $(FUNCTIONAL_ECO_SYNTH_DIR)
	@echo "functional-eco synthesis: $(FUNCTIONAL_ECO_SOURCE)"
	$(call run_synthesis,$(FUNCTIONAL_ECO_SYNTH_DIR),SYNTH_DIR=$(FUNCTIONAL_ECO_SYNTH_DIR) DESIGN_FILES="$(FUNCTIONAL_ECO_FILES)")

# Patch the final database of release 1.0
FUNCTIONAL_ECO_LAYOUT_DIR = $(FUNCTIONAL_ECO_DIR)/layout
FUNCTIONAL_ECO_CONES = $(FUNCTIONAL_ECO_LAYOUT_DIR)/cones.tcl
FUNCTIONAL_ECO_DB = $(FUNCTIONAL_ECO_LAYOUT_DIR)/$(DESIGN_NAME).odb
FUNCTIONAL_ECO_CHANGED = u_sequencer.result_word[127]$$_DFFE_PP_
FUNCTIONAL_ECO_PREFIX = feco_
# Sign-off's parasitics of release 1.0, which the repairs of the new paths read
FUNCTIONAL_ECO_SPEF_SLOW = $(BUILD_ROOT)/signoff/$(DESIGN_NAME)/parasitics/SS.spef
FUNCTIONAL_ECO_SPEF_FAST = $(BUILD_ROOT)/signoff/$(DESIGN_NAME)/parasitics/FF.spef
FUNCTIONAL_ECO_FINAL_DIR = $(FUNCTIONAL_ECO_DIR)/final
FUNCTIONAL_ECO_FINAL_DB = $(FUNCTIONAL_ECO_FINAL_DIR)/$(DESIGN_NAME).odb
FUNCTIONAL_ECO_FINAL_DEF = $(FUNCTIONAL_ECO_FINAL_DIR)/$(DESIGN_NAME).def
FUNCTIONAL_ECO_FINAL_GDS = $(FUNCTIONAL_ECO_FINAL_DIR)/$(DESIGN_NAME).gds
FUNCTIONAL_ECO_SIGNOFF_OUT = $(BUILD_ROOT)/signoff/$(DESIGN_NAME)_eco
FUNCTIONAL_ECO_FINAL_NETLIST = $(FUNCTIONAL_ECO_FINAL_DIR)/$(DESIGN_NAME).v
FUNCTIONAL_ECO_FINAL_SPEF = $(FUNCTIONAL_ECO_FINAL_DIR)/$(DESIGN_NAME).spef
FUNCTIONAL_ECO_ENV = FUNCTIONAL_ECO_LAYOUT_DIR=$(FUNCTIONAL_ECO_LAYOUT_DIR) FUNCTIONAL_ECO_START_DB=$(FINAL_DB) \
  FUNCTIONAL_ECO_CONES=$(FUNCTIONAL_ECO_CONES) FUNCTIONAL_ECO_DB=$(FUNCTIONAL_ECO_DB) \
  FUNCTIONAL_ECO_PREFIX=$(FUNCTIONAL_ECO_PREFIX) FUNCTIONAL_ECO_SPEF_SLOW=$(FUNCTIONAL_ECO_SPEF_SLOW) \
  FUNCTIONAL_ECO_SPEF_FAST=$(FUNCTIONAL_ECO_SPEF_FAST)
FUNCTIONAL_ECO_FINAL_ENV = ECO_DB=$(FUNCTIONAL_ECO_DB) FINAL_DIR=$(FUNCTIONAL_ECO_FINAL_DIR) FINAL_DB=$(FUNCTIONAL_ECO_FINAL_DB) \
  FINAL_DEF=$(FUNCTIONAL_ECO_FINAL_DEF) FINAL_GDS=$(FUNCTIONAL_ECO_FINAL_GDS) FINAL_NETLIST=$(FUNCTIONAL_ECO_FINAL_NETLIST)

.PHONY: functional-eco functional-eco-final

functional-eco: $(FUNCTIONAL_ECO_DB)
functional-eco-final: $(FUNCTIONAL_ECO_FINAL_GDS)

$(FUNCTIONAL_ECO_SPEF_SLOW) $(FUNCTIONAL_ECO_SPEF_FAST):
	@echo "functional-eco: $@ is missing; the ECO reads the parasitics of the sign-off run of release 1.0 (make signoff-main)"
	@exit 1

# Copy the cones of the changed and added registers into the final database of release 1.0
$(call stage_stamp,functional_eco,functional_eco_synth,$(FUNCTIONAL_ECO_NETLIST) $(FINAL_GDS) $(SDC_FILES) \
  flow/functional_eco_cones.py flow/functional_eco.tcl flow/scenes.tcl $(FUNCTIONAL_ECO_SPEF_SLOW) $(FUNCTIONAL_ECO_SPEF_FAST),$(FINAL_DB) $(FINAL_NETLIST))
$(FUNCTIONAL_ECO_DB): $(call stamp,functional_eco)
	@mkdir -p $(FUNCTIONAL_ECO_LAYOUT_DIR)
	@echo "functional-eco: $(FINAL_DB) with the cones of $(FUNCTIONAL_ECO_NETLIST)"
	python3 flow/functional_eco_cones.py --netlist $(FUNCTIONAL_ECO_NETLIST) --start $(FINAL_NETLIST) \
	  --lef $(SC_LEF) $(ADDITIONAL_LEFS) --changed '$(FUNCTIONAL_ECO_CHANGED)' --output $(FUNCTIONAL_ECO_CONES) \
	  > $(FUNCTIONAL_ECO_LAYOUT_DIR)/cones.log 2>&1 || (tail -5 $(FUNCTIONAL_ECO_LAYOUT_DIR)/cones.log; exit 1)
	@grep -v "boundary" $(FUNCTIONAL_ECO_LAYOUT_DIR)/cones.log | head -3
	$(call run_layout,$(FUNCTIONAL_ECO_LAYOUT_DIR)/functional_eco.log,flow/functional_eco.tcl,$(FUNCTIONAL_ECO_ENV))
	@grep -h "^functional_eco:" $(FUNCTIONAL_ECO_LAYOUT_DIR)/functional_eco.log | grep -v "removed FILLER" | tail -20

# Fill, write the final views and stream the GDS as release 1.0 does
$(call stage_stamp,functional_eco_final,functional_eco,$(FUNCTIONAL_ECO_DB) $(SDC_FILES) flow/finish.tcl flow/scenes.tcl flow/stream.py)
$(FUNCTIONAL_ECO_FINAL_GDS): $(call stamp,functional_eco_final)
	@mkdir -p $(FUNCTIONAL_ECO_FINAL_DIR)
	@echo "functional-eco final: $(FUNCTIONAL_ECO_DB)"
	$(call run_layout,$(FUNCTIONAL_ECO_FINAL_DIR)/final.log,flow/finish.tcl,$(FUNCTIONAL_ECO_FINAL_ENV))
	@grep -h "^final" $(FUNCTIONAL_ECO_FINAL_DIR)/final.log
	$(FUNCTIONAL_ECO_FINAL_ENV) python3 flow/stream.py > $(FUNCTIONAL_ECO_FINAL_DIR)/stream.log 2>&1 || (tail -20 $(FUNCTIONAL_ECO_FINAL_DIR)/stream.log; exit 1)
	@grep -h "^stream" $(FUNCTIONAL_ECO_FINAL_DIR)/stream.log

# Sign off the ECO's configuration, with power and drop in BIST as for release 1.0
FUNCTIONAL_ECO_MBIST_OUT = $(BUILD)/signoff_eco_mbist
FUNCTIONAL_ECO_CHECKS_DIR = $(BUILD)/checks_functional_eco

.PHONY: signoff-eco signoff-eco-mbist checks-functional-eco signoff-eco-function

signoff-eco: $(FUNCTIONAL_ECO_DESIGN)
	signoff run $(FUNCTIONAL_ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

FUNCTIONAL_ECO_MBIST_WORKLOAD = $(MBIST_WORKLOAD) +case_folder=$(FUNCTIONAL_ECO_SOURCE)/tests/cases
signoff-eco-mbist: $(FUNCTIONAL_ECO_DESIGN)
	signoff run $(FUNCTIONAL_ECO_CONFIG) -j $(SIGNOFF_JOBS) -D power_mode=mbist -D power_workload="$(FUNCTIONAL_ECO_MBIST_WORKLOAD)" \
	  --only power,ir --out $(FUNCTIONAL_ECO_MBIST_OUT)

# Run the project checks on the ECO's final layout, netlists and RTL
# The chains are traced afresh in a folder of their own, because the ECO adds a flop to one of them.
checks-functional-eco: $(FUNCTIONAL_ECO_NETLIST)
	$(MAKE) -k checks CHECKS_DIR=$(FUNCTIONAL_ECO_CHECKS_DIR) CHECK_STAGE_DIR=$(FUNCTIONAL_ECO_FINAL_DIR) \
	  CHECK_DB=$(FUNCTIONAL_ECO_FINAL_DB) CHECK_SPEF=$(FUNCTIONAL_ECO_FINAL_SPEF) CHECK_CLOCKS=propagated \
	  CHECK_DESIGN_FILES="$(FUNCTIONAL_ECO_FILES)" CHECK_SYNTH_NETLIST=$(FUNCTIONAL_ECO_NETLIST)

# Run the function checks of the ECO's configuration, as CI does
SIGNOFF_ECO_FUNCTION_OUT = $(BUILD)/signoff_eco_function
signoff-eco-function: $(FUNCTIONAL_ECO_DESIGN)
	signoff run $(FUNCTIONAL_ECO_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_ECO_FUNCTION_OUT)

# Run the solver's unit tests on the patched copy
# They check the solver's saturation output against the unit cases, where scaling also saturates.
FUNCTIONAL_ECO_UNIT_TARGETS ?= solver solver-bad solver-mutant-row4 solver-mutant-scale
.PHONY: functional-eco-unit
functional-eco-unit: $(FUNCTIONAL_ECO_DESIGN)
	$(MAKE) -C $(FUNCTIONAL_ECO_SOURCE)/tests/unit/back $(FUNCTIONAL_ECO_UNIT_TARGETS) \
	  BUILD_DIR=$(abspath $(FUNCTIONAL_ECO_DIR))/unit

# Draw the ECO's new cells on the die
FUNCTIONAL_ECO_PICTURE = $(FUNCTIONAL_ECO_FINAL_DIR)/$(DESIGN_NAME)_eco_cells.png
.PHONY: functional-eco-picture
functional-eco-picture: $(FUNCTIONAL_ECO_PICTURE)

$(FUNCTIONAL_ECO_PICTURE): $(FUNCTIONAL_ECO_FINAL_GDS) flow/functional_eco_picture.py
	python3 flow/functional_eco_picture.py $(FUNCTIONAL_ECO_FINAL_DEF) $(FUNCTIONAL_ECO_LAYOUT_DIR)/added.txt $@ \
	  --lef $(SC_LEF) $(ADDITIONAL_LEFS) > $(FUNCTIONAL_ECO_FINAL_DIR)/picture.log 2>&1 || (tail -5 $(FUNCTIONAL_ECO_FINAL_DIR)/picture.log; exit 1)
	@grep -h "^eco_picture" $(FUNCTIONAL_ECO_FINAL_DIR)/picture.log
