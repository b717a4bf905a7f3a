// ============================================================================
// resequencer_tb.sv : self-checking unit testbench of the re-sequencer
// ============================================================================

`timescale 1ps/1ps

module resequencer_tb;
  import deagg_pkg::*;

  localparam int MAX_CODEWORDS = 40000;
  localparam int LANE_DEPTH    = LANE_QUEUE_DEPTH;

  // ===========================================================================
  // Clock, reset and device
  // ===========================================================================

  logic clk = 1'b0;
  logic core_reset = 1'b1;

  always begin
    #425;
    clk = 1'b1;
    #426;
    clk = 1'b0;
  end

  logic [NUM_PORTS-1:0]              completion_valid;
  logic [NUM_PORTS-1:0]              completion_ready;
  logic [DATA_W-1:0]                 completion_data [NUM_PORTS];
  logic [TAG_W-1:0]                  completion_tag [NUM_PORTS];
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
  logic [RESEQ_SCAN_CHAINS-1:0]      scan_out;

  deagg_resequencer dut (
    .core_clk          (clk),
    .core_reset        (core_reset),
    .scan_enable       (1'b0),
    .scan_in           ('0),
    .scan_out          (scan_out),
    .completion0_valid (completion_valid[0]),
    .completion0_ready (completion_ready[0]),
    .completion0_data  (completion_data[0]),
    .completion0_tag   (completion_tag[0]),
    .completion1_valid (completion_valid[1]),
    .completion1_ready (completion_ready[1]),
    .completion1_data  (completion_data[1]),
    .completion1_tag   (completion_tag[1]),
    .completion2_valid (completion_valid[2]),
    .completion2_ready (completion_ready[2]),
    .completion2_data  (completion_data[2]),
    .completion2_tag   (completion_tag[2]),
    .completion3_valid (completion_valid[3]),
    .completion3_ready (completion_ready[3]),
    .completion3_data  (completion_data[3]),
    .completion3_tag   (completion_tag[3]),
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
  // Codeword records
  // ===========================================================================

  int  cycle;
  int  errors;
  int  codewords;
  int  cw_user     [MAX_CODEWORDS];
  int  cw_index    [MAX_CODEWORDS];
  int  cw_beats    [MAX_CODEWORDS];
  int  cw_bits     [MAX_CODEWORDS];
  bit  cw_first    [MAX_CODEWORDS];
  bit  cw_last     [MAX_CODEWORDS];
  bit  cw_eht      [MAX_CODEWORDS];
  bit  cw_stored   [MAX_CODEWORDS];
  bit  cw_released [MAX_CODEWORDS];
  bit  cw_assigned [MAX_CODEWORDS];
  int  cw_words    [MAX_CODEWORDS];
  int  cw_taken    [MAX_CODEWORDS];
  int  cw_ended    [MAX_CODEWORDS];
  int  cw_after    [MAX_CODEWORDS];
  int  cw_delay    [MAX_CODEWORDS];

  function automatic int new_codeword(int user, int index, int beats, bit first, bit last);
    int serial;
    serial              = codewords;
    codewords           = codewords + 1;
    cw_user[serial]     = user;
    cw_index[serial]    = index % 2048;
    cw_beats[serial]    = beats;
    cw_bits[serial]     = (beats == 13) ? 83 : ((beats == 5) ? 27 : $urandom_range(127, 0));
    cw_first[serial]    = first;
    cw_last[serial]     = last;
    cw_eht[serial]      = 1'($urandom_range(1, 0));
    cw_stored[serial]   = 1'b0;
    cw_released[serial] = 1'b0;
    cw_assigned[serial] = 1'b0;
    cw_words[serial]    = 0;
    cw_taken[serial]    = -1;
    cw_ended[serial]    = -1;
    cw_after[serial]    = -1;
    cw_delay[serial]    = 0;
    return serial;
  endfunction

  function automatic logic [DATA_W-1:0] beat_data(int serial, int beat);
    logic [63:0] mix;
    mix = 64'(serial) * 64'h9E37_79B9_7F4A_7C15 ^ 64'(beat * 977);
    return {32'(serial), 16'(cw_index[serial]), 8'(cw_user[serial]), 8'(beat), mix};
  endfunction

  function automatic logic [TAG_W-1:0] beat_tag(int serial, int beat);
    tag_t tag;
    tag.user          = USER_W'(cw_user[serial]);
    tag.index         = INDEX_W'(cw_index[serial]);
    tag.format_eht    = cw_eht[serial];
    tag.beat          = 4'(beat);
    tag.beat_last     = (beat == cw_beats[serial] - 1);
    tag.psdu_first    = cw_first[serial];
    tag.psdu_last     = cw_last[serial];
    tag.valid_bits_m1 = (beat == cw_beats[serial] - 1) ? 7'(cw_bits[serial]) : 7'd127;
    return tag;
  endfunction

  // ===========================================================================
  // Completion drivers
  // ===========================================================================

  int  port_queue [NUM_PORTS][$];
  int  port_current [NUM_PORTS];
  int  port_beat [NUM_PORTS];
  int  port_gap_percent;
  int  ready_low_cycles;
  int  beats_taken;
  int  reset_quiet;

  function automatic bit may_start(int serial, int beat);
    int leader;
    leader = cw_after[serial];
    if ((beat != 0) || (leader < 0)) begin
      return 1'b1;
    end
    return (cw_ended[leader] >= 0) && (cycle >= cw_ended[leader] + cw_delay[serial]);
  endfunction

  always @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (completion_valid[p] && completion_ready[p]) begin
        beats_taken = beats_taken + 1;
        if (port_beat[p] == 0) begin
          cw_taken[port_current[p]] = cycle;
        end
        if (port_beat[p] == cw_beats[port_current[p]] - 1) begin
          cw_ended[port_current[p]] = cycle;
          port_current[p] = -1;
        end else begin
          port_beat[p] = port_beat[p] + 1;
        end
      end
      if (!completion_ready[p] && completion_valid[p]) begin
        ready_low_cycles = ready_low_cycles + 1;
      end
      if ((port_current[p] < 0) && (port_queue[p].size() != 0)) begin
        port_current[p] = port_queue[p].pop_front();
        port_beat[p]    = 0;
      end
      // a beat refused by ready is offered again in the next cycle, and a
      // first beat waits for the last beat of the codeword that it follows
      if ((reset_quiet == 0) && (port_current[p] >= 0) && may_start(port_current[p], port_beat[p]) &&
          ((completion_valid[p] && !completion_ready[p]) || ($urandom_range(99, 0) >= port_gap_percent))) begin
        completion_valid[p] <= 1'b1;
        completion_data[p]  <= beat_data(port_current[p], port_beat[p]);
        completion_tag[p]   <= beat_tag(port_current[p], port_beat[p]);
      end else begin
        completion_valid[p] <= 1'b0;
        completion_data[p]  <= '0;
        completion_tag[p]   <= '0;
      end
    end
  end

  function automatic bit ports_idle();
    for (int p = 0; p < NUM_PORTS; p++) begin
      if ((port_current[p] >= 0) || (port_queue[p].size() != 0) || completion_valid[p]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // ===========================================================================
  // Bank model
  // ===========================================================================

  logic [DATA_W-1:0]     bank_data [NUM_SLOTS][16];
  logic [SIDEBAND_W-1:0] bank_sideband [NUM_SLOTS];
  int                    slot_owner [NUM_SLOTS];

  always @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (write_valid[b] && !core_reset) begin
        int                slot;
        int                word;
        int                serial;
        logic [DATA_W-1:0] data;
        sideband_t         sideband;
        slot     = b * SLOTS_PER_BANK + int'(write_slot[b*LOCAL_SLOT_W +: LOCAL_SLOT_W]);
        word     = int'(write_word[b*WORD_W +: WORD_W]);
        data     = write_data[b*DATA_W +: DATA_W];
        sideband = sideband_t'(write_sideband[b*SIDEBAND_W +: SIDEBAND_W]);
        serial   = int'(data[127:96]);
        if ((serial < 0) || (serial >= codewords)) begin
          $display("ERROR: cycle %0d: bank %0d write of unknown data", cycle, b);
          errors++;
        end else begin
          if (word == 0) begin
            // A slot of a codeword that never came out may have been freed
            // inside (tentative window, unbound user); anything else is reuse.
            if ((slot_owner[slot] != -1) && cw_released[slot_owner[slot]]) begin
              $display("ERROR: cycle %0d: slot %0d written for codeword %0d while held by %0d", cycle, slot, serial, slot_owner[slot]);
              errors++;
            end
            if (cw_stored[serial]) begin
              $display("ERROR: cycle %0d: codeword %0d stored twice", cycle, serial);
              errors++;
            end
            slot_owner[slot]  = serial;
            cw_stored[serial] = 1'b1;
          end else if (slot_owner[slot] != serial) begin
            $display("ERROR: cycle %0d: word %0d of codeword %0d in slot %0d held by %0d", cycle, word, serial, slot, slot_owner[slot]);
            errors++;
          end
          if (data != beat_data(serial, word)) begin
            $display("ERROR: cycle %0d: bank %0d word %0d data mismatch", cycle, b, word);
            errors++;
          end
          if ((sideband.user != USER_W'(cw_user[serial])) || (sideband.psdu_first != cw_first[serial]) ||
              (sideband.psdu_last != cw_last[serial]) || (sideband.format_eht != cw_eht[serial])) begin
            $display("ERROR: cycle %0d: sideband mismatch of codeword %0d", cycle, serial);
            errors++;
          end
          bank_data[slot][word] = data;
          bank_sideband[slot]   = sideband;
          cw_words[serial]      = cw_words[serial] + 1;
        end
      end
    end
  end

  // ===========================================================================
  // Slice model: lane queues, credits, slot frees and PSDU ends
  // ===========================================================================

  release_t lane_queue [NUM_LANES][$];
  int       lane_hold [NUM_LANES];
  bit       lane_stalled [NUM_LANES];
  int       lane_hold_max;
  int       free_time [NUM_LANES][$];
  int       free_number [NUM_LANES][$];
  int       done_queue [NUM_SLICES][$];
  bit       user_open [NUM_USERS];
  int       user_last_index [NUM_USERS];
  int       user_lost [NUM_USERS];
  int       lost_entries;
  int       released_codewords;
  bit       strict_order;

  task automatic take_entry(int lane, release_t entry);
    int user;
    user = int'(entry.user);
    if (entry.lost) begin
      lost_entries++;
      user_lost[user]++;
      if (strict_order) begin
        $display("ERROR: cycle %0d: lost entry for user %0d in a run without loss", cycle, user);
        errors++;
      end
      if (entry.psdu_last && user_open[user]) begin
        user_open[user] = 1'b0;
        done_queue[lane / LANES_PER_SLICE].push_back(user);
      end
    end else begin
      int slot;
      int serial;
      slot   = int'(entry.slot);
      serial = slot_owner[slot];
      if (serial < 0) begin
        $display("ERROR: cycle %0d: lane %0d released free slot %0d", cycle, lane, slot);
        errors++;
        return;
      end
      if (cw_released[serial]) begin
        $display("ERROR: cycle %0d: codeword %0d released twice", cycle, serial);
        errors++;
      end
      if (cw_words[serial] != cw_beats[serial]) begin
        $display("ERROR: cycle %0d: codeword %0d released with %0d of %0d words written", cycle, serial, cw_words[serial], cw_beats[serial]);
        errors++;
      end
      cw_released[serial] = 1'b1;
      released_codewords++;
      if ((int'(entry.user) != cw_user[serial]) || (int'(entry.beats_m1) != cw_beats[serial] - 1) ||
          (entry.psdu_last != cw_last[serial])) begin
        $display("ERROR: cycle %0d: release entry fields wrong for codeword %0d", cycle, serial);
        errors++;
      end
      for (int w = 0; w < cw_beats[serial]; w++) begin
        if (bank_data[slot][w] != beat_data(serial, w)) begin
          $display("ERROR: cycle %0d: slot %0d word %0d holds other data than codeword %0d", cycle, slot, w, serial);
          errors++;
        end
      end
      if (user_last_index[user] >= 0) begin
        int distance;
        distance = (cw_index[serial] - user_last_index[user] + 2048) % 2048;
        if (strict_order ? (distance != 1) : ((distance == 0) || (distance >= 1024))) begin
          $display("ERROR: cycle %0d: user %0d released index %0d after %0d", cycle, user, cw_index[serial], user_last_index[user]);
          errors++;
        end
      end
      user_last_index[user] = cw_index[serial];
      if (cw_first[serial]) begin
        if (user_open[user]) begin
          done_queue[lane / LANES_PER_SLICE].push_back(user);
        end
        user_open[user] = 1'b1;
      end
      if (cw_last[serial] && user_open[user]) begin
        user_open[user] = 1'b0;
        done_queue[lane / LANES_PER_SLICE].push_back(user);
      end
      free_time[lane].push_back(cycle + $urandom_range(20, 4));
      free_number[lane].push_back(slot);
    end
  endtask

  always @(posedge clk) begin
    cycle = cycle + 1;
    for (int l = 0; l < NUM_LANES; l++) begin
      release_credit[l] <= 1'b0;
      free_valid[l]     <= 1'b0;
      if (release_valid[l] && !core_reset) begin
        if (lane_queue[l].size() >= LANE_DEPTH) begin
          $display("ERROR: cycle %0d: lane %0d queue overflow", cycle, l);
          errors++;
        end
        lane_queue[l].push_back(release_t'(release_entry[l*RELEASE_W +: RELEASE_W]));
      end
      if (lane_hold[l] > 0) begin
        lane_hold[l]--;
      end else if ((lane_queue[l].size() != 0) && !lane_stalled[l]) begin
        release_t entry;
        entry = lane_queue[l].pop_front();
        release_credit[l] <= 1'b1;
        take_entry(l, entry);
        lane_hold[l] = $urandom_range(lane_hold_max, 0);
      end
      if ((free_time[l].size() != 0) && (free_time[l][0] <= cycle)) begin
        int slot;
        void'(free_time[l].pop_front());
        slot = free_number[l].pop_front();
        free_valid[l]                   <= 1'b1;
        free_slot[l*SLOT_W +: SLOT_W]   <= SLOT_W'(slot);
        slot_owner[slot]                = -1;
      end
    end
    for (int s = 0; s < NUM_SLICES; s++) begin
      done_valid[s] <= 1'b0;
      if (done_queue[s].size() != 0) begin
        done_valid[s]                    <= 1'b1;
        done_user[s*USER_W +: USER_W]    <= USER_W'(done_queue[s].pop_front());
      end
    end
  end

  // ===========================================================================
  // Discard monitor
  // ===========================================================================

  int discards [4];

  always @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (discard_valid[p] && !core_reset) begin
        discards[discard_reason[p*REASON_W +: REASON_W]]++;
      end
    end
  end

  // ===========================================================================
  // Test steps
  // ===========================================================================

  task automatic step(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic apply_reset();
    core_reset  = 1'b1;
    reset_quiet = 1;
    for (int p = 0; p < NUM_PORTS; p++) begin
      port_queue[p].delete();
      port_current[p] = -1;
    end
    step(4);
    for (int l = 0; l < NUM_LANES; l++) begin
      lane_queue[l].delete();
      free_time[l].delete();
      free_number[l].delete();
      lane_hold[l]    = 0;
      lane_stalled[l] = 1'b0;
    end
    for (int s = 0; s < NUM_SLICES; s++) begin
      done_queue[s].delete();
    end
    for (int i = 0; i < NUM_SLOTS; i++) begin
      slot_owner[i] = -1;
    end
    for (int u = 0; u < NUM_USERS; u++) begin
      user_open[u]       = 1'b0;
      user_last_index[u] = -1;
      user_lost[u]       = 0;
    end
    for (int r = 0; r < 4; r++) begin
      discards[r] = 0;
    end
    for (int i = 0; i < codewords; i++) begin
      cw_stored[i] = 1'b0;
    end
    lost_entries       = 0;
    released_codewords = 0;
    step(16);
    @(negedge clk);
    core_reset = 1'b0;
    step(3);
    reset_quiet = 0;
  endtask

  task automatic send(int port, int serial);
    cw_assigned[serial] = 1'b1;
    port_queue[port].push_back(serial);
  endtask

  task automatic wait_ports();
    int limit;
    limit = 0;
    while (!ports_idle()) begin
      step(1);
      limit++;
      if (limit > 200000) begin
        $display("ERROR: ports never drained");
        errors++;
        return;
      end
    end
  endtask

  // Every stored codeword must come out once, except the given number that the
  // rules free without release, and every slot must come back.
  task automatic drain(string name, int window, int duplicate, int unsynced, int no_slot, int unreleased, int lost);
    int limit;
    int stored;
    int missing;
    wait_ports();
    limit = 0;
    while (limit < 100000) begin
      bit busy;
      busy = (free_slot_count != FREE_COUNT_W'(NUM_SLOTS));
      for (int l = 0; l < NUM_LANES; l++) begin
        busy = busy || (lane_queue[l].size() != 0) || (free_time[l].size() != 0);
      end
      if (!busy) begin
        break;
      end
      step(1);
      limit++;
    end
    step(40);
    stored  = 0;
    missing = 0;
    for (int i = 0; i < codewords; i++) begin
      if (cw_stored[i]) begin
        stored++;
        if (!cw_released[i]) begin
          missing++;
        end
      end
    end
    if (free_slot_count != FREE_COUNT_W'(NUM_SLOTS)) begin
      $display("ERROR: %s: free slot count %0d after draining", name, free_slot_count);
      errors++;
    end
    for (int i = 0; i < NUM_SLOTS; i++) begin
      if ((slot_owner[i] != -1) && cw_released[slot_owner[i]]) begin
        $display("ERROR: %s: slot %0d still held by codeword %0d", name, i, slot_owner[i]);
        errors++;
      end
      slot_owner[i] = -1;
    end
    if (missing != unreleased) begin
      $display("ERROR: %s: %0d stored codewords never released, expected %0d", name, missing, unreleased);
      errors++;
      for (int i = 0; i < codewords; i++) begin
        if (cw_stored[i] && !cw_released[i]) begin
          $display("  not released: user %0d index %0d", cw_user[i], cw_index[i]);
        end
      end
    end
    if ((window >= 0) && ((discards[0] != window) || (discards[1] != duplicate) || (discards[2] != unsynced) || (discards[3] != no_slot))) begin
      $display("ERROR: %s: discards window %0d duplicate %0d unsynced %0d no-slot %0d, expected %0d %0d %0d %0d", name,
             discards[0], discards[1], discards[2], discards[3], window, duplicate, unsynced, no_slot);
      errors++;
    end
    if ((lost >= 0) && (lost_entries != lost)) begin
      $display("ERROR: %s: %0d lost entries, expected %0d", name, lost_entries, lost);
      errors++;
    end
    $display("%s: stored %0d released %0d lost %0d discards %0d/%0d/%0d/%0d, %0d cycles of ready low, errors %0d",
             name, stored, released_codewords, lost_entries, discards[0], discards[1], discards[2], discards[3],
             ready_low_cycles, errors);
    for (int i = 0; i < codewords; i++) begin
      cw_stored[i] = 1'b0;
    end
    for (int r = 0; r < 4; r++) begin
      discards[r] = 0;
    end
    lost_entries       = 0;
    released_codewords = 0;
  endtask

  // ===========================================================================
  // Traffic routines
  // ===========================================================================

  int user_sequence [NUM_USERS][$];
  int user_low [NUM_USERS];
  bit schedule_running;
  bit schedule_in_order;

  function automatic int short_or_long();
    return ($urandom_range(3, 0) == 0) ? 5 : 13;
  endfunction

  // one PSDU-structured sequence of codewords per user
  task automatic build_sequences(int first_user, int users, int count, int start, int beats_mode);
    for (int u = first_user; u < first_user + users; u++) begin
      int index;
      int left;
      user_sequence[u].delete();
      user_low[u] = 0;
      index       = (start < 0) ? $urandom_range(2047, 0) : start;
      left        = 0;
      for (int i = 0; i < count; i++) begin
        bit first;
        bit last;
        int beats;
        first = (left == 0);
        if (first) begin
          left = $urandom_range(6, 1);
        end
        left  = left - 1;
        last  = (left == 0) || (i == count - 1);
        beats = (beats_mode == 0) ? short_or_long() : ((beats_mode > 0) ? beats_mode : $urandom_range(13, 1));
        user_sequence[u].push_back(new_codeword(u, index + i, beats, first, last));
      end
    end
  endtask

  // Ports take codewords of random users, at most seven ahead of the lowest
  // codeword that has not yet come out, so no window ever slides.
  task automatic scheduler(int first_user, int users);
    int turn;
    turn = 0;
    while (schedule_running) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (port_queue[p].size() < 2) begin
          for (int attempt = 0; attempt < users; attempt++) begin
            int u;
            int choices [$];
            u = schedule_in_order ? first_user + ((turn + attempt) % users) : first_user + $urandom_range(users - 1, 0);
            while ((user_low[u] < user_sequence[u].size()) && cw_released[user_sequence[u][user_low[u]]]) begin
              user_low[u]++;
            end
            // the first codeword goes alone, so that it synchronizes the user
            for (int k = user_low[u]; (k < user_low[u] + ((user_low[u] == 0) ? 1 : 8)) && (k < user_sequence[u].size()); k++) begin
              if (!cw_assigned[user_sequence[u][k]]) begin
                choices.push_back(user_sequence[u][k]);
                if (schedule_in_order) begin
                  break;
                end
              end
            end
            if (choices.size() != 0) begin
              send(p, choices[$urandom_range(choices.size() - 1, 0)]);
              turn = turn + attempt + 1;
              break;
            end
          end
        end
      end
      step(1);
    end
  endtask

  function automatic bit sequences_sent(int first_user, int users);
    for (int u = first_user; u < first_user + users; u++) begin
      foreach (user_sequence[u][k]) begin
        if (!cw_assigned[user_sequence[u][k]]) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  task automatic run_traffic(int first_user, int users);
    int limit;
    schedule_running = 1'b1;
    fork
      scheduler(first_user, users);
    join_none
    limit = 0;
    while (!sequences_sent(first_user, users) && (limit < 60000)) begin
      step(1);
      limit++;
    end
    schedule_running = 1'b0;
    step(2);
  endtask

  // first codeword of a PSDU, released at once, so the user is synchronized
  task automatic prime(int user, int index, int port);
    send(port, new_codeword(user, index, 1, 1'b1, 1'b0));
  endtask

  // ===========================================================================
  // Directed cases
  // ===========================================================================

  // After reset: codewords held in a tentative window, kept or freed by the
  // first PSDU start, and the discard reasons of an unsynchronized user.
  task automatic case_synchronize();
    int a;
    strict_order = 1'b0;
    send(0, new_codeword(5, 1236, 3, 1'b0, 1'b0));
    send(1, new_codeword(5, 1237, 2, 1'b0, 1'b0));
    send(2, new_codeword(6, 100, 2, 1'b0, 1'b0));
    send(3, new_codeword(6, 101, 1, 1'b0, 1'b0));
    step(30);
    send(2, new_codeword(5, 1240, 1, 1'b0, 1'b0));
    send(0, new_codeword(7, 500, 1, 1'b1, 1'b0));
    send(1, new_codeword(8, 900, 1, 1'b0, 1'b0));
    step(30);
    send(3, new_codeword(5, 1235, 4, 1'b1, 1'b0));
    send(2, new_codeword(6, 110, 3, 1'b1, 1'b0));
    send(0, new_codeword(7, 300, 1, 1'b0, 1'b0));
    send(1, new_codeword(8, 700, 1, 1'b1, 1'b0));
    step(30);
    send(0, new_codeword(5, 1238, 1, 1'b0, 1'b0));
    send(1, new_codeword(5, 1239, 2, 1'b0, 1'b1));
    send(2, new_codeword(6, 111, 1, 1'b0, 1'b1));
    send(3, new_codeword(8, 902, 1, 1'b1, 1'b1));
    drain("synchronize", 1, 0, 4, 0, 3, 0);
    a = user_last_index[5];
    if (a != 1240) begin
      $display("ERROR: synchronize: user 5 ended at index %0d", a);
      errors++;
    end
  endtask

  // A first codeword whose index is already held in the tentative window
  // synchronizes its user and is a duplicate. The held copy does not start
  // a PSDU, so it and the rest of that PSDU are dropped inside; the next
  // PSDU comes out.
  task automatic case_taken_first();
    strict_order = 1'b0;
    send(0, new_codeword(9, 700, 2, 1'b0, 1'b0));
    wait_ports();
    step(20);
    send(1, new_codeword(9, 700, 2, 1'b1, 1'b0));
    wait_ports();
    step(20);
    for (int i = 701; i < 704; i++) begin
      send(0, new_codeword(9, i, 1, 1'b0, i == 703));
    end
    wait_ports();
    step(20);
    for (int i = 704; i < 707; i++) begin
      send(2, new_codeword(9, i, 3, i == 704, i == 706));
    end
    drain("taken first", 0, 1, 0, 0, 4, 0);
    if (user_last_index[9] != 706) begin
      $display("ERROR: taken first: user 9 ended at index %0d", user_last_index[9]);
      errors++;
    end
  endtask

  // An index sent twice, in separate cycles and in one cycle.
  task automatic case_duplicate();
    strict_order = 1'b1;
    prime(2, 100, 0);
    step(30);
    send(0, new_codeword(2, 102, 3, 1'b0, 1'b0));
    step(30);
    send(1, new_codeword(2, 102, 3, 1'b0, 1'b0));
    step(30);
    send(2, new_codeword(2, 105, 2, 1'b0, 1'b1));
    send(3, new_codeword(2, 105, 2, 1'b0, 1'b1));
    step(30);
    send(0, new_codeword(2, 101, 2, 1'b0, 1'b0));
    send(1, new_codeword(2, 103, 1, 1'b0, 1'b0));
    send(2, new_codeword(2, 104, 1, 1'b0, 1'b0));
    drain("duplicate", 0, 2, 0, 0, 0, 0);
  endtask

  // Four heads in one cycle whose waiting codewords all sit in pointer copy 0.
  task automatic case_heads();
    strict_order = 1'b1;
    for (int u = 0; u < 4; u++) begin
      prime(10 + u, 0, u);
    end
    step(40);
    for (int u = 0; u < 4; u++) begin
      send(0, new_codeword(10 + u, 2, 2, 1'b0, 1'b0));
      send(0, new_codeword(10 + u, 3, 1, 1'b0, 1'b1));
    end
    wait_ports();
    step(20);
    for (int u = 0; u < 4; u++) begin
      send(u, new_codeword(10 + u, 1, 1, 1'b0, 1'b0));
    end
    drain("heads", 0, 0, 0, 0, 0, 0);
  endtask

  // A waiting codeword read from copy 0 while port 0 stores into its
  // position again, at several distances in time.
  task automatic case_overwrite();
    strict_order = 1'b1;
    for (int k = 1; k < 7; k++) begin
      int base;
      base = 16 * k;
      prime(20 + k, base, 0);
      step(30);
      send(0, new_codeword(20 + k, base + 2, 1, 1'b0, 1'b0));
      wait_ports();
      step(10);
      send(1, new_codeword(20 + k, base + 1, 1, 1'b0, 1'b0));
      step(k);
      send(0, new_codeword(20 + k, base + 10, 2, 1'b0, 1'b0));
      step(30);
      for (int i = 3; i < 10; i++) begin
        send(2, new_codeword(20 + k, base + i, 1, 1'b0, i == 9));
      end
      step(40);
    end
    drain("overwrite", 0, 0, 0, 0, 0, 0);
  endtask

  // Slot exhaustion: 37 users send seven (one user four) codewords behind a
  // missing head, then the heads come.
  task automatic case_exhaustion();
    strict_order = 1'b0;
    for (int u = 0; u < 37; u++) begin
      prime(20 + u, 0, u % NUM_PORTS);
    end
    wait_ports();
    step(60);
    for (int u = 0; u < 37; u++) begin
      for (int i = 2; i < ((u == 36) ? 6 : 9); i++) begin
        send((u < 32) ? ((i - 1) % NUM_PORTS) : 0, new_codeword(20 + u, i, (u < 32) ? 1 : 2, 1'b0, 1'b0));
      end
      if (u < 32) begin
        wait_ports();
      end
      if (u == 31) begin
        step(30);
        if ((free_slot_count != FREE_COUNT_W'(32)) || (discards[3] != 0)) begin
          $display("ERROR: exhaustion: %0d free slots and %0d discards after 32 users", free_slot_count, discards[3]);
          errors++;
        end
      end
    end
    wait_ports();
    step(30);
    if (free_slot_count != FREE_COUNT_W'(32)) begin
      $display("ERROR: exhaustion: %0d free slots before the heads, expected 32", free_slot_count);
      errors++;
    end
    for (int u = 0; u < 37; u++) begin
      send(u % NUM_PORTS, new_codeword(20 + u, 1, 1, 1'b0, 1'b0));
    end
    drain("exhaustion", 0, 0, 0, 32, 0, 32);
  endtask

  // Tentative windows after a reset fill the slots: 32 users hold seven
  // codewords each from their window heads, later users hold one codeword
  // behind a free head, and further users send their heads. The first
  // codewords of the users with a free head must then still find slots and
  // come out. Codewords are sent one at a time, so that arrival order is
  // fixed.
  task automatic case_tentative_fill();
    strict_order = 1'b0;
    for (int u = 32; u < 64; u++) begin
      for (int i = 0; i < 7; i++) begin
        send(i % NUM_PORTS, new_codeword(u, i, 1, 1'b0, 1'b0));
      end
      wait_ports();
    end
    step(20);
    for (int u = 0; u < 32; u++) begin
      send(u % NUM_PORTS, new_codeword(u, 1, 2, 1'b0, 1'b1));
      wait_ports();
      step(4);
    end
    step(20);
    for (int u = 15; u < 32; u++) begin
      send(u % NUM_PORTS, new_codeword(u, 0, 1, 1'b0, 1'b0));
      wait_ports();
      step(4);
    end
    step(20);
    if (free_slot_count != FREE_COUNT_W'(16)) begin
      $display("ERROR: tentative fill: %0d free slots before the first codewords, expected 16", free_slot_count);
      errors++;
    end
    for (int u = 0; u < 15; u++) begin
      send(u % NUM_PORTS, new_codeword(u, 0, 3, 1'b1, 1'b0));
    end
    wait_ports();
    step(100);
    for (int u = 0; u < 15; u++) begin
      if (user_last_index[u] != 1) begin
        $display("ERROR: tentative fill: user %0d released up to index %0d, expected 1", u, user_last_index[u]);
        errors++;
      end
    end
    // a PSDU start ahead of every other window frees what it holds
    for (int u = 0; u < 15; u++) begin
      send(u % NUM_PORTS, new_codeword(u, 2, 1, 1'b1, 1'b1));
    end
    for (int u = 15; u < 64; u++) begin
      send(u % NUM_PORTS, new_codeword(u, 8, 1, 1'b1, 1'b1));
    end
    // freed tentative codewords are counted one per cycle
    wait_ports();
    step(300);
    drain("tentative fill", 0, 0, 225, 33, 225, 0);
  endtask

  // Four users, one per port, one-beat codewords every cycle.
  task automatic case_stream();
    int low_before;
    strict_order  = 1'b1;
    lane_hold_max = 0;
    for (int u = 0; u < 4; u++) begin
      for (int i = 0; i < 120; i++) begin
        send(u, new_codeword(40 + u, 7 + i, 1, i == 0, i == 119));
      end
    end
    step(8);
    low_before = ready_low_cycles;
    wait_ports();
    if (ready_low_cycles != low_before) begin
      $display("ERROR: stream: ready fell for %0d cycles", ready_low_cycles - low_before);
      errors++;
    end
    drain("stream", 0, 0, 0, 0, 0, 0);
    lane_hold_max = 2;
  endtask

  // Eight users, two per port, one-beat codewords every cycle, each user's
  // codewords a little out of order, so that most releases read pointers.
  task automatic case_stream_mixed();
    int low_before;
    int order [NUM_PORTS][2][$];
    strict_order  = 1'b1;
    lane_hold_max = 0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int k = 0; k < 2; k++) begin
        int user;
        int pool [$];
        user = 40 + p + 4 * k;
        prime(user, 7, p);
        // shuffled in blocks of three
        for (int i = 1; i < 120; i += 3) begin
          pool.delete();
          for (int j = i; (j < i + 3) && (j < 120); j++) begin
            pool.push_back(new_codeword(user, 7 + j, 1, 1'b0, j == 119));
          end
          pool.shuffle();
          foreach (pool[j]) begin
            order[p][k].push_back(pool[j]);
          end
        end
      end
    end
    wait_ports();
    step(20);
    for (int p = 0; p < NUM_PORTS; p++) begin
      while ((order[p][0].size() != 0) || (order[p][1].size() != 0)) begin
        int k;
        k = (order[p][0].size() == 0) ? 1 : ((order[p][1].size() == 0) ? 0 : $urandom_range(1, 0));
        send(p, order[p][k].pop_front());
      end
    end
    step(8);
    low_before = ready_low_cycles;
    wait_ports();
    if (ready_low_cycles != low_before) begin
      $display("ERROR: mixed stream: ready fell for %0d cycles", ready_low_cycles - low_before);
      errors++;
    end
    drain("mixed stream", 0, 0, 0, 0, 0, 0);
    lane_hold_max = 2;
  endtask

  // Out-of-order traffic of 16 users in the codeword mix.
  task automatic case_random(int beats_mode, int gap, int hold);
    strict_order     = 1'b1;
    port_gap_percent = gap;
    lane_hold_max    = hold;
    build_sequences(0, 16, 40, -1, beats_mode);
    schedule_in_order = 1'b0;
    run_traffic(0, 16);
    drain("random", 0, 0, 0, 0, 0, 0);
    port_gap_percent = 0;
    lane_hold_max    = 2;
  endtask

  // Lanes stop taking entries for a while under traffic.
  task automatic case_lane_stall();
    strict_order = 1'b1;
    build_sequences(16, 16, 30, -1, -1);
    schedule_in_order = 1'b0;
    for (int l = 0; l < NUM_LANES; l += 2) begin
      lane_stalled[l] = 1'b1;
    end
    fork
      begin
        step(3000);
        for (int l = 0; l < NUM_LANES; l++) begin
          lane_stalled[l] = 1'b0;
        end
      end
    join_none
    run_traffic(16, 16);
    step(3000);
    drain("lane stall", 0, 0, 0, 0, 0, 0);
  endtask

  // Throughput of ports that always offer a beat, near-in-order users.
  task automatic case_workload();
    int start_cycle;
    int start_beats;
    strict_order     = 1'b1;
    lane_hold_max    = 0;
    build_sequences(32, 16, 40, -1, 0);
    schedule_in_order = 1'b1;
    start_cycle = cycle;
    start_beats = beats_taken;
    run_traffic(32, 16);
    wait_ports();
    $display("FIGURE unit_beats_per_cycle %0.3f", real'(beats_taken - start_beats) / real'(cycle - start_cycle));
    drain("workload", 0, 0, 0, 0, 0, 0);
    lane_hold_max = 2;
  endtask

  // A late head on port 0 behind more stored codewords than one bank holds,
  // with the other ports idle, so that port 0 has to change bank.
  task automatic case_bank_change();
    strict_order = 1'b1;
    for (int u = 0; u < 12; u++) begin
      prime(u, 100, u % NUM_PORTS);
    end
    wait_ports();
    step(60);
    for (int u = 0; u < 12; u++) begin
      for (int i = 102; i < 108; i++) begin
        send(0, new_codeword(u, i, 3, 1'b0, i == 107));
      end
    end
    wait_ports();
    step(30);
    if (free_slot_count != FREE_COUNT_W'(NUM_SLOTS - 72)) begin
      $display("ERROR: bank change: %0d free slots with 72 codewords held", free_slot_count);
      errors++;
    end
    for (int u = 0; u < 12; u++) begin
      send(0, new_codeword(u, 101, 1, 1'b0, 1'b0));
    end
    drain("bank change", 0, 0, 0, 0, 0, 0);
  endtask

  // A core reset in the middle of traffic while the decoder pool goes on
  // counting: each user loses what comes before its next PSDU start, as
  // unsynchronized discards, and everything from that start comes out.
  task automatic case_reset_traffic();
    int sequence_list [NUM_PORTS][$];
    int next_item [NUM_PORTS];
    int reset_cycle;
    int expected_unsynced;
    int expected_lost_store;
    strict_order = 1'b1;
    lane_hold_max = 1;
    for (int u = 0; u < 8; u++) begin
      int index;
      index = 300 * u + 5;
      for (int i = 0; i < 24; i++) begin
        sequence_list[u % NUM_PORTS].push_back(new_codeword(48 + u, index + i, (i % 3 == 1) ? 5 : 2, (i % 3) == 0, (i % 3) == 2));
      end
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      next_item[p] = 0;
    end
    reset_cycle = -1;
    for (int c = 0; c < 4000; c++) begin
      bit done;
      done = 1'b1;
      for (int p = 0; p < NUM_PORTS; p++) begin
        if ((port_queue[p].size() == 0) && (next_item[p] < sequence_list[p].size())) begin
          send(p, sequence_list[p][next_item[p]]);
          next_item[p]++;
        end
        done = done && (next_item[p] >= sequence_list[p].size());
      end
      if (c == 60) begin
        // codewords queued but not started go out again after the reset
        for (int p = 0; p < NUM_PORTS; p++) begin
          if (port_queue[p].size() != 0) begin
            next_item[p] = next_item[p] - port_queue[p].size();
          end
        end
        apply_reset();
        reset_cycle = cycle;
      end
      if (done) begin
        break;
      end
      step(1);
    end
    // from the first PSDU start taken after the reset on, each user is whole
    expected_unsynced   = 0;
    expected_lost_store = 0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      int start_index [NUM_USERS];
      for (int u = 0; u < NUM_USERS; u++) begin
        start_index[u] = -1;
      end
      foreach (sequence_list[p][k]) begin
        int serial;
        serial = sequence_list[p][k];
        if ((cw_taken[serial] > reset_cycle) && cw_first[serial] && (start_index[cw_user[serial]] < 0)) begin
          start_index[cw_user[serial]] = cw_index[serial];
        end
      end
      foreach (sequence_list[p][k]) begin
        int serial;
        serial = sequence_list[p][k];
        if ((cw_taken[serial] > reset_cycle) && (cw_index[serial] < start_index[cw_user[serial]])) begin
          expected_unsynced++;
          expected_lost_store++;
        end
      end
    end
    $display("reset traffic: reset at cycle %0d, %0d codewords before their user's PSDU start", reset_cycle, expected_unsynced);
    if (expected_unsynced == 0) begin
      $display("ERROR: reset traffic: the reset fell on PSDU starts only, the case proves nothing");
      errors++;
    end
    drain("reset traffic", 0, 0, expected_unsynced, 0, expected_lost_store, 0);
    lane_hold_max = 2;
  endtask

  // A codeword far ahead slides the window: the missing head leaves as a
  // lost entry, the held codewords that leave come out, and the late head is
  // behind the window.
  task automatic case_slide();
    strict_order = 1'b0;
    prime(30, 200, 0);
    step(30);
    for (int i = 202; i < 205; i++) begin
      send(1, new_codeword(30, i, 2, 1'b0, 1'b0));
    end
    wait_ports();
    step(20);
    send(2, new_codeword(30, 211, 3, 1'b0, 1'b0));
    wait_ports();
    step(30);
    for (int i = 205; i < 211; i++) begin
      send(3, new_codeword(30, i, 1, 1'b0, i == 210));
    end
    wait_ports();
    step(20);
    send(0, new_codeword(30, 201, 2, 1'b0, 1'b0));
    drain("slide", 1, 0, 0, 0, 0, 1);
    if (user_last_index[30] != 211) begin
      $display("ERROR: slide: user 30 ended at index %0d", user_last_index[30]);
      errors++;
    end
  endtask

  // Codewords skipped or sent far out of order, so that windows slide,
  // positions are lost and late codewords fall behind; every codeword that
  // was stored must still come out once and in index order.
  task automatic case_lossy();
    int limit;
    strict_order = 1'b0;
    lane_hold_max = 2;
    for (int u = 0; u < 8; u++) begin
      prime(56 + u, 600, u % NUM_PORTS);
    end
    wait_ports();
    build_sequences(56, 8, 60, 601, -1);
    for (int u = 56; u < 64; u++) begin
      foreach (user_sequence[u][k]) begin
        cw_first[user_sequence[u][k]] = 1'b0;
        cw_last[user_sequence[u][k]]  = 1'b0;
        if ($urandom_range(19, 0) == 0) begin
          cw_assigned[user_sequence[u][k]] = 1'b1;
        end
      end
    end
    limit = 0;
    while (!sequences_sent(56, 8) && (limit < 20000)) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (port_queue[p].size() < 2) begin
          int u;
          int low;
          u   = 56 + $urandom_range(7, 0);
          low = 0;
          while ((low < user_sequence[u].size()) && cw_assigned[user_sequence[u][low]]) begin
            low++;
          end
          for (int attempt = 0; attempt < 4; attempt++) begin
            int k;
            k = low + $urandom_range(11, 0);
            if ((k < user_sequence[u].size()) && !cw_assigned[user_sequence[u][k]]) begin
              send(p, user_sequence[u][k]);
              break;
            end
          end
        end
      end
      step(1);
      limit++;
    end
    // eight more in order push every window past the codewords left waiting
    wait_ports();
    for (int u = 56; u < 64; u++) begin
      for (int i = 661; i < 669; i++) begin
        send(u % NUM_PORTS, new_codeword(u, i, 1, 1'b0, 1'b0));
      end
    end
    drain("lossy", -1, 0, 0, 0, 0, -1);
  endtask


  // The first beat of index i taken a few cycles after the last beat of
  // index i - 8, which completes the run up to i - 1, so i is in the window.
  task automatic case_margin();
    strict_order  = 1'b1;
    lane_hold_max = 0;
    for (int k = 0; k < 24; k++) begin
      int user;
      int base;
      int late;
      int ahead;
      user = 24 + (k % 8);
      base = 100 + 10 * (k / 8);
      prime(user, base, k % NUM_PORTS);
      wait_ports();
      step(20);
      for (int i = 2; i < 8; i++) begin
        send(1 + (i % 3), new_codeword(user, base + i, 1 + (i % 2), 1'b0, 1'b0));
      end
      wait_ports();
      step(10);
      late  = new_codeword(user, base + 1, (k % 2 == 0) ? 13 : 3, 1'b0, 1'b0);
      ahead = new_codeword(user, base + 9, 1 + (k % 3), 1'b0, 1'b1);
      send(0, late);
      send(1 + (k % 3), new_codeword(user, base + 8, 1, 1'b0, 1'b0));
      cw_after[ahead] = late;
      cw_delay[ahead] = (k / 2) % 5;
      send(1 + ((k + 1) % 3), ahead);
      wait_ports();
      step(30);
    end
    drain("margin", 0, 0, 0, 0, 0, 0);
    lane_hold_max = 2;
  endtask

  // A port whose decision stage waits keeps the head of another user in its
  // skid buffer, while a third port takes that user's index eight ahead
  // right after the head's last beat. The head was taken first, so the
  // window must not pass it.
  task automatic case_order();
    strict_order  = 1'b1;
    lane_hold_max = 0;
    for (int k = 0; k < 4; k++) begin
      int slow;
      int wait_user;
      int head_user;
      int head;
      int ahead;
      wait_user = 2 * k;
      head_user = 2 * k + 1;
      prime(wait_user, 300, 0);
      prime(head_user, 500, 1);
      wait_ports();
      step(20);
      for (int i = 2; i < 9; i++) begin
        send(2, new_codeword(wait_user, 300 + i, 1, 1'b0, 1'b0));
        send(2, new_codeword(head_user, 500 + i, 1, 1'b0, 1'b0));
      end
      wait_ports();
      step(10);
      slow  = new_codeword(wait_user, 301, 13, 1'b0, 1'b0);
      head  = new_codeword(head_user, 501, 1, 1'b0, 1'b0);
      ahead = new_codeword(head_user, 509, 1, 1'b0, 1'b1);
      send(3, slow);
      step(2);
      send(0, new_codeword(wait_user, 309, 1, 1'b0, 1'b1));
      send(0, head);
      cw_after[ahead] = head;
      cw_delay[ahead] = k;
      send(1, ahead);
      wait_ports();
      step(30);
    end
    drain("order", 0, 0, 0, 0, 0, 0);
    lane_hold_max = 2;
  endtask

  task automatic run_cases();
    apply_reset();
    case_margin();
    apply_reset();
    case_order();
    apply_reset();
    case_synchronize();
    apply_reset();
    case_taken_first();
    apply_reset();
    case_duplicate();
    case_heads();
    case_overwrite();
    apply_reset();
    case_exhaustion();
    apply_reset();
    case_tentative_fill();
    apply_reset();
    case_stream();
    apply_reset();
    case_stream_mixed();
    apply_reset();
    case_random(0, 20, 3);
    apply_reset();
    case_random(-1, 0, 1);
    apply_reset();
    case_lane_stall();
    apply_reset();
    case_workload();
    apply_reset();
    case_slide();
    apply_reset();
    case_lossy();
    apply_reset();
    case_bank_change();
    apply_reset();
    case_reset_traffic();
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    int seed;
    errors           = 0;
    codewords        = 0;
    cycle            = 0;
    port_gap_percent = 0;
    lane_hold_max    = 2;
    strict_order     = 1'b0;
    ready_low_cycles = 0;
    beats_taken      = 0;
    reset_quiet      = 1;
    completion_valid = '0;
    release_credit   = '0;
    free_valid       = '0;
    free_slot        = '0;
    done_valid       = '0;
    done_user        = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      port_current[p]    = -1;
      completion_data[p] = '0;
      completion_tag[p]  = '0;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    run_cases();

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
      $error("%0d checks failed", errors);
    end
    $finish;
  end

  initial begin
    #(851 * 400000);
    $display("BENCH FAIL watchdog");
    $error("watchdog expired");
    $finish;
  end

endmodule
