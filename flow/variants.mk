# Azurite-AME layout variants

# The variant lays out the netlist of release 1.1's patched source in its own build folder, $(BUILD)/compact, with
# the settings of flow/compact.mk.

COMPACT_CONFIG = signoff/$(DESIGN_NAME)_compact.toml
COMPACT_SIGNOFF_OUT = $(BUILD)/signoff/$(DESIGN_NAME)_compact
COMPACT_MBIST_OUT = $(BUILD)/signoff_compact_mbist

.PHONY: floorplan-compare-picture release-table test-release-table signoff-compact signoff-compact-mbist checks-compact signoff-parasitics compare-layouts test-compare-layouts \
        release-2.0

# Make one target of the variant: make compact-place, compact-final, compact-checks-final and so on
compact-%:
	$(MAKE) --no-print-directory VARIANT=compact $*

# Draw the floorplans of releases 1.0 and 2.0 side by side at one scale
COMPACT_FINAL_DEF = $(BUILD)/compact/final/$(DESIGN_NAME).def
FLOORPLAN_COMPARE_PICTURE = $(BUILD)/compact/final/floorplan_compare.png
floorplan-compare-picture: $(FINAL_GDS)
	$(MAKE) --no-print-directory compact-final
	python3 flow/floorplan_compare_picture.py $(FINAL_DEF) $(COMPACT_FINAL_DEF) $(FLOORPLAN_COMPARE_PICTURE) \
	  --lef $(SC_LEF) $(ADDITIONAL_LEFS) --titles "release 1.0" "release 2.0" > $(basename $(FLOORPLAN_COMPARE_PICTURE)).log 2>&1 \
	  || (tail -5 $(basename $(FLOORPLAN_COMPARE_PICTURE)).log; exit 1)
	@grep -h "^floorplan_compare:" $(basename $(FLOORPLAN_COMPARE_PICTURE)).log

# Compare release 2.0 with release 1.1 in a table
# Release 1.1 is not signed off again by release-2.0, so its figures come from the build folder of a run that signed
# it off, which RELEASE_TABLE_BEFORE names.
RELEASE_TABLE_BEFORE ?= $(BUILD)
RELEASE_TABLE = $(BUILD)/compact/release_table.rst
release-table:
	python3 flow/release_table.py --before-name "Release 1.1" --before-build $(RELEASE_TABLE_BEFORE) \
	  --before-stage-root . functional_eco --before-signoff signoff/$(DESIGN_NAME)_eco/report.json \
	  --before-mbist signoff_eco_mbist/report.json --before-chains checks_functional_eco/scan/chains.json \
	  --after-name "Release 2.0" --after-build $(BUILD) --after-stage-root compact \
	  --after-signoff signoff/$(DESIGN_NAME)_compact/report.json --after-mbist signoff_compact_mbist/report.json \
	  --after-chains compact/checks/scan/chains.json --output $(RELEASE_TABLE)

# Show the table failing on missing, cut and mismatched inputs
test-release-table:
	python3 tests/release_table/run_tests.py

