# ============================================================================
# abstract.tcl : partition LEF and Liberty view of one corner
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl

# The final block by default, whose clock tree the view carries (its latency
# and the root buffer's pin load, in place of every register's), or an
# earlier stage for a top that starts ahead of the partitions
set stage [expr {[info exists ::env(ABSTRACT_SOURCE)] && $::env(ABSTRACT_SOURCE) ne "" \
    ? $::env(ABSTRACT_SOURCE) : "6_final"}]
set ::clock_tree_built [expr {$stage ne "3_4_place"}]
read_db $results/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# The view's arcs must not hold the port driver that the functional
# constraints name, or every arc gains its delay, so the constraints are
# read here without their set_driving_cell lines.
set source [open $::env(SDC_FILE)]
set text [read $source]
close $source
file mkdir $results/abstract
set view_sdc $results/abstract/${level}_${corner}_view.sdc
set copy [open $view_sdc w]
foreach line [split $text \n] {
    if {![string match "set_driving_cell*" [string trim $line]]} {
        puts $copy $line
    }
}
close $copy
read_sdc $view_sdc

set_routing_layers -signal $min_routing_layer-$max_routing_layer
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
    set_wire_rc -clock -layer M5
    set_routing_layers -clock M4-$max_routing_layer
}
if {$stage eq "6_final"} {
    read_spef $results/6_final.spef
} elseif {$stage eq "5_2_route"} {
    read_spef $results/5_route.spef
} else {
    estimate_parasitics -placement
}

write_timing_model -library_name ${level}_$corner $results/abstract/${level}_$corner.lib

# Mean clock arrival at the registers, late and early, from the clock pin.
# The Liberty view gives only the earliest and latest register, and the top
# balances its own registers against this mean.
set late  {}
set early {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
        lappend late $arrival
        lappend early [get_property $pin arrival_min_rise]
    }
}
set insertion [open $results/abstract/${level}_$corner.insertion w]
puts $insertion [format "registers   %d" [llength $late]]
puts $insertion [format "late_mean   %.2f" [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]]
puts $insertion [format "early_mean  %.2f" [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]]
close $insertion
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $results/abstract/$level.lef
}
