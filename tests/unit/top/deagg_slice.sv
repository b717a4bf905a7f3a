// ============================================================================
// deagg_slice.sv : slice stand-in for the top-level unit testbench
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

  localparam int LPS = LANES_PER_SLICE;

  int   slice_index;
  logic reset;


  always @(posedge core_clk) begin
    reset <= core_reset;
  end

  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Bank: input register (edge 3), macro read (4), capture (5), output (6)
  // ---------------------------------------------------------------------------

  logic [DATA_W-1:0]      memory   [SLOTS_PER_BANK][WORDS_PER_SLOT];
  logic [SIDEBAND_W-1:0]  sideband [SLOTS_PER_BANK];

  // the instance name ends in the slice number (u_slice0 to u_slice3)
  string instance_name;

  initial begin
    instance_name = $sformatf("%m");
    slice_index   = -1;
    for (int i = 0; i + 7 < instance_name.len(); i++) begin
      if (instance_name.substr(i, i + 6) == "u_slice") begin
        slice_index = instance_name.getc(i + 7) - 8'h30;
      end
    end
    if (slice_index < 0 || slice_index >= NUM_SLICES) begin
      $fatal(1, "slice stand-in without a slice number: %s", instance_name);
    end
  end

  logic                          input_write_valid;
  logic [LOCAL_SLOT_W-1:0]       input_write_slot;
  logic [WORD_W-1:0]             input_write_word;
  logic [DATA_W-1:0]             input_write_data;
  logic [SIDEBAND_W-1:0]         input_write_sideband;
  logic [1:0]                    input_grant_valid;
  logic [1:0][LOCAL_SLOT_W-1:0]  input_grant_slot;
  logic [1:0][WORD_W-1:0]        input_grant_word;
  logic [1:0][LANE_W-1:0]        input_grant_lane;
  logic [1:0]                    read_valid;
  logic [1:0][LANE_W-1:0]        read_lane;
  logic [1:0][RETURN_W-1:0]      read_data;
  logic [1:0]                    capture_valid;
  logic [1:0][LANE_W-1:0]        capture_lane;
  logic [1:0][RETURN_W-1:0]      capture_data;

  always @(posedge core_clk) begin
    input_write_valid    <= !reset && write_valid;
    input_write_slot     <= write_slot;
    input_write_word     <= write_word;
    input_write_data     <= write_data;
    input_write_sideband <= write_sideband;
    input_grant_valid    <= reset ? 2'b00 : grant_valid;
    input_grant_slot     <= grant_slot;
    input_grant_word     <= grant_word;
    input_grant_lane     <= grant_lane;
  end

  // write arrival, two cycles after the re-sequencer's output register
  always @(posedge core_clk) begin
    if (!reset && write_valid && top_unit_pkg::check_enable) begin
      if (top_unit_pkg::write_expected[slice_index].size() == 0) begin
        top_unit_pkg::fail($sformatf("bank %0d: unexpected write", slice_index));
      end else begin
        if (top_unit_pkg::write_expected[slice_index][0] != {write_slot, write_word, write_data, write_sideband}) begin
          top_unit_pkg::fail($sformatf("bank %0d: write content", slice_index));
        end
        if (top_unit_pkg::cycle - top_unit_pkg::write_issue[slice_index][0] != 2) begin
          top_unit_pkg::fail($sformatf("bank %0d: write latency %0d", slice_index,
                             top_unit_pkg::cycle - top_unit_pkg::write_issue[slice_index][0]));
        end
        void'(top_unit_pkg::write_expected[slice_index].pop_front());
        void'(top_unit_pkg::write_issue[slice_index].pop_front());
        top_unit_pkg::writes_checked++;
      end
    end
  end

  // macro rules at the bank input register
  logic [1:0]  read_macro [2];
  logic [1:0]  written_macro;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      read_macro[k] = input_grant_word[k][1:0] + input_grant_slot[k][1:0];
    end
    written_macro = input_write_word[1:0] + input_write_slot[1:0];
  end

  always @(posedge core_clk) begin
    if (!reset && top_unit_pkg::check_enable) begin
      if (&input_grant_valid && read_macro[0] == read_macro[1]) begin
        top_unit_pkg::fail($sformatf("bank %0d: two reads on macro %0d", slice_index, read_macro[0]));
      end
      if (&input_grant_valid && input_grant_lane[0] == input_grant_lane[1]) begin
        top_unit_pkg::fail($sformatf("bank %0d: two grants to lane %0d", slice_index, input_grant_lane[0]));
      end
      for (int k = 0; k < 2; k++) begin
        if (input_grant_valid[k] && input_write_valid && read_macro[k] == written_macro) begin
          top_unit_pkg::fail($sformatf("bank %0d: read on written macro", slice_index));
        end
      end
      top_unit_pkg::grants_seen += int'(input_grant_valid[0]) + int'(input_grant_valid[1]);
      if (&input_grant_valid) begin
        top_unit_pkg::dual_grants_seen++;
      end
    end
  end

  // contents are set again in reset, so that a random start does not stay
  always @(posedge core_clk) begin
    if (reset) begin
      for (int slot = 0; slot < SLOTS_PER_BANK; slot++) begin
        sideband[slot] <= SIDEBAND_W'(slot * 5 + 3);
        for (int word = 0; word < WORDS_PER_SLOT; word++) begin
          memory[slot][word] <= top_unit_pkg::pattern(slice_index, slot, word, 0);
        end
      end
    end else if (input_write_valid) begin
      memory[input_write_slot][input_write_word] <= input_write_data;
      sideband[input_write_slot]                 <= input_write_sideband;
    end
    for (int k = 0; k < 2; k++) begin
      read_valid[k] <= !reset && input_grant_valid[k];
      read_lane[k]  <= input_grant_lane[k];
      read_data[k]  <= {sideband[input_grant_slot[k]], memory[input_grant_slot[k]][input_grant_word[k]]};
    end
    capture_valid <= reset ? 2'b00 : read_valid;
    capture_lane  <= read_lane;
    capture_data  <= read_data;
    bank_return_valid <= reset ? 2'b00 : capture_valid;
    bank_return_lane  <= capture_lane;
    bank_return_data  <= capture_data;
  end

  // ---------------------------------------------------------------------------
  // Lanes: request register (edge 0), output register (1), input register (8)
  // ---------------------------------------------------------------------------

  logic [LPS-1:0]             lane_request_valid;
  logic [LPS-1:0][SLOT_W-1:0] lane_request_slot;
  logic [LPS-1:0][WORD_W-1:0] lane_request_word;
  logic [LPS-1:0]             credit_input;

  always @(posedge core_clk) begin
    for (int i = 0; i < LPS; i++) begin
      automatic int lane = slice_index * LPS + i;
      lane_request_valid[i] <= 1'b0;
      credit_input[i]       <= !reset && request_credit[i];
      if (reset) begin
        top_unit_pkg::credits[lane] = STATION_QUEUE_DEPTH;
      end else begin
        if (credit_input[i]) begin
          top_unit_pkg::credits[lane]++;
        end
        if (top_unit_pkg::lane_enable[lane] && top_unit_pkg::credits[lane] > 0
            && top_unit_pkg::lane_expected[lane].size() < top_unit_pkg::max_outstanding
            && $urandom_range(99) < top_unit_pkg::request_percent) begin
          automatic int bank = top_unit_pkg::request_local ? slice_index
                             : (top_unit_pkg::request_bank >= 0 ? top_unit_pkg::request_bank
                             : $urandom_range(NUM_BANKS - 1));
          automatic logic [SLOT_W-1:0] slot = {BANK_W'(bank), LOCAL_SLOT_W'($urandom)};
          automatic logic [WORD_W-1:0] word = WORD_W'($urandom);
          if (top_unit_pkg::request_macro >= 0) begin
            word[1:0] = 2'(top_unit_pkg::request_macro) - slot[1:0];
          end
          lane_request_valid[i] <= 1'b1;
          lane_request_slot[i]  <= slot;
          lane_request_word[i]  <= word;
          top_unit_pkg::credits[lane]--;
          top_unit_pkg::requests_issued[lane]++;
          top_unit_pkg::lane_expected[lane].push_back({slot, word});
          top_unit_pkg::lane_issue[lane].push_back(top_unit_pkg::cycle);
        end
      end
    end
  end

  always @(posedge core_clk) begin
    for (int i = 0; i < LPS; i++) begin
      request_valid[i]                   <= !reset && lane_request_valid[i];
      request_slot[i*SLOT_W +: SLOT_W]   <= lane_request_slot[i];
      request_word[i*WORD_W +: WORD_W]   <= lane_request_word[i];
    end
  end

  // the slice input register takes the return at this edge (edge 8)
  always @(posedge core_clk) begin
    for (int i = 0; i < LPS; i++) begin
      automatic int lane = slice_index * LPS + i;
      if (!reset && lane_return_valid[i] && top_unit_pkg::check_enable) begin
        automatic logic [RETURN_W-1:0] data = lane_return_data[i*RETURN_W +: RETURN_W];
        if (top_unit_pkg::lane_expected[lane].size() == 0) begin
          top_unit_pkg::fail($sformatf("lane %0d: return without request", lane));
        end else begin
          automatic logic [SLOT_W+WORD_W-1:0] expected = top_unit_pkg::lane_expected[lane].pop_front();
          automatic longint issue   = top_unit_pkg::lane_issue[lane].pop_front();
          automatic longint latency = top_unit_pkg::cycle - issue;
          // grant at edge 3 and head load at edge 2 of the stage table
          automatic longint grant   = top_unit_pkg::cycle - 5;
          automatic longint head    = (issue + 2 > top_unit_pkg::last_grant[lane] + 1)
                                    ? issue + 2 : top_unit_pkg::last_grant[lane] + 1;
          if (grant - head - 1 > top_unit_pkg::head_wait_max[lane]) begin
            top_unit_pkg::head_wait_max[lane] = int'(grant - head - 1);
          end
          top_unit_pkg::last_grant[lane] = grant;
          if (data[11:0] != expected) begin
            top_unit_pkg::fail($sformatf("lane %0d: return of bank %0d slot %0d word %0d, expected %0d %0d %0d",
                               lane, data[11:10], data[9:4], data[3:0],
                               expected[11:10], expected[9:4], expected[3:0]));
          end
          top_unit_pkg::returns_seen[lane]++;
          top_unit_pkg::latency_last[lane] = int'(latency);
          if (latency < top_unit_pkg::latency_min[lane]) begin
            top_unit_pkg::latency_min[lane] = int'(latency);
          end
          if (latency > top_unit_pkg::latency_max[lane]) begin
            top_unit_pkg::latency_max[lane] = int'(latency);
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Release entries in, credits and freed slots out
  // ---------------------------------------------------------------------------

  always @(posedge core_clk) begin
    for (int i = 0; i < LPS; i++) begin
      automatic int lane = slice_index * LPS + i;
      release_credit[i] <= 1'b0;
      free_valid[i]     <= 1'b0;
      if (reset) begin
        top_unit_pkg::release_credit_pending[lane] = 0;
      end else begin
        if (release_valid[i] && top_unit_pkg::check_enable) begin
          if (top_unit_pkg::release_expected[lane].size() == 0) begin
            top_unit_pkg::fail($sformatf("lane %0d: unexpected release", lane));
          end else begin
            if (top_unit_pkg::release_expected[lane].pop_front() != release_entry[i*RELEASE_W +: RELEASE_W]) begin
              top_unit_pkg::fail($sformatf("lane %0d: release content", lane));
            end
            if (top_unit_pkg::cycle - top_unit_pkg::release_issue[lane].pop_front() != 2) begin
              top_unit_pkg::fail($sformatf("lane %0d: release latency", lane));
            end
            top_unit_pkg::releases_checked++;
          end
          top_unit_pkg::release_credit_pending[lane]++;
        end
        if (top_unit_pkg::release_credit_pending[lane] > 0 && $urandom_range(99) < 50) begin
          release_credit[i] <= 1'b1;
          top_unit_pkg::release_credit_pending[lane]--;
        end
        if ($urandom_range(99) < top_unit_pkg::free_percent) begin
          automatic logic [SLOT_W-1:0] slot = SLOT_W'($urandom);
          free_valid[i]                   <= 1'b1;
          free_slot[i*SLOT_W +: SLOT_W]   <= slot;
          top_unit_pkg::free_expected[lane].push_back(slot);
          top_unit_pkg::free_issue[lane].push_back(top_unit_pkg::cycle);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Egress: a word leaves in the cycle after the registered ready was high
  // ---------------------------------------------------------------------------

  logic ready_input;

  always @(posedge core_clk) begin
    ready_input  <= !reset && egress_ready;
    egress_valid <= 1'b0;
    if (!reset && ready_input && $urandom_range(99) < top_unit_pkg::egress_percent) begin
      automatic logic [EGRESS_DATA_W-1:0] data;
      automatic logic [EGRESS_KEEP_W-1:0] keep = EGRESS_KEEP_W'($urandom);
      automatic logic                     last = 1'($urandom);
      automatic logic [EGRESS_USER_W-1:0] user = EGRESS_USER_W'($urandom);
      automatic logic                     psdu_end = $urandom_range(9) == 0;
      automatic logic                     null_word = psdu_end && $urandom_range(2) == 0;
      for (int w = 0; w < EGRESS_DATA_W / 32; w++) begin
        data[w*32 +: 32] = $urandom;
      end
      egress_valid <= 1'b1;
      egress_data  <= data;
      egress_keep  <= keep;
      egress_last  <= last;
      egress_user  <= user;
      egress_end   <= psdu_end;
      egress_null  <= null_word;
      top_unit_pkg::egress_sent[slice_index]++;
      if (!null_word) begin
        top_unit_pkg::egress_expected[slice_index].push_back({data, keep, last, user});
        top_unit_pkg::egress_recorded[slice_index]++;
      end
      if (psdu_end) begin
        top_unit_pkg::done_expected[slice_index].push_back(user[USER_W-1:0]);
        top_unit_pkg::done_need[slice_index].push_back(top_unit_pkg::egress_recorded[slice_index]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Events
  // ---------------------------------------------------------------------------

  always @(posedge core_clk) begin
    slice_event <= '0;
    if (!reset) begin
      for (int e = 0; e < EVENT_W; e++) begin
        if ($urandom_range(99) < top_unit_pkg::event_percent) begin
          slice_event[e] <= 1'b1;
          top_unit_pkg::slice_event_count[slice_index][e]++;
          top_unit_pkg::any_event[e] = 1'b1;
        end
      end
    end
  end

endmodule
