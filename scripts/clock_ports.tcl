# ============================================================================
# clock_ports.tcl : clock pin slew and port register arrival
# ============================================================================

source $::env(CHECK_SCRIPTS)/check_load.tcl

set result [open $::env(CHECK_RESULT_FILE) w]
puts $result "corner      $corner"
puts $result "parasitics  $parasitics"

# Slew and arrival at every register and macro clock pin, the arrival
# midway between early and late, as the port budgets' mean is taken
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match deagg_* $master]} continue
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} continue
    set slew [get_property $pin slew_max]
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    puts $result [format "clock_pin   %s %.2f %.2f %s" $clock [expr {($late + $early) / 2.0}] $slew [get_full_name $pin]]
}

# Port registers: the first behind each input and the last before each
# output, by a walk of the netlist. A partition's port registers are its
# own level's.
foreach port [get_ports *] {
    if {[get_name $port] in {core_clk apb_clk}} continue
    if {[get_property $port direction] eq "input"} {
        set pins [get_fanout -from $port -endpoints_only]
    } else {
        set pins [get_fanin -to $port -startpoints_only]
    }
    foreach pin $pins {
        if {[catch {get_cells -of_objects $pin} cell] || ![llength $cell]} continue
        set inst [$block findInst [get_full_name $cell]]
        if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} continue
        if {[string match ICG* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} continue
        foreach clock_pin [get_pins -of_objects $cell -filter "is_clock"] {
            puts $result [format "port_reg    %s %s" [get_full_name $clock_pin] [get_name $port]]
        }
    }
}
close $result
