// ============================================================================
// deagg_resequencer.sv : re-sequencer stand-in for the top unit testbench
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

  logic reset;

  always @(posedge core_clk) begin
    reset <= core_reset;
  end

  assign scan_out = '0;

  always @(posedge core_clk) begin
    if (reset) begin
      top_unit_pkg::resequencer_reset_cycles++;
    end
  end

  // ---------------------------------------------------------------------------
  // Completion ports: ready from a register, low in reset
  // ---------------------------------------------------------------------------

  always @(posedge core_clk) begin
    completion0_ready <= !reset && top_unit_pkg::completion_ready_enable;
    completion1_ready <= !reset && top_unit_pkg::completion_ready_enable;
    completion2_ready <= !reset && top_unit_pkg::completion_ready_enable;
    completion3_ready <= !reset && top_unit_pkg::completion_ready_enable;
  end

  // ---------------------------------------------------------------------------
  // Bank writes (W0), at most one per bank and cycle
  // ---------------------------------------------------------------------------

  int version = 1;

  always @(posedge core_clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      write_valid[b] <= 1'b0;
      if (!reset && $urandom_range(99) < top_unit_pkg::write_percent) begin
        automatic logic [LOCAL_SLOT_W-1:0] slot = LOCAL_SLOT_W'($urandom);
        automatic logic [WORD_W-1:0]       word = WORD_W'($urandom);
        automatic logic [DATA_W-1:0]       data = top_unit_pkg::pattern(b, slot, word, version);
        automatic logic [SIDEBAND_W-1:0]   side = SIDEBAND_W'($urandom);
        version++;
        write_valid[b]                                 <= 1'b1;
        write_slot[b*LOCAL_SLOT_W +: LOCAL_SLOT_W]     <= slot;
        write_word[b*WORD_W +: WORD_W]                 <= word;
        write_data[b*DATA_W +: DATA_W]                 <= data;
        write_sideband[b*SIDEBAND_W +: SIDEBAND_W]     <= side;
        top_unit_pkg::write_expected[b].push_back({slot, word, data, side});
        top_unit_pkg::write_issue[b].push_back(top_unit_pkg::cycle);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Releases against credits
  // ---------------------------------------------------------------------------

  always @(posedge core_clk) begin
    for (int l = 0; l < NUM_LANES; l++) begin
      release_valid[l] <= 1'b0;
      if (reset) begin
        top_unit_pkg::release_credits[l] = LANE_QUEUE_DEPTH;
      end else begin
        if (release_credit[l]) begin
          top_unit_pkg::release_credits[l]++;
          if (top_unit_pkg::release_credits[l] > LANE_QUEUE_DEPTH) begin
            top_unit_pkg::fail($sformatf("lane %0d: release credit overflow", l));
          end
        end
        if (top_unit_pkg::release_credits[l] > 0 && $urandom_range(99) < top_unit_pkg::release_percent) begin
          automatic logic [RELEASE_W-1:0] entry = RELEASE_W'($urandom);
          top_unit_pkg::release_credits[l]--;
          release_valid[l]                          <= 1'b1;
          release_entry[l*RELEASE_W +: RELEASE_W]   <= entry;
          top_unit_pkg::release_expected[l].push_back(entry);
          top_unit_pkg::release_issue[l].push_back(top_unit_pkg::cycle);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Freed slots and done reports in
  // ---------------------------------------------------------------------------

  always @(posedge core_clk) begin
    if (!reset && top_unit_pkg::check_enable) begin
      for (int l = 0; l < NUM_LANES; l++) begin
        if (free_valid[l]) begin
          if (top_unit_pkg::free_expected[l].size() == 0) begin
            top_unit_pkg::fail($sformatf("lane %0d: unexpected free", l));
          end else begin
            if (top_unit_pkg::free_expected[l].pop_front() != free_slot[l*SLOT_W +: SLOT_W]) begin
              top_unit_pkg::fail($sformatf("lane %0d: free content", l));
            end
            if (top_unit_pkg::cycle - top_unit_pkg::free_issue[l].pop_front() != 2) begin
              top_unit_pkg::fail($sformatf("lane %0d: free latency", l));
            end
            top_unit_pkg::frees_checked++;
          end
        end
      end
      for (int s = 0; s < NUM_SLICES; s++) begin
        if (done_valid[s]) begin
          if (top_unit_pkg::done_expected[s].size() == 0) begin
            top_unit_pkg::fail($sformatf("port %0d: unexpected done", s));
          end else begin
            if (top_unit_pkg::done_expected[s].pop_front() != done_user[s*USER_W +: USER_W]) begin
              top_unit_pkg::fail($sformatf("port %0d: done user", s));
            end
            if (top_unit_pkg::done_need[s].pop_front() > top_unit_pkg::egress_accepted[s]) begin
              top_unit_pkg::fail($sformatf("port %0d: done ahead of its word", s));
            end
          end
          top_unit_pkg::dones_seen[s]++;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Discards and free slot count
  // ---------------------------------------------------------------------------

  always @(posedge core_clk) begin
    discard_valid   <= '0;
    free_slot_count <= top_unit_pkg::free_count_value;
    if (!reset) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        if ($urandom_range(99) < top_unit_pkg::discard_percent) begin
          automatic int reason = (top_unit_pkg::discard_reason_fixed >= 0)
                               ? top_unit_pkg::discard_reason_fixed : $urandom_range(3);
          discard_valid[p]                         <= 1'b1;
          discard_reason[p*REASON_W +: REASON_W]   <= REASON_W'(reason);
          top_unit_pkg::discard_count[reason]++;
          top_unit_pkg::any_discard = 1'b1;
        end
      end
    end
  end

endmodule
