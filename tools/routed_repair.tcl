# ============================================================================
# routed_repair.tcl : timing repair on the extracted routed wires
# ============================================================================

# Sourced by the detailed routing stage of a level that sets
# routed_repair_rounds, once its extracted wires are read. The router's own
# command reroutes and extracts again after each round, takes a round for
# any gain, and adds rounds where a miss is closing.
set design_options {}
if {[info exists routed_repair_design] && !$routed_repair_design} {
    lappend design_options -skip_design
}
if {[info exists routed_repair_setup_margin]} {
    lappend design_options -setup_margin $routed_repair_setup_margin
}
repair_routed_timing -rounds $routed_repair_rounds -more_rounds \
    -hold_margin $routed_repair_hold_margin -all_gains {*}$design_options \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
    -route_args [list -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
                     -droute_end_iter 64]

# One round on slew and load alone, with no hold repair, for the nets that
# the caller has just exposed
proc repair_routed_limits {} {
    global min_routing_layer max_routing_layer
    repair_routed_timing -rounds 1 -skip_hold \
        -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
        -route_args [list -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
                         -droute_end_iter 64]
}
