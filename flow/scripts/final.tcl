# ============================================================================
# final.tcl : final database, netlist and extracted timing
# ============================================================================

source $::env(FLOW_DIR)/scripts/corners.tcl
load_database 5_2_route.odb

# The fill went in before detailed routing.
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Vt swaps on the routed wires
# ----------------------------------------------------------------------------

# Every level mends its last setup misses here by Vt swaps, on the router's
# own extraction, because the estimate of the last repair can be off by more
# than its margins, and a level that sets routed_port_hold mends hold too.
# A Vt swap keeps the cell's outline and pins, so the wires stay.
if {![info exists routed_hold_floor]} {
    set routed_hold_floor 3
}
read_constraints $results/5_route.spef

if {[llength $::env(BLOCK_SLOW_LIBS)]} {
    source $::env(FLOW_DIR)/scripts/partition_clock_trim.tcl
}

if {[info exists routed_port_hold]} {
    # Hold: the endpoint register moves to a faster Vt, whose hold time is
    # shorter, and the cells before it to a slower one, while setup holds.
    # Paths from input ports keep routed_port_hold, the others zero.
    foreach path [find_timing_paths -path_delay min -slack_max $routed_port_hold \
                      -group_path_count 1000 -endpoint_path_count 1] {
        set start [get_full_name [get_property $path startpoint]]
        set floor [expr {[llength [get_ports -quiet $start]] ? $routed_port_hold : 0}]
        set end [get_property $path endpoint]
        if {[get_property $end slack_min] >= $floor} continue

        if {![llength [get_ports -quiet [get_full_name $end]]]} {
            set register [$end instance]
            set outputs [get_pins -of_objects $register -filter "direction == output"]
            foreach {from to} {R L L SL} {
                if {[get_property $end slack_min] >= $floor} break
                set hold [get_property $end slack_min]
                set cell [swap_flavor $register $from $to]
                if {$cell eq ""} continue
                set worst [tcl::mathfunc::min {*}[lmap pin $outputs {get_property $pin slack_min}]]
                if {$worst < $routed_hold_floor || [get_property $end slack_min] <= $hold} {
                    replace_cell $register [lindex [get_lib_cells */$cell] 0]
                    puts "[get_full_name $register] back to $cell"
                    break
                }
            }
        }

        foreach point [get_property $path points] {
            if {[get_property $end slack_min] >= $floor} break
            set pin [get_property $point pin]
            if {[llength [get_ports -quiet [get_full_name $pin]]]} continue
            if {[get_property $pin direction] ne "output"} continue
            set inst [$pin instance]
            foreach {from to} {SL L L R} {
                if {[get_property $end slack_min] >= $floor} break
                set hold [get_property $end slack_min]
                set cell [swap_flavor $inst $from $to]
                if {$cell eq ""} continue
                if {[get_property $pin slack_max] < 0 || [get_property $end slack_min] <= $hold} {
                    replace_cell $inst [lindex [get_lib_cells */$cell] 0]
                    puts "[get_full_name $inst] back to $cell"
                    break
                }
            }
        }
        puts [format "%s from %s: hold %.1f setup %.1f" [get_full_name $end] $start \
            [get_property $end slack_min] [get_property $end slack_max]]
    }
}

# Setup: cells on failing paths move to a faster Vt where the hold
# through them stays at or above routed_hold_floor.
foreach path [find_timing_paths -path_delay max -slack_max 0 \
                  -group_path_count 1000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    foreach point [lreverse [get_property $path points]] {
        if {[get_property $end slack_max] >= 0} break
        set pin [get_property $point pin]
        if {[llength [get_ports -quiet [get_full_name $pin]]]} continue
        if {[get_property $pin direction] ne "output"} continue
        set inst [$pin instance]
        foreach {from to} {R L L SL} {
            if {[get_property $end slack_max] >= 0} break
            set setup [get_property $end slack_max]
            set cell [swap_flavor $inst $from $to]
            if {$cell eq ""} continue
            if {[get_property $pin slack_min] < $routed_hold_floor
                    || [get_property $end slack_max] <= $setup} {
                replace_cell $inst [lindex [get_lib_cells */$cell] 0]
                puts "[get_full_name $inst] back to $cell"
                break
            }
        }
    }
    puts [format "%s: setup %.1f" [get_full_name $end] [get_property $end slack_max]]
}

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
