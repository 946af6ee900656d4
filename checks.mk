# Project checks

CHECKS_DIR = $(BUILD)/checks
CHECK_THREADS ?= 4
CELL_MODELS = $(CHECKS_DIR)/cells.v
MACRO_MODELS = tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv
CHECK_LEFS = $(SC_LEF) $(ADDITIONAL_LEFS)

# Layout stage under check
CHECK_STAGE_DIR ?= $(PLACE_DIR)
CHECK_DB ?= $(PLACE_DB)
CHECK_DEF = $(CHECK_STAGE_DIR)/$(DESIGN_NAME).def
CHECK_NETLIST = $(CHECK_STAGE_DIR)/$(DESIGN_NAME).v
CHECK_SPEF ?=
CHECK_CLOCKS ?= ideal
CHECK_DESIGN_FILES ?= $(DESIGN_FILES)
CHECK_SYNTH_NETLIST ?= $(SYNTH_NETLIST)

RESET_X_DIR = $(CHECKS_DIR)/reset_x
SCAN_DIR = $(CHECKS_DIR)/scan
SCAN_CHAINS = $(SCAN_DIR)/chains.json
SCAN_HEADER = $(SCAN_DIR)/scan_chains.svh
SLVT_DIR = $(CHECKS_DIR)/slvt
SRAM_DIR = $(CHECKS_DIR)/sram
SRAM_SLACK_LIMIT ?= 50

.PHONY: checks test-checks reset-x reset-x-rtl reset-x-synth reset-x-layout test-reset-x \
        scan-chains test-scan-chains scan-shift test-scan-shift slvt test-slvt sram-slack test-sram-slack

checks: reset-x scan-chains scan-shift slvt sram-slack
test-checks: test-reset-x test-scan-chains test-scan-shift test-slvt test-sram-slack

# Derive cell models for every threshold
$(CELL_MODELS): tests/reset_x/make_cell_models.py
	@mkdir -p $(CHECKS_DIR)
	python3 tests/reset_x/make_cell_models.py --kit $(PLATFORM_DIR)/verilog/stdcell --output $@

# Simulate one bench: folder, top, sources
simulate_bench = mkdir -p $(1) && printf '%s\n' $(3) > $(1)/files.f && $(call simulation,$(1)/files.f,$(2),1,$(CHECK_THREADS)) > $(1)/sim.log 2>&1

RESET_X_BENCH = $(MACRO_MODELS) -v $(CELL_MODELS) tests/reset_x/reset_x_tb.sv

# Check for unknown control outputs after reset
reset-x: reset-x-rtl reset-x-synth reset-x-layout

reset-x-rtl: $(CELL_MODELS)
	@echo "reset_x: RTL"
	@$(call simulate_bench,$(RESET_X_DIR)/rtl,reset_x_tb,$(CHECK_DESIGN_FILES) $(RESET_X_BENCH)); status=$$?; \
	  grep -h "^reset_x:" $(RESET_X_DIR)/rtl/sim.log; exit $$status

reset-x-synth: $(CELL_MODELS) $(CHECK_SYNTH_NETLIST)
	@echo "reset_x: $(CHECK_SYNTH_NETLIST)"
	@$(call simulate_bench,$(RESET_X_DIR)/synth,reset_x_tb,$(CHECK_SYNTH_NETLIST) $(RESET_X_BENCH)); status=$$?; \
	  grep -h "^reset_x:" $(RESET_X_DIR)/synth/sim.log; exit $$status

reset-x-layout: $(CELL_MODELS) $(CHECK_DB)
	@echo "reset_x: $(CHECK_NETLIST)"
	@$(call simulate_bench,$(RESET_X_DIR)/layout,reset_x_tb,$(CHECK_NETLIST) $(RESET_X_BENCH)); status=$$?; \
	  grep -h "^reset_x:" $(RESET_X_DIR)/layout/sim.log; exit $$status

# Show the reset check failing on a register without reset
test-reset-x: $(CELL_MODELS)
	@rm -rf $(RESET_X_DIR)/bad && mkdir -p $(RESET_X_DIR)/bad && cp -r rtl $(RESET_X_DIR)/bad/
	patch -s -p1 -d $(RESET_X_DIR)/bad < tests/reset_x/result_valid_without_reset.patch
	@$(call simulate_bench,$(RESET_X_DIR)/bad,reset_x_tb,$(addprefix $(RESET_X_DIR)/bad/,$(DESIGN_FILES)) $(RESET_X_BENCH)); \
	  status=$$?; grep -h "^reset_x:" $(RESET_X_DIR)/bad/sim.log; \
	  if [ $$status -ne 0 ] && grep -q "FAIL result_valid" $(RESET_X_DIR)/bad/sim.log; then \
	    echo "test-reset-x: the check fails on result_valid without reset, as it must"; \
	  else echo "test-reset-x: FAIL, the check missed result_valid without reset"; exit 1; fi

# Trace the stitched chains
$(SCAN_CHAINS): $(CHECK_DB) scripts/check_scan_chains.py
	@mkdir -p $(SCAN_DIR)
	python3 scripts/check_scan_chains.py --def $(CHECK_DEF) --lef $(CHECK_LEFS) --trace \
	  --write $(SCAN_CHAINS) --header $(SCAN_HEADER)

# Check chain count, balance, ends and synchronizers
scan-chains: $(SCAN_CHAINS)
	python3 scripts/check_scan_chains.py --chains $(SCAN_CHAINS)

# Cut one chain and shorten another by a flop
$(SCAN_DIR)/open.v: $(SCAN_CHAINS) tests/scan/break_chain.py
	python3 tests/scan/break_chain.py --netlist $(CHECK_NETLIST) --chains $(SCAN_CHAINS) --mode open --chain 9 --output $@

