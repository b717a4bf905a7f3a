// ============================================================================
// deagg_pkg.sv : sizes and records of the de-aggregator
// ============================================================================

package deagg_pkg;

  // ---------------------------------------------------------------------------
  // Sizing
  // ---------------------------------------------------------------------------

  // Parser lanes in each slice, 1 or 2. Three would give 12 lanes, more
  // than the 3-bit LANE_W can number. A package constant, because the
  // hardened slice is instantiated without parameter overrides.
  localparam int LANES_PER_SLICE   = 2;

  localparam int NUM_SLICES        = 4;
  localparam int NUM_BANKS         = NUM_SLICES;
  localparam int NUM_LANES         = NUM_SLICES * LANES_PER_SLICE;
  localparam int NUM_PORTS         = 4;
  localparam int NUM_USERS         = 64;
  localparam int WINDOW            = 8;
  localparam int NUM_SLOTS         = 256;
  localparam int SLOTS_PER_BANK    = NUM_SLOTS / NUM_BANKS;
  localparam int WORDS_PER_SLOT    = 16;
  localparam int MAX_BEATS         = 13;
  localparam int MACROS_PER_BANK   = 4;
  localparam int CONTEXTS          = 32;

  // ---------------------------------------------------------------------------
  // Field widths
  // ---------------------------------------------------------------------------

  localparam int USER_W            = 6;
  localparam int INDEX_W           = 11;
  localparam int SLOT_W            = 8;
  localparam int LOCAL_SLOT_W      = 6;
  localparam int BANK_W            = 2;
  localparam int WORD_W            = 4;
  localparam int LANE_W            = 3;
  localparam int CONTEXT_W         = 5;
  localparam int DATA_W            = 128;
  localparam int TAG_W             = 32;
  localparam int VALID_BITS_W      = 7;
  localparam int SIDEBAND_W        = 16;
  localparam int RETURN_W          = DATA_W + SIDEBAND_W;
  localparam int EGRESS_DATA_W     = 256;
  localparam int EGRESS_KEEP_W     = EGRESS_DATA_W / 8;
  localparam int EGRESS_USER_W     = 8;
  localparam int REASON_W          = 2;
  localparam int EVENT_W           = 4;
  localparam int FREE_COUNT_W      = 9;

  // ---------------------------------------------------------------------------
  // Flow control depths
  // ---------------------------------------------------------------------------

  // Lane queue in the slice, counted by release credits in the re-sequencer
  localparam int LANE_QUEUE_DEPTH  = 8;
  // Request queue per lane in the spine station, counted by request credits in the lane
  localparam int STATION_QUEUE_DEPTH = 8;

  // ---------------------------------------------------------------------------
  // Scan chains per level
  // ---------------------------------------------------------------------------

  localparam int SLICE_SCAN_CHAINS = 12;
  localparam int RESEQ_SCAN_CHAINS = 15;
  localparam int TOP_SCAN_CHAINS   = 8;
  localparam int SCAN_CHAINS       = NUM_SLICES * SLICE_SCAN_CHAINS + RESEQ_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // ---------------------------------------------------------------------------
  // Completion tag
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [VALID_BITS_W-1:0] valid_bits_m1;   // 31:25
    logic                    psdu_last;       // 24
    logic                    psdu_first;      // 23
    logic                    beat_last;       // 22
    logic [3:0]              beat;            // 21:18
    logic                    format_eht;      // 17
    logic [INDEX_W-1:0]      index;           // 16:6
    logic [USER_W-1:0]       user;            // 5:0
  } tag_t;

  // ---------------------------------------------------------------------------
  // Slot descriptor, carried as the sideband of every read return
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [VALID_BITS_W-1:0] valid_bits_m1;   // 15:9, of the codeword's last beat
    logic                    psdu_last;       // 8
    logic                    psdu_first;      // 7
    logic                    format_eht;      // 6
    logic [USER_W-1:0]       user;            // 5:0
  } sideband_t;

  // ---------------------------------------------------------------------------
  // Release entry, re-sequencer to lane queue
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic                    lost;            // no slot: the codeword was discarded
    logic                    psdu_last;       // codeword ends its PSDU, where known
    logic [USER_W-1:0]       user;
    logic [CONTEXT_W-1:0]    context_id;      // carry context within the slice
    logic [SLOT_W-1:0]       slot;            // bank in 7:6, slot in bank in 5:0
    logic [WORD_W-1:0]       beats_m1;
  } release_t;

  localparam int RELEASE_W = $bits(release_t);

  // ---------------------------------------------------------------------------
  // Discard reasons
  // ---------------------------------------------------------------------------

  localparam logic [REASON_W-1:0] REASON_WINDOW    = 2'd0;   // behind the window
  localparam logic [REASON_W-1:0] REASON_DUPLICATE = 2'd1;   // position already held
  localparam logic [REASON_W-1:0] REASON_UNSYNCED  = 2'd2;   // index of the user not known
  localparam logic [REASON_W-1:0] REASON_NO_SLOT   = 2'd3;   // only reserved slots left

  // ---------------------------------------------------------------------------
  // Slice events, one bit each
  // ---------------------------------------------------------------------------

  localparam int EVENT_MPDU        = 0;   // an MPDU left with tlast
  localparam int EVENT_FCS_ERROR   = 1;   // an MPDU failed its FCS
  localparam int EVENT_DELIMITER   = 2;   // a delimiter failed CRC-8 or signature
  localparam int EVENT_PSDU_CUT    = 3;   // a PSDU was cut short by a lost codeword

endpackage
