# ============================================================================
# checks.mk : the project's own sign-off scripts
# ============================================================================

# Each check writes build/checks/CHECK/LEVEL.txt, whose last line is PASS or
# FAIL, and its target fails with it. own-checks runs them all and fails if
# any result is not PASS.

CHECK_BUILD  := build/checks
CHECK_LEVELS := deagg_slice deagg_resequencer deagg_top
OWN_CHECKS   := scan_shift xcheck layout_metrics clock_ports latency flat_timing ir_split

# ----------------------------------------------------------------------------
# Layout inputs
# ----------------------------------------------------------------------------

# The stage that the checks read at each level: the final database, or an
# earlier one while a level is not finished (CHECK_STAGE=4_2_cts_repair, the
# placed database with its clock tree). A level can be set on its own, as in
# CHECK_STAGE_deagg_top=5_2_route, and a database named outright, as in
# CHECK_DATABASE_deagg_slice=FILE.
CHECK_STAGE ?= 6_final
$(foreach l,$(CHECK_LEVELS),$(eval CHECK_STAGE_$(l) ?= $(CHECK_STAGE)))
$(foreach l,$(CHECK_LEVELS),$(eval CHECK_DATABASE_$(l) ?= build/$(l)/$(CHECK_STAGE_$(l)).odb))

check_database = $(CHECK_DATABASE_$(1))
check_netlist  = $(CHECK_BUILD)/views/$(1)_$(basename $(notdir $(call check_database,$(1)))).v
check_spef     = $(CHECK_BUILD)/views/$(1)_$(basename $(notdir $(call check_database,$(1)))).spef

# A session on the top alone reads the partitions' slow views.
CHECK_BLOCK_LIBS_deagg_top := $(foreach p,deagg_slice deagg_resequencer,build/$(p)/abstract/$(p)_slow.lib)

# A missing input fails the check: fail_missing FILE, RESULT
fail_missing = test -f $(1) || { python3 scripts/check_result.py $(2) "$(1) is missing"; exit 1; }

# Netlists and parasitics of each level's database. The databases belong to
# the flow, so they are never prerequisites here: make would otherwise
# rebuild a layout to satisfy a check. A view is written again when its
# database is newer.
define view_rules
$(call check_netlist,$(1)): FORCE
	@mkdir -p $$(@D)
	@test -f $(call check_database,$(1)) || { echo "$(call check_database,$(1)) is missing"; exit 1; }
	@if [ ! -f $$@ ] || [ $(call check_database,$(1)) -nt $$@ ] || [ scripts/check_common.tcl -nt $$@ ]; then \
	    CHECK_DATABASE=$(call check_database,$(1)) CHECK_NETLIST=$$@ CHECK_SCRIPTS=$(CURDIR)/scripts \
	        $(call check_layout,scripts/write_check_netlist.tcl,$$@.log) || { tail -20 $$@.log; exit 1; }; \
	fi

$(call check_spef,$(1)): FORCE
	@mkdir -p $$(@D)
	@test -f $(call check_database,$(1)) || { echo "$(call check_database,$(1)) is missing"; exit 1; }
	@if [ ! -f $$@ ] || [ $(call check_database,$(1)) -nt $$@ ] || [ scripts/write_check_parasitics.tcl -nt $$@ ]; then \
	    CHECK_DATABASE=$(call check_database,$(1)) CHECK_SPEF=$$@ CHECK_NETLIST=$$(@:.spef=_timing.v) CHECK_BLOCK_LIBS="$(CHECK_BLOCK_LIBS_$(1))" \
	        CHECK_SCRIPTS=$(CURDIR)/scripts CHECK_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	        $(call check_layout,scripts/write_check_parasitics.tcl,$$@.log) || { tail -20 $$@.log; exit 1; }; \
	fi
endef
$(foreach l,$(CHECK_LEVELS),$(eval $(call view_rules,$(l))))

# Functional cell models from the slow Liberty files. Liberty gives no
# function for the clock gate, whose model stands in sim/cells.
$(CHECK_BUILD)/cells/cells.v: tools/tools.mk
	@mkdir -p $(@D)
	yosys -q -l $@.log -p "$(foreach lib,$(SLOW_CELL_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

