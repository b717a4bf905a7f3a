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

# ----------------------------------------------------------------------------
# Clock arrival across the levels
# ----------------------------------------------------------------------------

# Arrival at every register clock pin, late at the slow corner and early at
# the fast one, as the two checks use them. Registers are grouped by level,
# and the die's interfaces name the registers next to their ports.
set edge [expr {$side eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]
set arrivals [open $::env(CHECK_SUMMARY).arrival w]
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} continue
    set name [get_full_name $cell]
    set group [expr {[regexp {^(u_resequencer|u_slice[0-3])/} $name -> prefix] ? $prefix : "top"}]
    foreach clock [get_property $pin clocks] {
        set arrival [get_property $pin $edge]
        if {$arrival eq ""} continue
        puts $arrivals [format "register %s %s %.2f %s" [get_name $clock] $group $arrival [get_full_name $pin]]
    }
}

# Port registers: the first registers behind an input, the last before an
# output, found by the timer, since a walk of the netlist stops at the
# partitions' pins.
foreach {interface pattern} {completion completion* egress egress* apb {apb_p* interrupt}} {
    foreach port [get_ports $pattern] {
        set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        foreach path [find_timing_paths $direction $port -path_delay max \
                          -group_path_count 64 -endpoint_path_count 1] {
            set pin [get_property $path [expr {$direction eq "-from" ? "endpoint" : "startpoint"}]]
            if {[catch {get_cells -of_objects $pin} cell] || ![llength $cell]} continue
            if {[string match ICG* [get_property $cell ref_name]]} continue
            foreach clock_pin [get_pins -of_objects $cell -filter "is_clock"] {
                puts $arrivals [format "port %s %s %s" $interface [get_full_name $clock_pin] [get_full_name $port]]
            }
        }
    }
}
close $arrivals

report_parasitic_annotation > $::env(CHECK_SUMMARY).annotation
report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $::env(CHECK_SUMMARY).paths
