# ============================================================================
# sim.mk : build and run the top-level testbench
# ============================================================================

TOOLS_MK ?= tools/tools.mk
include $(TOOLS_MK)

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
# Runs, taken from the bench section of designs/deagg_top.json
# ----------------------------------------------------------------------------

# Each run's plusargs become one word, such as test=workload:seed=1
BENCH_RUNS := $(shell python3 -c 'import json; \
    runs = json.load(open("designs/deagg_top.json"))["bench"]["plusargs"]; \
    print(" ".join(r.replace("+", "").replace(" ", ":") for r in runs))')

# A run passes when its last line, apart from the simulator's own closing
# lines, is exactly BENCH PASS and no line says BENCH FAIL
passed = [ "$$(grep -v '^- ' $(1) | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(1)

# A tool variable that the include lacks stops the target that needs it
require = $(if $(value $(1)),,$(error $(TOOLS_MK) defines no $(1)))

.PHONY: sim sim-build sim-open sim-four-state sim-random-start sim-one-lane

# ----------------------------------------------------------------------------
# Two-state runs
# ----------------------------------------------------------------------------

# Split and grouped output at -O1, as in sign-off. One unsplit file of the
# whole design took over an hour to compile.
VERILATE_OPTIONS := --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
                    --x-initial unique --x-assign unique \
                    --output-split-cfuncs 1000 --output-groups 4 \
                    -j $(SIM_THREADS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

$(SIM_DIR)/obj/deagg_tb: $(RTL_FILES) $(MODEL_FILES) $(BENCH_DEPS) sim/sim.mk $(TOOLS_MK)
	$(call require,VERILATE_CMD)
	mkdir -p $(SIM_DIR)
	$(VERILATE_CMD) $(VERILATE_OPTIONS) --top-module deagg_tb -Itb --Mdir $(SIM_DIR)/obj -o deagg_tb \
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
# Open findings
# ----------------------------------------------------------------------------

# Cases that fail on the design as it stands run only with +open_findings.
# Each prints one OPEN line with its verdict and figure. The error limit is
# raised so that every open case runs to its end.
OPEN_RUNS ?= test=review:seed=3

sim-open: $(SIM_DIR)/obj/deagg_tb
	@status=0; for run in $(OPEN_RUNS); do \
	    args=$$(echo $$run | sed 's/^/+/; s/:/ +/g'); \
	    log=$(SIM_DIR)/open_$$(echo $$run | tr ':=' '_-').log; \
	    $(SIM_DIR)/obj/deagg_tb $$args +open_findings +max_errors=1000 +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	    grep '^OPEN ' $$log | sed "s/^OPEN /$$run  /"; \
	    if ! grep -q '^OPEN ' $$log; then echo "FAIL  $$run: no open case ran"; status=1; fi; \
	    if grep -q '^OPEN FAIL' $$log; then status=1; fi; \
	    if $(call passed,$$log); then :; else echo "FAIL  $$run: $$(grep -m 1 'BENCH FAIL' $$log)"; status=1; fi; \
	done; exit $$status

# ----------------------------------------------------------------------------
# One lane per slice
# ----------------------------------------------------------------------------

# The package is copied with LANES_PER_SLICE = 1 and the bench built from it.
# LANE_W is 3 bits, so 1 and the planned 2 are the only sizes to build.
ONE_LANE_DIR  := $(SIM_DIR)/one_lane
ONE_LANE_RUNS ?= test=one_lane:seed=13

$(ONE_LANE_DIR)/deagg_pkg.sv: rtl/deagg_pkg.sv sim/sim.mk
	mkdir -p $(ONE_LANE_DIR)
	sed -E 's/(LANES_PER_SLICE +=) *2;/\1 1;/' $< > $@
	grep -Eq 'LANES_PER_SLICE += 1;' $@ || (echo "LANES_PER_SLICE not found in $<"; exit 1)

$(ONE_LANE_DIR)/obj/deagg_tb: $(ONE_LANE_DIR)/deagg_pkg.sv $(RTL_FILES) $(MODEL_FILES) $(BENCH_DEPS) sim/sim.mk $(TOOLS_MK)
	$(call require,VERILATE_CMD)
	$(VERILATE_CMD) $(VERILATE_OPTIONS) --top-module deagg_tb -Itb --Mdir $(ONE_LANE_DIR)/obj -o deagg_tb \
	    $(ONE_LANE_DIR)/deagg_pkg.sv $(filter-out rtl/deagg_pkg.sv,$(RTL_FILES)) $(MODEL_FILES) $(BENCH_FILES) \
	    > $(ONE_LANE_DIR)/build.log 2>&1 || (grep -m 20 Error $(ONE_LANE_DIR)/build.log; exit 1)

sim-one-lane: $(ONE_LANE_DIR)/obj/deagg_tb
	@status=0; for run in $(ONE_LANE_RUNS); do \
	    args=$$(echo $$run | sed 's/^/+/; s/:/ +/g'); \
	    log=$(ONE_LANE_DIR)/$$(echo $$run | tr ':=' '_-').log; \
	    $(ONE_LANE_DIR)/obj/deagg_tb $$args +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	    if $(call passed,$$log); then \
	        echo "pass  $$run  one lane per slice"; \
	    else echo "FAIL  $$run  one lane per slice: $$(grep -m 1 'ERROR' $$log)"; status=1; fi; \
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
	$(call require,simulate)
	$(call require,sim_threads)
	@status=0; for run in $(BENCH_RUNS); do \
	    seed=$$(echo $$run | sed 's/.*seed=//; s/:.*//'); \
	    args=$$(echo $$run | sed 's/^/+/; s/:/ +/g'); \
	    log=$(SIM_DIR)/four_state_$$(echo $$run | tr ':=' '_-').log; \
	    start=$$(date +%s%N); \
	    $(call simulate,$(SIM_DIR)/four_state.f,deagg_tb,$$seed) $(call sim_threads,$(SIM_THREADS)) \
	        $$args +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	    took=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	    if $(call passed,$$log); then \
	        echo "pass  $$run  $${took} ms"; \
	    else echo "FAIL  $$run  $${took} ms: $$(grep -m 1 'ERROR' $$log)"; status=1; fi; \
	done; exit $$status

# The reset run with the design started from random two-state values
sim-random-start: $(SIM_DIR)/four_state.f
	$(call require,simulate)
	$(call require,sim_threads)
	$(call require,random_start)
	@status=0; for start in $(RANDOM_STARTS); do \
	    log=$(SIM_DIR)/random_start_$$start.log; \
	    $(call simulate,$(SIM_DIR)/four_state.f,deagg_tb,$$start) $(call sim_threads,$(SIM_THREADS)) \
	        $(call random_start,$$start,deagg_top) \
	        +test=resets +seed=$$start +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	    if $(call passed,$$log); then \
	        echo "pass  test=resets from random start $$start"; \
	    else echo "FAIL  test=resets from random start $$start: $$(grep -m 1 'ERROR' $$log)"; status=1; fi; \
	done; exit $$status
