# ============================================================================
# detail_place.tcl : legal placement
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl
load_database 3_3_resize.odb

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $results/3_4_place.odb
