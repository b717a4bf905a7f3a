# ============================================================================
# write_def.tcl : placed layout as DEF
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl
read_db $results/3_4_place.odb

write_def $results/3_place.def
