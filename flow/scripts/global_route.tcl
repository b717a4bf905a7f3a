# ============================================================================
# global_route.tcl : global route and timing on its wires
# ============================================================================

source $::env(FLOW_DIR)/scripts/corners.tcl
load_database 4_2_cts_repair.odb
read_constraints

global_route -allow_congestion -verbose \
    -congestion_report_file $reports/congestion_grt.rpt
estimate_parasitics -global_routing

report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

# Wires on their real layers move setup and hold by a few picoseconds. Only
# the nets that the repair touches are routed again, so that the routes it
# judged stay as they were: a full new route had taken a slice output from
# -6 to -22 ps. Slew and load were repaired at placement: on global routes
# the router's repair buffered 12,000 nets over the partitions at the top
# and overflowed.
global_route -start_incremental
repair_timing -setup -setup_margin 0

# A level that sets port_hold_margin keeps the hold margin off its port
# paths. Their hold budget counts nothing of the top's side, whose register
# and wire add far more than the margin in flat timing, while a hold buffer
# there costs slow-corner setup that a far output budget does not have. The
# nets from each port to its registers, up to four cells deep, are held while
# the rest is repaired to the margin, and then repaired to their own.
set port_nets {}
if {[info exists port_hold_margin]} {
    set port_nets [port_path_nets]
}
foreach net $port_nets {
    $net setDoNotTouch 1
}
repair_hold $hold_margin
foreach net $port_nets {
    $net setDoNotTouch 0
}
if {[llength $port_nets] && [sta::worst_slack_cmd min] < $port_hold_margin} {
    repair_port_hold $port_hold_margin
}
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion \
    -congestion_report_file $reports/congestion_grt.rpt
estimate_parasitics -global_routing

# The kit has no antenna rules and no diode cell, so a violation here can
# only be mended by hand and stops the flow.
set antennas [check_antennas -report_file $reports/antenna_grt.rpt]
if {$antennas > 0} {
    error "$antennas antenna violations on global routes: $reports/antenna_grt.rpt"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report $reports/grt_timing.rpt
report_clock_skew > $report
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded \
    -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

write_summary $reports/grt_summary.txt
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $results/5_1_grt.odb
write_def $results/5_1_grt.def
