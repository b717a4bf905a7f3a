// ============================================================================
// slice_lane_edge.sv : edge registers of one parser lane
// ============================================================================

module slice_lane_edge
  import deagg_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  reset,

  // read requests: lane request register to slice output register (edge 1)
  input  logic                  lane_request_valid,
  input  logic [SLOT_W-1:0]     lane_request_slot,
  input  logic [WORD_W-1:0]     lane_request_word,
  output logic                  request_valid,
  output logic [SLOT_W-1:0]     request_slot,
  output logic [WORD_W-1:0]     request_word,

  // request credits from the station
  input  logic                  request_credit,
  output logic                  lane_request_credit,

  // read returns: slice input register (edge 8), the lane's input register
  input  logic                  return_valid,
  input  logic [RETURN_W-1:0]   return_data,
  output logic                  lane_return_valid,
  output logic [RETURN_W-1:0]   lane_return_data,

  // freed slots to the re-sequencer
  input  logic                  lane_free_valid,
  input  logic [SLOT_W-1:0]     lane_free_slot,
  output logic                  free_valid,
  output logic [SLOT_W-1:0]     free_slot
);

  // ---------------------------------------------------------------------------
  // Qualifiers
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (reset) begin
      request_valid       <= 1'b0;
      lane_request_credit <= 1'b0;
      lane_return_valid   <= 1'b0;
      free_valid          <= 1'b0;
    end else begin
      request_valid       <= lane_request_valid;
      lane_request_credit <= request_credit;
      lane_return_valid   <= return_valid;
      free_valid          <= lane_free_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Payloads
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    request_slot     <= lane_request_slot;
    request_word     <= lane_request_word;
    lane_return_data <= return_data;
    free_slot        <= lane_free_slot;
  end

endmodule
