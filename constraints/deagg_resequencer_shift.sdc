# ============================================================================
# deagg_resequencer_shift.sdc : re-sequencer constraints in scan shift
# ============================================================================

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------

set period      10000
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

# Scan flip-flops take their scan input and the clock gates stay open.
set_case_analysis 1 [get_ports scan_enable]

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The top gives its scan ports 5 ns outside and wires them straight to the
# strip, with up to 420 um of wire at 0.8 ps/um in between. Functional ports
# keep a quarter of the shift period, far more than any top path needs.
set scan_outside [expr {5000 + 420 * 0.8}]
set functional   [expr {$period / 4}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Scan chains
set_input_delay  {*}$outside -max $scan_outside [get_ports scan_in*]
set_input_delay  {*}$outside -min 0             [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_outside [get_ports scan_out*]
set_output_delay {*}$outside -min 0             [get_ports scan_out*]

# Functional ports
set functional_inputs [get_ports {core_reset completion*_valid completion*_data completion*_tag release_credit free_valid free_slot done_*}]
set functional_outputs [get_ports {completion*_ready write_* release_valid release_entry discard_* free_slot_count}]
set_input_delay  {*}$outside -max $functional $functional_inputs
set_input_delay  {*}$outside -min 0           $functional_inputs
set_output_delay {*}$outside -max $functional $functional_outputs
set_output_delay {*}$outside -min 0           $functional_outputs
