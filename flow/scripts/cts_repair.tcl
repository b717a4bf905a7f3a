# ============================================================================
# cts_repair.tcl : setup and hold repair behind the clock tree
# ============================================================================

source $::env(FLOW_DIR)/scripts/corners.tcl
load_database 4_1_cts.odb
read_constraints

report_worst_slack -max
report_worst_slack -min

# Slew and load once more, now that the tree has moved cells: the scan
# enable tree left nine scan inputs 8% over the slew limit on routed wires,
# so a margin of 15% is kept for the routing. Ports named in
# repair_case_ports are repaired with their wires, as at placement.
if {[info exists repair_case_ports]} {
    unset_case_analysis [get_ports [dict keys $repair_case_ports]]
    estimate_parasitics -placement
}
repair_slew_and_load -slew_margin 15
if {[info exists repair_case_ports]} {
    dict for {port value} $repair_case_ports {
        set_case_analysis $value [get_ports $port]
    }
    estimate_parasitics -placement
}

# Setup at the slow corner first, then hold, which is mostly at the fast
# corner. A level that sets tree_port_hold_margin keeps the hold margin off
# its port paths here already, for the reasons given in the global route
# stage: hold buffers on an input that a far budget leaves no room for cost
# its setup, and the repairs behind do not take them out again.
repair_timing -setup -setup_margin 0
set port_nets {}
if {[info exists tree_port_hold_margin]} {
    set port_nets [port_path_nets]
}
foreach net $port_nets {
    $net setDoNotTouch 1
}
repair_hold $hold_margin
foreach net $port_nets {
    $net setDoNotTouch 0
}
if {[llength $port_nets] && [sta::worst_slack_cmd min] < $tree_port_hold_margin} {
    repair_port_hold $tree_port_hold_margin
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report $reports/cts_timing.rpt
report_clock_skew > $report
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded \
    -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Hold into the SRAMs, which the tree clocks ahead of their registers
set sram_pins [get_pins -quiet -hierarchical *u_macro/*]
if {[llength $sram_pins]} {
    report_checks -path_delay min -corner fast -to $sram_pins \
        -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
}

write_summary $reports/cts_summary.txt
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $results/4_2_cts_repair.odb
write_def $results/4_cts.def
