# ============================================================================
# global_route.tcl : global route and timing on its wires
# ============================================================================

source $::env(FLOW_DIR)/scripts/corners.tcl
load_database 4_2_cts_repair.odb

global_route -allow_congestion -verbose \
    -congestion_report_file $reports/congestion_grt.rpt
estimate_parasitics -global_routing

report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

# Wires on their real layers move setup and hold by a few picoseconds. The
# repaired placement is then routed again from the start, which costs
# seconds here. Slew and load were repaired at placement: on global routes
# the router's repair buffered 12,000 nets over the partitions at the top
# and overflowed.
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

global_route -allow_congestion -verbose \
    -congestion_report_file $reports/congestion_grt.rpt
estimate_parasitics -global_routing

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
