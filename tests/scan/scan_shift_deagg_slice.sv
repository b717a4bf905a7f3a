// ============================================================================
// scan_shift_deagg_slice.sv : shift testbench of the slice netlist
// ============================================================================

module scan_shift_deagg_slice;
  import deagg_pkg::*;

  logic                         clock;
  logic [SLICE_SCAN_CHAINS-1:0] scan_in;
  logic [SLICE_SCAN_CHAINS-1:0] scan_out;

  scan_driver #(
    .CHAINS (SLICE_SCAN_CHAINS)
  ) u_driver (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Functional inputs are left open: with scan_enable high every flip-flop
  // takes its scan input and every clock gate is open.
  deagg_slice u_dut (
    .core_clk    (clock),
    .core_reset  (1'b0),
    .scan_enable (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

endmodule
