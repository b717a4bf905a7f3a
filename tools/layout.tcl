# ============================================================================
# layout.tcl : router options beyond OpenROAD's, as procedures
# ============================================================================

# Sourced by every layout stage. The flow scripts call these procedures
# where they need a command or option that only the router has.

# ----------------------------------------------------------------------------
# Effort
# ----------------------------------------------------------------------------

# low, normal, high or top: how long placement, repair and routing work
proc set_layout_effort {effort} {
    set_effort $effort
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

proc build_clock_tree {root buffers max_skew} {
    clock_tree_synthesis -root_buf $root -buf_list $buffers -no_inverters -max_skew $max_skew
}

# Evens out the standing tree on the timer's own figures
proc even_clock_tree {max_skew rounds} {
    repair_clock_tree -max_skew $max_skew -rounds $rounds
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Slew and load, with ports under case analysis repaired too
proc repair_slew_and_load {args} {
    repair_design -case_ports {*}$args
}

# One setting of the repair by name, such as area_per_period (the price of
# setup repair in area) or close_reachable
proc set_repair_option {name value} {
    set_opt_config -$name $value
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Options of detailed_route beyond OpenROAD's
proc route_time_limit {seconds} {
    return [list -droute_time_limit $seconds]
}
