// ============================================================================
// deagg_resequencer.sv : slot allocation, reorder windows and release
// ============================================================================

module deagg_resequencer
  import deagg_pkg::*;
(
  input  logic                                  core_clk,
  input  logic                                  core_reset,
  input  logic                                  scan_enable,
  input  logic [RESEQ_SCAN_CHAINS-1:0]          scan_in,
  output logic [RESEQ_SCAN_CHAINS-1:0]          scan_out,

  // decoder completions
  input  logic                                  completion0_valid,
  output logic                                  completion0_ready,
  input  logic [DATA_W-1:0]                     completion0_data,
  input  logic [TAG_W-1:0]                      completion0_tag,
  input  logic                                  completion1_valid,
  output logic                                  completion1_ready,
  input  logic [DATA_W-1:0]                     completion1_data,
  input  logic [TAG_W-1:0]                      completion1_tag,
  input  logic                                  completion2_valid,
  output logic                                  completion2_ready,
  input  logic [DATA_W-1:0]                     completion2_data,
  input  logic [TAG_W-1:0]                      completion2_tag,
  input  logic                                  completion3_valid,
  output logic                                  completion3_ready,
  input  logic [DATA_W-1:0]                     completion3_data,
  input  logic [TAG_W-1:0]                      completion3_tag,

  // bank writes, one bus per bank
  output logic [NUM_BANKS-1:0]                  write_valid,
  output logic [NUM_BANKS*LOCAL_SLOT_W-1:0]     write_slot,
  output logic [NUM_BANKS*WORD_W-1:0]           write_word,
  output logic [NUM_BANKS*DATA_W-1:0]           write_data,
  output logic [NUM_BANKS*SIDEBAND_W-1:0]       write_sideband,

  // releases to the lane queues
  output logic [NUM_LANES-1:0]                  release_valid,
  output logic [NUM_LANES*RELEASE_W-1:0]        release_entry,
  input  logic [NUM_LANES-1:0]                  release_credit,

  // slots freed by the lanes
  input  logic [NUM_LANES-1:0]                  free_valid,
  input  logic [NUM_LANES*SLOT_W-1:0]           free_slot,

  // PSDU ends accepted at the egress ports
  input  logic [NUM_SLICES-1:0]                 done_valid,
  input  logic [NUM_SLICES*USER_W-1:0]          done_user,

  // discards and status for the register file
  output logic [NUM_PORTS-1:0]                  discard_valid,
  output logic [NUM_PORTS*REASON_W-1:0]         discard_reason,
  output logic [FREE_COUNT_W-1:0]               free_slot_count
);

endmodule
