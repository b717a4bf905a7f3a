# ============================================================================
# final.tcl : final database, netlist and extracted timing
# ============================================================================

source $::env(FLOW_DIR)/scripts/corners.tcl
load_database 5_2_route.odb

# The fill went in before detailed routing.
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

# Written before extraction, which drops the router's patches
write_db $results/6_final.odb
write_def $results/6_final.def

# Taps and fill carry no logic and have no timing view.
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L DECAP*_ASAP7_75t_* FILLER*_ASAP7_75t_*} \
    $results/6_final.v

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/6_final.spef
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
