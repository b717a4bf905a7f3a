# ============================================================================
# equiv.mk : eqcheck of the placed netlists against the RTL
# ============================================================================

EQUIV_THREADS ?= 4
EQUIV_WALL_S  ?= 900

# check_equivalence LEVEL, RTL files, SDC, synthesized netlist, placed
# netlist, folder, black boxes, clocks, held inputs, ports left out
define check_equivalence
	python3 tools/equiv.py --level $(1) --rtl $(2) --sdc $(3) --synth-netlist $(4) \
	    --netlist $(5) --out $(6) --blackbox $(7) --clock $(8) --constant $(9) \
	    --remove-port $(10) --lib $(SLOW_CELL_LIBS) --macro-lib $(MACRO_LIBS) \
	    --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S) --effort $(SYNTH_EFFORT) \
	    --synth-cmd $(SYNTH_CMD) --equiv-cmd $(EQUIV_CMD)
endef
