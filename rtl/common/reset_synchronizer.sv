// ============================================================================
// reset_synchronizer.sv : asynchronous assert, synchronous release
// ============================================================================

module reset_synchronizer (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_n_out
);

  logic stage;

  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      stage       <= 1'b0;
      reset_n_out <= 1'b0;
    end else begin
      stage       <= 1'b1;
      reset_n_out <= stage;
    end
  end

endmodule
