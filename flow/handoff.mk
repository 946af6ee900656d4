# Azurite-AME hand-off and sign-off

VIEWS_DIR = $(BUILD)/views
VIEWS_THREADS ?= 4
VIEWS_SDC_DIR = $(VIEWS_DIR)/timing_constraints
FINAL_SPEF ?= $(FINAL_DIR)/$(DESIGN_NAME).spef

# Release that the views deliver
RELEASE = 2.2
HANDOFF_STAGE = final
HANDOFF_DB = $(FINAL_DB)
HANDOFF_GDS = $(FINAL_GDS)
HANDOFF_NETLIST = $(FINAL_NETLIST)
HANDOFF_SPEF = $(FINAL_SPEF)
HANDOFF_SIGNOFF_OUT = $(BUILD)/signoff/$(DESIGN_NAME)
VIEWS_LEF = $(VIEWS_DIR)/$(DESIGN_NAME).lef
VIEWS_LIBS = $(VIEWS_DIR)/$(DESIGN_NAME)_slow.lib $(VIEWS_DIR)/$(DESIGN_NAME)_fast.lib
VIEWS_COPIES = $(addprefix $(VIEWS_DIR)/$(DESIGN_NAME),.gds .v .spef)
VIEWS_SDC = $(addprefix $(VIEWS_DIR)/constraints/,$(notdir $(SDC_FILES)))
VIEWS_ENV = VIEWS_DIR=$(VIEWS_DIR) VIEWS_THREADS=$(VIEWS_THREADS) VIEWS_SPEF=$(HANDOFF_SPEF) FINAL_DB=$(HANDOFF_DB) \
            VIEWS_SDC=$(VIEWS_SDC_DIR)/func.sdc

SIGNOFF_JOBS ?= 4
# --record renews runs/signoff.csv, which is then committed by hand
SIGNOFF_FLAGS ?=
SIGNOFF_MAIN_OUT = $(BUILD)/signoff/$(DESIGN_NAME)
SIGNOFF_MBIST_OUT = $(BUILD)/signoff_mbist
SIGNOFF_SUMMARY = $(BUILD)/signoff_summary.txt
MBIST_WORKLOAD ?= +test=mbist

# Plain constraints, one file a mode, checked against sign-off's figures
SDC_MODES ?= func mbist shift
PLAIN_SDC_DIR = $(VIEWS_DIR)/sdc
VIEWS_PLAIN_SDC = $(foreach mode,$(SDC_MODES),$(PLAIN_SDC_DIR)/$(DESIGN_NAME)_$(mode).sdc)
SDC_CHECKS = $(foreach mode,$(SDC_MODES),check-sdc-$(mode)-slow check-sdc-$(mode)-fast)
SDC_CHECK_DIR = $(VIEWS_DIR)/sdc_check
SDC_TEST_DIR = $(VIEWS_DIR)/test/sdc
SDC_SIGNOFF_OUT ?= $(HANDOFF_SIGNOFF_OUT)
SDC_CHECK_TOLERANCE ?= 5

# Sign-off's parasitics of each corner, delivered beside the flow's own
# The flow's extraction gives about 9% more capacitance than sign-off's, which moves the worst setup at SS by up to
# 8 ps, so the integrator gets the parasitics that were signed off, and the plain constraints are checked on them.
VIEWS_CORNER_SPEF = $(VIEWS_DIR)/$(DESIGN_NAME)_SS.spef $(VIEWS_DIR)/$(DESIGN_NAME)_FF.spef

$(VIEWS_DIR)/$(DESIGN_NAME)_%.spef: $(SDC_SIGNOFF_OUT)/parasitics/%.spef
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

.PHONY: views check-views test-check-views check-sdc $(SDC_CHECKS) test-check-sdc signoff signoff-main signoff-mbist checks-final

views: $(VIEWS_LEF) $(VIEWS_LIBS) $(VIEWS_COPIES) $(VIEWS_CORNER_SPEF) $(VIEWS_SDC) $(VIEWS_PLAIN_SDC) $(VIEWS_DIR)/release.txt \
       check-views check-sdc

# Stamp the final layout, its netlist and parasitics, the constraints and the view script
$(call stage_stamp,views,$(HANDOFF_STAGE),$(HANDOFF_GDS) $(SDC_FILES) flow/views.tcl,$(HANDOFF_DB) $(HANDOFF_NETLIST) $(HANDOFF_SPEF))
VIEWS_STAMP = $(call stamp,views)

