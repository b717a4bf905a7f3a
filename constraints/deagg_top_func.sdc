# ============================================================================
# deagg_top_func.sdc : top-level constraints in functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set core_period 851
set apb_period  5000

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_clk  -period $apb_period  [get_ports apb_clk]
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

# apb_clk and core_clk are asynchronous. Requests and acknowledges cross
# through two-flop synchronizers, and the APB data is held stable while the
# request is up, so only the skew between a request and its data matters: one
# core_clk period bounds it in both directions.
set_max_delay $core_period -from [get_clocks apb_clk] -to [get_clocks core_clk] -ignore_clock_latency
# Asynchronous crossing: hold is meaningless, the synchronizer resolves it.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Same crossing, core to APB: acknowledges, status and read data.
set_max_delay $core_period -from [get_clocks core_clk] -to [get_clocks apb_clk] -ignore_clock_latency
# Asynchronous crossing: hold is meaningless, the synchronizer resolves it.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# core_reset_n asserts the reset synchronizers asynchronously and is released
# through them, so only its arrival is bounded, to one core_clk period.
set_max_delay $core_period -from [get_ports core_reset_n] -ignore_clock_latency
# Asynchronous assertion: no hold relation to any clock.
set_false_path -hold -from [get_ports core_reset_n]
# apb_reset_n is handled alike in the APB domain, bounded to one apb_clk period.
set_max_delay $apb_period -from [get_ports apb_reset_n] -ignore_clock_latency
# Asynchronous assertion: no hold relation to any clock.
set_false_path -hold -from [get_ports apb_reset_n]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Functional mode: the distributed reset is live and scan shift is off.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan flip-flops take their data input.
set_case_analysis 0 [get_ports scan_enable]

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# core_clk ports
# ----------------------------------------------------------------------------

set core_outside [at_mean_arrival core_clk]

# Decoder completions, west edge
set completion_inputs [get_ports {completion*_valid completion*_data completion*_tag}]
set_input_delay  {*}$core_outside -max 553 $completion_inputs
set_input_delay  {*}$core_outside -min 0   $completion_inputs
set_output_delay {*}$core_outside -max 553 [get_ports completion*_ready]
set_output_delay {*}$core_outside -min 0   [get_ports completion*_ready]

# Egress streams, east edge
set egress_outputs [get_ports {egress*_tvalid egress*_tdata egress*_tkeep egress*_tlast egress*_tuser}]
set_output_delay {*}$core_outside -max 340 $egress_outputs
set_output_delay {*}$core_outside -min 0   $egress_outputs
set_input_delay  {*}$core_outside -max 340 [get_ports egress*_tready]
set_input_delay  {*}$core_outside -min 0   [get_ports egress*_tready]

# ----------------------------------------------------------------------------
# apb_clk ports
# ----------------------------------------------------------------------------

set apb_outside [at_mean_arrival apb_clk]

# Register access, south edge
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata}]
set_input_delay  {*}$apb_outside -max 2500 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs
set apb_outputs [get_ports {apb_prdata apb_pready apb_pslverr interrupt}]
set_output_delay {*}$apb_outside -max 2500 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# No functional data. A tenth of the core period outside keeps the chain ends
# timed and leaves the top its wire to the partitions' scan pins. With
# scan_enable low only the last flip-flop of each chain reaches a port. The
# last chain holds the apb_clk flip-flops.
set apb_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < $apb_chain} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in  [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set_input_delay  {*}$core_outside -max [expr {$core_period / 10}] $core_scan_in
set_input_delay  {*}$core_outside -min 0                          $core_scan_in
set_output_delay {*}$core_outside -max [expr {$core_period / 10}] $core_scan_out
set_output_delay {*}$core_outside -min 0                          $core_scan_out

set_input_delay  {*}$apb_outside -max [expr {$core_period / 10}] [get_ports "scan_in\[$apb_chain\]"]
set_input_delay  {*}$apb_outside -min 0                          [get_ports "scan_in\[$apb_chain\]"]
set_output_delay {*}$apb_outside -max [expr {$core_period / 10}] [get_ports "scan_out\[$apb_chain\]"]
set_output_delay {*}$apb_outside -min 0                          [get_ports "scan_out\[$apb_chain\]"]
