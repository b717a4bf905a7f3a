# ============================================================================
# deagg_resequencer_func.sdc : re-sequencer constraints in functional mode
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

# The pointer macros have only a typical Liberty view, so their arcs take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Their setup and hold checks take the same 10%, early and late alike. The
# hold check is timed on the early path, so only an early factor above 1
# lengthens it, to 55 ps from the Liberty's 50 ps.
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeregfile_64x64]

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

# Completion ports take the specification's 553 ps outside the die, which
# the top counts from its register nearest the mean clock arrival. The top
# delays each partition's clock pin until the mean arrival of the
# partition's registers meets the mean of its own, at the slow corner, so
# the strip's register nearest its mean and the top's stand within a few ps
# of each other. The routed top gave 3.7 ps of wire and pin from the die's
# edge to the strip's pins at the slow corner and 1.4 ps at the fast one.
# A completion input thus arrives at most 553 + 3.7 = 556.7 ps after the
# strip's reference edge and at least 1.4 ps after it. A ready output has
# 553 + 3.7 = 556.7 ps outside the strip, and 557 ps is kept.
#
# The top's view of an input adds the 5% derates of the clock path that its
# reference and the strip's pin do not share, which the strip's own view
# does not see. On the routed layouts of run base_01 the top read the same
# input paths 28.1 ps worse in setup and 20.5 ps worse in hold than the
# strip did with budgets of 557 and 0 ps. With 585 and -20 ps the top read
# them 16.6 ps worse in setup and 9.9 ps better in hold (run completion_05),
# so the hold budget gives those 9.9 ps back: 585 and -10 ps are kept. Flat
# timing across the levels checks these figures on the routed top.
# The input registers sit at their pins (placement settings), so that the
# hold delay goes in as cells, which scale with the tree across corners.
#
# Other ports are estimates until the top is placed. Each port is registered
# next to its pin on both levels, and each side of a port path is estimated
# from the top's floorplan. The period less setup uncertainty is shared out
# in proportion to the two estimates:
#   top side of an input      clock-to-output 50 ps + wire + skew 50 ps
#   top side of an output     wire + setup 20 ps + skew 50 ps
#   strip side                clock-to-output or setup 50 ps + 40 um of wire
#   wire                      0.8 ps/um at SS, as measured on the first
#                             top placement (a BUFx6f every 37 um)
#   near                      100 um, the reset tree in the spine
#   far                       420 um, stations beside the east slices and
#                             the register file
# This gives 571 ps outside for near inputs and 537 for near outputs.
#
# The station ports were first estimated as far, at 699 ps in and 691 out.
# The routed top registers them in its stations beside the strip, and gives
# these delays outside the strip at SS, counted from the strip's register
# nearest its mean (224.2 ps at the strip's clock pin and 301.2 behind it):
#
#   done_*                 454 ps in     write_*           422 ps out
#   free_valid             343 ps in     release_entry     365 ps out
#   free_slot              312 ps in     release_valid     330 ps out
#   release_credit         314 ps in     discard_*         335 ps out
#                                        free_slot_count   371 ps out
#
# The near budgets cover each with over 110 ps to spare, and take their
# place.
set wire_rate  0.8
set near       100
set far        420
set strip_side [expr {50 + 40 * $wire_rate}]

proc outside_share {top_side part_side} {
    expr {round(($::period - $::uncertainty) * $top_side / ($top_side + $part_side))}
}

set completion_max 585
set completion_min -10
set ready_max      557
set near_input     [outside_share [expr {50 + $near * $wire_rate + 50}] $strip_side]
set near_output    [outside_share [expr {$near * $wire_rate + 20 + 50}] $strip_side]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Decoder completions
set completion_inputs [get_ports {completion*_valid completion*_data completion*_tag}]
set_input_delay  {*}$outside -max $completion_max $completion_inputs
set_input_delay  {*}$outside -min $completion_min $completion_inputs
set_output_delay {*}$outside -max $ready_max      [get_ports completion*_ready]
set_output_delay {*}$outside -min 0               [get_ports completion*_ready]

# Reset, from the top's distribution tree
set_input_delay {*}$outside -max $near_input [get_ports core_reset]
set_input_delay {*}$outside -min 0           [get_ports core_reset]

# Bank writes and releases, to the stations of every slice
set station_outputs [get_ports {write_* release_valid release_entry}]
set_output_delay {*}$outside -max $near_output $station_outputs
set_output_delay {*}$outside -min 0           $station_outputs

# Release credits, freed slots and PSDU ends, from the stations
set station_inputs [get_ports {release_credit free_valid free_slot done_*}]
set_input_delay {*}$outside -max $near_input $station_inputs
set_input_delay {*}$outside -min 0          $station_inputs

# Discards and status, to the register file
set status_outputs [get_ports {discard_* free_slot_count}]
set_output_delay {*}$outside -max $near_output $status_outputs
set_output_delay {*}$outside -min 0           $status_outputs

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
