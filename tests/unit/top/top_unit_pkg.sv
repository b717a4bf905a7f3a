// ============================================================================
// top_unit_pkg.sv : shared state of the top-level unit testbench
// ============================================================================

package top_unit_pkg;

  import deagg_pkg::*;

  // ---------------------------------------------------------------------------
  // Knobs, set by the testbench
  // ---------------------------------------------------------------------------

  bit          lane_enable [NUM_LANES];
  int unsigned request_percent   = 0;
  bit          request_local     = 0;   // requests only to the lane's own bank
  int          request_bank      = -1;  // fixed bank, or -1 for random
  int          max_outstanding   = 1000;
  int          request_macro     = -1;  // fixed macro, or -1 for random
  int unsigned write_percent     = 0;
  int unsigned release_percent   = 0;
  int unsigned free_percent      = 0;
  int unsigned egress_percent    = 0;
  int unsigned event_percent     = 0;
  int unsigned discard_percent   = 0;
  int          discard_reason_fixed = -1;  // fixed reason, or -1 for random
  bit          completion_ready_enable = 1;
  logic [FREE_COUNT_W-1:0] free_count_value = 9'd200;

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------

  bit          check_enable      = 0;   // set once the first reset has acted
  int          errors            = 0;
  longint      cycle             = 0;

  // read path, per lane
  int          requests_issued   [NUM_LANES];
  int          returns_seen      [NUM_LANES];
  int          latency_last      [NUM_LANES];
  int          latency_min       [NUM_LANES];
  int          latency_max       [NUM_LANES];
  int          credits           [NUM_LANES];
  int          head_wait_max     [NUM_LANES];
  longint      last_grant        [NUM_LANES];
  int          grants_seen       = 0;
  int          dual_grants_seen  = 0;
  int          write_blocks_seen = 0;

  // expected words of each lane: {bank, slot, word} and issue cycle
  logic [SLOT_W+WORD_W-1:0] lane_expected [NUM_LANES][$];
  longint                   lane_issue    [NUM_LANES][$];

  // write path, per bank
  logic [LOCAL_SLOT_W+WORD_W+DATA_W+SIDEBAND_W-1:0] write_expected [NUM_BANKS][$];
  longint                                           write_issue    [NUM_BANKS][$];
  int                                               writes_checked = 0;

  // release, credit and free paths, per lane
  logic [RELEASE_W-1:0] release_expected [NUM_LANES][$];
  longint               release_issue    [NUM_LANES][$];
  logic [SLOT_W-1:0]    free_expected    [NUM_LANES][$];
  longint               free_issue       [NUM_LANES][$];
  int                   release_credit_pending [NUM_LANES];
  int                   releases_checked = 0;
  int                   release_credits  [NUM_LANES];
  int                   frees_checked    = 0;

  // egress, per port: words that must show, and users of PSDU ends
  logic [EGRESS_DATA_W+EGRESS_KEEP_W+1+EGRESS_USER_W-1:0] egress_expected [NUM_SLICES][$];
  logic [USER_W-1:0]                                      done_expected   [NUM_SLICES][$];
  int          egress_sent       [NUM_SLICES];
  int          egress_accepted   [NUM_SLICES];
  int                                                     done_need       [NUM_SLICES][$];
  int          egress_recorded   [NUM_SLICES];
  int          dones_seen        [NUM_SLICES];

  // events
  int          discard_count     [4];
  int          slice_event_count [NUM_SLICES][EVENT_W];
  bit          any_discard       = 0;
  bit          any_event         [EVENT_W];

  // reset observation
  int          resequencer_reset_cycles = 0;
  longint      resequencer_reset_fall   = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endfunction

  function automatic logic [DATA_W-1:0] pattern(int bank, int slot, int word, int version);
    logic [DATA_W-1:0] value;
    value = {4{32'(version * 7919 + bank * 131 + slot * 17 + word)}};
    value[DATA_W-1 -: 16] = 16'(version);
    value[11:0] = {2'(bank), 6'(slot), 4'(word)};
    return value;
  endfunction

endpackage
