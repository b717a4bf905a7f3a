# ============================================================================
# corners.tcl : level settings with slow and fast corners
# ============================================================================

# The stages after the clock tree repair setup at the slow corner and hold at
# the fast one in one session, so they source this file in place of load.tcl.
set level      $::env(DESIGN_NAME)
set level_dir  $::env(FLOW_DIR)/$level
set results    $::env(RESULTS_DIR)
set reports    $::env(REPORTS_DIR)
file mkdir $results $reports

source $level_dir/settings.tcl
source $::env(LAYOUT_HOOKS)
if {[info exists layout_effort]} {
    set_layout_effort $layout_effort
}

define_corners slow fast
foreach lib [concat $::env(SLOW_CELL_LIBS) $::env(MACRO_LIBS) $::env(BLOCK_SLOW_LIBS)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_CELL_LIBS) $::env(MACRO_LIBS) $::env(BLOCK_FAST_LIBS)] {
    read_liberty -corner fast $lib
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *DFFHQx4_ASAP7* *DFFLQ*_ASAP7* *SDFL*_ASAP7* *DHLx*_ASAP7* *DLLx*_ASAP7* *ICG*_ASAP7*}

# Clock nets are routed on M4 and above, mostly M5, and priced so.
set clock_bottom_layer M4

# Hold repair at the given margin. An input port with no hold budget whose
# register is clocked after the mean arrival has a window of a few
# picoseconds between setup and hold at the slow corner, and the smallest
# hold buffer adds about 18 ps there, so the repair refuses it. Each such
# register that holds less than port_hold_floor moves to SLVT, whose setup
# and hold times are 8 and 4 ps shorter, and the cells between its port and
# its D pin move to RVT one at a time while setup holds. What is left below
# zero is repaired to zero, and the setup that this costs is won back.
set port_hold_floor 4

proc repair_hold {margin} {
    repair_timing -hold -hold_margin $margin

    foreach path [find_timing_paths -path_delay min -slack_max $::port_hold_floor \
                      -group_path_count 100 -endpoint_path_count 1] {
        set start [get_full_name [get_property $path startpoint]]
        if {![llength [get_ports -quiet $start]]} continue
        set end [get_property $path endpoint]
        set register [$end instance]
        swap_flavor $register {R L} SL
        foreach point [get_property $path points] {
            if {[get_property $end slack_min] >= $::port_hold_floor} break
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            set cell [swap_flavor [$pin instance] {SL L} R]
            if {$cell ne "" && [get_property $end slack_max] < 0} {
                replace_cell [$pin instance] [lindex [get_lib_cells */$cell] 0]
                puts "[get_full_name [$pin instance]] back to $cell"
            }
        }
        puts [format "%s from %s: hold %.1f setup %.1f" [get_full_name $end] $start \
            [get_property $end slack_min] [get_property $end slack_max]]
    }

    if {[sta::worst_slack_cmd min] < 0} {
        repair_timing -hold -hold_margin 0
        repair_timing -setup -setup_margin 0
    }
}

# Hold repair of the port paths in SLVT buffers. On a completion input the
# hold delay at the fast corner and the setup window at the slow corner
# share one budget, and an SLVT buffer costs the least slow-corner delay for
# its fast-corner delay (BUFx2 1.67 times, against 1.76 in LVT and 1.90 in
# RVT, at the middle of the kit's tables).
proc repair_port_hold {margin} {
    set others [get_lib_cells {*/BUFx*_ASAP7_75t_R */BUFx*_ASAP7_75t_L}]
    set_dont_use $others
    repair_timing -hold -hold_margin $margin
    unset_dont_use $others
}

# Swaps an instance to the same cell in another Vt and returns the old cell,
# or nothing if its Vt is not one of from.
proc swap_flavor {inst from to} {
    set cell [get_name [get_lib_cells -of_objects $inst]]
    if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $cell -> stem flavor] || $flavor ni $from} {
        return ""
    }
    set other [lindex [get_lib_cells -quiet */${stem}$to] 0]
    if {$other eq ""} {
        return ""
    }
    replace_cell $inst $other
    puts "[get_full_name $inst]: $cell to ${stem}$to"
    return $cell
}

# Nets from each port to its registers, or from its registers to it, up to
# four cells deep
proc port_path_nets {} {
    set port_nets {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set forward [expr {[$bterm getIoType] eq "INPUT"}]
        set front [list $net]
        for {set depth 0} {$depth < 4 && [llength $front]} {incr depth} {
            set next {}
            foreach net $front {
                if {[dict exists $port_nets $net] || [$net isDoNotTouch]} continue
                dict set port_nets $net 1
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    set master [$inst getMaster]
                    if {[$master isSequential] || [string match ICG* [$master getName]]} continue
                    if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
                    foreach other [$inst getITerms] {
                        set far [$other getNet]
                        if {$far eq "NULL" || [$far getSigType] ne "SIGNAL"} continue
                        if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
                            lappend next $far
                        }
                    }
                }
            }
            set front $next
        }
    }
    set port_nets [dict keys $port_nets]
    puts "Port path nets held during hold repair: [llength $port_nets]"
    return $port_nets
}

proc load_database {name} {
    read_db $::results/$name
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
    set_routing_layers -clock  $::clock_bottom_layer-$::max_routing_layer
}

# The constraints count port budgets from the register nearest the built
# tree's mean arrival, which the sign-off picks with the wires in place.
# Read without parasitics, they had picked another register on the slice
# (a credit input register instead of a bank output register), so every
# port path was timed against another edge. The parasitics come first, from
# the given SPEF or by placement, and again after the constraints, whose
# port loads are timed wrongly until then. A session reads the constraints
# once: a port delay with a reference pin cannot be replaced.
proc read_constraints {{spef ""}} {
    set ::clock_tree_built 1
    foreach step {before after} {
        if {$spef eq ""} {
            estimate_parasitics -placement
        } else {
            read_spef -corner slow $spef
            read_spef -corner fast $spef
        }
        if {$step eq "before"} {
            read_sdc $::env(SDC_FILE)
            set_propagated_clock [all_clocks]
        }
    }

    # Ports wired straight to a partition pin stay unbuffered, as at placement.
    foreach pattern $::unbuffered_ports {
        foreach port [get_ports -quiet $pattern] {
            set_dont_touch [get_nets -of_objects $port]
        }
    }
}

# ----------------------------------------------------------------------------
# Stage summary
# ----------------------------------------------------------------------------

proc corner_slack {corner side} {
    foreach scene [sta::scenes] {
        if {[$scene name] eq $corner} {
            return [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
        }
    }
    error "no corner $corner"
}

# Setup at the slow corner, hold at the fast one, and the standard cells
# without taps, fill and macros
proc write_summary {file} {
    set block [ord::get_db_block]
    set units [expr {double([$block getDbUnitsPerMicron]) ** 2}]
    set cells 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
        incr cells
        set area [expr {$area + [$master getWidth] * [$master getHeight] / $units}]
    }
    set summary [open $file w]
    puts $summary [format "wns_ps      %.1f" [corner_slack slow max]]
    puts $summary [format "tns_ps      %.1f" [sta::total_negative_slack -max]]
    puts $summary [format "hold_ps     %.1f" [corner_slack fast min]]
    puts $summary [format "hold_slow   %.1f" [corner_slack slow min]]
    puts $summary [format "cells       %d" $cells]
    puts $summary [format "area_um2    %.1f" $area]
    close $summary
}
