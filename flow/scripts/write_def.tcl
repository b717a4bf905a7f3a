# ============================================================================
# write_def.tcl : placed layout as DEF and netlist
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl
read_db $results/3_4_place.odb

write_def $results/3_place.def

# Taps carry no logic and have no timing view, so the netlist leaves them out.
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $results/3_place.v