.PHONY: own-checks $(OWN_CHECKS) $(foreach c,$(OWN_CHECKS),$(foreach l,$(CHECK_LEVELS),$(c)-$(l)))

OWN_CHECK_RESULTS := $(foreach l,$(CHECK_LEVELS),scan_shift/$(l).txt layout_metrics/$(l).txt clock_ports/$(l).txt) \
                     xcheck/deagg_top.txt latency/deagg_top.txt flat_timing/deagg_top.txt ir_split/deagg_top.txt

own-checks:
	@mkdir -p $(CHECK_BUILD)
	@rm -f $(addprefix $(CHECK_BUILD)/,$(OWN_CHECK_RESULTS))
	-@$(MAKE) --no-print-directory -k $(OWN_CHECKS) > $(CHECK_BUILD)/own-checks.log 2>&1
	@python3 scripts/check_summary.py $(CHECK_BUILD) $(OWN_CHECK_RESULTS)

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# Every chain of a level is shifted from an unknown state with scan_enable
# high, and test_mode high at the top, long enough for the longest chain
# allowed. The top runs with the partitions' netlists, so its 71 chains
# cross every partition.
SCAN_CYCLES := 1700

SCAN_REPORT_deagg_slice       := build/deagg_slice/logs/3_2_scan_stitch.log
SCAN_REPORT_deagg_resequencer := build/deagg_resequencer/logs/3_2_scan_stitch.log
SCAN_REPORT_deagg_top         := build/deagg_top/logs/3_2_scan_stitch.log

# Stitch reports by the first top-level chain index that each one covers
SCAN_STITCH_deagg_slice       := 0:$(SCAN_REPORT_deagg_slice)
SCAN_STITCH_deagg_resequencer := 0:$(SCAN_REPORT_deagg_resequencer)
SCAN_STITCH_deagg_top         := $(foreach s,0 12 24 36,$(s):$(SCAN_REPORT_deagg_slice)) \
                                 48:$(SCAN_REPORT_deagg_resequencer) 0:$(SCAN_REPORT_deagg_top)

SCAN_NETLISTS_deagg_slice       := $(call check_netlist,deagg_slice)
SCAN_NETLISTS_deagg_resequencer := $(call check_netlist,deagg_resequencer)
SCAN_NETLISTS_deagg_top         := $(foreach l,$(CHECK_LEVELS),$(call check_netlist,$(l)))

scan_shift: $(foreach l,$(CHECK_LEVELS),scan_shift-$(l))

