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
# strip's reference edge and at least 1.4 ps after it.
#
# The top's view of these paths adds what the strip's own view does not see:
# the 5% derates of the clock path that the top's reference and the strip's
# pin do not share, and on a ready output the top's port buffer (32.6 ps at
# SS). The budgets are therefore set from the routed top, so that the strip
# meets the top's view:
#   run base_01         557 / 0 in, 557 out   top read the inputs 28.1 ps
#                                             worse in setup, 20.5 ps worse
#                                             in hold than the strip
#   run completion_05   585 / -20 in          top 16.6 ps worse in setup,
#                                             9.9 ps better in hold
#   585 / -10 in        strip met setup with 36 ps of hold left at FF on
#                       the data inputs, and the top read them 11.1 ps short;
#                       the ready output was 27.1 ps over in the strip and
#                       15.9 ps short at the top
#   610 / -10 in, 600 out, kept: the top meets every completion path
#                       (run completion_05)
# The hold buffers that the clock tree stage puts on these inputs end with
# tens of ps to spare after routing, so a tighter setup budget leaves fewer
# of them. Flat timing across the levels checks these figures.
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

set completion_max 610
set completion_min -10
set ready_max      600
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
