# ============================================================================
# checks.mk : simulator and router command lines of the own checks
# ============================================================================

# ----------------------------------------------------------------------------
# Router
# ----------------------------------------------------------------------------

CHECK_LAYOUT_THREADS ?= 4
CHECK_LAYOUT_CMD     := laypnr -threads $(CHECK_LAYOUT_THREADS) -no_splash -exit

# check_layout SCRIPT, LOG: one router session; the log keeps its output
check_layout = $(CHECK_LAYOUT_CMD) $(1) > $(2) 2>&1

# The router's warning that counts loaded nets without parasitics
CHECK_UNANNOTATED_PATTERN := ([0-9]+) nets have no parasitics

# ----------------------------------------------------------------------------
# Simulator
# ----------------------------------------------------------------------------

# Four-state runs, compiled and run at once. Netlists run without timing.
CHECK_SIM_THREADS ?= 2
CHECK_SIM_CMD     := poppy sim --threads $(CHECK_SIM_THREADS) --build-threads $(CHECK_SIM_THREADS)

# check_simulate FILE_LIST, TOP, LOG, PLUSARGS
check_simulate = $(CHECK_SIM_CMD) -f $(1) --top $(2) --seed 1 $(4) > $(3) 2>&1

# Unpacked arrays go into the value dump too.
CHECK_SIM_DUMP_ARRAYS := +vcd_arrays

# check_simulate_netlist FILE_LIST, TOP, LOG, PLUSARGS
check_simulate_netlist = $(CHECK_SIM_CMD) -nospecify -f $(1) --top $(2) --seed 1 $(4) > $(3) 2>&1