# Sign off the compact configuration, with power and drop in BIST as for releases 1.0 and 1.1
signoff-compact: functional-eco-source
	signoff run $(COMPACT_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-compact-mbist: functional-eco-source
	signoff run $(COMPACT_CONFIG) -j $(SIGNOFF_JOBS) -D power_mode=mbist -D power_workload="$(FUNCTIONAL_ECO_MBIST_WORKLOAD)" \
	  --only power,ir --out $(COMPACT_MBIST_OUT)

# Run the project's checks on the compact layout: floorplan, chains, scan shift, reset, SLVT, SRAM ports, BIST
checks-compact:
	$(MAKE) --no-print-directory -k VARIANT=compact checks-final check-floorplan-final handoff-results

# Extract release 1.0's parasitics as its sign-off does, which the functional ECO of release 1.1 reads
signoff-parasitics:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only parasitics

# Compare the layouts of releases 1.0 and 1.1 with those of their release run, run 19, by SHA-256
LAYOUT_DIGESTS = runs/r19_layouts.sha256
compare-layouts: $(FINAL_GDS) $(FUNCTIONAL_ECO_FINAL_GDS)
	python3 scripts/compare_layouts.py --digests $(LAYOUT_DIGESTS) --build $(BUILD)

# Show the comparison failing on a changed DEF and on a missing GDS
test-compare-layouts:
	python3 scripts/compare_layouts.py --test

# Release run of release 2.0
# It rebuilds releases 1.0 and 1.1 and compares their layouts with run 19's, which keeps run 19's sign-off of them,
# and signs off only the compact configuration. Each part runs whatever the earlier ones gave, so one run shows
# every miss. make views RELEASE=2.0 follows as a step of its own.
RELEASE_2_PARTS = final signoff-parasitics functional-eco-final compare-layouts compact-final signoff-compact \
                  signoff-compact-mbist checks-compact
RELEASE_2_SUMMARY = $(BUILD)/release_2.0_summary.txt
RELEASE_2_REPORTS = $(COMPACT_SIGNOFF_OUT)/report.json $(COMPACT_MBIST_OUT)/report.json
release-2.0:
	@rm -f $(RELEASE_2_SUMMARY) $(RELEASE_2_REPORTS)
	@for part in $(RELEASE_2_PARTS); do \
	  echo "release-2.0: $$part"; \
	  $(MAKE) --no-print-directory $$part; \
	  echo "$$part exit $$?" >> $(RELEASE_2_SUMMARY); \
	done
	@python3 flow/signoff_summary.py --parts $(RELEASE_2_SUMMARY) $(addprefix --report ,$(RELEASE_2_REPORTS))

# Azurite-AME hold recovery variant
# Release 2.1 lays out release 2.0's netlist in release 2.0's outline with the settings of flow/compact_hold.mk, in
# the build folder $(BUILD)/compact_hold.

COMPACT_HOLD_CONFIG = signoff/$(DESIGN_NAME)_compact_hold.toml
COMPACT_HOLD_SIGNOFF_OUT = $(BUILD)/signoff/$(DESIGN_NAME)_compact_hold
COMPACT_HOLD_MBIST_OUT = $(BUILD)/signoff_compact_hold_mbist

.PHONY: signoff-compact-hold signoff-compact-hold-mbist checks-compact-hold compare-layouts-2.1 release-2.1

# Make one target of the variant: make compact_hold-place, compact_hold-final and so on
compact_hold-%:
	$(MAKE) --no-print-directory VARIANT=compact_hold $*

signoff-compact-hold: functional-eco-source
	signoff run $(COMPACT_HOLD_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-compact-hold-mbist: functional-eco-source
	signoff run $(COMPACT_HOLD_CONFIG) -j $(SIGNOFF_JOBS) -D power_mode=mbist -D power_workload="$(FUNCTIONAL_ECO_MBIST_WORKLOAD)" \
	  --only power,ir --out $(COMPACT_HOLD_MBIST_OUT)

checks-compact-hold:
	$(MAKE) --no-print-directory -k VARIANT=compact_hold checks-final check-floorplan-final handoff-results

# Compare the layouts of releases 1.0, 1.1 and 2.0 with those of their release runs, runs 19 and 21
compare-layouts-2.1: $(FINAL_GDS) $(FUNCTIONAL_ECO_FINAL_GDS)
	$(MAKE) --no-print-directory compact-final
	python3 scripts/compare_layouts.py --digests $(LAYOUT_DIGESTS) runs/r21_layouts.sha256 --build $(BUILD)

# Release run of release 2.1
# It rebuilds releases 1.0, 1.1 and 2.0 and compares their six layout files with runs 19 and 21, which keeps those
# runs' sign-off of them, and signs off only the configuration of release 2.1. make views RELEASE=2.1 follows as a
# step of its own.
RELEASE_21_PARTS = final signoff-parasitics functional-eco-final compact-final compare-layouts-2.1 compact_hold-final \
                   signoff-compact-hold signoff-compact-hold-mbist checks-compact-hold compact_hold-capture-timing \
                   compact_hold-hold-cells compact_hold-sram-clock-report
RELEASE_21_SUMMARY = $(BUILD)/release_2.1_summary.txt
RELEASE_21_REPORTS = $(COMPACT_HOLD_SIGNOFF_OUT)/report.json $(COMPACT_HOLD_MBIST_OUT)/report.json
release-2.1:
	@rm -f $(RELEASE_21_SUMMARY) $(RELEASE_21_REPORTS)
	@for part in $(RELEASE_21_PARTS); do \
	  echo "release-2.1: $$part"; \
	  $(MAKE) --no-print-directory $$part; \
	  echo "$$part exit $$?" >> $(RELEASE_21_SUMMARY); \
	done
	@python3 flow/signoff_summary.py --parts $(RELEASE_21_SUMMARY) $(addprefix --report ,$(RELEASE_21_REPORTS))

# Compare release 2.1 with release 2.0 in a table
# Release 2.0 is not signed off again by release-2.1, so its figures come from the build folder of a run that signed
# it off (RELEASE_TABLE_20), which also holds its capture timing and hold cell count.
RELEASE_TABLE_20 ?= $(BUILD)
RELEASE_TABLE_21 = $(BUILD)/compact_hold/release_table.rst
.PHONY: release-table-2.1
release-table-2.1:
	python3 flow/release_table.py --before-name "Release 2.0" --before-build $(RELEASE_TABLE_20) --before-stage-root compact \
	  --before-signoff signoff/$(DESIGN_NAME)_compact/report.json --before-mbist signoff_compact_mbist/report.json \
	  --before-chains compact/checks/scan/chains.json --before-capture-log compact/capture/capture.log \
	  --before-hold-cells compact/final/hold_cells.json \
	  --after-name "Release 2.1" --after-build $(BUILD) --after-stage-root compact_hold \
	  --after-signoff signoff/$(DESIGN_NAME)_compact_hold/report.json --after-mbist signoff_compact_hold_mbist/report.json \
	  --after-chains compact_hold/checks/scan/chains.json --after-capture-log compact_hold/capture/capture.log \
	  --after-hold-cells compact_hold/final/hold_cells.json --output $(RELEASE_TABLE_21)
