# Back-end unit tests

ROOT := $(abspath ../../..)
include $(ROOT)/tools/tools.mk

BUILD_DIR := $(ROOT)/build/back
RTL := $(ROOT)/rtl
SEED ?= 1

RECIPROCAL_FILES := $(RTL)/ame_reciprocal.sv reciprocal_tb.sv
BACK_FILES := $(RTL)/ame_reciprocal.sv $(RTL)/ame_solver.sv $(RTL)/ame_accumulator.sv $(RTL)/ame_gradient.sv back_tb.sv

.PHONY: all reciprocal solver solver-bad solver-mutant-row4 solver-mutant-scale back lint verilator

all: lint reciprocal solver back verilator

# Write a file list and run one bench
define run_bench
	@mkdir -p $(BUILD_DIR)
	@printf '%s\n' $(abspath $(2)) > $(BUILD_DIR)/$(1).f
	@cd $(BUILD_DIR) && $(call simulation,$(1).f,$(1)_tb,$(SEED)) > $(1).log 2>&1; echo $$? > $(1).status; \
	  grep -E "PASS|FAIL|done|cycles" $(1).log; exit $$(cat $(1).status)
endef

reciprocal:
	$(call run_bench,reciprocal,$(RECIPROCAL_FILES))

# Write the solver cases into a folder and run its bench on a solver file
# The simulation's exit status is kept in solver.status, for the recipe to judge.
define run_solver
	@mkdir -p $(1)
	python3 solver_cases.py $(1) 500 $(SEED) $(3)
	@printf '%s\n' $(RTL)/ame_reciprocal.sv $(2) $(abspath solver_tb.sv) > $(1)/solver.f
	@echo "solver: simulating $(2) in $(1)"
	@cd $(1) && $(call simulation,solver.f,solver_tb,$(SEED)) > solver.log 2>&1; echo $$? > solver.status; \
	  grep -E "^solver:|PASS|FAIL" solver.log | head -40; echo "solver: simulation exit $$(cat solver.status)"
endef

solver:
	$(call run_solver,$(BUILD_DIR),$(RTL)/ame_solver.sv)
	@exit $$(cat $(BUILD_DIR)/solver.status)

# Show the count check failing without the constructed cases
# Random systems alone leave row 0's elimination and every pivot row's scaling without a saturated case.
solver-bad:
	$(call run_solver,$(BUILD_DIR)/solver_bad,$(RTL)/ame_solver.sv,--without-constructed)
	@cd $(BUILD_DIR)/solver_bad && \
	  if [ "$$(cat solver.status)" -ne 0 ] && grep -q "counts are zero" solver.log && ! grep -q "FAIL case" solver.log; then \
	    echo "solver-bad: the bench fails on the zero counts, as it must"; \
	  else echo "solver-bad: FAIL, the bench did not fail on the zero counts alone"; exit 1; fi

# Show the bench catching a solver without row 4's saturation
solver-mutant-row4:
	@rm -rf $(BUILD_DIR)/solver_mutant_row4 && mkdir -p $(BUILD_DIR)/solver_mutant_row4/rtl
	cp $(RTL)/ame_solver.sv $(BUILD_DIR)/solver_mutant_row4/rtl/
	patch -s -p1 -d $(BUILD_DIR)/solver_mutant_row4 < solver_row4_mutant.patch
	$(call run_solver,$(BUILD_DIR)/solver_mutant_row4,$(BUILD_DIR)/solver_mutant_row4/rtl/ame_solver.sv)
	@cd $(BUILD_DIR)/solver_mutant_row4 && \
	  if [ "$$(cat solver.status)" -ne 0 ] && grep -q "FAIL case [0-9]* theta4" solver.log; then \
	    echo "solver-mutant-row4: the bench fails on row 4 without saturation, as it must"; \
	  else echo "solver-mutant-row4: FAIL, the bench passed the solver without row 4's saturation"; exit 1; fi

# Show the bench catching a saturation output that misses every scaled entry
solver-mutant-scale:
	@rm -rf $(BUILD_DIR)/solver_mutant_scale && mkdir -p $(BUILD_DIR)/solver_mutant_scale/rtl
	cp $(RTL)/ame_solver.sv $(BUILD_DIR)/solver_mutant_scale/rtl/
	patch -s -p1 -d $(BUILD_DIR)/solver_mutant_scale < solver_scale_mutant.patch
	$(call run_solver,$(BUILD_DIR)/solver_mutant_scale,$(BUILD_DIR)/solver_mutant_scale/rtl/ame_solver.sv)
	@cd $(BUILD_DIR)/solver_mutant_scale && \
	  if [ "$$(cat solver.status)" -ne 0 ] && grep -q "FAIL case [0-9]* saturation output 0, the model gives 1 (scaling 1, elimination 0)" solver.log; then \
	    echo "solver-mutant-scale: the bench fails on the saturation output without scaling, as it must"; \
	  else echo "solver-mutant-scale: FAIL, the bench passed the saturation output without scaling"; exit 1; fi

back:
	@mkdir -p $(BUILD_DIR)
	python3 back_cases.py $(BUILD_DIR) $(SEED)
	$(call run_bench,back,$(BACK_FILES))

lint:
	verilator --lint-only -Wall --top-module ame_solver $(RTL)/ame_reciprocal.sv $(RTL)/ame_solver.sv
	verilator --lint-only -Wall $(RTL)/ame_accumulator.sv
	verilator --lint-only -Wall $(RTL)/ame_gradient.sv

# Build and run each bench in Verilator as sign-off does
verilator: reciprocal solver back
	cd $(BUILD_DIR) && for bench in reciprocal solver back; do \
	  verilator --binary --timing -j 4 --top-module $${bench}_tb -Mdir vl_$$bench -f $$bench.f > vl_$$bench.log 2>&1 || exit 1; \
	  ./vl_$$bench/V$${bench}_tb > vl_$$bench.run.log 2>&1; status=$$?; grep -E "PASS|FAIL" vl_$$bench.run.log; \
	  if [ $$status -ne 0 ] || grep -q "FAIL" vl_$$bench.run.log; then echo "$$bench: FAIL in Verilator"; exit 1; fi; \
	done
