# ============================================================================
# pdn.tcl : power grid stage
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl
load_database 2_2_scan_swap.odb

source $grid_script
check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/2_3_pdn.odb