define scan_shift_rule
scan_shift-$(1): $(CHECK_BUILD)/cells/cells.v FORCE
	@mkdir -p $(CHECK_BUILD)/scan_shift/$(1)
	@$$(MAKE) --no-print-directory $(SCAN_NETLISTS_$(1)) || \
	    { python3 scripts/check_result.py $(CHECK_BUILD)/scan_shift/$(1).txt "no netlist of every level"; exit 1; }
	@printf '%s\n' rtl/deagg_pkg.sv $(CHECK_BUILD)/cells/cells.v $(wildcard sim/cells/*.sv) \
	    $(wildcard sim/macros/*.sv) $(SCAN_NETLISTS_$(1)) tests/scan/scan_driver.sv \
	    tests/scan/scan_shift_$(1).sv > $(CHECK_BUILD)/scan_shift/$(1)/files.f
	@rm -f $(CHECK_BUILD)/scan_shift/$(1)/trace.txt
	-@$(call check_simulate_netlist,$(CHECK_BUILD)/scan_shift/$(1)/files.f,scan_shift_$(1),$(CHECK_BUILD)/scan_shift/$(1)/sim.log,+cycles=$(SCAN_CYCLES) +trace=$(CHECK_BUILD)/scan_shift/$(1)/trace.txt)
	@python3 scripts/check_scan_shift.py --level $(1) --netlist "$(SCAN_NETLISTS_$(1))" \
	    $(foreach s,$(SCAN_STITCH_$(1)),--stitch $(s)) --trace $(CHECK_BUILD)/scan_shift/$(1)/trace.txt \
	    --log $(CHECK_BUILD)/scan_shift/$(1)/sim.log --result $(CHECK_BUILD)/scan_shift/$(1).txt
endef
$(foreach l,$(CHECK_LEVELS),$(eval $(call scan_shift_rule,$(l))))

# ----------------------------------------------------------------------------
# Unknown values after reset
# ----------------------------------------------------------------------------

# The RTL of deagg_top with the macro models starts from unknown values, and
# both resets are held for their minimum length. No control output may be
# unknown once its reset has closed the port, and no register that the RTL
# resets may still be unknown at the end.
XCHECK_DIR   := $(CHECK_BUILD)/xcheck/deagg_top
XCHECK_RTL   := $(shell python3 -c 'import glob, json; \
    d = json.load(open("designs/deagg_top.json")); \
    print(" ".join(f for p in d["files"] for f in sorted(glob.glob(p))))')
XCHECK_FILES := $(XCHECK_RTL) $(sort $(wildcard sim/macros/*.sv)) $(sort $(wildcard sim/cells/*.sv))

$(XCHECK_DIR)/registers.il: $(XCHECK_FILES) scripts/xcheck_registers.tcl
	@mkdir -p $(@D)
	XCHECK_FILES="$(XCHECK_FILES)" XCHECK_REGISTERS=$@ \
	    yosys -q -l $(@D)/registers.log -c scripts/xcheck_registers.tcl > /dev/null

xcheck: xcheck-deagg_top

xcheck-deagg_top: FORCE
	@mkdir -p $(XCHECK_DIR)
	@$(MAKE) --no-print-directory $(XCHECK_DIR)/registers.il || \
	    { python3 scripts/check_result.py $(CHECK_BUILD)/xcheck/deagg_top.txt "the RTL registers could not be listed"; exit 1; }
	@printf '%s\n' $(XCHECK_FILES) tests/xcheck/xcheck_tb.sv > $(XCHECK_DIR)/files.f
	@rm -f $(XCHECK_DIR)/snapshot.vcd
	-@$(call check_simulate,$(XCHECK_DIR)/files.f,xcheck_tb,$(XCHECK_DIR)/sim.log,$(CHECK_SIM_DUMP_ARRAYS) +snapshot=$(XCHECK_DIR)/snapshot.vcd)
	@python3 scripts/check_xcheck.py --log $(XCHECK_DIR)/sim.log --snapshot $(XCHECK_DIR)/snapshot.vcd \
	    --registers $(XCHECK_DIR)/registers.il --unknown-list $(XCHECK_DIR)/unknown_registers.txt \
	    --result $(CHECK_BUILD)/xcheck/deagg_top.txt

# ----------------------------------------------------------------------------
# Layout figures
# ----------------------------------------------------------------------------

# Utilization as the specification defines it, the SLVT share of cells and
# the clock tree's insertion delay and skew at the slow corner, per level.

# check_session SCRIPT, LEVEL, LOG: a router session on one level's layout
check_session = CHECK_LEVEL=$(2) CHECK_DATABASE=$(call check_database,$(2)) CHECK_SCRIPTS=$(CURDIR)/scripts \
    CHECK_FLOW_DIR=$(CURDIR)/flow CHECK_SDC=$(CURDIR)/constraints/$(2)_func.sdc \
    CHECK_BLOCK_LIBS="$(CHECK_BLOCK_LIBS_$(2))" $(call check_layout,$(1),$(3))

# The top compares its registers' arrival with the partitions' own, where
# their figures exist, so it is listed after them.
LAYOUT_PARTITIONS_deagg_top := $(foreach p,deagg_slice deagg_resequencer,\
    --partition $(p):$(CHECK_BUILD)/layout_metrics/$(p)/metrics.txt)

# The specification's utilization counts the cells after synthesis, scan
# flip-flops included: the database right after the scan swap.
$(foreach l,$(CHECK_LEVELS),$(eval SYNTH_DATABASE_$(l) ?= build/$(l)/2_2_scan_swap.odb))

layout_metrics: $(foreach l,$(CHECK_LEVELS),layout_metrics-$(l))

define layout_metrics_rule
layout_metrics-$(1): FORCE
	@mkdir -p $(CHECK_BUILD)/layout_metrics/$(1)
	@$(call fail_missing,$(call check_database,$(1)),$(CHECK_BUILD)/layout_metrics/$(1).txt)
	@$$(MAKE) --no-print-directory $(call check_spef,$(1)) || \
	    { python3 scripts/check_result.py $(CHECK_BUILD)/layout_metrics/$(1).txt "no parasitics"; exit 1; }
	@rm -f $(CHECK_BUILD)/layout_metrics/$(1)/metrics.txt
	-@CHECK_METRICS=$(CHECK_BUILD)/layout_metrics/$(1)/metrics.txt CHECK_SPEF=$(call check_spef,$(1)) \
	    $(call check_session,scripts/layout_metrics.tcl,$(1),$(CHECK_BUILD)/layout_metrics/$(1)/session.log)
	-@CHECK_METRICS=$(CHECK_BUILD)/layout_metrics/$(1)/metrics.txt CHECK_DATABASE=$(SYNTH_DATABASE_$(1)) \
	    CHECK_SCRIPTS=$(CURDIR)/scripts $(call check_layout,scripts/cell_area.tcl,$(CHECK_BUILD)/layout_metrics/$(1)/area.log)
	@python3 scripts/check_layout_metrics.py --level $(1) --metrics $(CHECK_BUILD)/layout_metrics/$(1)/metrics.txt \
	    $(LAYOUT_PARTITIONS_$(1)) --result $(CHECK_BUILD)/layout_metrics/$(1).txt
endef
$(foreach l,$(CHECK_LEVELS),$(eval $(call layout_metrics_rule,$(l))))

# ----------------------------------------------------------------------------
# Clock pin slew and port register skew
# ----------------------------------------------------------------------------

# Clock pin slew at the typical corner, and every port register's distance
# from the mean clock arrival at the slow, typical and fast corners, one
# session each. At the re-sequencer this stands in for the sign-off's clocks
# check, whose timing audit outlasts a session there.
CLOCK_CORNERS := slow typical fast

clock_ports: $(foreach l,$(CHECK_LEVELS),clock_ports-$(l))

define clock_ports_rule
clock_ports-$(1): FORCE
	@mkdir -p $(CHECK_BUILD)/clock_ports/$(1)
	@$(call fail_missing,$(call check_database,$(1)),$(CHECK_BUILD)/clock_ports/$(1).txt)
	@$$(MAKE) --no-print-directory $(call check_spef,$(1)) || \
	    { python3 scripts/check_result.py $(CHECK_BUILD)/clock_ports/$(1).txt "no parasitics"; exit 1; }
	@rm -f $(foreach c,$(CLOCK_CORNERS),$(CHECK_BUILD)/clock_ports/$(1)/$(c).txt)
	-@$(foreach c,$(CLOCK_CORNERS),CHECK_CORNER=$(c) CHECK_RESULT_FILE=$(CHECK_BUILD)/clock_ports/$(1)/$(c).txt \
	    CHECK_SPEF=$(call check_spef,$(1)) \
	    $(call check_session,scripts/clock_ports.tcl,$(1),$(CHECK_BUILD)/clock_ports/$(1)/$(c).log);)
	@python3 scripts/check_clock_ports.py --level $(1) \
	    $(foreach c,$(CLOCK_CORNERS),--corner $(c):$(CHECK_BUILD)/clock_ports/$(1)/$(c).txt) \
	    --result $(CHECK_BUILD)/clock_ports/$(1).txt
endef
$(foreach l,$(CHECK_LEVELS),$(eval $(call clock_ports_rule,$(l))))

# ----------------------------------------------------------------------------
# IR drop across the levels
# ----------------------------------------------------------------------------

# The sign-off command measures each level's drop against its share. Here
# the top's drop and the worst partition's are added per rail and held to
# the 3% of the specification. A level without a power check run fails.
IR_REPORT_deagg_top         ?= build/signoff/deagg_top/report.json
IR_REPORT_deagg_slice       ?= build/signoff/deagg_slice/report.json
IR_REPORT_deagg_resequencer ?= build/signoff/deagg_resequencer/report.json

ir_split: ir_split-deagg_top

ir_split-deagg_top: FORCE
	@python3 scripts/check_ir_split.py --top deagg_top:$(IR_REPORT_deagg_top) \
	    --partition deagg_slice:$(IR_REPORT_deagg_slice) \
	    --partition deagg_resequencer:$(IR_REPORT_deagg_resequencer) \
	    --result $(CHECK_BUILD)/ir_split/deagg_top.txt

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# The top's netlist with each partition's netlist under its instance, and
# each level's parasitics read onto its own nets: extracted from a routed
# database, estimated from the placement before routing. Setup at the slow
# corner and hold at the fast one, in both modes.
FLAT_DIR     := $(CHECK_BUILD)/flat_timing/deagg_top
FLAT_RUNS    := func-slow func-fast shift-slow shift-fast
FLAT_VIEWS    = $(foreach l,$(CHECK_LEVELS),$(call check_spef,$(l)))
FLAT_NETLISTS = $(foreach l,$(CHECK_LEVELS),$(patsubst %.spef,%_timing.v,$(call check_spef,$(l))))
FLAT_SPEFS    = top=$(call check_spef,deagg_top) \
                $(foreach s,0 1 2 3,u_slice$(s)=$(call check_spef,deagg_slice)) \
                u_resequencer=$(call check_spef,deagg_resequencer)

FLAT_SDC_func  ?= constraints/deagg_top_func.sdc
FLAT_SDC_shift ?= constraints/deagg_top_shift.sdc

# flat_session SCRIPT, MODE, CORNER, LOG
flat_session = CHECK_SCRIPTS=$(CURDIR)/scripts CHECK_MODE=$(2) CHECK_CORNER=$(3) \
    CHECK_SDC=$(FLAT_SDC_$(2)) CHECK_FLAT_NETLISTS="$(FLAT_NETLISTS)" \
    CHECK_FLAT_SPEFS="$(FLAT_SPEFS)" $(call check_layout,$(1),$(4))

flat_timing: flat_timing-deagg_top

flat_timing-deagg_top: FORCE
	@mkdir -p $(FLAT_DIR)
	@$(MAKE) --no-print-directory $(FLAT_VIEWS) || \
	    { python3 scripts/check_result.py $(CHECK_BUILD)/flat_timing/deagg_top.txt "no parasitics of every level"; exit 1; }
	@rm -f $(foreach r,$(FLAT_RUNS),$(FLAT_DIR)/$(r).txt)
	-@$(foreach r,$(FLAT_RUNS),CHECK_SUMMARY=$(FLAT_DIR)/$(r).txt \
	    $(call flat_session,scripts/flat_timing.tcl,$(word 1,$(subst -, ,$(r))),$(word 2,$(subst -, ,$(r))),$(FLAT_DIR)/$(r).log);)
	@python3 scripts/check_flat_timing.py $(foreach r,$(FLAT_RUNS),--run $(FLAT_DIR)/$(r).txt:$(FLAT_DIR)/$(r).log) \
	    $(foreach l,$(CHECK_LEVELS),--views $(l):$(call check_spef,$(l))) --unannotated "$(CHECK_UNANNOTATED_PATTERN)" \
	    --result $(CHECK_BUILD)/flat_timing/deagg_top.txt

# ----------------------------------------------------------------------------
# Bank read latency
# ----------------------------------------------------------------------------

# Lane 0 of slice 0 reading the diagonal bank (slice 3) and the neighbouring
# one (slice 1): every stage of the specification's table is found in the
# flat design, and each hop to the next stage is timed at the slow corner.
LATENCY_DIR := $(CHECK_BUILD)/latency/deagg_top

latency: latency-deagg_top

latency-deagg_top: FORCE
	@mkdir -p $(LATENCY_DIR)
	@$(MAKE) --no-print-directory $(FLAT_VIEWS) || \
	    { python3 scripts/check_result.py $(CHECK_BUILD)/latency/deagg_top.txt "no parasitics of every level"; exit 1; }
	@rm -f $(LATENCY_DIR)/stages.txt $(LATENCY_DIR)/stages.txt.paths
	-@CHECK_LATENCY=$(LATENCY_DIR)/stages.txt \
	    $(call flat_session,scripts/latency.tcl,func,slow,$(LATENCY_DIR)/session.log)
	@python3 scripts/check_latency.py --report $(LATENCY_DIR)/stages.txt --constraints $(FLAT_SDC_func) \
	    --views "$(foreach l,$(CHECK_LEVELS),$(l): $$(cat $(call check_spef,$(l)).source 2>/dev/null || echo missing);)" \
	    --result $(CHECK_BUILD)/latency/deagg_top.txt
