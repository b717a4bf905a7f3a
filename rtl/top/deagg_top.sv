// ============================================================================
// deagg_top.sv : de-aggregator top level, spine and register file
// ============================================================================

module deagg_top
  import deagg_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_reset_n,
  input  logic                     apb_clk,
  input  logic                     apb_reset_n,
  input  logic                     test_mode,
  input  logic                     scan_enable,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out,

  // west edge, decoder completions
  input  logic                     completion0_valid,
  output logic                     completion0_ready,
  input  logic [DATA_W-1:0]        completion0_data,
  input  logic [TAG_W-1:0]         completion0_tag,
  input  logic                     completion1_valid,
  output logic                     completion1_ready,
  input  logic [DATA_W-1:0]        completion1_data,
  input  logic [TAG_W-1:0]         completion1_tag,
  input  logic                     completion2_valid,
  output logic                     completion2_ready,
  input  logic [DATA_W-1:0]        completion2_data,
  input  logic [TAG_W-1:0]         completion2_tag,
  input  logic                     completion3_valid,
  output logic                     completion3_ready,
  input  logic [DATA_W-1:0]        completion3_data,
  input  logic [TAG_W-1:0]         completion3_tag,

  // east edge, egress streams
  output logic                     egress0_tvalid,
  input  logic                     egress0_tready,
  output logic [EGRESS_DATA_W-1:0] egress0_tdata,
  output logic [EGRESS_KEEP_W-1:0] egress0_tkeep,
  output logic                     egress0_tlast,
  output logic [EGRESS_USER_W-1:0] egress0_tuser,
  output logic                     egress1_tvalid,
  input  logic                     egress1_tready,
  output logic [EGRESS_DATA_W-1:0] egress1_tdata,
  output logic [EGRESS_KEEP_W-1:0] egress1_tkeep,
  output logic                     egress1_tlast,
  output logic [EGRESS_USER_W-1:0] egress1_tuser,
  output logic                     egress2_tvalid,
  input  logic                     egress2_tready,
  output logic [EGRESS_DATA_W-1:0] egress2_tdata,
  output logic [EGRESS_KEEP_W-1:0] egress2_tkeep,
  output logic                     egress2_tlast,
  output logic [EGRESS_USER_W-1:0] egress2_tuser,
  output logic                     egress3_tvalid,
  input  logic                     egress3_tready,
  output logic [EGRESS_DATA_W-1:0] egress3_tdata,
  output logic [EGRESS_KEEP_W-1:0] egress3_tkeep,
  output logic                     egress3_tlast,
  output logic [EGRESS_USER_W-1:0] egress3_tuser,

  // south edge, register access
  input  logic                     apb_psel,
  input  logic                     apb_penable,
  input  logic                     apb_pwrite,
  input  logic [11:0]              apb_paddr,
  input  logic [31:0]              apb_pwdata,
  output logic [31:0]              apb_prdata,
  output logic                     apb_pready,
  output logic                     apb_pslverr,
  output logic                     interrupt
);

  // ===========================================================================
  // Resets
  // ===========================================================================

  // Leaves on even indices hang on the west branch, odd ones on the east.
  localparam int LEAF_RESEQUENCER   = 0;
  localparam int LEAF_SLICE1        = 1;
  localparam int LEAF_SLICE0        = 2;
  localparam int LEAF_SLICE3        = 3;
  localparam int LEAF_SLICE2        = 4;
  localparam int LEAF_EGRESS        = 5;
  localparam int LEAF_SPINE         = 6;
  localparam int LEAF_REGISTER_FILE = 7;
  localparam int LEAVES             = 8;

  logic              core_reset_n_async;
  logic              apb_reset_n_async;
  logic              apb_reset;
  logic [LEAVES-1:0] core_reset;
  logic [NUM_SLICES-1:0] slice_reset;

  top_reset #(
    .LEAVES (LEAVES)
  ) u_reset (
    .core_clk           (core_clk),
    .core_reset_n       (core_reset_n),
    .apb_clk            (apb_clk),
    .apb_reset_n        (apb_reset_n),
    .test_mode          (test_mode),
    .core_reset_n_async (core_reset_n_async),
    .apb_reset_n_async  (apb_reset_n_async),
    .apb_reset          (apb_reset),
    .core_reset         (core_reset)
  );

  assign slice_reset = {core_reset[LEAF_SLICE3], core_reset[LEAF_SLICE2],
                        core_reset[LEAF_SLICE1], core_reset[LEAF_SLICE0]};

  // ===========================================================================
  // Scan
  // ===========================================================================

  localparam int RESEQ_SCAN_BASE = NUM_SLICES * SLICE_SCAN_CHAINS;
  localparam int TOP_SCAN_BASE   = RESEQ_SCAN_BASE + RESEQ_SCAN_CHAINS;

  // The top's own chains are stitched in layout.
  assign scan_out[TOP_SCAN_BASE +: TOP_SCAN_CHAINS] = '0;

  // ===========================================================================
  // Re-sequencer
  // ===========================================================================

  logic [NUM_BANKS-1:0]              write_valid;
  logic [NUM_BANKS*LOCAL_SLOT_W-1:0] write_slot;
  logic [NUM_BANKS*WORD_W-1:0]       write_word;
  logic [NUM_BANKS*DATA_W-1:0]       write_data;
  logic [NUM_BANKS*SIDEBAND_W-1:0]   write_sideband;
  logic [NUM_LANES-1:0]              release_valid;
  logic [NUM_LANES*RELEASE_W-1:0]    release_entry;
  logic [NUM_LANES-1:0]              release_credit;
  logic [NUM_LANES-1:0]              free_valid;
  logic [NUM_LANES*SLOT_W-1:0]       free_slot;
  logic [NUM_SLICES-1:0]             done_valid;
  logic [NUM_SLICES*USER_W-1:0]      done_user;
  logic [NUM_PORTS-1:0]              discard_valid;
  logic [NUM_PORTS*REASON_W-1:0]     discard_reason;
  logic [FREE_COUNT_W-1:0]           free_slot_count;

  deagg_resequencer u_resequencer (
    .core_clk          (core_clk),
    .core_reset        (core_reset[LEAF_RESEQUENCER]),
    .scan_enable       (scan_enable),
    .scan_in           (scan_in[RESEQ_SCAN_BASE +: RESEQ_SCAN_CHAINS]),
    .scan_out          (scan_out[RESEQ_SCAN_BASE +: RESEQ_SCAN_CHAINS]),
    .completion0_valid (completion0_valid),
    .completion0_ready (completion0_ready),
    .completion0_data  (completion0_data),
    .completion0_tag   (completion0_tag),
    .completion1_valid (completion1_valid),
    .completion1_ready (completion1_ready),
    .completion1_data  (completion1_data),
    .completion1_tag   (completion1_tag),
    .completion2_valid (completion2_valid),
    .completion2_ready (completion2_ready),
    .completion2_data  (completion2_data),
    .completion2_tag   (completion2_tag),
    .completion3_valid (completion3_valid),
    .completion3_ready (completion3_ready),
    .completion3_data  (completion3_data),
    .completion3_tag   (completion3_tag),
    .write_valid       (write_valid),
    .write_slot        (write_slot),
    .write_word        (write_word),
    .write_data        (write_data),
    .write_sideband    (write_sideband),
    .release_valid     (release_valid),
    .release_entry     (release_entry),
    .release_credit    (release_credit),
    .free_valid        (free_valid),
    .free_slot         (free_slot),
    .done_valid        (done_valid),
    .done_user         (done_user),
    .discard_valid     (discard_valid),
    .discard_reason    (discard_reason),
    .free_slot_count   (free_slot_count)
  );

  // ===========================================================================
  // Spine
  // ===========================================================================

  // Every bus holds slice s (or bank s) in its s-th field, and lane l of the
  // whole design in its l-th field.
  logic [NUM_BANKS-1:0]                   slice_write_valid;
  logic [NUM_BANKS*LOCAL_SLOT_W-1:0]      slice_write_slot;
  logic [NUM_BANKS*WORD_W-1:0]            slice_write_word;
  logic [NUM_BANKS*DATA_W-1:0]            slice_write_data;
  logic [NUM_BANKS*SIDEBAND_W-1:0]        slice_write_sideband;
  logic [NUM_BANKS*2-1:0]                 slice_grant_valid;
  logic [NUM_BANKS*2*LOCAL_SLOT_W-1:0]    slice_grant_slot;
  logic [NUM_BANKS*2*WORD_W-1:0]          slice_grant_word;
  logic [NUM_BANKS*2*LANE_W-1:0]          slice_grant_lane;
  logic [NUM_BANKS*2-1:0]                 slice_bank_return_valid;
  logic [NUM_BANKS*2*LANE_W-1:0]          slice_bank_return_lane;
  logic [NUM_BANKS*2*RETURN_W-1:0]        slice_bank_return_data;
  logic [NUM_LANES-1:0]                   slice_release_valid;
  logic [NUM_LANES*RELEASE_W-1:0]         slice_release_entry;
  logic [NUM_LANES-1:0]                   slice_release_credit;
  logic [NUM_LANES-1:0]                   slice_request_valid;
  logic [NUM_LANES*SLOT_W-1:0]            slice_request_slot;
  logic [NUM_LANES*WORD_W-1:0]            slice_request_word;
  logic [NUM_LANES-1:0]                   slice_request_credit;
  logic [NUM_LANES-1:0]                   slice_lane_return_valid;
  logic [NUM_LANES*RETURN_W-1:0]          slice_lane_return_data;
  logic [NUM_LANES-1:0]                   slice_free_valid;
  logic [NUM_LANES*SLOT_W-1:0]            slice_free_slot;

  top_spine u_spine (
    .core_clk                (core_clk),
    .core_reset              (core_reset[LEAF_SPINE]),
    .scan_enable             (scan_enable),
    .write_valid             (write_valid),
    .write_slot              (write_slot),
    .write_word              (write_word),
    .write_data              (write_data),
    .write_sideband          (write_sideband),
    .release_valid           (release_valid),
    .release_entry           (release_entry),
    .release_credit          (release_credit),
    .free_valid              (free_valid),
    .free_slot               (free_slot),
    .slice_write_valid       (slice_write_valid),
    .slice_write_slot        (slice_write_slot),
    .slice_write_word        (slice_write_word),
    .slice_write_data        (slice_write_data),
    .slice_write_sideband    (slice_write_sideband),
    .slice_grant_valid       (slice_grant_valid),
    .slice_grant_slot        (slice_grant_slot),
    .slice_grant_word        (slice_grant_word),
    .slice_grant_lane        (slice_grant_lane),
    .slice_bank_return_valid (slice_bank_return_valid),
    .slice_bank_return_lane  (slice_bank_return_lane),
    .slice_bank_return_data  (slice_bank_return_data),
    .slice_release_valid     (slice_release_valid),
    .slice_release_entry     (slice_release_entry),
    .slice_release_credit    (slice_release_credit),
    .slice_request_valid     (slice_request_valid),
    .slice_request_slot      (slice_request_slot),
    .slice_request_word      (slice_request_word),
    .slice_request_credit    (slice_request_credit),
    .slice_lane_return_valid (slice_lane_return_valid),
    .slice_lane_return_data  (slice_lane_return_data),
    .slice_free_valid        (slice_free_valid),
    .slice_free_slot         (slice_free_slot)
  );

  // ===========================================================================
  // Slices
  // ===========================================================================

  localparam int LPS = LANES_PER_SLICE;

  logic [NUM_SLICES-1:0]                    egress_valid;
  logic [NUM_SLICES-1:0]                    egress_ready;
  logic [NUM_SLICES-1:0][EGRESS_DATA_W-1:0] egress_data;
  logic [NUM_SLICES-1:0][EGRESS_KEEP_W-1:0] egress_keep;
  logic [NUM_SLICES-1:0]                    egress_last;
  logic [NUM_SLICES-1:0][EGRESS_USER_W-1:0] egress_user;
  logic [NUM_SLICES-1:0]                    egress_end;
  logic [NUM_SLICES-1:0]                    egress_null;
  logic [NUM_SLICES*EVENT_W-1:0]            slice_event;

  deagg_slice u_slice0 (
    .core_clk          (core_clk),
    .core_reset        (slice_reset[0]),
    .scan_enable       (scan_enable),
    .scan_in           (scan_in[0*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out          (scan_out[0*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .write_valid       (slice_write_valid[0]),
    .write_slot        (slice_write_slot[0*LOCAL_SLOT_W +: LOCAL_SLOT_W]),
    .write_word        (slice_write_word[0*WORD_W +: WORD_W]),
    .write_data        (slice_write_data[0*DATA_W +: DATA_W]),
    .write_sideband    (slice_write_sideband[0*SIDEBAND_W +: SIDEBAND_W]),
    .grant_valid       (slice_grant_valid[0*2 +: 2]),
    .grant_slot        (slice_grant_slot[0*2*LOCAL_SLOT_W +: 2*LOCAL_SLOT_W]),
    .grant_word        (slice_grant_word[0*2*WORD_W +: 2*WORD_W]),
    .grant_lane        (slice_grant_lane[0*2*LANE_W +: 2*LANE_W]),
    .bank_return_valid (slice_bank_return_valid[0*2 +: 2]),
    .bank_return_lane  (slice_bank_return_lane[0*2*LANE_W +: 2*LANE_W]),
    .bank_return_data  (slice_bank_return_data[0*2*RETURN_W +: 2*RETURN_W]),
    .release_valid     (slice_release_valid[0*LPS +: LPS]),
    .release_entry     (slice_release_entry[0*LPS*RELEASE_W +: LPS*RELEASE_W]),
    .release_credit    (slice_release_credit[0*LPS +: LPS]),
    .request_valid     (slice_request_valid[0*LPS +: LPS]),
    .request_slot      (slice_request_slot[0*LPS*SLOT_W +: LPS*SLOT_W]),
    .request_word      (slice_request_word[0*LPS*WORD_W +: LPS*WORD_W]),
    .request_credit    (slice_request_credit[0*LPS +: LPS]),
    .lane_return_valid (slice_lane_return_valid[0*LPS +: LPS]),
    .lane_return_data  (slice_lane_return_data[0*LPS*RETURN_W +: LPS*RETURN_W]),
    .free_valid        (slice_free_valid[0*LPS +: LPS]),
    .free_slot         (slice_free_slot[0*LPS*SLOT_W +: LPS*SLOT_W]),
    .egress_valid      (egress_valid[0]),
    .egress_ready      (egress_ready[0]),
    .egress_data       (egress_data[0]),
    .egress_keep       (egress_keep[0]),
    .egress_last       (egress_last[0]),
    .egress_user       (egress_user[0]),
    .egress_end        (egress_end[0]),
    .egress_null       (egress_null[0]),
    .slice_event       (slice_event[0*EVENT_W +: EVENT_W])
  );

  deagg_slice u_slice1 (
    .core_clk          (core_clk),
    .core_reset        (slice_reset[1]),
    .scan_enable       (scan_enable),
    .scan_in           (scan_in[1*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out          (scan_out[1*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .write_valid       (slice_write_valid[1]),
    .write_slot        (slice_write_slot[1*LOCAL_SLOT_W +: LOCAL_SLOT_W]),
    .write_word        (slice_write_word[1*WORD_W +: WORD_W]),
    .write_data        (slice_write_data[1*DATA_W +: DATA_W]),
    .write_sideband    (slice_write_sideband[1*SIDEBAND_W +: SIDEBAND_W]),
    .grant_valid       (slice_grant_valid[1*2 +: 2]),
    .grant_slot        (slice_grant_slot[1*2*LOCAL_SLOT_W +: 2*LOCAL_SLOT_W]),
    .grant_word        (slice_grant_word[1*2*WORD_W +: 2*WORD_W]),
    .grant_lane        (slice_grant_lane[1*2*LANE_W +: 2*LANE_W]),
    .bank_return_valid (slice_bank_return_valid[1*2 +: 2]),
    .bank_return_lane  (slice_bank_return_lane[1*2*LANE_W +: 2*LANE_W]),
    .bank_return_data  (slice_bank_return_data[1*2*RETURN_W +: 2*RETURN_W]),
    .release_valid     (slice_release_valid[1*LPS +: LPS]),
    .release_entry     (slice_release_entry[1*LPS*RELEASE_W +: LPS*RELEASE_W]),
    .release_credit    (slice_release_credit[1*LPS +: LPS]),
    .request_valid     (slice_request_valid[1*LPS +: LPS]),
    .request_slot      (slice_request_slot[1*LPS*SLOT_W +: LPS*SLOT_W]),
    .request_word      (slice_request_word[1*LPS*WORD_W +: LPS*WORD_W]),
    .request_credit    (slice_request_credit[1*LPS +: LPS]),
    .lane_return_valid (slice_lane_return_valid[1*LPS +: LPS]),
    .lane_return_data  (slice_lane_return_data[1*LPS*RETURN_W +: LPS*RETURN_W]),
    .free_valid        (slice_free_valid[1*LPS +: LPS]),
    .free_slot         (slice_free_slot[1*LPS*SLOT_W +: LPS*SLOT_W]),
    .egress_valid      (egress_valid[1]),
    .egress_ready      (egress_ready[1]),
    .egress_data       (egress_data[1]),
    .egress_keep       (egress_keep[1]),
    .egress_last       (egress_last[1]),
    .egress_user       (egress_user[1]),
    .egress_end        (egress_end[1]),
    .egress_null       (egress_null[1]),
    .slice_event       (slice_event[1*EVENT_W +: EVENT_W])
  );

  deagg_slice u_slice2 (
    .core_clk          (core_clk),
    .core_reset        (slice_reset[2]),
    .scan_enable       (scan_enable),
    .scan_in           (scan_in[2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out          (scan_out[2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .write_valid       (slice_write_valid[2]),
    .write_slot        (slice_write_slot[2*LOCAL_SLOT_W +: LOCAL_SLOT_W]),
    .write_word        (slice_write_word[2*WORD_W +: WORD_W]),
    .write_data        (slice_write_data[2*DATA_W +: DATA_W]),
    .write_sideband    (slice_write_sideband[2*SIDEBAND_W +: SIDEBAND_W]),
    .grant_valid       (slice_grant_valid[2*2 +: 2]),
    .grant_slot        (slice_grant_slot[2*2*LOCAL_SLOT_W +: 2*LOCAL_SLOT_W]),
    .grant_word        (slice_grant_word[2*2*WORD_W +: 2*WORD_W]),
    .grant_lane        (slice_grant_lane[2*2*LANE_W +: 2*LANE_W]),
    .bank_return_valid (slice_bank_return_valid[2*2 +: 2]),
    .bank_return_lane  (slice_bank_return_lane[2*2*LANE_W +: 2*LANE_W]),
    .bank_return_data  (slice_bank_return_data[2*2*RETURN_W +: 2*RETURN_W]),
    .release_valid     (slice_release_valid[2*LPS +: LPS]),
    .release_entry     (slice_release_entry[2*LPS*RELEASE_W +: LPS*RELEASE_W]),
    .release_credit    (slice_release_credit[2*LPS +: LPS]),
    .request_valid     (slice_request_valid[2*LPS +: LPS]),
    .request_slot      (slice_request_slot[2*LPS*SLOT_W +: LPS*SLOT_W]),
    .request_word      (slice_request_word[2*LPS*WORD_W +: LPS*WORD_W]),
    .request_credit    (slice_request_credit[2*LPS +: LPS]),
    .lane_return_valid (slice_lane_return_valid[2*LPS +: LPS]),
    .lane_return_data  (slice_lane_return_data[2*LPS*RETURN_W +: LPS*RETURN_W]),
    .free_valid        (slice_free_valid[2*LPS +: LPS]),
    .free_slot         (slice_free_slot[2*LPS*SLOT_W +: LPS*SLOT_W]),
    .egress_valid      (egress_valid[2]),
    .egress_ready      (egress_ready[2]),
    .egress_data       (egress_data[2]),
    .egress_keep       (egress_keep[2]),
    .egress_last       (egress_last[2]),
    .egress_user       (egress_user[2]),
    .egress_end        (egress_end[2]),
    .egress_null       (egress_null[2]),
    .slice_event       (slice_event[2*EVENT_W +: EVENT_W])
  );

  deagg_slice u_slice3 (
    .core_clk          (core_clk),
    .core_reset        (slice_reset[3]),
    .scan_enable       (scan_enable),
    .scan_in           (scan_in[3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out          (scan_out[3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .write_valid       (slice_write_valid[3]),
    .write_slot        (slice_write_slot[3*LOCAL_SLOT_W +: LOCAL_SLOT_W]),
    .write_word        (slice_write_word[3*WORD_W +: WORD_W]),
    .write_data        (slice_write_data[3*DATA_W +: DATA_W]),
    .write_sideband    (slice_write_sideband[3*SIDEBAND_W +: SIDEBAND_W]),
    .grant_valid       (slice_grant_valid[3*2 +: 2]),
    .grant_slot        (slice_grant_slot[3*2*LOCAL_SLOT_W +: 2*LOCAL_SLOT_W]),
    .grant_word        (slice_grant_word[3*2*WORD_W +: 2*WORD_W]),
    .grant_lane        (slice_grant_lane[3*2*LANE_W +: 2*LANE_W]),
    .bank_return_valid (slice_bank_return_valid[3*2 +: 2]),
    .bank_return_lane  (slice_bank_return_lane[3*2*LANE_W +: 2*LANE_W]),
    .bank_return_data  (slice_bank_return_data[3*2*RETURN_W +: 2*RETURN_W]),
    .release_valid     (slice_release_valid[3*LPS +: LPS]),
    .release_entry     (slice_release_entry[3*LPS*RELEASE_W +: LPS*RELEASE_W]),
    .release_credit    (slice_release_credit[3*LPS +: LPS]),
    .request_valid     (slice_request_valid[3*LPS +: LPS]),
    .request_slot      (slice_request_slot[3*LPS*SLOT_W +: LPS*SLOT_W]),
    .request_word      (slice_request_word[3*LPS*WORD_W +: LPS*WORD_W]),
    .request_credit    (slice_request_credit[3*LPS +: LPS]),
    .lane_return_valid (slice_lane_return_valid[3*LPS +: LPS]),
    .lane_return_data  (slice_lane_return_data[3*LPS*RETURN_W +: LPS*RETURN_W]),
    .free_valid        (slice_free_valid[3*LPS +: LPS]),
    .free_slot         (slice_free_slot[3*LPS*SLOT_W +: LPS*SLOT_W]),
    .egress_valid      (egress_valid[3]),
    .egress_ready      (egress_ready[3]),
    .egress_data       (egress_data[3]),
    .egress_keep       (egress_keep[3]),
    .egress_last       (egress_last[3]),
    .egress_user       (egress_user[3]),
    .egress_end        (egress_end[3]),
    .egress_null       (egress_null[3]),
    .slice_event       (slice_event[3*EVENT_W +: EVENT_W])
  );

  // ===========================================================================
  // Egress
  // ===========================================================================

  // Slices 0 and 2 stand on the west side and pass a spine station on the way
  // to the east output stations. A slice sees ready through its own input
  // register and sends two cycles later, while the spine station holds its
  // word until the output station takes it.
  localparam int EGRESS_W = EGRESS_DATA_W + EGRESS_KEEP_W + 1 + EGRESS_USER_W + 2;

  logic [NUM_SLICES-1:0]                    east_valid;
  logic [NUM_SLICES-1:0]                    east_ready;
  logic [NUM_SLICES-1:0][EGRESS_W-1:0]      east_word;
  logic [NUM_SLICES-1:0]                    port_tvalid;
  logic [NUM_SLICES-1:0]                    port_tready;
  logic [NUM_SLICES-1:0][EGRESS_DATA_W-1:0] port_tdata;
  logic [NUM_SLICES-1:0][EGRESS_KEEP_W-1:0] port_tkeep;
  logic [NUM_SLICES-1:0]                    port_tlast;
  logic [NUM_SLICES-1:0][EGRESS_USER_W-1:0] port_tuser;

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_egress
    logic [EGRESS_W-1:0] slice_word;

    assign slice_word = {egress_null[s], egress_end[s], egress_user[s],
                         egress_last[s], egress_keep[s], egress_data[s]};

    if (s % 2 == 0) begin : g_spine_station
      top_egress_station #(
        .WIDTH (EGRESS_W)
      ) u_station (
        .core_clk    (core_clk),
        .core_reset  (core_reset[LEAF_EGRESS]),
        .scan_enable (scan_enable),
        .in_valid    (egress_valid[s]),
        .in_ready    (egress_ready[s]),
        .in_data     (slice_word),
        .out_valid   (east_valid[s]),
        .out_ready   (east_ready[s]),
        .out_data    (east_word[s])
      );
    end else begin : g_direct
      assign east_valid[s]   = egress_valid[s];
      assign egress_ready[s] = east_ready[s];
      assign east_word[s]    = slice_word;
    end

    top_egress_output #(
      .LATENCY ((s % 2 == 0) ? 0 : 2)
    ) u_output (
      .core_clk    (core_clk),
      .core_reset  (core_reset[LEAF_EGRESS]),
      .scan_enable (scan_enable),
      .in_valid    (east_valid[s]),
      .in_ready    (east_ready[s]),
      .in_data     (east_word[s][0 +: EGRESS_DATA_W]),
      .in_keep     (east_word[s][EGRESS_DATA_W +: EGRESS_KEEP_W]),
      .in_last     (east_word[s][EGRESS_DATA_W + EGRESS_KEEP_W]),
      .in_user     (east_word[s][EGRESS_DATA_W + EGRESS_KEEP_W + 1 +: EGRESS_USER_W]),
      .in_end      (east_word[s][EGRESS_W - 2]),
      .in_null     (east_word[s][EGRESS_W - 1]),
      .tvalid      (port_tvalid[s]),
      .tready      (port_tready[s]),
      .tdata       (port_tdata[s]),
      .tkeep       (port_tkeep[s]),
      .tlast       (port_tlast[s]),
      .tuser       (port_tuser[s]),
      .done_valid  (done_valid[s]),
      .done_user   (done_user[s*USER_W +: USER_W])
    );
  end

  assign port_tready = {egress3_tready, egress2_tready, egress1_tready, egress0_tready};

  assign egress0_tvalid = port_tvalid[0];
  assign egress0_tdata  = port_tdata[0];
  assign egress0_tkeep  = port_tkeep[0];
  assign egress0_tlast  = port_tlast[0];
  assign egress0_tuser  = port_tuser[0];
  assign egress1_tvalid = port_tvalid[1];
  assign egress1_tdata  = port_tdata[1];
  assign egress1_tkeep  = port_tkeep[1];
  assign egress1_tlast  = port_tlast[1];
  assign egress1_tuser  = port_tuser[1];
  assign egress2_tvalid = port_tvalid[2];
  assign egress2_tdata  = port_tdata[2];
  assign egress2_tkeep  = port_tkeep[2];
  assign egress2_tlast  = port_tlast[2];
  assign egress2_tuser  = port_tuser[2];
  assign egress3_tvalid = port_tvalid[3];
  assign egress3_tdata  = port_tdata[3];
  assign egress3_tkeep  = port_tkeep[3];
  assign egress3_tlast  = port_tlast[3];
  assign egress3_tuser  = port_tuser[3];

  // ===========================================================================
  // Register file and APB slave
  // ===========================================================================

  logic        request;
  logic        request_write;
  logic [4:0]  request_address;
  logic [3:0]  request_data;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        core_running;
  logic        interrupt_level;

  top_register_file u_register_file (
    .core_clk           (core_clk),
    .core_reset         (core_reset[LEAF_REGISTER_FILE]),
    .core_reset_n_async (core_reset_n_async),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .acknowledge        (acknowledge),
    .response_data      (response_data),
    .core_running       (core_running),
    .interrupt_level    (interrupt_level),
    .discard_valid      (discard_valid),
    .discard_reason     (discard_reason),
    .free_slot_count    (free_slot_count),
    .slice_event        (slice_event)
  );

  top_apb_slave u_apb_slave (
    .apb_clk           (apb_clk),
    .apb_reset         (apb_reset),
    .apb_reset_n_async (apb_reset_n_async),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .interrupt         (interrupt),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .acknowledge       (acknowledge),
    .response_data     (response_data),
    .core_running      (core_running),
    .interrupt_level   (interrupt_level)
  );

endmodule
