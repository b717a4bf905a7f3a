# ============================================================================
# flat_timing.tcl : worst and total slack of the flat design
# ============================================================================

source $::env(CHECK_SCRIPTS)/check_flat.tcl

# Setup at the slow corner, hold at the fast one
set side [expr {$corner eq "fast" ? "min" : "max"}]
set summary [open $::env(CHECK_SUMMARY) w]
puts $summary "mode        $::env(CHECK_MODE)"
puts $summary "corner      $corner"
puts $summary "check       [expr {$side eq "max" ? "setup" : "hold"}]"
puts $summary [format "wns_ps      %.1f" [sta::worst_slack -$side]]
puts $summary [format "tns_ps      %.1f" [sta::total_negative_slack -$side]]
close $summary

report_parasitic_annotation > $::env(CHECK_SUMMARY).annotation
report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $::env(CHECK_SUMMARY).paths
