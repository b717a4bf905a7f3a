# ============================================================================
# write_check_netlist.tcl : netlist of a layout for the own checks
# ============================================================================

read_db $::env(CHECK_DATABASE)
source $::env(CHECK_SCRIPTS)/check_common.tcl

write_verilog -remove_cells $physical_cells $::env(CHECK_NETLIST)
