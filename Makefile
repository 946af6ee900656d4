# Azurite-AME build

include flow/config.mk
include tools/tools.mk

BUILD_ROOT ?= build
BUILD ?= $(BUILD_ROOT)
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES = $(wildcard constraints/*.sdc constraints/*.tcl)
SIGNOFF_CONFIG = signoff/$(DESIGN_NAME).toml

include flow/stamps.mk

SYNTH_DIR = $(BUILD)/synth
FLOORPLAN_DIR = $(BUILD)/floorplan
PLACE_DIR = $(BUILD)/place
SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN_NAME).v
FLOORPLAN_DB = $(FLOORPLAN_DIR)/$(DESIGN_NAME).odb
PLACE_DB = $(PLACE_DIR)/$(DESIGN_NAME).odb
PLACE_DEF = $(PLACE_DIR)/$(DESIGN_NAME).def

export DESIGN_FILES SYNTH_DIR FLOORPLAN_DIR PLACE_DIR SYNTH_NETLIST FLOORPLAN_DB PLACE_DB
export DESIGN_TOP = $(DESIGN_NAME)
export SYNTH_SDC = constraints/func.sdc
export SYNTH_THREADS = $(NUM_CORES)
export SYNTH_HIERARCHY = 0

.DELETE_ON_ERROR:

.PHONY: synth synth-units floorplan place early check-floorplan check-floorplan-final test-floorplan-check equivalence ci-flow clean

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
place: $(PLACE_DB)

# Synthesize
$(call stage_stamp,synth,,$(DESIGN_FILES) $(SDC_FILES) tools/synth.tcl)
$(SYNTH_NETLIST): $(call stamp,synth)
	@mkdir -p $(SYNTH_DIR)
	@echo "synthesis: $(words $(DESIGN_FILES)) files"
	$(call run_synthesis,$(SYNTH_DIR))
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log || true

# Report cells and area per unit from a synthesis that keeps the units apart
synth-units: $(DESIGN_FILES) $(SDC_FILES) tools/synth.tcl flow/unit_report.tcl
	@mkdir -p $(SYNTH_DIR)/units
	$(call run_synthesis,$(SYNTH_DIR)/units,SYNTH_DIR=$(SYNTH_DIR)/units SYNTH_HIERARCHY=1)
	$(call run_layout,$(SYNTH_DIR)/units/unit_report.log,flow/unit_report.tcl,UNIT_NETLIST=$(SYNTH_DIR)/units/$(DESIGN_NAME).v UNIT_REPORT=$(SYNTH_DIR)/units.rpt)
	@cat $(SYNTH_DIR)/units.rpt

# Floorplan, macros, pins, taps, grid and scan flops
FLOORPLAN_SCRIPTS = $(addprefix flow/,floorplan.tcl libraries.tcl macros.tcl pins.tcl taps.tcl pdn.tcl scan_swap.tcl)
PLACE_SCRIPTS = $(addprefix flow/,place.tcl libraries.tcl scan_stitch.tcl)

$(call stage_stamp,floorplan,synth,$(SYNTH_NETLIST) $(SDC_FILES) $(FLOORPLAN_SCRIPTS))
$(FLOORPLAN_DB): $(call stamp,floorplan)
	@mkdir -p $(FLOORPLAN_DIR)
	@echo "floorplan: $(SYNTH_NETLIST)"
	$(call run_layout,$(FLOORPLAN_DIR)/floorplan.log,flow/floorplan.tcl)
	@grep -h "^floorplan:" $(FLOORPLAN_DIR)/floorplan.log

# Place
$(call stage_stamp,place,floorplan,$(FLOORPLAN_DB) $(SDC_FILES) $(PLACE_SCRIPTS))
$(PLACE_DB): $(call stamp,place)
	@mkdir -p $(PLACE_DIR)
	@echo "placement: $(FLOORPLAN_DB)"
	$(call run_layout,$(PLACE_DIR)/place.log,flow/place.tcl)
	@grep -h "^place:" $(PLACE_DIR)/place.log

# Check constraints and taps on the placed design
# It writes a folder of its own, so that it leaves the whole sign-off's folder as it is.
early: $(PLACE_DB)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DEF) --out $(BUILD)/signoff_early

# Hold the placed design to the floorplan targets
FLOORPLAN_SETTINGS = flow/config.mk
# A starting utilization that the layout must fail
FLOORPLAN_WRONG_UTILIZATION = 52
check-floorplan: $(PLACE_DB)
	python3 scripts/check_floorplan.py --def $(PLACE_DEF) --config $(FLOORPLAN_SETTINGS) --cell-area $(FLOORPLAN_DIR)/cell_area.rpt \
	  --lef $(SC_LEF) $(ADDITIONAL_LEFS)

# Hold the final layout to the same targets
check-floorplan-final: $(FINAL_GDS)
	python3 scripts/check_floorplan.py --def $(FINAL_DEF) --config $(FLOORPLAN_SETTINGS) --cell-area $(FLOORPLAN_DIR)/cell_area.rpt \
	  --lef $(SC_LEF) $(ADDITIONAL_LEFS)

# Report cell density and wire density by floorplan region, with a map of the wire density
# The colour scale tops out at the same density for every layout, so that their maps compare.
REGION_SCALE = 95
region_report = python3 flow/placement_report.py $(1) --lef $(SC_LEF) $(ADDITIONAL_LEFS) --picture $(2) --scale $(REGION_SCALE) \
  --title "$(DESIGN_NAME) $(3)" > $(basename $(2)).log 2>&1 || (tail -5 $(basename $(2)).log; exit 1); \
  grep -h "^placement_report:" $(basename $(2)).log

.PHONY: region-report region-report-final test-region-report
region-report: $(PLACE_DB)
	$(call region_report,$(PLACE_DEF),$(PLACE_DIR)/regions.png,placed)

region-report-final: $(FINAL_GDS)
	$(call region_report,$(FINAL_DEF),$(FINAL_DIR)/regions.png,final)

# Show the region report failing on cut, empty and missing DEFs
test-region-report: $(PLACE_DB)
	bash tests/floorplan/placement_report_tests.sh $(PLACE_DEF) $(SC_LEF) $(ADDITIONAL_LEFS)

# Show the floorplan check failing on a moved macro and on a wrong starting utilization
test-floorplan-check: $(PLACE_DB)
	python3 tests/floorplan/run_tests.py --def $(PLACE_DEF) --config $(FLOORPLAN_SETTINGS) --cell-area $(FLOORPLAN_DIR)/cell_area.rpt \
	  --lef $(SC_LEF) $(ADDITIONAL_LEFS) --wrong-utilization $(FLOORPLAN_WRONG_UTILIZATION)

# Prove the placed netlist against the RTL
equivalence: $(PLACE_DB)
	$(call run_equivalence,$(PLACE_DIR)/$(DESIGN_NAME).v)

# Run the flow through placement as CI does
ci-flow: synth floorplan place check-floorplan test-floorplan-check early equivalence

clean:
	rm -rf $(SYNTH_DIR) $(FLOORPLAN_DIR) $(PLACE_DIR) $(EQUIVALENCE_DIR) $(CTS_DIR) $(ROUTE_DIR) $(ECO_DIR) $(FINAL_DIR) $(BUILD)/views \
	  $(STAMPS)

include flow/later.mk
include flow/hold_cells.mk
include checks.mk
include flow/handoff.mk
include flow/results.mk

# Run the sign-off function checks
SIGNOFF_FUNCTION_OUT = $(BUILD)/signoff_function
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_FUNCTION_OUT)

# Check the reference model against its own width claims
model-check:
	python3 tests/model/check_model.py --quick

# Compare the final layout with a committed digest list, such as a release run's
LAYOUT_DIGESTS ?=
.PHONY: compare-layouts test-compare-layouts test-release-table
compare-layouts:
	python3 scripts/compare_layouts.py --digests $(LAYOUT_DIGESTS) --build $(BUILD)

# Show the comparison failing on a changed DEF and on a missing GDS
test-compare-layouts:
	python3 scripts/compare_layouts.py --test

# Show the release table failing on missing, cut and mismatched inputs
test-release-table:
	python3 tests/release_table/run_tests.py

# Run the solver's unit tests, which check its saturation flag against the unit cases, where scaling also saturates
UNIT_BACK_TARGETS ?= solver solver-bad solver-mutant-row4 solver-mutant-scale
.PHONY: unit-solver
unit-solver:
	$(MAKE) -C tests/unit/back $(UNIT_BACK_TARGETS) BUILD_DIR=$(abspath $(BUILD))/unit/back

# Run every CI check and count the outcomes
TEST_TARGETS = model-check signoff-function synth floorplan place check-floorplan test-floorplan-check \
               early equivalence checks test-checks unit-solver test-compare-layouts test-release-table test-hold-cells
test:
	scripts/run_checks.sh $(TEST_TARGETS)

.PHONY: signoff-function model-check test
