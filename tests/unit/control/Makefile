# Control path integration test

ROOT := $(abspath ../../..)
include $(ROOT)/tools/tools.mk

BUILD_DIR := $(ROOT)/build/control/unit
SEED ?= 1

RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(ROOT)/design.json'))['files']))")
TEST_FILES := tests/unit/control/ICGx2_ASAP7_75t_L.sv tests/unit/control/BUFx2_ASAP7_75t_L.sv tests/unit/control/AND2x2_ASAP7_75t_L.sv tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv \
              $(RTL_FILES) tests/unit/control/control_tb.sv

# Scenarios: case and plusargs, one a line
RUNS := \
  "+case=smoke" \
  "+case=zero_first" \
  "+case=sizes" \
  "+case=edges" \
  "+case=degenerate" \
  "+case=sequence" \
  "+case=workload" \
  "+case=sizes +gaps=30 +stalls=40 +seed=3" \
  "+case=sequence +pred_hold=20000" \
  "+case=sequence +core_reset=1100" \
  "+case=sequence +core_reset=5000 +stalls=20" \
  "+case=sequence +ring_reset=2000" \
  "+case=sequence +bist=2500 +pred_hold=8000"

.PHONY: all lint simulate verilator

all: lint simulate verilator

lint:
	cd $(ROOT) && verilator --lint-only -Wall --top-module azurite_ame $(RTL_FILES) \
	  tests/unit/control/ICGx2_ASAP7_75t_L.sv tests/unit/control/BUFx2_ASAP7_75t_L.sv tests/unit/control/AND2x2_ASAP7_75t_L.sv tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv

# Run every scenario in the four-state simulator
simulate:
	@mkdir -p $(BUILD_DIR)
	@printf '%s\n' $(TEST_FILES) > $(BUILD_DIR)/control.f
	@cd $(ROOT) && for run in $(RUNS); do \
	  echo "control: run $$run"; \
	  $(call simulation,$(BUILD_DIR)/control.f,control_tb,$(SEED),,1ns/1ps) $$run \
	    > $(BUILD_DIR)/simulate.log 2>&1; \
	  grep -E "control: (CU|FIGURE|ERROR|last)|PASS|FAIL" $(BUILD_DIR)/simulate.log; \
	  grep -q "CONTROL PASS" $(BUILD_DIR)/simulate.log || exit 1; \
	done

# Build the same test in Verilator and run every scenario
verilator:
	@mkdir -p $(BUILD_DIR)
	cd $(ROOT) && verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module control_tb --Mdir $(BUILD_DIR)/verilator -o control_sim $(TEST_FILES) > $(BUILD_DIR)/verilator.log 2>&1
	@cd $(ROOT) && for run in $(RUNS); do \
	  echo "control: run $$run"; \
	  $(BUILD_DIR)/verilator/control_sim $$run > $(BUILD_DIR)/verilator_run.log 2>&1; \
	  grep -E "control: (FIGURE|ERROR)|PASS|FAIL" $(BUILD_DIR)/verilator_run.log; \
	  grep -q "CONTROL PASS" $(BUILD_DIR)/verilator_run.log || exit 1; \
	done
