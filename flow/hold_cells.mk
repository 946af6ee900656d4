# Azurite-AME hold cell count

# Count the hold cells of the final layout by class, scene and stage
# The targets read the stage databases as they are and never build them, because a rebuild would change the layout
# that is counted. A missing input fails the target.
HOLD_CELLS_OUT ?= $(FINAL_DIR)
HOLD_CELLS_SPEF = $(FINAL_DIR)/$(DESIGN_NAME).spef
HOLD_CELLS_LIST = $(HOLD_CELLS_OUT)/hold_cells.txt
HOLD_CELLS_STAGES = cts route eco
HOLD_CELLS_INPUTS = $(FINAL_DEF) $(FINAL_DB) $(HOLD_CELLS_SPEF) $(CTS_DB) $(ROUTE_DB) $(ECO_DB)

.PHONY: hold-cells hold-cells-picture test-hold-cells

hold-cells:
	@for file in $(HOLD_CELLS_INPUTS); do \
	  test -f $$file || { echo "hold_cells: error: $$file is missing, and this target does not build it"; exit 1; }; \
	done
	@mkdir -p $(HOLD_CELLS_OUT)
	$(call run_layout,$(HOLD_CELLS_OUT)/hold_cells_cts.log,flow/hold_cells.tcl,HOLD_STAGE_DB=$(CTS_DB) HOLD_STAGE_LIST=$(HOLD_CELLS_OUT)/hold_cells_cts.txt)
	$(call run_layout,$(HOLD_CELLS_OUT)/hold_cells_route.log,flow/hold_cells.tcl,HOLD_STAGE_DB=$(ROUTE_DB) HOLD_STAGE_LIST=$(HOLD_CELLS_OUT)/hold_cells_route.txt)
	$(call run_layout,$(HOLD_CELLS_OUT)/hold_cells_eco.log,flow/hold_cells.tcl,HOLD_STAGE_DB=$(ECO_DB) HOLD_STAGE_LIST=$(HOLD_CELLS_OUT)/hold_cells_eco.txt)
	@grep -h "^hold_cells" $(foreach stage,$(HOLD_CELLS_STAGES),$(HOLD_CELLS_OUT)/hold_cells_$(stage).log)
	$(call run_layout,$(HOLD_CELLS_OUT)/hold_cells.log,flow/hold_cells.tcl,HOLD_CELLS_DB=$(FINAL_DB) HOLD_CELLS_SPEF=$(HOLD_CELLS_SPEF) HOLD_CELLS_LIST=$(HOLD_CELLS_LIST))
	@grep -h "^hold_cells" $(HOLD_CELLS_OUT)/hold_cells.log
	python3 flow/hold_cells.py --def $(FINAL_DEF) --cells $(HOLD_CELLS_LIST) \
	  --stage-lists $(foreach stage,$(HOLD_CELLS_STAGES),$(HOLD_CELLS_OUT)/hold_cells_$(stage).txt) --out $(HOLD_CELLS_OUT)

# Draw the hold cells of two build folders side by side
# Each folder must hold its final DEF and the hold cell table that make hold-cells wrote beside it.
HOLD_PICTURE_BEFORE ?= $(BUILD)
HOLD_PICTURE_AFTER ?= $(BUILD)
HOLD_PICTURE_TITLES ?= "$(notdir $(HOLD_PICTURE_BEFORE))" "$(notdir $(HOLD_PICTURE_AFTER))"
HOLD_PICTURE ?= $(HOLD_CELLS_OUT)/hold_cells.png
hold_picture_inputs = $(foreach build,$(HOLD_PICTURE_BEFORE) $(HOLD_PICTURE_AFTER),$(build)/final/$(DESIGN_NAME).def \
  $(build)/final/hold_cells.csv)

hold-cells-picture:
	@mkdir -p $(dir $(HOLD_PICTURE))
	python3 flow/hold_cells_picture.py $(hold_picture_inputs) $(HOLD_PICTURE) --lef $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --titles $(HOLD_PICTURE_TITLES)

# Show the summary failing on bad inputs and passing on a small good one
test-hold-cells:
	python3 tests/hold_cells/run_tests.py

# Report each SRAM's clock arrival and the worst hold and setup slack of its ports on the final layout
SRAM_CLOCK_REPORT = $(FINAL_DIR)/sram_clock.rpt
.PHONY: sram-clock-report
sram-clock-report:
	@for file in $(FINAL_DB) $(HOLD_CELLS_SPEF); do \
	  test -f $$file || { echo "sram_clock: error: $$file is missing, and this target does not build it"; exit 1; }; \
	done
	$(call run_layout,$(FINAL_DIR)/sram_clock.log,flow/sram_clock_report.tcl,SRAM_CLOCK_DB=$(FINAL_DB) SRAM_CLOCK_SPEF=$(HOLD_CELLS_SPEF) SRAM_CLOCK_REPORT=$(SRAM_CLOCK_REPORT))
	@grep -h "^sram_clock" $(FINAL_DIR)/sram_clock.log
