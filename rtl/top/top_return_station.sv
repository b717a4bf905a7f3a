// ============================================================================
// top_return_station.sv : crossbar select of one lane's read return
// ============================================================================

module top_return_station
  import deagg_pkg::*;
#(
  parameter int LANE = 0
)
(
  input  logic                                   core_clk,
  input  logic                                   reset,
  input  logic                                   scan_enable,

  // every bank read port, from the slices' bank output registers
  input  logic [2*NUM_BANKS-1:0]                 bank_valid,
  input  logic [2*NUM_BANKS-1:0][LANE_W-1:0]     bank_lane,
  input  logic [2*NUM_BANKS-1:0][RETURN_W-1:0]   bank_data,

  // to the lane's slice input register
  output logic                                   return_valid,
  output logic [RETURN_W-1:0]                    return_data
);

  logic [2*NUM_BANKS-1:0] match;
  logic [RETURN_W-1:0]    selected;
  logic                   gated_clk;

  always_comb begin
    selected = '0;
    for (int p = 0; p < 2 * NUM_BANKS; p++) begin
      match[p] = bank_valid[p] & (bank_lane[p] == LANE_W'(LANE));
      selected = selected | (bank_data[p] & {RETURN_W{match[p]}});
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= |match;
    end
  end

  // data register, clocked only when a return arrives
  clock_gate u_gate (
    .clk         (core_clk),
    .enable      ((|match) | reset),
    .test_enable (scan_enable),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    return_data <= selected;
  end

  always_ff @(posedge core_clk) begin
    if (!reset) begin
      assert ($onehot0(match))
        else $error("two returns for one lane in one cycle");
    end
  end

endmodule
