// ============================================================================
// top_event_counter.sv : 32-bit wrapping event counter, split carries
// ============================================================================

// The count is kept as three fields whose carries pass one cycle late, to keep
// the incrementers short. A carry moves at most once in 64 cycles, and the
// count reads true only while settled is high.
module top_event_counter #(
  parameter int INCREMENT_W = 1
)
(
  input  logic                   core_clk,
  input  logic                   reset,
  input  logic                   clear,
  input  logic [INCREMENT_W-1:0] increment,
  output logic [31:0]            count,
  output logic                   settled
);

  logic [7:0]  count_low;
  logic [11:0] count_middle;
  logic [11:0] count_high;
  logic        carry_low;
  logic        carry_middle;
  logic [8:0]  sum;

  assign sum     = {1'b0, count_low} + 9'(increment);
  assign count   = {count_high, count_middle, count_low};
  assign settled = ~carry_low & ~carry_middle;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      count_low    <= '0;
      count_middle <= '0;
      count_high   <= '0;
      carry_low    <= 1'b0;
      carry_middle <= 1'b0;
    end else if (clear) begin
      count_low    <= 8'(increment);
      count_middle <= '0;
      count_high   <= '0;
      carry_low    <= 1'b0;
      carry_middle <= 1'b0;
    end else begin
      count_low    <= sum[7:0];
      carry_low    <= sum[8];
      count_middle <= count_middle + 12'(carry_low);
      carry_middle <= carry_low & (&count_middle);
      count_high   <= count_high + 12'(carry_middle);
    end
  end

endmodule
