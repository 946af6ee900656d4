# Azurite-AME hand-off and sign-off

VIEWS_DIR = $(BUILD)/views
VIEWS_THREADS ?= 4
VIEWS_SDC_DIR = $(VIEWS_DIR)/timing_constraints
FINAL_SPEF ?= $(FINAL_DIR)/$(DESIGN_NAME).spef
VIEWS_LEF = $(VIEWS_DIR)/$(DESIGN_NAME).lef
VIEWS_LIBS = $(VIEWS_DIR)/$(DESIGN_NAME)_slow.lib $(VIEWS_DIR)/$(DESIGN_NAME)_fast.lib
VIEWS_COPIES = $(addprefix $(VIEWS_DIR)/$(DESIGN_NAME),.gds .v .spef)
VIEWS_SDC = $(addprefix $(VIEWS_DIR)/constraints/,$(notdir $(SDC_FILES)))
VIEWS_ENV = VIEWS_DIR=$(VIEWS_DIR) VIEWS_THREADS=$(VIEWS_THREADS) VIEWS_SPEF=$(FINAL_SPEF) \
            VIEWS_SDC=$(VIEWS_SDC_DIR)/func.sdc

SIGNOFF_JOBS ?= 4
# --record renews runs/signoff.csv, which is then committed by hand
SIGNOFF_FLAGS ?=
SIGNOFF_MAIN_OUT = $(BUILD)/signoff/$(DESIGN_NAME)
SIGNOFF_MBIST_OUT = $(BUILD)/signoff_mbist
SIGNOFF_SUMMARY = $(BUILD)/signoff_summary.txt
MBIST_WORKLOAD ?= +test=mbist

.PHONY: views check-views test-check-views signoff signoff-main signoff-mbist checks-final

views: $(VIEWS_LEF) $(VIEWS_LIBS) $(VIEWS_COPIES) $(VIEWS_SDC) check-views

# Stamp the final layout, its netlist and parasitics, the constraints and the view script
$(call stage_stamp,views,final,$(FINAL_GDS) $(SDC_FILES) flow/views.tcl,$(FINAL_DB) $(FINAL_NETLIST) $(FINAL_SPEF))
VIEWS_STAMP = $(call stamp,views)

# Copy the layout, netlist and parasitics
$(VIEWS_DIR)/$(DESIGN_NAME).gds: $(VIEWS_STAMP)
	@mkdir -p $(VIEWS_DIR)
	cp $(FINAL_GDS) $@

$(VIEWS_DIR)/$(DESIGN_NAME).v: $(VIEWS_STAMP)
	@mkdir -p $(VIEWS_DIR)
	cp $(FINAL_NETLIST) $@

$(VIEWS_DIR)/$(DESIGN_NAME).spef: $(VIEWS_STAMP)
	@mkdir -p $(VIEWS_DIR)
	cp $(FINAL_SPEF) $@

# Deliver the constraints of every mode
$(VIEWS_DIR)/constraints/%: $(VIEWS_STAMP)
	@mkdir -p $(VIEWS_DIR)/constraints
	cp constraints/$* $@

# Copy the constraints without input drivers
# The timing model would otherwise count the slow driver into every arc, the clock port's too.
$(VIEWS_SDC_DIR)/%: $(VIEWS_STAMP)
	@mkdir -p $(VIEWS_SDC_DIR)
	sed '/^[[:space:]]*set_driving_cell/d' constraints/$* > $@
	@if grep -n set_driving_cell $@; then echo "$@: a driving cell is left"; rm -f $@; exit 1; fi

# Write the abstract
$(VIEWS_LEF): $(VIEWS_STAMP)
	@mkdir -p $(VIEWS_DIR)
	@echo "views: abstract of $(FINAL_DB)"
	$(call run_layout,$(VIEWS_DIR)/abstract.log,flow/views.tcl,$(VIEWS_ENV) VIEWS_STEP=abstract)
	@grep -h "^views:" $(VIEWS_DIR)/abstract.log

