# ============================================================================
# port_clock.tcl : port registers on branches near the mean arrival
# ============================================================================

set block [ord::get_db_block]
set branch_buffers {}
foreach size {4 6f 8 12 16f} {
    lappend branch_buffers BUFx${size}_ASAP7_75t_L
}

proc clock_mean {} {
    set arrivals {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne ""} {
            lappend arrivals $arrival
        }
    }
    expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}
}

proc pins_mean {pins} {
    set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
    expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}
}

# Registers next to the ports: the first behind an input, the last before
# an output, with the clock pin of each
set port_clock_pins {}
foreach port [get_ports *] {
    if {[get_property $port name] in {core_clk apb_clk}} continue
    set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach path [find_timing_paths $direction $port -path_delay max -group_path_count 64 -endpoint_path_count 1] {
        set pin [get_property $path [expr {$direction eq "-from" ? "endpoint" : "startpoint"}]]
        if {[catch {get_cells -of_objects $pin} cell] || ![llength $cell]} continue
        if {![get_property [get_lib_cells -of_objects $cell] is_sequential]} continue
        if {[string match ICG* [get_property $cell ref_name]] || [string match fake* [get_property $cell ref_name]]} continue
        dict set port_clock_pins [get_full_name [get_pins -of_objects $cell -filter "is_clock"]] 1
    }
}
set mean [clock_mean]

# Where the moved registers should come, from the mean: a level can aim
# ahead of it where its routed tree has come out later than the estimate.
if {![info exists port_clock_target]} {
    set port_clock_target 0
}
set aim [expr {$mean + $port_clock_target}]

proc late_port_pins {} {
    set late {}
    foreach name [dict keys $::port_clock_pins] {
        set arrival [get_property [get_pins $name] arrival_max_rise]
        if {$arrival ne "" && $arrival > $::mean + $::port_clock_late} {
            lappend late $name
        }
    }
    return $late
}

# The buffer or gate that drives a clock pin's net
proc clock_driver {iterm} {
    set output [[$iterm getNet] getFirstOutput]
    if {$output eq "NULL"} {
        return ""
    }
    return [$output getInst]
}

set late [late_port_pins]
puts [format "port registers more than %.0f ps after the mean of %.1f ps: %d" $port_clock_late $mean [llength $late]]

# Late port registers behind a clock gate: the gate's clock moves up to three
# buffers up the tree where that brings them nearer the aim. Every
# register behind the gate moves with it, so gating stays as it is.
set gates {}
foreach name $late {
    set inst [clock_driver [$block findITerm $name]]
    while {$inst ne "" && [string match BUF* [[$inst getMaster] getName]]} {
        set inst [clock_driver [$inst findITerm A]]
    }
    if {$inst ne "" && [string match ICG* [[$inst getMaster] getName]]} {
        dict lappend gates [$inst getName] $name
    }
}
dict for {gate_name names} $gates {
    set gate [$block findInst $gate_name]
    set clock_iterm [$gate findITerm CLK]
    set pins [lmap name $names {get_pins $name}]
    set home [$clock_iterm getNet]
    set best $home
    set best_error [expr {abs([pins_mean $pins] - $aim)}]
    set before $best_error
    set net $home
    for {set level 1} {$level <= 3} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
        $clock_iterm disconnect
        $clock_iterm connect $net
        estimate_parasitics -placement
        set error [expr {abs([pins_mean $pins] - $aim)}]
        if {$error < $best_error} {
            set best $net
            set best_error $error
        }
    }
    $clock_iterm disconnect
    $clock_iterm connect $best
    estimate_parasitics -placement
    puts [format "%s: clock from %s, %d late port registers %.1f to %.1f ps from the aim" $gate_name \
        [$best getName] [llength $names] $before $best_error]
}
set late [late_port_pins]
puts [format "port registers still late: %d" [llength $late]]

# Late port registers by the buffer that drives their clock
set groups {}
foreach name $late {
    set iterm [$block findITerm $name]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    dict lappend groups [[$driver getInst] getName] $iterm
}

# Each group moves to a buffer of its own, fed one or more levels above its
# leaf, whichever comes nearest the aim, and sized to come nearer still.
set index 0
dict for {leaf_name iterms} $groups {
    set leaf [$block findInst $leaf_name]
    set pins [lmap iterm $iterms {get_pins [$iterm getName]}]
    set before [pins_mean $pins]
    set leaf_delay [expr {$before - [get_property [get_pins $leaf_name/A] arrival_max_rise]}]

    set feed [[$leaf findITerm A] getNet]
    for {set level 1} {$level < 3} {incr level} {
        set output [$feed getFirstOutput]
        if {$output eq "NULL" || ![string match BUF* [[[$output getInst] getMaster] getName]]} break
        set above [[[$output getInst] findITerm A] getNet]
        set start [get_property [get_pins [[$output getInst] getName]/A] arrival_max_rise]
        if {$start + $leaf_delay < $aim - $port_clock_late} break
        set feed $above
    }

    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] px py
        incr x $px
        incr y $py
    }
    set count [llength $iterms]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $branch_buffers 0]] \
        port_clock_buffer_$index]
    set net [odb::dbNet_create $block port_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    $buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
    $buffer setPlacementStatus PLACED
    incr index

    set best ""
    set best_error 1e30
    foreach cell $branch_buffers {
        $buffer swapMaster [[ord::get_db] findMaster $cell]
        estimate_parasitics -placement
        set error [expr {abs([pins_mean $pins] - $aim)}]
        if {$error < $best_error} {
            set best $cell
            set best_error $error
        }
    }

    # A branch that comes no nearer the aim than the leaf is taken out again.
    if {$best_error >= abs($before - $aim)} {
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect [[$leaf findITerm Y] getNet]
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        estimate_parasitics -placement
        puts [format "%s: %d port registers stay, %.1f ps after the aim" $leaf_name $count [expr {$before - $aim}]]
        continue
    }
    $buffer swapMaster [[ord::get_db] findMaster $best]
    estimate_parasitics -placement
    puts [format "%s: %d port registers onto %s (%s), %.1f to %.1f ps from the aim" $leaf_name $count \
        [$buffer getName] $best [expr {$before - $aim}] [expr {[pins_mean $pins] - $aim}]]
}
detailed_placement
estimate_parasitics -placement
