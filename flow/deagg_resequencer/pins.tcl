# ============================================================================
# pins.tcl : deagg_resequencer pin placement
# ============================================================================

# The 648 completion pins line the west edge, port 0 at the north end, each
# port in its own quarter. Everything else leaves on the east edge within
# the spine band.

proc ports_matching {patterns} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend found [$bterm getName]
                break
            }
        }
    }
    return $found
}

lassign $die_area die_left die_bottom die_right die_top
set quarter [expr {($die_top - $die_bottom) / 4}]
for {set port 0} {$port < 4} {incr port} {
    set top    [expr {$die_top - $port * $quarter}]
    set bottom [expr {$top - $quarter}]
    set_io_pin_constraint -region left:$bottom-$top -pin_names [ports_matching completion${port}_*]
}

set_io_pin_constraint -region right:[expr {$spine_bottom + 1}]-[expr {$spine_top - 1}] \
    -pin_names [ports_matching {core_* scan_* write_* release_* free_* done_* discard_*}]

place_pins -hor_layers $pin_layers -ver_layers M5 -corner_avoidance 2 \
    -exclude top:* -exclude bottom:*
