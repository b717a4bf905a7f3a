# ============================================================================
# write_check_parasitics.tcl : netlist and parasitics of a level for flat timing
# ============================================================================

foreach lib [concat $::env(SLOW_CELL_LIBS) $::env(MACRO_LIBS) $::env(CHECK_BLOCK_LIBS)] {
    read_liberty $lib
}
read_db $::env(CHECK_DATABASE)
source $::env(CHECK_SCRIPTS)/check_common.tcl
set block [ord::get_db_block]

# Both files are written in one session, after the renames, so that the
# SPEF names the nets of the netlist.
write_verilog -remove_cells $physical_cells $::env(CHECK_NETLIST)

# A routed layout is extracted with the kit's rules. Before routing the
# wires are estimated from the placement, and the file says so.
set routed [routed_database $block]
if {$routed} {
    extract_parasitics -ext_model_file $::env(CHECK_RULES)
    write_spef $::env(CHECK_SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
}
set marker [open $::env(CHECK_SPEF).source w]
puts $marker [expr {$routed ? "extracted" : "estimated from placement"}]
close $marker
