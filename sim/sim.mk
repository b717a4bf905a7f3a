# ============================================================================
# sim.mk : build and run the top-level testbench
# ============================================================================

TOOLS_MK ?= tools/tools.mk
include $(TOOLS_MK)

VERILATOR     ?= verilator
SIM_DIR       ?= build/tb
SIM_THREADS   ?= 2
PERIOD_NS     ?= 0.851
RANDOM_STARTS ?= 1 2 3

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

RTL_FILES   := rtl/deagg_pkg.sv $(sort $(wildcard rtl/common/*.sv)) \
               $(sort $(wildcard rtl/resequencer/*.sv)) $(sort $(wildcard rtl/slice/*.sv)) \
               $(sort $(wildcard rtl/top/*.sv))
MODEL_FILES := $(sort $(wildcard sim/macros/*.sv)) $(sort $(wildcard sim/cells/*.sv))
BENCH_FILES := $(sort $(wildcard tb/*.sv))
BENCH_DEPS  := $(BENCH_FILES) $(wildcard tb/*.svh) $(wildcard tests/cases/*.txt)

# ----------------------------------------------------------------------------
# Runs, as in the bench section of designs/deagg_top.json
# ----------------------------------------------------------------------------

BENCH_RUNS := test=workload:seed=1 test=random:seed=2 test=review:seed=3 test=stall:seed=4 \
              test=exhaustion:seed=5 test=errors:seed=6 test=resets:seed=7 test=vectors:seed=8

# A run passes when its last line, apart from the simulator's own closing
# lines, is BENCH PASS and no line says BENCH FAIL
passed = [ "$$(grep -v '^- ' $(1) | tail -n 1 | cut -d' ' -f1-2)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(1)

.PHONY: sim sim-build sim-four-state sim-random-start

# ----------------------------------------------------------------------------
# Two-state runs
# ----------------------------------------------------------------------------

$(SIM_DIR)/obj/deagg_tb: $(RTL_FILES) $(MODEL_FILES) $(BENCH_DEPS) sim/sim.mk
	mkdir -p $(SIM_DIR)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	    --top-module deagg_tb -Itb --Mdir $(SIM_DIR)/obj -j $(SIM_THREADS) -o deagg_tb \
	    $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES) > $(SIM_DIR)/build.log 2>&1 || \
	    (grep -m 20 Error $(SIM_DIR)/build.log; exit 1)

sim-build: $(SIM_DIR)/obj/deagg_tb

sim: $(SIM_DIR)/obj/deagg_tb
	@status=0; for run in $(BENCH_RUNS); do \
	    args=$$(echo $$run | sed 's/^/+/; s/:/ +/g'); \
	    log=$(SIM_DIR)/$$(echo $$run | tr ':=' '_-').log; \
	    start=$$(date +%s%N); \
	    $(SIM_DIR)/obj/deagg_tb $$args +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	    took=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	    if $(call passed,$$log); then \
	        echo "pass  $$run  $${took} ms"; \
	    else echo "FAIL  $$run  $${took} ms: $$(grep -m 1 'ERROR' $$log)"; status=1; fi; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Four-state runs
# ----------------------------------------------------------------------------

$(SIM_DIR)/four_state.f: $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES) sim/sim.mk
	@mkdir -p $(SIM_DIR)
	@echo "+incdir+tb" > $@
	@for file in $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES); do echo $$file >> $@; done

# Every run from an unknown start; the bench fails on an unknown control output
sim-four-state: $(SIM_DIR)/four_state.f
	@status=0; for run in $(BENCH_RUNS); do \
	    seed=$$(echo $$run | sed 's/.*seed=//; s/:.*//'); \
	    args=$$(echo $$run | sed 's/^/+/; s/:/ +/g'); \
	    log=$(SIM_DIR)/four_state_$$(echo $$run | tr ':=' '_-').log; \
	    start=$$(date +%s%N); \
	    $(call simulate,$(SIM_DIR)/four_state.f,deagg_tb,$$seed) $$args +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	    took=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	    if $(call passed,$$log); then \
	        echo "pass  $$run  $${took} ms"; \
	    else echo "FAIL  $$run  $${took} ms: $$(grep -m 1 'ERROR' $$log)"; status=1; fi; \
	done; exit $$status

# The reset run with the design started from random two-state values
sim-random-start: $(SIM_DIR)/four_state.f
	$(if $(value random_start),,$(error $(TOOLS_MK) defines no random_start))
	@status=0; for start in $(RANDOM_STARTS); do \
	    log=$(SIM_DIR)/random_start_$$start.log; \
	    $(call simulate,$(SIM_DIR)/four_state.f,deagg_tb,$$start) $(call random_start,$$start,deagg_top) \
	        +test=resets +seed=$$start +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	    if $(call passed,$$log); then \
	        echo "pass  test=resets from random start $$start"; \
	    else echo "FAIL  test=resets from random start $$start: $$(grep -m 1 'ERROR' $$log)"; status=1; fi; \
	done; exit $$status
