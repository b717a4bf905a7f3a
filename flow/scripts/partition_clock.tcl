# ============================================================================
# partition_clock.tcl : partition clock pins delayed to the top's mean
# ============================================================================

set block [ord::get_db_block]
set balance_margin 3.0

# How early each partition's registers are left against the top's on the
# estimated wires, in ps, for the routing that makes the top's own tree
# faster than its estimate
if {![info exists partition_clock_allowance]} {
    set partition_clock_allowance 0
}
set delay_buffers {}
foreach size {2 3 4 6f 8 12 16f} {
    foreach flavor {SL L R} {
        lappend delay_buffers BUFx${size}_ASAP7_75t_$flavor
    }
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Mean late arrival at the top's own registers
proc top_register_mean {} {
    set arrivals {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[string match ICG* $master] || [string match deagg_* $master]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne ""} {
            lappend arrivals $arrival
        }
    }
    mean $arrivals
}

# Mean register arrival behind each partition's clock pin, from its view
set insertion {}
foreach lib $::env(BLOCK_SLOW_LIBS) {
    set file [string map {_slow.lib _slow.insertion} $lib]
    set level [file rootname [file tail [string map {_slow.lib ""} $lib]]]
    set fields [dict create]
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {[llength $line] == 2} {
            dict set fields {*}$line
        }
    }
    close $channel
    dict set insertion $level [dict get $fields late_mean]
}

set top_mean [top_register_mean]
puts [format "top registers: mean arrival %.1f ps" $top_mean]

set index 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![dict exists $insertion [$master getName]]} continue
    set name  [$inst getName]
    set iterm [$inst findITerm core_clk]
    set pin   [get_pins $name/core_clk]
    set behind [dict get $insertion [$master getName]]
    set arrival [get_property $pin arrival_max_rise]
    set deficit [expr {$top_mean - $arrival - $behind - $partition_clock_allowance}]
    puts [format "%s: pin %.1f ps, registers %.1f ps behind it, %.1f ps early beyond the allowance" \
        $name $arrival $behind $deficit]

    # One buffer at a time in front of the pin, the one whose delay comes
    # nearest what is missing, until less than the margin is missing.
    lassign [$iterm getAvgXY] found pin_x pin_y
    while {$deficit > $balance_margin} {
        set feed [$iterm getNet]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $delay_buffers 0]] \
            partition_clock_delay_$index]
        set net [odb::dbNet_create $block partition_clock_$index]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        $iterm disconnect
        $iterm connect $net
        $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
        $buffer setPlacementStatus PLACED
        incr index

        set best ""
        set best_error 1e30
        foreach cell $delay_buffers {
            $buffer swapMaster [[ord::get_db] findMaster $cell]
            estimate_parasitics -placement
            set delay [expr {[get_property $pin arrival_max_rise] - $arrival}]
            set error [expr {abs($deficit - $delay)}]
            if {$error < $best_error} {
                set best $cell
                set best_error $error
            }
        }
        # A buffer that misses by more than it mends is taken out again.
        if {$best_error >= $deficit} {
            $iterm disconnect
            $iterm connect $feed
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
            estimate_parasitics -placement
            puts [format "%s: no buffer comes nearer than %.1f ps" $name $deficit]
            break
        }
        $buffer swapMaster [[ord::get_db] findMaster $best]
        estimate_parasitics -placement
        set now [get_property $pin arrival_max_rise]
        set deficit [expr {$deficit - ($now - $arrival)}]
        set arrival $now
        puts [format "%s: %s in front, pin %.1f ps, %.1f ps early beyond the allowance" $name $best \
            $arrival $deficit]
    }
}
detailed_placement
estimate_parasitics -placement
puts [format "top registers after: mean arrival %.1f ps" [top_register_mean]]
