// ============================================================================
// scan_shift_deagg_top.sv : shift testbench of the whole design netlist
// ============================================================================

module scan_shift_deagg_top;
  import deagg_pkg::*;

  logic                   clock;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  scan_driver #(
    .CHAINS (SCAN_CHAINS)
  ) u_driver (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Both clocks run at the shift period, in phase. The reset pins stay
  // released, since test_mode holds every distributed reset inactive.
  deagg_top u_dut (
    .core_clk     (clock),
    .core_reset_n (1'b1),
    .apb_clk      (clock),
    .apb_reset_n  (1'b1),
    .test_mode    (1'b1),
    .scan_enable  (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

endmodule
