# ============================================================================
# deagg_slice_func.sdc : slice constraints in functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------

set period      851
set uncertainty 20

create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup $uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold  8            [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have only a typical Liberty view, so their arcs take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Their setup and hold checks take the same 10%, early and late alike. The
# hold check is timed on the early path, so only an early factor above 1
# lengthens it, to 55 ps from the Liberty's 50 ps.
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeram_256x128]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeram7_64x256]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Scan shift is off in functional mode; the shift mode holds it at 1.
set_case_analysis 0 [get_ports scan_enable]

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Partition budgets
# ----------------------------------------------------------------------------

# Estimates until the top is placed. Each port is registered next to its pin
# on both levels, so a port path is flip-flop to pin in the slice and pin to
# flip-flop in the top (or the reverse). Each side is estimated from the top's
# floorplan, and the period less setup uncertainty is shared out in
# proportion to the two estimates:
#   top side of an input      clock-to-output 50 ps + wire + skew 50 ps
#   top side of an output     wire + setup 20 ps + skew 50 ps
#   slice side                clock-to-output or setup 50 ps + 40 um of wire
#   wire                      0.8 ps/um at SS, as measured on the first
#                             top placement (a BUFx6f every 37 um)
#   near                      100 um, a spine station beside the slice's pins
#   far                       420 um, a station beside another slice, the
#                             re-sequencer or the register file
# This gives 571 ps outside for near inputs, 537 for near outputs and 691 for
# far outputs. The request credits, the one far input, were measured on the
# routed top instead (below).
set wire_rate      0.8
set near           100
set far            420
set slice_side     [expr {50 + 40 * $wire_rate}]

proc outside_share {top_side part_side} {
    expr {round(($::period - $::uncertainty) * $top_side / ($top_side + $part_side))}
}

set near_input  [outside_share [expr {50 + $near * $wire_rate + 50}] $slice_side]
set near_output [outside_share [expr {$near * $wire_rate + 20 + 50}] $slice_side]
set far_output  [outside_share [expr {$far  * $wire_rate + 20 + 50}] $slice_side]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Reset, from the top's distribution tree
set_input_delay {*}$outside -max $near_input [get_ports core_reset]
set_input_delay {*}$outside -min 0           [get_ports core_reset]

# Bank writes and read grants, from the write and request stations
set bank_inputs [get_ports {write_* grant_*}]
set_input_delay {*}$outside -max $near_input $bank_inputs
set_input_delay {*}$outside -min 0           $bank_inputs

# Bank read returns, to the return stations of every lane
set_output_delay {*}$outside -max $far_output [get_ports bank_return_*]
set_output_delay {*}$outside -min 0           [get_ports bank_return_*]

# Releases and lane returns, from stations beside this slice
set lane_inputs [get_ports {release_valid release_entry lane_return_* egress_ready}]
set_input_delay {*}$outside -max $near_input $lane_inputs
set_input_delay {*}$outside -min 0           $lane_inputs

# Request credits, from the request queues in the spine. The far estimate
# left the credit register about 15 ps between setup at SS and hold at FF,
# less than any hold buffer takes. On the routed top a credit reaches the pin
# at most 468 ps after the slice's mean clock arrival at SS (slice 1, against
# 224 to 412 ps at the other three). That is the latest arrival at the pin
# less the top's clock at the slice's clock pin and the slice's own mean
# latency of 263 ps, both with the late derate. The earliest arrival at FF
# comes 64 ps after the mean (slice 0), so the hold budget of 0 stands. The
# near budget is kept, 103 ps above the routed top.
set_input_delay {*}$outside -max $near_input [get_ports request_credit]
set_input_delay {*}$outside -min 0           [get_ports request_credit]

# Requests, credits and freed slots, to every bank station and the re-sequencer
set lane_outputs [get_ports {request_valid request_slot request_word release_credit free_* slice_event}]
set_output_delay {*}$outside -max $far_output $lane_outputs
set_output_delay {*}$outside -min 0           $lane_outputs

# Egress words, to the egress station
set egress_outputs [get_ports {egress_valid egress_data egress_keep egress_last egress_user egress_end egress_null}]
set_output_delay {*}$outside -max $near_output $egress_outputs
set_output_delay {*}$outside -min 0            $egress_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Wired straight to the top's scan pins, which keep a tenth of the period
# outside the die in this mode, plus the far wire to the partition. With
# scan_enable low only the last flip-flop of each chain reaches a port.
set scan_outside [expr {$period / 10 + $far * $wire_rate}]
set_input_delay  {*}$outside -max $scan_outside [get_ports scan_in*]
set_input_delay  {*}$outside -min 0             [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_outside [get_ports scan_out*]
set_output_delay {*}$outside -min 0             [get_ports scan_out*]
