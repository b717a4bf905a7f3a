# ============================================================================
# check_load.tcl : libraries, layout and parasitics of one level
# ============================================================================

# One corner per session (CHECK_CORNER, slow unless set). The partitions'
# views, where the level holds partitions, come from CHECK_BLOCK_LIBS.
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
set corner_libs [dict create \
    slow    $::env(SLOW_CELL_LIBS) \
    typical $::env(TYPICAL_CELL_LIBS) \
    fast    $::env(FAST_CELL_LIBS)]
foreach lib [concat [dict get $corner_libs $corner] $::env(MACRO_LIBS) $::env(CHECK_BLOCK_LIBS)] {
    read_liberty $lib
}

read_db $::env(CHECK_DATABASE)
source $::env(CHECK_SCRIPTS)/check_common.tcl
set block [ord::get_db_block]

# A routed database is read with the parasitics extracted from it by
# write_check_parasitics.tcl. Before routing the wires are estimated from
# the placement.
set routed [routed_database $block]

# After the tree the constraints count port budgets from the registers'
# mean clock arrival, which they take once the tree is marked as built.
set ::clock_tree_built 0
foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]]} { set ::clock_tree_built 1; break }
}

read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
    read_spef $::env(CHECK_SPEF)
} else {
    estimate_parasitics -placement
}
set parasitics [expr {$routed ? "extracted" : "estimated from placement"}]
puts "Parasitics: $parasitics"
