# ============================================================================
# check_flat.tcl : the whole design flat, with each level's parasitics
# ============================================================================

# One corner per session (CHECK_CORNER) and one mode (CHECK_SDC). The top's
# netlist holds the partitions by name, and their own netlists fill them in.
set corner $::env(CHECK_CORNER)
set corner_libs [dict create \
    slow    $::env(SLOW_CELL_LIBS) \
    typical $::env(TYPICAL_CELL_LIBS) \
    fast    $::env(FAST_CELL_LIBS)]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat [dict get $corner_libs $corner] $::env(MACRO_LIBS)] {
    read_liberty $lib
}
foreach netlist $::env(CHECK_FLAT_NETLISTS) {
    read_verilog $netlist
}
link_design -hier deagg_top

# The layouts carry their clock trees, so the constraints count port budgets
# from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Parasitics: the top's own nets, then each partition copy by its instance
foreach entry $::env(CHECK_FLAT_SPEFS) {
    lassign [split $entry =] instance spef
    if {$instance eq "top"} {
        read_spef $spef
    } else {
        read_spef -path $instance $spef
    }
}