# Write one timing view a session, each with one corner loaded
$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib: $(VIEWS_STAMP) | $(addprefix $(VIEWS_SDC_DIR)/,$(notdir $(SDC_FILES)))
	@mkdir -p $(VIEWS_DIR)
	@echo "views: $* timing of $(FINAL_DB)"
	$(call run_layout,$(VIEWS_DIR)/timing_$*.log,flow/views.tcl,$(VIEWS_ENV) VIEWS_STEP=timing VIEWS_CORNER=$*)
	@grep -h "^views:" $(VIEWS_DIR)/timing_$*.log

# Check that the slow view is the slower
check-views: $(VIEWS_LIBS)
	python3 flow/compare_views.py --slow $(VIEWS_DIR)/$(DESIGN_NAME)_slow.lib --fast $(VIEWS_DIR)/$(DESIGN_NAME)_fast.lib

# Write a fast view with both corners loaded
$(VIEWS_DIR)/test/$(DESIGN_NAME)_both.lib: $(VIEWS_STAMP) | $(addprefix $(VIEWS_SDC_DIR)/,$(notdir $(SDC_FILES)))
	@mkdir -p $(VIEWS_DIR)/test
	$(call run_layout,$(VIEWS_DIR)/test/timing_both.log,flow/views.tcl,$(VIEWS_ENV) VIEWS_DIR=$(VIEWS_DIR)/test VIEWS_STEP=timing VIEWS_CORNER=both)

# Show the view check failing on swapped views and on a fast view written beside the slow corner
test-check-views: $(VIEWS_LIBS) $(VIEWS_DIR)/test/$(DESIGN_NAME)_both.lib
	@if python3 flow/compare_views.py --slow $(VIEWS_DIR)/$(DESIGN_NAME)_fast.lib --fast $(VIEWS_DIR)/$(DESIGN_NAME)_slow.lib; then \
	  echo "test-check-views: FAIL, the check passed the swapped views"; exit 1; \
	else echo "test-check-views: the check fails on the swapped views, as it must"; fi
	@if python3 flow/compare_views.py --slow $(VIEWS_DIR)/$(DESIGN_NAME)_slow.lib --fast $(VIEWS_DIR)/test/$(DESIGN_NAME)_both.lib; then \
	  echo "test-check-views: FAIL, the check passed a fast view written with both corners loaded"; exit 1; \
	else echo "test-check-views: the check fails on the fast view written with both corners loaded, as it must"; fi

# Run the whole sign-off
signoff-main:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Run power and drop with every macro in BIST
signoff-mbist:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) -D power_mode=mbist -D power_workload="$(MBIST_WORKLOAD)" \
	  --only power,ir --out $(SIGNOFF_MBIST_OUT)

# Run the project checks on the final layout
# The chains are traced afresh, because a chain list from the placed design can be newer than the final database.
checks-final:
	rm -f $(SCAN_CHAINS) $(SCAN_HEADER)
	$(MAKE) -k checks CHECK_STAGE_DIR=$(FINAL_DIR) CHECK_DB=$(FINAL_DB) CHECK_SPEF=$(FINAL_SPEF) CHECK_CLOCKS=propagated

# Rebuild to GDS, sign off and check, and fail at the end on any miss
# Each part runs whatever the earlier ones gave, so one run shows every miss.
SIGNOFF_PARTS = final signoff-main signoff-mbist checks-final
signoff:
	@rm -f $(SIGNOFF_SUMMARY) $(SIGNOFF_MAIN_OUT)/report.json $(SIGNOFF_MBIST_OUT)/report.json
	@for part in $(SIGNOFF_PARTS); do \
	  echo "signoff: $$part"; \
	  $(MAKE) --no-print-directory $$part; \
	  echo "$$part exit $$?" >> $(SIGNOFF_SUMMARY); \
	done
	@python3 flow/signoff_summary.py --parts $(SIGNOFF_SUMMARY) \
	  --report $(SIGNOFF_MAIN_OUT)/report.json --report $(SIGNOFF_MBIST_OUT)/report.json
