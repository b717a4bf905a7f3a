// ============================================================================
// slice_unit_tb.sv : self-checking unit testbench of the slice
// ============================================================================

module slice_unit_tb;
  import deagg_pkg::*;

  localparam int LANES          = LANES_PER_SLICE;
  localparam int SLICE_INDEX    = (LANES == 2) ? 3 : 1;
  localparam int USERS_PER_LANE = NUM_USERS / LANES;
  // Per-lane queues are sized to a power of two, because Verilator 5.046
  // empties an element of an array of queues on pop_front otherwise.
  localparam int LANE_ROWS      = 4;
  // grant driven at edge E, return sampled at edge E + 5
  localparam int READ_LATENCY   = 5;
  localparam int WATCHDOG       = 400000;

  // ---------------------------------------------------------------------------
  // Slice ports
  // ---------------------------------------------------------------------------

  logic                                  core_clk = 1'b0;
  logic                                  core_reset;
  logic                                  scan_enable;
  logic [SLICE_SCAN_CHAINS-1:0]          scan_in;
  logic [SLICE_SCAN_CHAINS-1:0]          scan_out;
  logic                                  write_valid;
  logic [LOCAL_SLOT_W-1:0]               write_slot;
  logic [WORD_W-1:0]                     write_word;
  logic [DATA_W-1:0]                     write_data;
  logic [SIDEBAND_W-1:0]                 write_sideband;
  logic [1:0]                            grant_valid;
  logic [2*LOCAL_SLOT_W-1:0]             grant_slot;
  logic [2*WORD_W-1:0]                   grant_word;
  logic [2*LANE_W-1:0]                   grant_lane;
  logic [1:0]                            bank_return_valid;
  logic [2*LANE_W-1:0]                   bank_return_lane;
  logic [2*RETURN_W-1:0]                 bank_return_data;
  logic [LANES-1:0]                      release_valid;
  logic [LANES*RELEASE_W-1:0]            release_entry;
  logic [LANES-1:0]                      release_credit;
  logic [LANES-1:0]                      request_valid;
  logic [LANES*SLOT_W-1:0]               request_slot;
  logic [LANES*WORD_W-1:0]               request_word;
  logic [LANES-1:0]                      request_credit;
  logic [LANES-1:0]                      lane_return_valid;
  logic [LANES*RETURN_W-1:0]             lane_return_data;
  logic [LANES-1:0]                      free_valid;
  logic [LANES*SLOT_W-1:0]               free_slot;
  logic                                  egress_valid;
  logic                                  egress_ready;
  logic [EGRESS_DATA_W-1:0]              egress_data;
  logic [EGRESS_KEEP_W-1:0]              egress_keep;
  logic                                  egress_last;
  logic [EGRESS_USER_W-1:0]              egress_user;
  logic                                  egress_end;
  logic                                  egress_null;
  logic [EVENT_W-1:0]                    slice_event;

  deagg_slice dut (.*);

  always #0.425 core_clk = ~core_clk;

  // ---------------------------------------------------------------------------
  // Models
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [EGRESS_DATA_W-1:0] data;
    logic [EGRESS_KEEP_W-1:0] keep;
    logic                     last;
    logic [EGRESS_USER_W-1:0] user;
    logic                     end_mark;
    logic                     null_word;
  } word_t;

  typedef struct {
    int                     due;
    logic [LANE_W-1:0]      lane;
    logic [RETURN_W-1:0]    data;
  } expect_t;

  typedef struct {
    logic [LOCAL_SLOT_W-1:0] slot;
    logic [WORD_W-1:0]       word;
    logic [DATA_W-1:0]       data;
    logic [SIDEBAND_W-1:0]   sideband;
  } write_t;

  typedef struct {
    logic [LOCAL_SLOT_W-1:0] slot;
    logic [WORD_W-1:0]       word;
  } read_t;

  logic [DATA_W-1:0]     bank_model [SLOTS_PER_BANK][16];
  logic [SIDEBAND_W-1:0] descriptor_model [SLOTS_PER_BANK];

  int        edge_count;
  int        errors;
  int        phase;
  bit        checks_on;

  expect_t   return_expect [2][$];
  write_t    write_queue [$];
  read_t     direct_reads [$];
  read_t     station_queue [LANE_ROWS][$];
  release_t  release_pending [LANE_ROWS][$];
  int        release_credits [LANES];
  word_t     egress_expect [LANE_ROWS][$];
  logic [SLOT_W-1:0] free_expect [LANE_ROWS][$];
  int        lane_sequence [LANES];
  int        event_expect [EVENT_W];
  int        event_seen [EVENT_W];
  bit        slot_busy [SLOTS_PER_BANK];
  bit        ready_history [int];
  int        egress_last_lane;
  int        reads_checked;
  int        writes_done;
  int        grants_both;
  int        same_cycle_write_reads;
  int        words_checked;
  int        frees_checked;
  int        fairness_checks;
  int        macro_seen [2][4];
  int        ready_percent;
  int        station_stall_percent;
  bit        traffic_on;
  bit        egress_due;
  int        egress_due_cycles;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0d: %s", edge_count, message);
    end
  endtask

  function automatic logic [1:0] macro_of(logic [LOCAL_SLOT_W-1:0] slot, logic [WORD_W-1:0] word);
    return 2'(slot + word);
  endfunction

  function automatic logic [LANE_W-1:0] tag_of(int lane);
    return LANE_W'(SLICE_INDEX * LANES + lane);
  endfunction

  function automatic logic [DATA_W-1:0] random_data();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  // ---------------------------------------------------------------------------
  // Entry generation (phase 2 and 3)
  // ---------------------------------------------------------------------------

  // A non-lost entry takes a free local slot and queues its beats for
  // writing. Its release is held until those writes have been issued.
  function automatic bit make_entry(int lane);
    release_t entry;
    int       slot;
    logic [SIDEBAND_W-1:0] sideband;
    entry = '0;
    entry.lost       = ($urandom_range(0, 9) == 0);
    entry.psdu_last  = $urandom_range(0, 1);
    entry.user       = USER_W'(lane * USERS_PER_LANE + $urandom_range(0, USERS_PER_LANE - 1));
    entry.context_id = CONTEXT_W'(lane + LANES * $urandom_range(0, CONTEXTS / LANES - 1));
    entry.beats_m1   = WORD_W'($urandom_range(0, MAX_BEATS - 1));
    if (!entry.lost) begin
      slot = -1;
      for (int attempt = 0; attempt < 200 && slot < 0; attempt++) begin
        automatic int candidate = $urandom_range(0, SLOTS_PER_BANK - 1);
        if (!slot_busy[candidate]) begin
          slot = candidate;
        end
      end
      if (slot < 0) begin
        return 1'b0;
      end
      slot_busy[slot] = 1'b1;
      entry.slot = {BANK_W'(SLICE_INDEX), LOCAL_SLOT_W'(slot)};
      for (int beat = 0; beat <= entry.beats_m1; beat++) begin
        automatic write_t write;
        write.slot     = LOCAL_SLOT_W'(slot);
        write.word     = WORD_W'(beat);
        write.data     = random_data();
        sideband       = {7'($urandom_range(0, 127)), entry.psdu_last, 1'($urandom_range(0, 1)),
                          1'($urandom_range(0, 1)), entry.user};
        write.sideband = sideband;
        write_queue.push_back(write);
      end
      free_expect[lane].push_back(entry.slot);
    end else begin
      entry.slot = SLOT_W'($urandom());
    end
    release_pending[lane].push_back(entry);
    for (int kind = 0; kind < EVENT_W; kind++) begin
      event_expect[kind] += entry.user[kind];
    end
    return 1'b1;
  endfunction

  // Expected egress words are built from the bank model when the release is
  // sent, because by then it holds every beat of the entry.
  task automatic expect_words(int lane, release_t entry);
    word_t word;
    logic [LOCAL_SLOT_W-1:0] slot;
    slot = entry.slot[LOCAL_SLOT_W-1:0];
    if (entry.lost) begin
      word           = '0;
      word.user      = {2'b00, entry.user};
      word.end_mark  = entry.psdu_last;
      word.null_word = 1'b1;
      egress_expect[lane].push_back(word);
    end else begin
      for (int beat = 0; beat <= entry.beats_m1; beat++) begin
        word.data      = {16'(lane_sequence[lane]), entry.slot, 4'(beat), 84'(0),
                          descriptor_model[slot], bank_model[slot][beat]};
        word.keep      = 32'hFFFF_FFFF >> beat;
        word.last      = beat == entry.beats_m1;
        word.user      = {2'b00, entry.user};
        word.end_mark  = beat == entry.beats_m1 && entry.psdu_last;
        word.null_word = 1'b0;
        egress_expect[lane].push_back(word);
      end
    end
    lane_sequence[lane]++;
  endtask

  task automatic clear_models();
    for (int port = 0; port < 2; port++) begin
      return_expect[port].delete();
    end
    write_queue.delete();
    direct_reads.delete();
    for (int lane = 0; lane < LANES; lane++) begin
      station_queue[lane].delete();
      release_pending[lane].delete();
      release_credits[lane] = LANE_QUEUE_DEPTH;
      egress_expect[lane].delete();
      free_expect[lane].delete();
      lane_sequence[lane] = 0;
    end
    for (int kind = 0; kind < EVENT_W; kind++) begin
      event_expect[kind] = 0;
      event_seen[kind]   = 0;
    end
    for (int slot = 0; slot < SLOTS_PER_BANK; slot++) begin
      slot_busy[slot] = 1'b0;
    end
    egress_last_lane = -1;
  endtask

  // ---------------------------------------------------------------------------
  // Top-level stand-in, one step per clock edge
  // ---------------------------------------------------------------------------

  always @(posedge core_clk) begin
    logic [1:0]   write_macro;
    bit           writing;
    int           granted;
    logic [1:0]   granted_macro [2];
    int           granted_lane [2];
    read_t        grant_read [2];
    logic [1:0]   grant_valid_next;
    logic [LANES-1:0] credit_next;

    edge_count++;

    // bank returns
    for (int port = 0; port < 2; port++) begin
      logic [LANE_W-1:0]   lane_tag;
      logic [RETURN_W-1:0] data;
      lane_tag = bank_return_lane[port*LANE_W +: LANE_W];
      data     = bank_return_data[port*RETURN_W +: RETURN_W];
      if (checks_on && bank_return_valid[port]) begin
        if (return_expect[port].size() == 0 || return_expect[port][0].due != edge_count) begin
          fail($sformatf("bank return on port %0d not expected", port));
        end else begin
          if (lane_tag != return_expect[port][0].lane) begin
            fail($sformatf("bank return port %0d lane %0d, expected %0d", port, lane_tag,
                           return_expect[port][0].lane));
          end
          if (data != return_expect[port][0].data) begin
            fail($sformatf("bank return port %0d data %h, expected %h", port, data,
                           return_expect[port][0].data));
          end
          void'(return_expect[port].pop_front());
          reads_checked++;
        end
      end
      if (checks_on && return_expect[port].size() != 0 && return_expect[port][0].due < edge_count) begin
        fail($sformatf("bank return on port %0d missing", port));
        void'(return_expect[port].pop_front());
      end
    end

    // return station
    lane_return_valid <= '0;
    for (int port = 0; port < 2; port++) begin
      if (bank_return_valid[port] && phase >= 2) begin
        automatic int lane = int'(bank_return_lane[port*LANE_W +: LANE_W]) - SLICE_INDEX * LANES;
        if (lane < 0 || lane >= LANES) begin
          fail("bank return tag outside the slice");
        end else begin
          lane_return_valid[lane] <= 1'b1;
          lane_return_data[lane*RETURN_W +: RETURN_W] <= bank_return_data[port*RETURN_W +: RETURN_W];
        end
      end
    end

    // request station
    for (int lane = 0; lane < LANES; lane++) begin
      if (checks_on && request_valid[lane]) begin
        automatic read_t read;
        read.slot = request_slot[lane*SLOT_W +: LOCAL_SLOT_W];
        read.word = request_word[lane*WORD_W +: WORD_W];
        if (request_slot[lane*SLOT_W + LOCAL_SLOT_W +: BANK_W] != BANK_W'(SLICE_INDEX)) begin
          fail("request names another bank");
        end
        station_queue[lane].push_back(read);
        if (station_queue[lane].size() > STATION_QUEUE_DEPTH) begin
          fail($sformatf("lane %0d sent a request without credit", lane));
        end
      end
    end

    // write station
    writing = 1'b0;
    write_valid <= 1'b0;
    if (write_queue.size() != 0 && traffic_on && $urandom_range(0, 99) < 70) begin
      automatic write_t write = write_queue.pop_front();
      writing     = 1'b1;
      write_macro = macro_of(write.slot, write.word);
      write_valid    <= 1'b1;
      write_slot     <= write.slot;
      write_word     <= write.word;
      write_data     <= write.data;
      write_sideband <= write.sideband;
      bank_model[write.slot][write.word] = write.data;
      descriptor_model[write.slot]       = write.sideband;
      writes_done++;
    end

    // grants on distinct macros, clear of the write
    granted          = 0;
    grant_valid_next = '0;
    credit_next      = '0;
    if (phase == 1 && traffic_on) begin
      // direct reads
      for (int pick = 0; pick < 2 && direct_reads.size() != 0; pick++) begin
        automatic read_t read = direct_reads[0];
        automatic logic [1:0] macro = macro_of(read.slot, read.word);
        if ((writing && macro == write_macro) || (granted == 1 && macro == granted_macro[0])) begin
          break;
        end
        void'(direct_reads.pop_front());
        grant_read[granted]    = read;
        granted_macro[granted] = macro;
        granted_lane[granted]  = (granted == 1) ? (granted_lane[0] + 1 + $urandom_range(0, 6)) % 8
                                                : $urandom_range(0, 7);
        granted++;
        if ($urandom_range(0, 3) == 0) begin
          break;
        end
      end
    end else if (phase >= 2) begin
      automatic int first = $urandom_range(0, LANES - 1);
      for (int step = 0; step < LANES && granted < 2; step++) begin
        automatic int lane = (first + step) % LANES;
        if (station_queue[lane].size() != 0 && $urandom_range(0, 99) >= station_stall_percent) begin
          automatic read_t read = station_queue[lane][0];
          automatic logic [1:0] macro = macro_of(read.slot, read.word);
          if (!(writing && macro == write_macro) && !(granted == 1 && macro == granted_macro[0])) begin
            void'(station_queue[lane].pop_front());
            grant_read[granted]    = read;
            granted_macro[granted] = macro;
            granted_lane[granted]  = SLICE_INDEX * LANES + lane;
            credit_next[lane]      = 1'b1;
            granted++;
          end
        end
      end
    end

    for (int index = 0; index < granted; index++) begin
      automatic int port = (granted == 2) ? index : (edge_count % 2);
      automatic expect_t expect_return;
      grant_valid_next[port]                   = 1'b1;
      grant_slot[port*LOCAL_SLOT_W +: LOCAL_SLOT_W] <= grant_read[index].slot;
      grant_word[port*WORD_W +: WORD_W]        <= grant_read[index].word;
      grant_lane[port*LANE_W +: LANE_W]        <= LANE_W'(granted_lane[index]);
      expect_return.due  = edge_count + READ_LATENCY;
      expect_return.lane = LANE_W'(granted_lane[index]);
      expect_return.data = {descriptor_model[grant_read[index].slot],
                            bank_model[grant_read[index].slot][grant_read[index].word]};
      return_expect[port].push_back(expect_return);
      macro_seen[port][granted_macro[index]]++;
    end
    if (granted == 2) begin
      grants_both++;
    end
    if (granted != 0 && writing) begin
      same_cycle_write_reads++;
    end
    grant_valid    <= grant_valid_next;
    request_credit <= credit_next;

    // release sender
    release_valid <= '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (checks_on && release_credit[lane]) begin
        release_credits[lane]++;
        if (release_credits[lane] > LANE_QUEUE_DEPTH) begin
          fail($sformatf("lane %0d returned a release credit too many", lane));
        end
      end
      if (traffic_on && release_pending[lane].size() != 0 && release_credits[lane] > 0 &&
          $urandom_range(0, 99) < 60) begin
        automatic release_t entry = release_pending[lane][0];
        automatic bit written = 1'b1;
        // writes of the entry go first
        foreach (write_queue[index]) begin
          if (!entry.lost && write_queue[index].slot == entry.slot[LOCAL_SLOT_W-1:0]) begin
            written = 1'b0;
          end
        end
        if (written) begin
          void'(release_pending[lane].pop_front());
          release_credits[lane]--;
          release_valid[lane] <= 1'b1;
          release_entry[lane*RELEASE_W +: RELEASE_W] <= entry;
          expect_words(lane, entry);
        end
      end
    end

    // freed slots
    for (int lane = 0; lane < LANES; lane++) begin
      if (checks_on && free_valid[lane]) begin
        automatic logic [SLOT_W-1:0] slot = free_slot[lane*SLOT_W +: SLOT_W];
        if (free_expect[lane].size() == 0 || free_expect[lane][0] != slot) begin
          fail($sformatf("lane %0d freed slot %h out of order", lane, slot));
        end else begin
          void'(free_expect[lane].pop_front());
          slot_busy[slot[LOCAL_SLOT_W-1:0]] = 1'b0;
          frees_checked++;
        end
      end
    end

    // egress station
    if (checks_on && egress_valid) begin
      automatic word_t word;
      automatic int lane = int'(egress_user[USER_W-1:0]) / USERS_PER_LANE;
      word = {egress_data, egress_keep, egress_last, egress_user, egress_end, egress_null};
      if (!ready_history.exists(edge_count - 3) || !ready_history[edge_count - 3]) begin
        fail("egress word without ready two cycles before");
      end
      if (egress_expect[lane].size() == 0) begin
        fail($sformatf("lane %0d egress word not expected", lane));
      end else begin
        if (word != egress_expect[lane][0]) begin
          fail($sformatf("lane %0d egress word %h, expected %h", lane, word, egress_expect[lane][0]));
        end
        void'(egress_expect[lane].pop_front());
        words_checked++;
      end
    end
    egress_ready <= ($urandom_range(0, 99) < ready_percent);
    if (ready_history.exists(edge_count - 8)) begin
      ready_history.delete(edge_count - 8);
    end

    // a word leaves whenever ready allowed it and a lane had one
    if (checks_on && egress_valid != egress_due) begin
      fail($sformatf("egress_valid %b, expected %b", egress_valid, egress_due));
    end
    egress_due = ready_history.exists(edge_count - 2) && ready_history[edge_count - 2] &&
                 dut.lane_egress_valid != '0;
    if (egress_due) begin
      egress_due_cycles++;
    end

    // egress round robin
    if (checks_on && dut.u_egress.send) begin
      automatic int lane_sent = $clog2(dut.lane_egress_ready);
      if (&dut.lane_egress_valid && LANES > 1 && egress_last_lane >= 0) begin
        fairness_checks++;
        if (lane_sent != (egress_last_lane + 1) % LANES) begin
          fail("egress arbiter left the round-robin order while every lane waited");
        end
      end
      egress_last_lane = lane_sent;
    end

    // events
    for (int kind = 0; kind < EVENT_W; kind++) begin
      if (checks_on && slice_event[kind]) begin
        event_seen[kind]++;
      end
    end
  end

  // egress_ready history
  always @(posedge core_clk) begin
    #0.01;
    ready_history[edge_count] = egress_ready;
  end

  // ---------------------------------------------------------------------------
  // Lane stand-in figures
  // ---------------------------------------------------------------------------

  int probe_latency_min [LANES];
  int probe_latency_max [LANES];
  int probe_carry_wait_max [LANES];
  int probe_carry_reads [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_probe
    assign probe_latency_min[lane]    = dut.g_lane[lane].u_lane.latency_min;
    assign probe_latency_max[lane]    = dut.g_lane[lane].u_lane.latency_max;
    assign probe_carry_wait_max[lane] = dut.g_lane[lane].u_lane.carry_wait_max;
    assign probe_carry_reads[lane]    = dut.g_lane[lane].u_lane.carry_reads;
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  task automatic wait_edges(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic reset_slice(int cycles);
    core_reset = 1'b1;
    wait_edges(cycles);
    #0.01;
    core_reset = 1'b0;
  endtask

  task automatic drain(string name);
    int idle;
    idle = 0;
    for (int wait_count = 0; wait_count < 20000 && idle < 100; wait_count++) begin
      automatic bit busy = write_queue.size() != 0;
      for (int lane = 0; lane < LANES; lane++) begin
        busy |= release_pending[lane].size() != 0 || egress_expect[lane].size() != 0 ||
                station_queue[lane].size() != 0 || free_expect[lane].size() != 0;
      end
      busy |= return_expect[0].size() != 0 || return_expect[1].size() != 0 || direct_reads.size() != 0;
      idle = busy ? 0 : idle + 1;
      wait_edges(1);
    end
    if (idle < 100) begin
      fail($sformatf("%s did not drain", name));
    end
  endtask

  task automatic check_lanes(string name, int entries_per_lane);
    for (int kind = 0; kind < EVENT_W; kind++) begin
      if (event_seen[kind] != event_expect[kind]) begin
        fail($sformatf("%s: event %0d seen %0d times, expected %0d", name, kind, event_seen[kind],
                       event_expect[kind]));
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (release_credits[lane] != LANE_QUEUE_DEPTH) begin
        fail($sformatf("%s: lane %0d holds %0d release credits", name, lane, release_credits[lane]));
      end
      if (lane_sequence[lane] != entries_per_lane) begin
        fail($sformatf("%s: lane %0d released %0d entries", name, lane, lane_sequence[lane]));
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (probe_latency_min[lane] != 8) begin
        fail($sformatf("%s: lane %0d shortest round trip %0d, expected 8", name, lane, probe_latency_min[lane]));
      end
      if (probe_carry_wait_max[lane] > LANES - 1) begin
        fail($sformatf("%s: lane %0d waited %0d cycles for the carry memory", name, lane,
                       probe_carry_wait_max[lane]));
      end
      if (probe_carry_reads[lane] != 2 * entries_per_lane) begin
        fail($sformatf("%s: lane %0d carry reads %0d", name, lane, probe_carry_reads[lane]));
      end
      $display("%s: lane %0d round trip %0d..%0d, carry wait max %0d", name, lane, probe_latency_min[lane],
               probe_latency_max[lane], probe_carry_wait_max[lane]);
    end
    $display("%s: words %0d, frees %0d, fairness checks %0d, cycles with a word due %0d", name, words_checked,
             frees_checked, fairness_checks, egress_due_cycles);
  endtask

  task automatic lane_traffic(int entries_per_lane);
    for (int count = 0; count < entries_per_lane; count++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        while (!make_entry(lane)) begin
          wait_edges(1);
        end
      end
      if ($urandom_range(0, 3) == 0) begin
        wait_edges($urandom_range(1, 20));
      end
    end
  endtask

  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    core_reset            = 1'b1;
    scan_enable           = 1'b0;
    scan_in               = '0;
    phase                 = 0;
    checks_on             = 1'b0;
    traffic_on            = 1'b0;
    errors                = 0;
    ready_percent         = 100;
    station_stall_percent = 0;
    clear_models();

    wait_edges(6);
    #0.01;
    core_reset = 1'b0;
    wait_edges(4);
    #0.01;
    if ($isunknown({request_valid, free_valid, release_credit, bank_return_valid, egress_valid, egress_last,
                    egress_end, egress_null, slice_event, scan_out})) begin
      fail("control output unknown after reset");
    end
    checks_on = 1'b1;

    // phase 1: bank
    phase = 1;
    for (int slot = 0; slot < SLOTS_PER_BANK; slot++) begin
      for (int word = 0; word < 16; word++) begin
        automatic write_t write;
        write.slot     = LOCAL_SLOT_W'(slot);
        write.word     = WORD_W'(word);
        write.data     = random_data();
        write.sideband = SIDEBAND_W'($urandom());
        write_queue.push_back(write);
      end
    end
    traffic_on = 1'b1;
    drain("bank fill");
    for (int round = 0; round < 3; round++) begin
      read_t reads [$];
      for (int slot = 0; slot < SLOTS_PER_BANK; slot++) begin
        for (int word = 0; word < 16; word++) begin
          automatic read_t read;
          read.slot = LOCAL_SLOT_W'(slot);
          read.word = WORD_W'(word);
          reads.push_back(read);
        end
      end
      if (round > 0) begin
        reads.shuffle();
      end
      direct_reads = reads;
      // rewrites beside the reads
      if (round == 2) begin
        for (int count = 0; count < 600; count++) begin
          automatic write_t write;
          write.slot     = LOCAL_SLOT_W'($urandom_range(0, SLOTS_PER_BANK - 1));
          write.word     = WORD_W'($urandom_range(0, 15));
          write.data     = random_data();
          write.sideband = SIDEBAND_W'($urandom());
          write_queue.push_back(write);
        end
      end
      drain($sformatf("bank read round %0d", round));
    end
    for (int port = 0; port < 2; port++) begin
      for (int macro = 0; macro < 4; macro++) begin
        if (macro_seen[port][macro] == 0) begin
          fail($sformatf("port %0d never read macro %0d", port, macro));
        end
      end
    end
    $display("bank: %0d reads checked, %0d writes, %0d cycles with two grants, %0d with a write and reads",
             reads_checked, writes_done, grants_both, same_cycle_write_reads);
    if (grants_both == 0 || same_cycle_write_reads == 0) begin
      fail("bank test did not reach two grants or a write beside reads");
    end

    // phase 2: lane traffic
    phase = 2;
    ready_percent = 100;
    station_stall_percent = 0;
    lane_traffic(20);
    drain("lanes, no stalls");
    ready_percent = 60;
    station_stall_percent = 30;
    lane_traffic(40);
    drain("lanes, stalls");
    // egress held off
    ready_percent = 0;
    lane_traffic(30);
    wait_edges(800);
    ready_percent = 100;
    drain("lanes, egress held");
    check_lanes("phase 2", 90);

    // phase 3: reset in mid-traffic
    phase = 3;
    // words wait for egress, then grants stop so that the queues fill
    ready_percent = 0;
    station_stall_percent = 10;
    lane_traffic(10);
    wait_edges(300);
    station_stall_percent = 100;
    lane_traffic(14);
    for (int count = 0; count < 2000 && dut.g_lane[0].u_queue.count < 4; count++) begin
      wait_edges(1);
    end
    wait_edges(37);
    ready_percent = 100;
    for (int count = 0; count < 50 && !egress_valid; count++) begin
      wait_edges(1);
    end
    if (dut.g_lane[0].u_queue.count == 0 || !egress_valid) begin
      fail("queue empty or egress idle before the reset");
    end
    #0.01;
    checks_on  = 1'b0;
    traffic_on = 1'b0;
    core_reset = 1'b1;
    clear_models();
    // outputs low within three edges
    wait_edges(3);
    for (int count = 0; count < 4; count++) begin
      #0.01;
      if (request_valid != '0 || free_valid != '0 || release_credit != '0 || bank_return_valid != '0 ||
          egress_valid != 1'b0 || slice_event != '0) begin
        fail("slice output active during reset");
      end
      wait_edges(1);
    end
    #0.01;
    core_reset = 1'b0;
    clear_models();
    wait_edges(3);
    #0.01;
    if (request_valid != '0 || free_valid != '0 || release_credit != '0 || bank_return_valid != '0 ||
        egress_valid != 1'b0 || slice_event != '0) begin
      fail("slice output active after reset");
    end
    // traffic after reset
    station_stall_percent = 10;
    checks_on  = 1'b1;
    traffic_on = 1'b1;
    lane_traffic(25);
    drain("after reset");
    check_lanes("phase 3", 25);

    $display("FIGURE cycles %0d", edge_count);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    wait_edges(WATCHDOG);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
