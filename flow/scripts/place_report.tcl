# ============================================================================
# place_report.tcl : placed timing at the slow corner
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl
load_database 3_4_place.odb

# The constraints carry the 5% derates and 20 ps setup uncertainty; clocks
# are still ideal.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

set report $reports/place_timing.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Summary for the run table
set block [ord::get_db_block]
set cells 0
set area 0.0
set macro_area 0.0
set flops 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron]) ** 2}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $size}]
        continue
    }
    if {[$master isFiller] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    set area [expr {$area + $size}]
    if {[string match *_SL [$master getName]]} { incr slvt }
    if {[$master isSequential]} { incr flops }
}
set summary [open $reports/place_summary.txt w]
puts $summary [format "wns_ps      %.1f" [sta::worst_slack -max]]
puts $summary [format "tns_ps      %.1f" [sta::total_negative_slack -max]]
puts $summary [format "hold_ps     %.1f" [sta::worst_slack -min]]
puts $summary [format "cells       %d" $cells]
puts $summary [format "flops       %d" $flops]
puts $summary [format "slvt_pct    %.1f" [expr {100.0 * $slvt / max(1, $cells)}]]
puts $summary [format "area_um2    %.1f" $area]
puts $summary [format "macro_um2   %.1f" $macro_area]
close $summary

report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------

# A trial global route on the level's layers, for its overflow only; the
# database is not written again.
set_routing_layers -clock $min_routing_layer-$max_routing_layer
global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt
