// ============================================================================
// synchronizer.sv : two-stage level synchronizer
// ============================================================================

module synchronizer (
  input  logic clk,
  input  logic reset_n,
  input  logic data_in,
  output logic data_out
);

  logic stage;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage    <= 1'b0;
      data_out <= 1'b0;
    end else begin
      stage    <= data_in;
      data_out <= stage;
    end
  end

endmodule
