# BIST and scan simulation results

RESULTS_DIR = $(VIEWS_DIR)/results
RESULTS_THREADS ?= 4
RESULTS_TIMEOUT ?= 900
RESULTS_NETLIST = $(HANDOFF_NETLIST)
RESULTS_CHAINS = $(RESULTS_DIR)/scan/chains.json
RESULTS_HEADER = $(RESULTS_DIR)/scan/scan_chains.svh
RESULTS_WRITER = tests/results/write_results.py

# Macros that get a planted fault, one of each size
RESULTS_WIDE_MACRO = u_reference_store.g_bank[1].g_macro[2].u_macro.g_wide.u_macro
RESULTS_NARROW_MACRO = u_prediction_store.g_macro[1].u_macro.g_narrow.u_macro
RESULTS_WIDE_FAULT = '+fault_scope=mbist_results_tb.dut.$(RESULTS_WIDE_MACRO)' +fault_bit=37 +fault_address=90 \
                     +fault_value=1
RESULTS_NARROW_FAULT = '+fault_scope=mbist_results_tb.dut.$(RESULTS_NARROW_MACRO)' +fault_bit=21 +fault_address=17 \
                       +fault_value=0

# A macro of the same size as the wide one, which the bad-input test expects the fault in
RESULTS_WRONG_MACRO = u_reference_store.g_bank[0].g_macro[2].u_macro.g_wide.u_macro

FAULTY_MODELS = tests/faulty/fakeram_256x128_faulty.sv tests/faulty/fakeram_256x64_faulty.sv
RESULTS_SCAN_BENCH = -v $(CELL_MODELS) +incdir+$(RESULTS_DIR)/scan tests/scan/scan_shift_tb.sv \
                     tests/results/scan_pattern_probe.sv
RESULTS_MBIST_BENCH = -v $(CELL_MODELS) tests/results/mbist_results_tb.sv
RESULTS_SCAN_SOURCES = $(CELL_MODELS) $(MACRO_MODELS) tests/scan/scan_shift_tb.sv tests/results/scan_pattern_probe.sv
RESULTS_MBIST_SOURCES = $(HANDOFF_GDS) $(CELL_MODELS) tests/results/mbist_results_tb.sv
RESULTS_FAULTY_FILES = $(RESULTS_NETLIST) $(FAULTY_MODELS) $(RESULTS_MBIST_BENCH)

# Simulate one run: folder, top, sources, plusargs
# The run itself always succeeds and keeps the simulator's exit status beside its log, so that every run is
# judged at the end. The plusargs are quoted, because instance names hold brackets.
define simulate_results
	@rm -rf $(1) && mkdir -p $(1)
	@printf '%s\n' $(3) > $(1)/files.f
	$(if $(4),@printf '%s\n' $(4) >> $(1)/files.f)
	@echo "results: simulating $(notdir $(1)), log in $(1)/sim.log"
	@( timeout $(RESULTS_TIMEOUT) $(call simulation,$(1)/files.f,$(2),1,$(RESULTS_THREADS)); \
	   echo $$? > $(1)/sim.exit ) 2>&1 | tee $(1)/sim.log | grep --line-buffered -E '^(scan_shift|mbist|fault):' || true
	@echo "results: $(notdir $(1)) exit $$(cat $(1)/sim.exit)"
endef

.PHONY: handoff-results test-handoff-results

# Trace the chains of the final netlist
$(RESULTS_CHAINS): $(HANDOFF_GDS) scripts/check_scan_chains.py
	@mkdir -p $(dir $@)
	python3 scripts/check_scan_chains.py --netlist $(RESULTS_NETLIST) --lef $(CHECK_LEFS) --trace \
	  --write $@ --header $(RESULTS_HEADER)

# Shift a pattern through every chain
$(RESULTS_DIR)/scan/shift/sim.log: $(RESULTS_CHAINS) $(RESULTS_SCAN_SOURCES)
	$(call simulate_results,$(@D),scan_shift_tb,$(RESULTS_NETLIST) $(MACRO_MODELS) $(RESULTS_SCAN_BENCH))

# Run the BIST on sound macros
$(RESULTS_DIR)/mbist_clean/sim.log: $(RESULTS_MBIST_SOURCES) $(MACRO_MODELS)
	$(call simulate_results,$(@D),mbist_results_tb,$(RESULTS_NETLIST) $(MACRO_MODELS) $(RESULTS_MBIST_BENCH))

