// ============================================================================
// deagg_slice.sv : reorder bank, parser lanes and carry memory
// ============================================================================

module deagg_slice
  import deagg_pkg::*;
(
  input  logic                                  core_clk,
  input  logic                                  core_reset,
  input  logic                                  scan_enable,
  input  logic [SLICE_SCAN_CHAINS-1:0]          scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0]          scan_out,

  // bank write, from the write station
  input  logic                                  write_valid,
  input  logic [LOCAL_SLOT_W-1:0]               write_slot,
  input  logic [WORD_W-1:0]                     write_word,
  input  logic [DATA_W-1:0]                     write_data,
  input  logic [SIDEBAND_W-1:0]                 write_sideband,

  // bank read grants, from the request station, two read ports
  input  logic [1:0]                            grant_valid,
  input  logic [2*LOCAL_SLOT_W-1:0]             grant_slot,
  input  logic [2*WORD_W-1:0]                   grant_word,
  input  logic [2*LANE_W-1:0]                   grant_lane,

  // bank read returns, to the return station
  output logic [1:0]                            bank_return_valid,
  output logic [2*LANE_W-1:0]                   bank_return_lane,
  output logic [2*RETURN_W-1:0]                 bank_return_data,

  // lane releases, from the re-sequencer
  input  logic [LANES_PER_SLICE-1:0]            release_valid,
  input  logic [LANES_PER_SLICE*RELEASE_W-1:0]  release_entry,
  output logic [LANES_PER_SLICE-1:0]            release_credit,

  // lane read requests, to the request station
  output logic [LANES_PER_SLICE-1:0]            request_valid,
  output logic [LANES_PER_SLICE*SLOT_W-1:0]     request_slot,
  output logic [LANES_PER_SLICE*WORD_W-1:0]     request_word,
  input  logic [LANES_PER_SLICE-1:0]            request_credit,

  // lane read returns, from the return station
  input  logic [LANES_PER_SLICE-1:0]            lane_return_valid,
  input  logic [LANES_PER_SLICE*RETURN_W-1:0]   lane_return_data,

  // slots freed, to the re-sequencer
  output logic [LANES_PER_SLICE-1:0]            free_valid,
  output logic [LANES_PER_SLICE*SLOT_W-1:0]     free_slot,

  // egress words, to the egress stations
  output logic                                  egress_valid,
  input  logic                                  egress_ready,
  output logic [EGRESS_DATA_W-1:0]              egress_data,
  output logic [EGRESS_KEEP_W-1:0]              egress_keep,
  output logic                                  egress_last,
  output logic [EGRESS_USER_W-1:0]              egress_user,
  output logic                                  egress_end,
  output logic                                  egress_null,

  // events for the register file
  output logic [EVENT_W-1:0]                    slice_event
);

endmodule
