# Azurite-AME clock tree, routing and final stages

CTS_DIR = $(BUILD)/cts
ROUTE_DIR = $(BUILD)/route
ECO_DIR = $(BUILD)/eco
FINAL_DIR = $(BUILD)/final
CTS_DB = $(CTS_DIR)/$(DESIGN_NAME).odb
GLOBAL_ROUTE_DB = $(ROUTE_DIR)/$(DESIGN_NAME)_global.odb
ROUTE_DB = $(ROUTE_DIR)/$(DESIGN_NAME).odb
ROUTE_SPEF = $(ROUTE_DIR)/$(DESIGN_NAME).spef
ECO_DB = $(ECO_DIR)/$(DESIGN_NAME).odb
FINAL_DB = $(FINAL_DIR)/$(DESIGN_NAME).odb
FINAL_DEF = $(FINAL_DIR)/$(DESIGN_NAME).def
FINAL_GDS = $(FINAL_DIR)/$(DESIGN_NAME).gds
FINAL_NETLIST = $(FINAL_DIR)/$(DESIGN_NAME).v
FINAL_PICTURE = $(FINAL_DIR)/$(DESIGN_NAME).png

export CTS_DIR ROUTE_DIR ECO_DIR FINAL_DIR CTS_DB GLOBAL_ROUTE_DB ROUTE_DB ROUTE_SPEF ECO_DB FINAL_DB FINAL_DEF FINAL_GDS FINAL_NETLIST

# Clock tree settings
# Skew is bounded so that the tree builder spends none of it on timing. The SRAM clock buffers
# drive the macros' 25 fF clock pins alone, and the ring buffers delay the ring tree to the core tree.
export CTS_MAX_SKEW = 30
export CTS_ROOT_BUFFER = BUFx12f_ASAP7_75t_L
export CTS_SRAM_BUFFER = BUFx16f_ASAP7_75t_L
export CTS_SRAM_LEAF_RADIUS = 15
export CTS_RING_BUFFER = BUFx4_ASAP7_75t_L
export CTS_RING_MAX_BUFFERS = 12
export CTS_RING_LAG = 10
export CTS_SETUP_MARGIN = 0
export CTS_HOLD_MARGIN = 5
# Each SRAM's clock pin hangs on a higher level of its registers' tree, at least this many ps earlier at FF than
# their leaf on the placement's wire estimate, so that the 50 ps input hold of the macro model needs few delay
# cells. The estimate prices the macro's long branch slower than extraction does.
export CTS_SRAM_CLOCK_OFFSET = 45
export CTS_SRAM_BRANCH_DELAY = 20
# Each chain's core flops are stitched again leaf by leaf once the tree is built, so that most hops pay no derate
# on unshared branches.
export CTS_SCAN_ORDER = leaf
# Scan capture joins the scenes of every hold repair.
export HOLD_REPAIR_CAPTURE = 1

