# ============================================================================
# pins.tcl : deagg_top pin placement
# ============================================================================

# Completions on the west edge, in line with the re-sequencer's pins, and
# the egress streams on the east edge beside the output stations. The clock,
# reset and APB pins enter the south edge in the channel between the slice
# columns, and the scan pins in the channel west of slice 2.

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

set strip_right    [expr {$strip_left + $strip_width}]
set west_right     [expr {$west_column_x + $slice_width}]
set east_right     [expr {$east_column_x + $slice_width}]

# Each completion pin faces its re-sequencer pin, on the same layer and
# track, so the 648 wires cross the buffer column straight.
set block [ord::get_db_block]
set strip [$block findInst u_resequencer]
foreach name [ports_matching completion*] {
    set net [[$block findBTerm $name] getNet]
    set target ""
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $strip} { set target $iterm }
    }
    if {$target eq ""} {
        error "$name does not reach the re-sequencer"
    }
    set shape [lindex [[lindex [[$target getMTerm] getMPins] 0] getGeometry] 0]
    set layer [[$shape getTechLayer] getName]
    set box [$target getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    place_pin -pin_name $name -layer $layer -location [list 0 $y] -force_to_die_boundary
}

set_io_pin_constraint -region right:* -pin_names [ports_matching egress*]
set_io_pin_constraint -region bottom:[expr {$west_right + 0.5}]-[expr {$east_column_x - 0.5}] \
    -pin_names [ports_matching {core_clk core_reset_n apb_* test_mode interrupt}]
set_io_pin_constraint -region bottom:[expr {$strip_right + 0.5}]-[expr {$west_column_x - 0.5}] \
    -pin_names [ports_matching {scan_*}]

# Stretches of an edge beside each VDD and VSS strap pair, closed to pins.
# The pair's first strap is centred at offset, in die coordinates.
proc strap_bands {edge offset strap pitch length} {
    lassign $strap width spacing
    set bands {}
    for {set start [expr {$offset - $width / 2.0}]} {$start < $length} {set start [expr {$start + $pitch}]} {
        set begin [expr {max(0.0, $start - $::pin_strap_margin)}]
        set end   [expr {min($length, $start + 2 * $width + $spacing + $::pin_strap_margin)}]
        lappend bands -exclude [format "%s:%.3f-%.3f" $edge $begin $end]
    }
    return $bands
}

lassign $die_area die_left die_bottom die_right die_top
set closed [concat \
    [strap_bands bottom $strap_offset $m5_strap $strap_pitch $die_right] \
    [strap_bands right  $strap_offset $m6_strap $strap_pitch $die_top]]

# Where no pair crosses the channel west of slice 2, the grid generator
# repairs the channel with a pair that starts at its middle, so the scan
# pins keep clear of that spot too.
# The column channel of 11.664 um has no pair either, and its repaired pair
# had shorted two APB pins.
foreach {west east} [list $strip_right $west_column_x $west_right $east_column_x] {
    set channel_middle [expr {($west + $east) / 2.0}]
    lappend closed -exclude [format "bottom:%.3f-%.3f" [expr {$channel_middle - $pin_strap_margin}] \
        [expr {$channel_middle + 2 * [lindex $m5_strap 0] + [lindex $m5_strap 1] + $pin_strap_margin}]]
}

place_pins -hor_layers $side_layers -ver_layers $bottom_layers -corner_avoidance 1 \
    -exclude top:* -exclude left:* {*}$closed
