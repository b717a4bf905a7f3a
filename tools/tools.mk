# ============================================================================
# tools.mk : tool command lines for synthesis, layout and checks
# ============================================================================

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR  := $(PLATFORM_DIR)/lib/NLDM
KIT_LEF_DIR  := $(PLATFORM_DIR)/lef

TECH_LEF  := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,L SL R,$(KIT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

SRAM_MACROS := fakeram_256x128 fakeram7_64x256 fakeregfile_64x64
MACRO_LEFS  := $(foreach m,$(SRAM_MACROS),$(KIT_LEF_DIR)/$(m).lef)
MACRO_LIBS  := $(foreach m,$(SRAM_MACROS),$(KIT_LIB_DIR)/$(m).lib)

# LVT first: it gives the flip-flops, clock buffers and taps.
VT_LIST := LVT SLVT RVT
kit_libs = $(foreach vt,$(VT_LIST),\
    $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

SLOW_CELL_LIBS    := $(call kit_libs,SS)
TYPICAL_CELL_LIBS := $(call kit_libs,TT)
FAST_CELL_LIBS    := $(call kit_libs,FF)

export PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS
export SLOW_CELL_LIBS TYPICAL_CELL_LIBS FAST_CELL_LIBS

# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

THREADS ?= 6

SYNTH_CMD  := gatesyn
LAYOUT_CMD := laypnr -threads $(THREADS) -no_splash -exit
# Pictures: the router draws none, so the open OpenROAD reads a DEF.
IMAGE_CMD  := env QT_QPA_PLATFORM=offscreen openroad -no_splash -exit
SIM_CMD    := poppy sim
EQUIV_CMD  := eqcheck
TOOL_VERSIONS = $(SYNTH_CMD) --version; laypnr -version; poppy --version; $(EQUIV_CMD) --version; openroad -version

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# synthesize LEVEL, RTL files, SDC, netlist, report folder, black boxes
define synthesize
	mkdir -p $(5)
	SYNTH_TOP=$(1) SYNTH_FILES="$(2)" SYNTH_SDC=$(3) SYNTH_NETLIST=$(4) \
	SYNTH_REPORTS=$(5) SYNTH_BLACKBOXES="$(6)" SYNTH_THREADS=$(THREADS) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) SLOW_MACRO_LIBS="$(MACRO_LIBS)" \
	$(call timed,$(SYNTH_CMD) tools/synth.tcl,$(5)/synth.log) > $(5)/synth.log 2>&1 || (tail -30 $(5)/synth.log; exit 1)
endef
SYNTH_EFFORT ?= medium

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# Seconds of each stage, by log, for the run records. The timer takes the
# command's place, so the variables set ahead of it still reach the tool.
STAGE_TIMES = $(BUILD)/stage_times.txt
timed = /usr/bin/time -f "%e $(2)" -a -o $(STAGE_TIMES) $(1)

# Timing repair on routed wires, which only the router's own command does,
# and the router's options beyond OpenROAD's
export ROUTED_REPAIR_HOOK := $(CURDIR)/tools/routed_repair.tcl
export LAYOUT_HOOKS       := $(CURDIR)/tools/layout.tcl

# run_layout SCRIPT, LOG: one router session on a flow stage script
define run_layout
	$(call timed,$(LAYOUT_CMD) $(1),$(2)) > $(2) 2>&1 || (tail -30 $(2); exit 1)
endef

# draw_layout SCRIPT, LOG
define draw_layout
	$(IMAGE_CMD) $(1) > $(2) 2>&1 || (tail -20 $(2); exit 1)
endef

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# KLayout's Python module merges the final DEF with the kit's cell GDS and
# the partitions' own. The kit ships no layout for its fake SRAMs, so those
# cells stay empty.
GDS_CMD         := $(or $(PYTHON_EXE),python3)
KLAYOUT_TECH    := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS        := $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY := fake.*

# merge_gds LEVEL, DEF, block LEFs, block GDS, output, log
define merge_gds
	$(call timed,$(GDS_CMD) flow/scripts/gds_merge.py,$(6)) --top $(1) --def $(2) --tech $(KLAYOUT_TECH) \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(3) --gds $(CELL_GDS) $(4) \
	    --allow-empty '$(GDS_ALLOW_EMPTY)' --out $(5) > $(6) 2>&1 || (tail -20 $(6); exit 1)
	@tail -1 $(6)
endef

# ----------------------------------------------------------------------------
# Simulation and equivalence
# ----------------------------------------------------------------------------

# simulate FILE_LIST, TOP, SEED
simulate = $(SIM_CMD) -f $(1) --top $(2) --seed $(3)

# Compiled simulation, the same build the sign-off command makes
VERILATE_CMD := verilator
sim_threads   = --threads $(1) --build-threads $(1)
random_start  = --two-state=random:$(1) --two-state-module $(2)

# prove JOB: the job file names the netlist, the reference and the clocks
prove = $(EQUIV_CMD) --config $(1)