# Routing settings
export ROUTE_LAYER_ADJUSTMENT = 0.2
export ROUTE_SETUP_MARGIN = 0
export ROUTE_HOLD_MARGIN = 3
export ROUTE_LEAST_SLACK = -50
export ROUTE_END_ITERATION = 64
# The rows are filled before detailed routing, decap cells first, so that the router sees their metal.
# Each threshold needs fillers of its own.
export FILL_CELLS = $(foreach vt,L SL R,$(foreach size,10 6 4 2 1,DECAPx$(size)_ASAP7_75t_$(vt)) \
                      FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# ECO settings
# The last hold endpoints get delay cells on the routed database, to a margin that covers the gap between the
# router's extraction and sign-off's (up to 3 ps at FF on the SRAM address pins) and leaves about 10 ps at FF for
# the integrator's flat timing, which the sign-off command's closing notes find 4 to 6 ps worse on hold inside a
# block than the block alone. At 7 ps, sign-off read 7.3 ps at FF; a trial at 15 ps read 11.8 ps, for 1,738 delay
# cells, most of them on scan inputs.
export ECO_HOLD_MARGIN = 15
export ECO_HOLD_BUFFER = BUFx2_ASAP7_75t_L

# Final settings
export FINAL_FILL_CELLS = $(foreach vt,L SL R,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
export LAYER_MAP_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
export CELL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
                  $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
export GDS_EMPTY_CELLS = fakeram_.*

.PHONY: cts route eco final picture

cts: $(CTS_DB)
route: $(ROUTE_DB)
eco: $(ECO_DB)
final: $(FINAL_GDS)
picture: $(FINAL_PICTURE)

# Build the clock trees and repair timing
$(call stage_stamp,cts,place,$(PLACE_DB) $(SDC_FILES) flow/cts.tcl flow/scenes.tcl)
$(CTS_DB): $(call stamp,cts)
	@mkdir -p $(CTS_DIR)
	@echo "clock tree: $(PLACE_DB)"
	$(call run_layout,$(CTS_DIR)/cts.log,flow/cts.tcl)
	@grep -h "^cts" $(CTS_DIR)/cts.log

# Route globally, then in detail
$(call stage_stamp,route,cts,$(CTS_DB) $(SDC_FILES) flow/route.tcl flow/scenes.tcl)
$(ROUTE_DB): $(call stamp,route)
	@mkdir -p $(ROUTE_DIR)
	@echo "routing: $(CTS_DB)"
	$(call run_layout,$(ROUTE_DIR)/route.log,flow/route.tcl)
	@grep -h "^route" $(ROUTE_DIR)/route.log

# Repair the last hold endpoints on the routed database
$(call stage_stamp,eco,route,$(ROUTE_DB) $(SDC_FILES) flow/eco.tcl flow/scenes.tcl,$(ROUTE_SPEF))
$(ECO_DB): $(call stamp,eco)
	@mkdir -p $(ECO_DIR)
	@echo "eco: $(ROUTE_DB)"
	$(call run_layout,$(ECO_DIR)/eco.log,flow/eco.tcl)
	@grep -h "^eco" $(ECO_DIR)/eco.log

# Fill, write the final views and stream the GDS
$(call stage_stamp,final,eco,$(ECO_DB) $(SDC_FILES) flow/finish.tcl flow/scenes.tcl flow/stream.py)
$(FINAL_GDS): $(call stamp,final)
	@mkdir -p $(FINAL_DIR)
	@echo "final: $(ECO_DB)"
	$(call run_layout,$(FINAL_DIR)/final.log,flow/finish.tcl)
	@grep -h "^final" $(FINAL_DIR)/final.log
	python3 flow/stream.py > $(FINAL_DIR)/stream.log 2>&1 || (tail -20 $(FINAL_DIR)/stream.log; exit 1)
	@grep -h "^stream" $(FINAL_DIR)/stream.log

# Draw the routed layout
$(call stage_stamp,picture,final,$(FINAL_GDS) flow/picture.py)
$(FINAL_PICTURE): $(call stamp,picture)
	python3 flow/picture.py $(FINAL_GDS) $@ > $(FINAL_DIR)/picture.log 2>&1 || (tail -20 $(FINAL_DIR)/picture.log; exit 1)
	@grep -h "^picture" $(FINAL_DIR)/picture.log

# Draw the floorplan from the final DEF
FLOORPLAN_PICTURE = $(FINAL_DIR)/$(DESIGN_NAME)_floorplan.png
.PHONY: floorplan-picture test-floorplan-picture
floorplan-picture: $(FLOORPLAN_PICTURE)

$(call stage_stamp,floorplan_picture,final,$(FINAL_GDS) flow/floorplan_picture.py,$(FINAL_DEF))
$(FLOORPLAN_PICTURE): $(call stamp,floorplan_picture)
	python3 flow/floorplan_picture.py $(FINAL_DEF) $@ --lef $(SC_LEF) $(ADDITIONAL_LEFS) > $(FINAL_DIR)/floorplan_picture.log 2>&1 \
	  || (tail -20 $(FINAL_DIR)/floorplan_picture.log; exit 1)
	@grep -h "^floorplan" $(FINAL_DIR)/floorplan_picture.log

# Show the floorplan picture failing on a DEF without macros, without pins, cut short or missing
# The bad inputs are cut from the placed DEF, so that the test needs no routed layout.
FLOORPLAN_PICTURE_TESTS = $(BUILD)/floorplan_picture_tests
test-floorplan-picture: $(PLACE_DB)
	@mkdir -p $(FLOORPLAN_PICTURE_TESTS)
	sed -e '/^NETS /,$$d' -e '/ fakeram_256x[0-9]* /d' $(PLACE_DEF) > $(FLOORPLAN_PICTURE_TESTS)/no_macros.def
	sed -e '/^NETS /,$$d' -e '/^PINS /,/^END PINS/{/^PINS \|^END PINS/!d}' $(PLACE_DEF) > $(FLOORPLAN_PICTURE_TESTS)/no_pins.def
	sed -e '/^PINS /,$$d' $(PLACE_DEF) > $(FLOORPLAN_PICTURE_TESTS)/cut_short.def
	@for case in no_macros no_pins cut_short missing; do \
	  echo "floorplan picture: $$case"; \
	  if python3 flow/floorplan_picture.py $(FLOORPLAN_PICTURE_TESTS)/$$case.def $(FLOORPLAN_PICTURE_TESTS)/$$case.png \
	      --lef $(SC_LEF) $(ADDITIONAL_LEFS) > $(FLOORPLAN_PICTURE_TESTS)/$$case.log 2>&1; then \
	    echo "floorplan picture: $$case drew a picture, but must fail"; exit 1; \
	  fi; \
	  grep -h "^floorplan: error" $(FLOORPLAN_PICTURE_TESTS)/$$case.log || { tail -5 $(FLOORPLAN_PICTURE_TESTS)/$$case.log; exit 1; }; \
	done
	@echo "floorplan picture: all bad inputs fail"