# Name the release and the layout that the views come from
$(VIEWS_DIR)/release.txt: $(VIEWS_STAMP)
	@mkdir -p $(VIEWS_DIR)
	@{ echo "$(DESIGN_NAME) release $(RELEASE)"; \
	   echo "layout $(HANDOFF_GDS), sha256 $$(sha256sum $(HANDOFF_GDS) | cut -c1-16)"; \
	   echo "sign-off $(SDC_SIGNOFF_OUT)"; \
	   echo "commit $$(git rev-parse --short HEAD 2>/dev/null || echo unknown)"; } > $@
	@cat $@

# Copy the layout, netlist and parasitics
$(VIEWS_DIR)/$(DESIGN_NAME).gds: $(VIEWS_STAMP)
	@mkdir -p $(VIEWS_DIR)
	cp $(HANDOFF_GDS) $@

$(VIEWS_DIR)/$(DESIGN_NAME).v: $(VIEWS_STAMP)
	@mkdir -p $(VIEWS_DIR)
	cp $(HANDOFF_NETLIST) $@

$(VIEWS_DIR)/$(DESIGN_NAME).spef: $(VIEWS_STAMP)
	@mkdir -p $(VIEWS_DIR)
	cp $(HANDOFF_SPEF) $@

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
	@echo "views: abstract of $(HANDOFF_DB)"
	$(call run_layout,$(VIEWS_DIR)/abstract.log,flow/views.tcl,$(VIEWS_ENV) VIEWS_STEP=abstract)
	@grep -h "^views:" $(VIEWS_DIR)/abstract.log

# Write one timing view a session, each with one corner loaded
$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib: $(VIEWS_STAMP) | $(addprefix $(VIEWS_SDC_DIR)/,$(notdir $(SDC_FILES)))
	@mkdir -p $(VIEWS_DIR)
	@echo "views: $* timing of $(HANDOFF_DB)"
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

# Write the plain constraints of each mode
# Each is read from the final layout on the built tree, so that the port delays are resolved to numbers and pins.
$(call stage_stamp,plain_sdc,$(HANDOFF_STAGE),$(HANDOFF_GDS) $(SDC_FILES) flow/plain_sdc.tcl,$(HANDOFF_DB) $(HANDOFF_SPEF))

$(PLAIN_SDC_DIR)/$(DESIGN_NAME)_%.sdc: $(call stamp,plain_sdc)
	@mkdir -p $(PLAIN_SDC_DIR)
	@echo "views: plain constraints of mode $*"
	$(call run_layout,$(PLAIN_SDC_DIR)/plain_$*.log,flow/plain_sdc.tcl,$(VIEWS_ENV) PLAIN_SDC_MODE=$* PLAIN_SDC=$@)
	@grep -h "^plain_sdc:" $(PLAIN_SDC_DIR)/plain_$*.log

# Name the inputs of one check session: mode, corner and constraint file
sdc_check_label = $(if $(filter slow,$(1)),SS,FF)
sdc_check_spef = $(VIEWS_DIR)/$(DESIGN_NAME)_$(sdc_check_label).spef
sdc_check_env = CHECK_SDC_MODE=$(1) CHECK_SDC_CORNER=$(2) CHECK_SDC_FILE=$(3) \
  CHECK_SDC_LIBS="$(if $(filter slow,$(2)),$(LIB_FILES),$(FAST_LIB_FILES))" CHECK_SDC_NETLIST=$(VIEWS_DIR)/$(DESIGN_NAME).v \
  CHECK_SDC_SPEF=$(call sdc_check_spef,$(2)) CHECK_SDC_REPORT=$(SDC_SIGNOFF_OUT)/report.json \
  CHECK_SDC_TOLERANCE=$(SDC_CHECK_TOLERANCE)

# Time each plain SDC in a fresh session and compare with sign-off
# The session holds only the delivered netlist, the kit's and the macros' Liberty and the parasitics. It runs in
# OpenSTA, the timer that sign-off uses, because the router's own timer computes some cell arcs a few picoseconds
# apart from it (7.4 ps on the worst shift path at SS).
TIMER = sta -no_splash -threads $(VIEWS_THREADS) -exit
check-sdc: $(SDC_CHECKS)

$(SDC_CHECKS): check-sdc-%: $(VIEWS_PLAIN_SDC) $(VIEWS_COPIES) $(VIEWS_CORNER_SPEF)
	@mkdir -p $(SDC_CHECK_DIR)
	@echo "check-sdc: $*"
	@$(call sdc_check_env,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(PLAIN_SDC_DIR)/$(DESIGN_NAME)_$(word 1,$(subst -, ,$*)).sdc) \
	  $(TIMER) flow/check_sdc.tcl > $(SDC_CHECK_DIR)/$*.log 2>&1 || (grep -h "check_sdc:\|Error" $(SDC_CHECK_DIR)/$*.log; exit 1)
	@grep -h "^check_sdc:" $(SDC_CHECK_DIR)/$*.log

