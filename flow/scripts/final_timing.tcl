# ============================================================================
# final_timing.tcl : extracted timing of the final database
# ============================================================================

# A session of its own, so that the port budgets count from the register
# nearest the mean arrival on the final wires, as the sign-off picks it. In
# the final stage's session they had been read on the wires before its Vt
# swaps, and the top's reference stood 2 ps from the sign-off's.
source $::env(FLOW_DIR)/scripts/corners.tcl
load_database 6_final.odb
read_constraints $results/6_final.spef

set report $reports/final_timing.rpt
report_clock_skew > $report
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded \
    -digits 1 >> $report
report_checks -path_delay min -corner slow -group_path_count 10 -format full_clock_expanded \
    -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Signal nets with two or more pins and no wire
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] eq "NULL"} {
        incr unrouted
        puts "unrouted: [$net getName]"
    }
}

write_summary $reports/final_summary.txt
set summary [open $reports/final_summary.txt a]
puts $summary [format "unrouted    %d" $unrouted]
close $summary
report_worst_slack -max
report_worst_slack -min
report_tns
