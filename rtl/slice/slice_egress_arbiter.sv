// ============================================================================
// slice_egress_arbiter.sv : lane egress words onto the slice port
// ============================================================================

module slice_egress_arbiter
  import deagg_pkg::*;
#(
  parameter int LANES = LANES_PER_SLICE
) (
  input  logic                                  core_clk,
  input  logic                                  reset,
  input  logic                                  scan_enable,

  // lane words
  input  logic [LANES-1:0]                      lane_valid,
  output logic [LANES-1:0]                      lane_ready,
  input  logic [LANES-1:0][EGRESS_DATA_W-1:0]   lane_data,
  input  logic [LANES-1:0][EGRESS_KEEP_W-1:0]   lane_keep,
  input  logic [LANES-1:0]                      lane_last,
  input  logic [LANES-1:0][EGRESS_USER_W-1:0]   lane_user,
  input  logic [LANES-1:0]                      lane_end,
  input  logic [LANES-1:0]                      lane_null,

  // slice egress port
  output logic                                  egress_valid,
  input  logic                                  egress_ready,
  output logic [EGRESS_DATA_W-1:0]              egress_data,
  output logic [EGRESS_KEEP_W-1:0]              egress_keep,
  output logic                                  egress_last,
  output logic [EGRESS_USER_W-1:0]              egress_user,
  output logic                                  egress_end,
  output logic                                  egress_null
);

  localparam int WORD_BITS = EGRESS_DATA_W + EGRESS_KEEP_W + 1 + EGRESS_USER_W + 2;

  // ---------------------------------------------------------------------------
  // Ready input register
  // ---------------------------------------------------------------------------

  // A word leaves only in a cycle after the registered ready was seen high,
  // so egress_valid follows egress_ready by two cycles and every cycle with
  // egress_valid high is a transfer.
  logic ready_input;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      ready_input <= 1'b0;
    end else begin
      ready_input <= egress_ready;
    end
  end

  // ---------------------------------------------------------------------------
  // Round-robin grant, word by word
  // ---------------------------------------------------------------------------

  logic [LANES-1:0] turn_mask;
  logic [LANES-1:0] masked_request;
  logic [LANES-1:0] candidates;
  logic [LANES-1:0] grant;
  logic             send;

  always_comb begin
    masked_request = lane_valid & turn_mask;
    candidates     = (masked_request != '0) ? masked_request : lane_valid;
    grant          = candidates & (~candidates + LANES'(1));
    send           = ready_input && lane_valid != '0;
    lane_ready     = ready_input ? grant : '0;
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      turn_mask <= '1;
    end else if (send) begin
      turn_mask <= ~(grant | (grant - LANES'(1)));
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  logic [LANES-1:0][WORD_BITS-1:0] lane_word;
  logic [WORD_BITS-1:0]            selected_word;
  logic                            output_clk;

  always_comb begin
    selected_word = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_word[lane] = {lane_data[lane], lane_keep[lane], lane_last[lane], lane_user[lane], lane_end[lane],
                         lane_null[lane]};
      selected_word   = selected_word | ({WORD_BITS{grant[lane]}} & lane_word[lane]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      egress_valid <= 1'b0;
    end else begin
      egress_valid <= send;
    end
  end

  clock_gate u_output_gate (
    .clk         (core_clk),
    .enable      (send || reset),
    .test_enable (scan_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    {egress_data, egress_keep, egress_last, egress_user, egress_end, egress_null} <= selected_word;
  end

endmodule