# Show the check failing on the functional SDC without common.tcl and on the shift SDC judged as func
test-check-sdc: $(VIEWS_PLAIN_SDC) $(VIEWS_COPIES) $(VIEWS_CORNER_SPEF)
	@rm -rf $(SDC_TEST_DIR) && mkdir -p $(SDC_TEST_DIR)
	cp constraints/func.sdc $(SDC_TEST_DIR)/func.sdc
	@if $(call sdc_check_env,func,slow,$(SDC_TEST_DIR)/func.sdc) $(TIMER) flow/check_sdc.tcl > $(SDC_TEST_DIR)/func.log 2>&1; then \
	  grep -h "^check_sdc:" $(SDC_TEST_DIR)/func.log; \
	  echo "test-check-sdc: FAIL, the check passed func.sdc without common.tcl"; exit 1; \
	elif ! grep -q "can't be read" $(SDC_TEST_DIR)/func.log; then \
	  tail -20 $(SDC_TEST_DIR)/func.log; echo "test-check-sdc: FAIL, the check stopped before reading func.sdc"; exit 1; \
	else grep -h "^check_sdc:" $(SDC_TEST_DIR)/func.log; \
	  echo "test-check-sdc: the check fails on func.sdc without common.tcl, as it must"; fi
	@if $(call sdc_check_env,func,slow,$(PLAIN_SDC_DIR)/$(DESIGN_NAME)_shift.sdc) $(TIMER) flow/check_sdc.tcl > $(SDC_TEST_DIR)/shift.log 2>&1; then \
	  grep -h "^check_sdc:" $(SDC_TEST_DIR)/shift.log; \
	  echo "test-check-sdc: FAIL, the check passed the shift SDC against the func figures"; exit 1; \
	elif ! grep -q "apart" $(SDC_TEST_DIR)/shift.log; then \
	  tail -20 $(SDC_TEST_DIR)/shift.log; echo "test-check-sdc: FAIL, the check stopped before comparing the shift SDC"; exit 1; \
	else grep -h "^check_sdc:" $(SDC_TEST_DIR)/shift.log; \
	  echo "test-check-sdc: the check fails on the shift SDC against the func figures, as it must"; fi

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
SIGNOFF_PARTS = final signoff-main signoff-mbist checks-final check-floorplan-final handoff-results capture-timing \
                hold-cells sram-clock-report
SIGNOFF_REPORTS = $(SIGNOFF_MAIN_OUT)/report.json $(SIGNOFF_MBIST_OUT)/report.json
signoff:
	@rm -f $(SIGNOFF_SUMMARY) $(SIGNOFF_REPORTS)
	@for part in $(SIGNOFF_PARTS); do \
	  echo "signoff: $$part"; \
	  $(MAKE) --no-print-directory $$part; \
	  echo "$$part exit $$?" >> $(SIGNOFF_SUMMARY); \
	done
	@python3 flow/signoff_summary.py --parts $(SIGNOFF_SUMMARY) $(addprefix --report ,$(SIGNOFF_REPORTS))

# Time scan capture on the final database of the release
# Capture is not a sign-off mode. Its constraints time the ring crossing as synchronous and the reset pins as data.
CAPTURE_DIR = $(BUILD)/capture
.PHONY: capture-timing
capture-timing: $(HANDOFF_GDS)
	@mkdir -p $(CAPTURE_DIR)
	@echo "capture: $(HANDOFF_DB)"
	$(call run_layout,$(CAPTURE_DIR)/capture.log,flow/capture_timing.tcl,CAPTURE_DIR=$(CAPTURE_DIR) CAPTURE_DB=$(HANDOFF_DB) CAPTURE_SPEF=$(HANDOFF_SPEF))
	@grep -h "^capture" $(CAPTURE_DIR)/capture.log

# Count the endpoints that each exception covers, mode by mode, on the final database of the release
EXCEPTION_DIR = $(BUILD)/exceptions
EXCEPTION_MODES = func mbist shift
.PHONY: exception-report $(addprefix exception-report-,$(EXCEPTION_MODES))
exception-report: $(addprefix exception-report-,$(EXCEPTION_MODES))

$(addprefix exception-report-,$(EXCEPTION_MODES)): exception-report-%: $(HANDOFF_GDS)
	@mkdir -p $(EXCEPTION_DIR)
	$(call run_layout,$(EXCEPTION_DIR)/$*.log,flow/exception_report.tcl,EXCEPTION_MODE=$* EXCEPTION_REPORT=$(EXCEPTION_DIR)/$*.rpt EXCEPTION_DB=$(HANDOFF_DB) EXCEPTION_SPEF=$(HANDOFF_SPEF))
	@grep -h "^exceptions:" $(EXCEPTION_DIR)/$*.log
