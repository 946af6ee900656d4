# Back-end unit tests

ROOT := $(abspath ../../..)
include $(ROOT)/tools/tools.mk

BUILD_DIR := $(ROOT)/build/back
RTL := $(ROOT)/rtl
SEED ?= 1

SOLVER_FILES := $(RTL)/ame_reciprocal.sv $(RTL)/ame_solver.sv solver_tb.sv
RECIPROCAL_FILES := $(RTL)/ame_reciprocal.sv reciprocal_tb.sv
BACK_FILES := $(RTL)/ame_reciprocal.sv $(RTL)/ame_solver.sv $(RTL)/ame_accumulator.sv $(RTL)/ame_gradient.sv back_tb.sv

.PHONY: all reciprocal solver back lint verilator

all: lint reciprocal solver back verilator

# Write a file list and run one bench
define run_bench
	@mkdir -p $(BUILD_DIR)
	@printf '%s\n' $(abspath $(2)) > $(BUILD_DIR)/$(1).f
	cd $(BUILD_DIR) && $(SIMULATE) -f $(1).f --top $(1)_tb --seed $(SEED) | tee $(1).log | grep -E "PASS|FAIL|done|cycles"
endef

reciprocal:
	$(call run_bench,reciprocal,$(RECIPROCAL_FILES))

solver:
	@mkdir -p $(BUILD_DIR)
	python3 solver_cases.py $(BUILD_DIR) 500 $(SEED)
	$(call run_bench,solver,$(SOLVER_FILES))

back:
	@mkdir -p $(BUILD_DIR)
	python3 back_cases.py $(BUILD_DIR) $(SEED)
	$(call run_bench,back,$(BACK_FILES))

lint:
	verilator --lint-only -Wall --top-module ame_solver $(RTL)/ame_reciprocal.sv $(RTL)/ame_solver.sv
	verilator --lint-only -Wall $(RTL)/ame_accumulator.sv
	verilator --lint-only -Wall $(RTL)/ame_gradient.sv

# Build and run each bench in Verilator as sign-off does
verilator: solver back
	cd $(BUILD_DIR) && for bench in reciprocal solver back; do \
	  verilator --binary --timing -j 4 --top-module $${bench}_tb -Mdir vl_$$bench -f $$bench.f > vl_$$bench.log 2>&1 || exit 1; \
	  ./vl_$$bench/V$${bench}_tb | grep -E "PASS|FAIL"; \
	done
