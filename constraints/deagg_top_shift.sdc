# ============================================================================
# deagg_top_shift.sdc : top-level constraints in scan shift
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set period 10000

create_clock -name core_clk -period $period [get_ports core_clk]
create_clock -name apb_clk  -period $period [get_ports apb_clk]
set_clock_uncertainty -setup 20 [get_clocks {core_clk apb_clk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk apb_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# The tester drives the two shift clocks from separate pins, so they stay
# asynchronous. No chain crosses between them, and the functional crossings
# keep a bound of one shift period.
set_max_delay $period -from [get_clocks apb_clk] -to [get_clocks core_clk] -ignore_clock_latency
# Asynchronous crossing: hold is meaningless, the synchronizer resolves it.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Same crossing, core to APB.
set_max_delay $period -from [get_clocks core_clk] -to [get_clocks apb_clk] -ignore_clock_latency
# Asynchronous crossing: hold is meaningless, the synchronizer resolves it.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Asynchronous assertion at the reset synchronizers, bounded to one period.
set_max_delay $period -from [get_ports {core_reset_n apb_reset_n}] -ignore_clock_latency
# Asynchronous assertion: no hold relation to any clock.
set_false_path -hold -from [get_ports {core_reset_n apb_reset_n}]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# test_mode holds the distributed reset inactive during shift and capture.
set_case_analysis 1 [get_ports test_mode]
# Scan flip-flops take their scan input and the clock gates stay open.
set_case_analysis 1 [get_ports scan_enable]

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The last chain holds the apb_clk flip-flops; every other chain is on
# core_clk.
set apb_chain    [expr {[llength [get_ports scan_in*]] - 1}]
set core_outside [at_mean_arrival core_clk]
set apb_outside  [at_mean_arrival apb_clk]

set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < $apb_chain} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in  [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set_input_delay  {*}$core_outside -max 5000 $core_scan_in
set_input_delay  {*}$core_outside -min 0    $core_scan_in
set_output_delay {*}$core_outside -max 5000 $core_scan_out
set_output_delay {*}$core_outside -min 0    $core_scan_out

set_input_delay  {*}$apb_outside -max 5000 [get_ports "scan_in\[$apb_chain\]"]
set_input_delay  {*}$apb_outside -min 0    [get_ports "scan_in\[$apb_chain\]"]
set_output_delay {*}$apb_outside -max 5000 [get_ports "scan_out\[$apb_chain\]"]
set_output_delay {*}$apb_outside -min 0    [get_ports "scan_out\[$apb_chain\]"]

# ----------------------------------------------------------------------------
# Functional ports
# ----------------------------------------------------------------------------

# Untested in shift; a quarter of the period keeps their paths timed.
set functional [expr {$period / 4}]

set core_inputs  [get_ports {completion*_valid completion*_data completion*_tag egress*_tready}]
set core_outputs [get_ports {completion*_ready egress*_tvalid egress*_tdata egress*_tkeep egress*_tlast egress*_tuser}]
set_input_delay  {*}$core_outside -max $functional $core_inputs
set_input_delay  {*}$core_outside -min 0           $core_inputs
set_output_delay {*}$core_outside -max $functional $core_outputs
set_output_delay {*}$core_outside -min 0           $core_outputs

set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata}]
set apb_outputs [get_ports {apb_prdata apb_pready apb_pslverr interrupt}]
set_input_delay  {*}$apb_outside -max $functional $apb_inputs
set_input_delay  {*}$apb_outside -min 0           $apb_inputs
set_output_delay {*}$apb_outside -max $functional $apb_outputs
set_output_delay {*}$apb_outside -min 0           $apb_outputs
