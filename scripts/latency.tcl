# ============================================================================
# latency.tcl : register stages of the bank read path, slack per hop
# ============================================================================

source $::env(CHECK_SCRIPTS)/check_flat.tcl

# Cells under an instance whose own name starts with one of the prefixes.
# The partitions' names hold brackets, so they are compared as plain text.
proc stage_cells {parent prefixes} {
    set pattern [expr {$parent eq "" ? "*" : "$parent/*"}]
    set found {}
    foreach cell [get_cells $pattern] {
        set name [string map {\\ ""} [get_full_name $cell]]
        if {$parent ne ""} { set name [string range $name [string length $parent/] end] }
        foreach prefix $prefixes {
            if {[string first $prefix $name] == 0} { lappend found $cell; break }
        }
    }
    return $found
}

# Input pins of cells, clock pins left out, as the end of a hop into a macro
proc data_pins {cells} {
    set pins {}
    foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
        if {![get_property $pin is_clock]} { lappend pins $pin }
    }
    return $pins
}

# Stages of the read of lane LANE of slice 0 (global lane LANE) from the bank
# of slice BANK, in clock edges from the lane request register
proc stages {lane bank} {
    set lane_slice u_slice0
    set bank_slice u_slice$bank
    return [list \
        0 "lane request register"    $lane_slice "g_lane\[$lane\].u_lane.u_request.request_" \
        1 "slice output register"    $lane_slice "g_lane\[$lane\].u_edge.request_" \
        2 "request station"          ""          [list "u_spine.g_request\[$lane\].u_station.head_" \
                                                       "u_spine.g_request\[$lane\].u_station.queue"] \
        3 "bank input register"      $bank_slice "u_bank.input_grant_" \
        4 "macro read"               $bank_slice "u_bank.g_macro\[" \
        5 "macro capture register"   $bank_slice "u_bank.capture_data" \
        6 "bank output register"     $bank_slice "u_bank.output_data" \
        7 "return station"           ""          "u_spine.g_return\[$lane\].u_station.return_data" \
        8 "lane input register"      $lane_slice "g_lane\[$lane\].u_edge.lane_return_data"]
}

set result [open $::env(CHECK_LATENCY) w]
foreach lane {0 1} {
    foreach bank {3 1} {
        set previous {}
        foreach {edge name parent prefixes} [stages $lane $bank] {
            set cells [stage_cells $parent $prefixes]
            puts $result [format "stage  %d  lane %d  bank %d  %d cells  %s  %s" $edge $lane $bank \
                [llength $cells] [expr {$parent eq "" ? "top" : $parent}] $name]
            if {$previous ne "" && [llength $cells] > 0 && [llength $previous] > 0} {
                set to [expr {$edge == 4 ? [data_pins $cells] : $cells}]
                set paths [find_timing_paths -from $previous -to $to -path_delay max \
                    -group_path_count 1 -sort_by_slack]
                if {[llength $paths] == 0} {
                    puts $result [format "hop    %d  lane %d  bank %d  no path" $edge $lane $bank]
                } else {
                    set path [lindex $paths 0]
                    puts $result [format "hop    %d  lane %d  bank %d  %.1f  %s  %s" $edge $lane $bank \
                        [get_property $path slack] \
                        [get_full_name [get_property $path startpoint]] \
                        [get_full_name [get_property $path endpoint]]]
                    set heading [open $::env(CHECK_LATENCY).paths a]
                    puts $heading [format "Lane %d, bank of slice %d, hop into edge %d (%s)\n" \
                        $lane $bank $edge $name]
                    close $heading
                    report_checks -from $previous -to $to -path_delay max -fields {slew cap} -digits 1 \
                        >> $::env(CHECK_LATENCY).paths
                }
            }
            set previous $cells
        }
    }
}
close $result
