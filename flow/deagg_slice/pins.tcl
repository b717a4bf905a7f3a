# ============================================================================
# pins.tcl : deagg_slice pin placement
# ============================================================================

# Every pin is on the spine-facing edge, in three stretches that follow the
# data flow: bank writes, grants and returns under the banks, the lane
# interfaces in the middle and the egress words at the east end.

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

set bank_end 104
set lane_end 150

set_io_pin_constraint -region bottom:* -pin_names [ports_matching {core_clk core_reset scan_*}]
set_io_pin_constraint -region bottom:0-$bank_end \
    -pin_names [ports_matching {write_* grant_* bank_return_*}]
set_io_pin_constraint -region bottom:$bank_end-$lane_end \
    -pin_names [ports_matching {release_* request_* lane_return_* free_*}]
set_io_pin_constraint -region bottom:$lane_end-190 \
    -pin_names [ports_matching {egress_* slice_event*}]

place_pins -ver_layers $pin_layers -hor_layers M4 -corner_avoidance 2 \
    -exclude left:* -exclude right:* -exclude top:*
