# ============================================================================
# corners.tcl : level settings with slow and fast corners
# ============================================================================

# The stages after the clock tree repair setup at the slow corner and hold at
# the fast one in one session, so they source this file in place of load.tcl.
set level      $::env(DESIGN_NAME)
set level_dir  $::env(FLOW_DIR)/$level
set results    $::env(RESULTS_DIR)
set reports    $::env(REPORTS_DIR)
file mkdir $results $reports

source $level_dir/settings.tcl

define_corners slow fast
foreach lib [concat $::env(SLOW_CELL_LIBS) $::env(MACRO_LIBS) $::env(BLOCK_SLOW_LIBS)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_CELL_LIBS) $::env(MACRO_LIBS) $::env(BLOCK_FAST_LIBS)] {
    read_liberty -corner fast $lib
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *DFFHQx4_ASAP7* *DFFLQ*_ASAP7* *SDFL*_ASAP7* *DHLx*_ASAP7* *DLLx*_ASAP7* *ICG*_ASAP7*}

# Clock nets are routed on M4 and above, mostly M5, and priced so.
set clock_bottom_layer M4

# Hold margin of every repair, for the few picoseconds that flat timing at
# the top reads worse than a block alone
set hold_margin 6

# The constraints count port budgets from the built tree's mean arrival.
proc load_database {name} {
    set ::clock_tree_built 1
    read_db $::results/$name
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
    set_routing_layers -clock  $::clock_bottom_layer-$::max_routing_layer

    # Ports wired straight to a partition pin stay unbuffered, as at placement.
    foreach pattern $::unbuffered_ports {
        foreach port [get_ports -quiet $pattern] {
            set_dont_touch [get_nets -of_objects $port]
        }
    }
}

# ----------------------------------------------------------------------------
# Stage summary
# ----------------------------------------------------------------------------

proc corner_slack {corner side} {
    foreach scene [sta::scenes] {
        if {[$scene name] eq $corner} {
            return [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
        }
    }
    error "no corner $corner"
}

# Setup at the slow corner, hold at the fast one, and the standard cells
# without taps, fill and macros
proc write_summary {file} {
    set block [ord::get_db_block]
    set units [expr {double([$block getDbUnitsPerMicron]) ** 2}]
    set cells 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
        incr cells
        set area [expr {$area + [$master getWidth] * [$master getHeight] / $units}]
    }
    set summary [open $file w]
    puts $summary [format "wns_ps      %.1f" [corner_slack slow max]]
    puts $summary [format "tns_ps      %.1f" [sta::total_negative_slack -max]]
    puts $summary [format "hold_ps     %.1f" [corner_slack fast min]]
    puts $summary [format "hold_slow   %.1f" [corner_slack slow min]]
    puts $summary [format "cells       %d" $cells]
    puts $summary [format "area_um2    %.1f" $area]
    close $summary
}
