// ============================================================================
// slice_reset.sv : slice reset input register and fan-out
// ============================================================================

module slice_reset #(
  parameter int COPIES = 4
) (
  input  logic              core_clk,
  input  logic              core_reset,
  output logic [COPIES-1:0] local_reset
);

  logic reset_input;

  // edge register
  always_ff @(posedge core_clk) begin
    reset_input <= core_reset;
  end

  // One copy for each group of loads. The copies are equal by design and
  // must be kept apart in synthesis to bound the fan-out of each.
  always_ff @(posedge core_clk) begin
    local_reset <= {COPIES{reset_input}};
  end

endmodule
