# ============================================================================
# resize.tcl : electrical and setup repair after placement
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl
load_database 3_2_scan_stitch.odb

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_routing_layers -clock  $min_routing_layer-$max_routing_layer

estimate_parasitics -placement

# A buffer at every port: the partitions' pins then drive the top's wires
# with a known cell, and the top's pins meet the sign-off rule of a buffer at
# each port. Ports that run straight to a partition pin are left as they
# are, because the partition buffers them behind its pin. Output buffers are
# SLVT and kept so: output registers behind a clock gate are clocked late,
# and the repair behind the tree had swapped these buffers to RVT.
set straight_nets {}
foreach pattern $unbuffered_ports {
    foreach port [get_ports $pattern] {
        lappend straight_nets [get_nets -of_objects $port]
    }
}
if {[llength $straight_nets]} {
    set_dont_touch $straight_nets
}
buffer_ports -inputs
buffer_ports -outputs -buffer_cell BUFx4_ASAP7_75t_SL
set output_buffers {}
foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects [all_outputs]] -filter "direction == output"] {
    if {[string match BUF* [get_name [get_lib_cells -of_objects [$pin instance]]]]} {
        lappend output_buffers [$pin instance]
    }
}
set_dont_touch $output_buffers

# The scan enable reaches every flip-flop and is held constant by case
# analysis in the functional constraints, which would leave it unbuffered.
# The estimate also gives a constant net no wire, so a level may name ports
# in repair_case_ports, with their values, that lose their case analysis
# while the slew and load are repaired.
if {[info exists repair_case_ports]} {
    unset_case_analysis [get_ports [dict keys $repair_case_ports]]
    estimate_parasitics -placement
}
repair_slew_and_load
if {[info exists repair_case_ports]} {
    dict for {port value} $repair_case_ports {
        set_case_analysis $value [get_ports $port]
    }
    estimate_parasitics -placement
}

# Price of setup repair on the placement, where the level sets one: the
# default price stops the repair on a wide miss long before the area runs
# out. The stages behind the tree keep the default, under which their
# repairs converge.
if {[info exists area_per_period]} {
    set_repair_option area_per_period $area_per_period
}
if {[info exists close_reachable]} {
    set_repair_option close_reachable $close_reachable
}

repair_timing -setup -setup_margin 0

# The database keeps these settings, so the defaults go back in.
if {[info exists area_per_period]} {
    set_repair_option area_per_period 1.2
}
if {[info exists close_reachable]} {
    set_repair_option close_reachable 0
}

if {[llength $straight_nets]} {
    unset_dont_touch $straight_nets
}

report_worst_slack -max
report_tns
write_db $results/3_3_resize.odb
