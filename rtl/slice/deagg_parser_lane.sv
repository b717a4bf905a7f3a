// ============================================================================
// deagg_parser_lane.sv : PSDU parser lane, one word per cycle
// ============================================================================

module deagg_parser_lane
  import deagg_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      core_reset,
  input  logic                      scan_enable,

  // codewords from the lane queue
  input  logic                      entry_valid,
  output logic                      entry_ready,
  input  release_t                  entry,

  // bank read requests (lane request register)
  output logic                      request_valid,
  output logic [SLOT_W-1:0]         request_slot,
  output logic [WORD_W-1:0]         request_word,
  input  logic                      request_credit,

  // bank read returns (slice input register)
  input  logic                      return_valid,
  input  logic [RETURN_W-1:0]       return_data,

  // slot freed after its last word has returned
  output logic                      free_valid,
  output logic [SLOT_W-1:0]         free_slot,

  // carry memory access, granted by the slice
  output logic                      carry_valid,
  input  logic                      carry_ready,
  output logic                      carry_write,
  output logic [5:0]                carry_address,
  output logic [255:0]              carry_write_data,
  input  logic                      carry_read_valid,
  input  logic [255:0]              carry_read_data,

  // egress words
  output logic                      egress_valid,
  input  logic                      egress_ready,
  output logic [EGRESS_DATA_W-1:0]  egress_data,
  output logic [EGRESS_KEEP_W-1:0]  egress_keep,
  output logic                      egress_last,
  output logic [EGRESS_USER_W-1:0]  egress_user,
  output logic                      egress_end,
  output logic                      egress_null,

  output logic [EVENT_W-1:0]        lane_event
);

endmodule