$(SCAN_DIR)/skip.v: $(SCAN_CHAINS) tests/scan/break_chain.py
	python3 tests/scan/break_chain.py --netlist $(CHECK_NETLIST) --chains $(SCAN_CHAINS) --mode skip --chain 5 --output $@

# Show the chain check failing on a hand-made chain list and on a cut chain
test-scan-chains: $(SCAN_DIR)/open.v
	python3 scripts/check_scan_chains.py --chains tests/scan/chains_good.json
	@python3 scripts/check_scan_chains.py --chains tests/scan/chains_bad.json > $(SCAN_DIR)/chains_bad.log; \
	  status=$$?; grep -h "FAIL" $(SCAN_DIR)/chains_bad.log; \
	  if [ $$status -ne 0 ] && grep -q "FAIL, 8 faults" $(SCAN_DIR)/chains_bad.log; then \
	    echo "test-scan-chains: the check finds all 8 faults of the hand-made list, as it must"; \
	  else echo "test-scan-chains: FAIL, the check missed faults of the hand-made list"; exit 1; fi
	@python3 scripts/check_scan_chains.py --netlist $(SCAN_DIR)/open.v --lef $(CHECK_LEFS) > $(SCAN_DIR)/open.log; \
	  status=$$?; grep -h "FAIL" $(SCAN_DIR)/open.log; \
	  if [ $$status -ne 0 ] && grep -q "FAIL chain 9: broken" $(SCAN_DIR)/open.log; then \
	    echo "test-scan-chains: the check finds the cut in chain 9, as it must"; \
	  else echo "test-scan-chains: FAIL, the check missed the cut in chain 9"; exit 1; fi

SCAN_BENCH = $(MACRO_MODELS) -v $(CELL_MODELS) +incdir+$(SCAN_DIR) tests/scan/scan_shift_tb.sv

# Shift a pattern through every chain
scan-shift: $(CELL_MODELS) $(SCAN_CHAINS)
	@echo "scan_shift: $(CHECK_NETLIST)"
	@$(call simulate_bench,$(SCAN_DIR)/shift,scan_shift_tb,$(CHECK_NETLIST) $(SCAN_BENCH)); status=$$?; \
	  grep -h "^scan_shift:" $(SCAN_DIR)/shift/sim.log; exit $$status

# Show the shift failing on the cut chain and on the short one
test-scan-shift: $(CELL_MODELS) $(SCAN_DIR)/open.v $(SCAN_DIR)/skip.v
	@for case in "open 9" "skip 5"; do set -- $$case; \
	  $(call simulate_bench,$(SCAN_DIR)/$$1,scan_shift_tb,$(SCAN_DIR)/$$1.v $(SCAN_BENCH)); status=$$?; \
	  grep -h "FAIL" $(SCAN_DIR)/$$1/sim.log; \
	  if [ $$status -ne 0 ] && grep -q "FAIL chain $$2 " $(SCAN_DIR)/$$1/sim.log && \
	     grep -q "1 of 16 chains failed" $(SCAN_DIR)/$$1/sim.log; then \
	    echo "test-scan-shift: the shift fails on chain $$2 ($$1) alone, as it must"; \
	  else echo "test-scan-shift: FAIL, the shift missed the $$1 fault in chain $$2"; exit 1; fi; done

# Hold the SLVT share to its limit
slvt: $(CHECK_DB)
	python3 scripts/check_slvt.py $(CHECK_DEF)

# Show the SLVT check failing on a layout with every LVT inverter made SLVT
test-slvt: $(CHECK_DB)
	@mkdir -p $(SLVT_DIR)
	sed -E 's/ (INVx[0-9]+_ASAP7_75t)_L / \1_SL /' $(CHECK_DEF) > $(SLVT_DIR)/doctored.def
	@if python3 scripts/check_slvt.py $(SLVT_DIR)/doctored.def; then \
	  echo "test-slvt: FAIL, the check passed a doctored layout"; exit 1; \
	else echo "test-slvt: the check fails on the doctored layout, as it must"; fi

SRAM_ENV = SRAM_DB=$(CHECK_DB) SRAM_SPEF=$(CHECK_SPEF) SRAM_CLOCKS=$(CHECK_CLOCKS) SRAM_THREADS=$(CHECK_THREADS)

# Time the functional SRAM ports at the slow corner
sram-slack: $(CHECK_DB)
	@mkdir -p $(SRAM_DIR)
	@$(SRAM_ENV) SRAM_SLACK_LIMIT=$(SRAM_SLACK_LIMIT) SRAM_REPORT_DIR=$(SRAM_DIR) \
	  $(LAYOUT) scripts/sram_port_slack.tcl > $(SRAM_DIR)/sram_port_slack.log 2>&1; status=$$?; \
	  grep -h "^sram_port_slack:" $(SRAM_DIR)/sram_port_slack.log; exit $$status

# Show the SRAM port check failing on a limit of 10,000 ps
test-sram-slack: $(CHECK_DB)
	@mkdir -p $(SRAM_DIR)/limit
	@$(SRAM_ENV) SRAM_SLACK_LIMIT=10000 SRAM_REPORT_DIR=$(SRAM_DIR)/limit \
	  $(LAYOUT) scripts/sram_port_slack.tcl > $(SRAM_DIR)/limit/sram_port_slack.log 2>&1; status=$$?; \
	  grep -h "^sram_port_slack: \(worst\|FAIL\)" $(SRAM_DIR)/limit/sram_port_slack.log; \
	  if [ $$status -ne 0 ]; then echo "test-sram-slack: the check fails at a 10,000 ps limit, as it must"; \
	  else echo "test-sram-slack: FAIL, the check passed a 10,000 ps limit"; exit 1; fi
