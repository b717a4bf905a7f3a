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

  localparam int RESET_BANK   = 0;
  localparam int RESET_CARRY  = 1;
  localparam int RESET_EGRESS = 2;
  localparam int RESET_LANE   = 3;
  localparam int RESET_COPIES = RESET_LANE + LANES_PER_SLICE;

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // Chains are stitched in layout.
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Reset input register and fan-out
  // ---------------------------------------------------------------------------

  logic [RESET_COPIES-1:0] local_reset;

  slice_reset #(
    .COPIES (RESET_COPIES)
  ) u_reset (
    .core_clk    (core_clk),
    .core_reset  (core_reset),
    .local_reset (local_reset)
  );

  // ---------------------------------------------------------------------------
  // Reorder bank
  // ---------------------------------------------------------------------------

  slice_bank u_bank (
    .core_clk       (core_clk),
    .reset          (local_reset[RESET_BANK]),
    .scan_enable    (scan_enable),
    .write_valid    (write_valid),
    .write_slot     (write_slot),
    .write_word     (write_word),
    .write_data     (write_data),
    .write_sideband (write_sideband),
    .grant_valid    (grant_valid),
    .grant_slot     (grant_slot),
    .grant_word     (grant_word),
    .grant_lane     (grant_lane),
    .return_valid   (bank_return_valid),
    .return_lane    (bank_return_lane),
    .return_data    (bank_return_data)
  );

  // ---------------------------------------------------------------------------
  // Parser lanes
  // ---------------------------------------------------------------------------

  logic [LANES_PER_SLICE-1:0]                      carry_valid;
  logic [LANES_PER_SLICE-1:0]                      carry_ready;
  logic [LANES_PER_SLICE-1:0]                      carry_write;
  logic [LANES_PER_SLICE-1:0][5:0]                 carry_address;
  logic [LANES_PER_SLICE-1:0][255:0]               carry_write_data;
  logic [LANES_PER_SLICE-1:0]                      carry_read_valid;
  logic [255:0]                                    carry_read_data;

  logic [LANES_PER_SLICE-1:0]                      lane_egress_valid;
  logic [LANES_PER_SLICE-1:0]                      lane_egress_ready;
  logic [LANES_PER_SLICE-1:0][EGRESS_DATA_W-1:0]   lane_egress_data;
  logic [LANES_PER_SLICE-1:0][EGRESS_KEEP_W-1:0]   lane_egress_keep;
  logic [LANES_PER_SLICE-1:0]                      lane_egress_last;
  logic [LANES_PER_SLICE-1:0][EGRESS_USER_W-1:0]   lane_egress_user;
  logic [LANES_PER_SLICE-1:0]                      lane_egress_end;
  logic [LANES_PER_SLICE-1:0]                      lane_egress_null;
  logic [LANES_PER_SLICE-1:0][EVENT_W-1:0]         lane_event;

  for (genvar lane = 0; lane < LANES_PER_SLICE; lane++) begin : g_lane
    logic                  lane_reset;
    logic                  entry_valid;
    logic                  entry_ready;
    release_t              entry;
    logic                  request_valid_lane;
    logic [SLOT_W-1:0]     request_slot_lane;
    logic [WORD_W-1:0]     request_word_lane;
    logic                  request_credit_lane;
    logic                  return_valid_lane;
    logic [RETURN_W-1:0]   return_data_lane;
    logic                  free_valid_lane;
    logic [SLOT_W-1:0]     free_slot_lane;

    assign lane_reset = local_reset[RESET_LANE + lane];

    // release queue
    slice_lane_queue u_queue (
      .core_clk       (core_clk),
      .reset          (lane_reset),
      .scan_enable    (scan_enable),
      .release_valid  (release_valid[lane]),
      .release_entry  (release_entry[lane*RELEASE_W +: RELEASE_W]),
      .release_credit (release_credit[lane]),
      .entry_valid    (entry_valid),
      .entry_ready    (entry_ready),
      .entry          (entry)
    );

    // edge registers
    slice_lane_edge u_edge (
      .core_clk            (core_clk),
      .reset               (lane_reset),
      .lane_request_valid  (request_valid_lane),
      .lane_request_slot   (request_slot_lane),
      .lane_request_word   (request_word_lane),
      .request_valid       (request_valid[lane]),
      .request_slot        (request_slot[lane*SLOT_W +: SLOT_W]),
      .request_word        (request_word[lane*WORD_W +: WORD_W]),
      .request_credit      (request_credit[lane]),
      .lane_request_credit (request_credit_lane),
      .return_valid        (lane_return_valid[lane]),
      .return_data         (lane_return_data[lane*RETURN_W +: RETURN_W]),
      .lane_return_valid   (return_valid_lane),
      .lane_return_data    (return_data_lane),
      .lane_free_valid     (free_valid_lane),
      .lane_free_slot      (free_slot_lane),
      .free_valid          (free_valid[lane]),
      .free_slot           (free_slot[lane*SLOT_W +: SLOT_W])
    );

    // parser
    deagg_parser_lane u_lane (
      .core_clk         (core_clk),
      .core_reset       (lane_reset),
      .scan_enable      (scan_enable),
      .entry_valid      (entry_valid),
      .entry_ready      (entry_ready),
      .entry            (entry),
      .request_valid    (request_valid_lane),
      .request_slot     (request_slot_lane),
      .request_word     (request_word_lane),
      .request_credit   (request_credit_lane),
      .return_valid     (return_valid_lane),
      .return_data      (return_data_lane),
      .free_valid       (free_valid_lane),
      .free_slot        (free_slot_lane),
      .carry_valid      (carry_valid[lane]),
      .carry_ready      (carry_ready[lane]),
      .carry_write      (carry_write[lane]),
      .carry_address    (carry_address[lane]),
      .carry_write_data (carry_write_data[lane]),
      .carry_read_valid (carry_read_valid[lane]),
      .carry_read_data  (carry_read_data),
      .egress_valid     (lane_egress_valid[lane]),
      .egress_ready     (lane_egress_ready[lane]),
      .egress_data      (lane_egress_data[lane]),
      .egress_keep      (lane_egress_keep[lane]),
      .egress_last      (lane_egress_last[lane]),
      .egress_user      (lane_egress_user[lane]),
      .egress_end       (lane_egress_end[lane]),
      .egress_null      (lane_egress_null[lane]),
      .lane_event       (lane_event[lane])
    );
  end

  // ---------------------------------------------------------------------------
  // Carry memory
  // ---------------------------------------------------------------------------

  slice_carry_arbiter u_carry (
    .core_clk         (core_clk),
    .reset            (local_reset[RESET_CARRY]),
    .scan_enable      (scan_enable),
    .carry_valid      (carry_valid),
    .carry_ready      (carry_ready),
    .carry_write      (carry_write),
    .carry_address    (carry_address),
    .carry_write_data (carry_write_data),
    .carry_read_valid (carry_read_valid),
    .carry_read_data  (carry_read_data)
  );

  // ---------------------------------------------------------------------------
  // Egress and events
  // ---------------------------------------------------------------------------

  slice_egress_arbiter u_egress (
    .core_clk     (core_clk),
    .reset        (local_reset[RESET_EGRESS]),
    .scan_enable  (scan_enable),
    .lane_valid   (lane_egress_valid),
    .lane_ready   (lane_egress_ready),
    .lane_data    (lane_egress_data),
    .lane_keep    (lane_egress_keep),
    .lane_last    (lane_egress_last),
    .lane_user    (lane_egress_user),
    .lane_end     (lane_egress_end),
    .lane_null    (lane_egress_null),
    .egress_valid (egress_valid),
    .egress_ready (egress_ready),
    .egress_data  (egress_data),
    .egress_keep  (egress_keep),
    .egress_last  (egress_last),
    .egress_user  (egress_user),
    .egress_end   (egress_end),
    .egress_null  (egress_null)
  );

  slice_event_merge u_events (
    .core_clk    (core_clk),
    .reset       (local_reset[RESET_EGRESS]),
    .lane_event  (lane_event),
    .slice_event (slice_event)
  );

endmodule