# Run the BIST with a stuck bit in one macro of each size
$(RESULTS_DIR)/mbist_fault_wide/sim.log: $(RESULTS_MBIST_SOURCES) $(FAULTY_MODELS)
	$(call simulate_results,$(@D),mbist_results_tb,$(RESULTS_FAULTY_FILES),$(RESULTS_WIDE_FAULT))

$(RESULTS_DIR)/mbist_fault_narrow/sim.log: $(RESULTS_MBIST_SOURCES) $(FAULTY_MODELS)
	$(call simulate_results,$(@D),mbist_results_tb,$(RESULTS_FAULTY_FILES),$(RESULTS_NARROW_FAULT))

RESULTS_RUNS = $(addprefix $(RESULTS_DIR)/,scan/shift/sim.log mbist_clean/sim.log mbist_fault_wide/sim.log \
                 mbist_fault_narrow/sim.log)

# Judge every run and write the results
handoff-results: $(RESULTS_RUNS) $(RESULTS_WRITER)
	python3 $(RESULTS_WRITER) --output $(RESULTS_DIR) --netlist $(RESULTS_NETLIST) \
	  --scan $(RESULTS_DIR)/scan/shift --chains $(RESULTS_CHAINS) \
	  --mbist mbist_clean $(RESULTS_DIR)/mbist_clean none \
	  --mbist mbist_fault_wide $(RESULTS_DIR)/mbist_fault_wide '$(RESULTS_WIDE_MACRO)' \
	  --mbist mbist_fault_narrow $(RESULTS_DIR)/mbist_fault_narrow '$(RESULTS_NARROW_MACRO)'
	@cat $(RESULTS_DIR)/summary.txt

# Cut chain 9 of the final netlist
$(RESULTS_DIR)/bad/open.v: $(RESULTS_CHAINS) tests/scan/break_chain.py
	@mkdir -p $(dir $@)
	python3 tests/scan/break_chain.py --netlist $(RESULTS_NETLIST) --chains $(RESULTS_CHAINS) --mode open --chain 9 \
	  --output $@

$(RESULTS_DIR)/bad/scan_open/sim.log: $(RESULTS_DIR)/bad/open.v $(RESULTS_SCAN_SOURCES)
	$(call simulate_results,$(@D),scan_shift_tb,$(RESULTS_DIR)/bad/open.v $(MACRO_MODELS) $(RESULTS_SCAN_BENCH))

# Show the results check failing on a fault expected in the wrong macro and on a cut chain
test-handoff-results: $(RESULTS_DIR)/mbist_fault_wide/sim.log $(RESULTS_DIR)/bad/scan_open/sim.log $(RESULTS_WRITER)
	@python3 $(RESULTS_WRITER) --output $(RESULTS_DIR)/bad/wrong_macro --netlist $(RESULTS_NETLIST) \
	  --mbist mbist_fault_wide $(RESULTS_DIR)/mbist_fault_wide '$(RESULTS_WRONG_MACRO)' \
	  > $(RESULTS_DIR)/bad/wrong_macro.log; status=$$?; grep -h "FAIL" $(RESULTS_DIR)/bad/wrong_macro.log; \
	  if [ $$status -ne 0 ] && grep -q "BIST_FAIL 00040, expected 00004" $(RESULTS_DIR)/bad/wrong_macro.log; then \
	    echo "test-handoff-results: the check fails on a fault expected in the wrong macro, as it must"; \
	  else echo "test-handoff-results: FAIL, the check passed a fault expected in the wrong macro"; exit 1; fi
	@python3 $(RESULTS_WRITER) --output $(RESULTS_DIR)/bad/cut_chain --netlist $(RESULTS_DIR)/bad/open.v \
	  --scan $(RESULTS_DIR)/bad/scan_open --chains $(RESULTS_CHAINS) \
	  > $(RESULTS_DIR)/bad/cut_chain.log; status=$$?; grep -h "FAIL" $(RESULTS_DIR)/bad/cut_chain.log; \
	  if [ $$status -ne 0 ] && grep -q "FAIL scan_shift: chain 9:" $(RESULTS_DIR)/bad/cut_chain.log && \
	     [ $$(grep -c "FAIL scan_shift: chain" $(RESULTS_DIR)/bad/cut_chain.log) -eq 1 ]; then \
	    echo "test-handoff-results: the check fails on chain 9 alone of the cut netlist, as it must"; \
	  else echo "test-handoff-results: FAIL, the check missed the cut in chain 9"; exit 1; fi

# Write the results with the views
views: handoff-results
