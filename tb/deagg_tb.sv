// ============================================================================
// deagg_tb.sv : self-checking top-level testbench of the de-aggregator
// ============================================================================

module deagg_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import deagg_pkg::SCAN_CHAINS;
  import deagg_bench_pkg::*;

  // ---------------------------------------------------------------------------
  // Numbers from the specification
  // ---------------------------------------------------------------------------

  localparam int        CORE_RESET_MIN    = 16;    // core_clk cycles
  localparam int        APB_RESET_MIN     = 4;     // apb_clk cycles
  localparam int        READY_AFTER_RESET = 32;    // core_clk cycles
  localparam int        APB_NORMAL_AFTER  = 5;     // apb_clk cycles
  localparam int        IRQ_FALL          = 4;     // apb_clk cycles
  localparam int        APB_SLAVE_WAKE    = 2;     // apb_clk cycles
  localparam bit [31:0] ID_VALUE          = 32'h44454147;

  // Cycles from core_reset_n falling to closed ports. The specification
  // gives none, so this covers the synchronizer and the distribution tree.
  localparam int        CORE_RESET_ENTRY  = 8;
  localparam int        APB_RESET_ENTRY   = 2;

  localparam int        APB_TIMEOUT       = 400;

  // Quiet core_clk cycles after the last egress word that end a drain. The
  // counters include an event within 16 cycles, and a stray word that comes
  // later still fails, since every egress word is checked.
  localparam int        DRAIN_QUIET       = 48;

  // core_clk cycles that a register check and its clear can take, over
  // twice the longest seen
  localparam int        CHECK_SPAN        = 3000;

  // The APB master drives this long after the rising edge. Some simulators
  // run a nonblocking assignment in an initial block as a blocking one, and a
  // drive at the edge itself then races the APB slave's registers.
  localparam realtime   APB_DRIVE_DELAY   = 0.5ns;

  localparam bit [11:0] ADDRESS_ID         = 12'h000;
  localparam bit [11:0] ADDRESS_STATUS     = 12'h004;
  localparam bit [11:0] ADDRESS_IRQ_STATUS = 12'h008;
  localparam bit [11:0] ADDRESS_IRQ_ENABLE = 12'h00C;
  localparam bit [11:0] ADDRESS_DISCARD    = 12'h010;
  localparam bit [11:0] ADDRESS_SLICE      = 12'h020;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

  logic                   core_clk;
  logic                   apb_clk;
  logic                   core_reset_n;
  logic                   apb_reset_n;
  logic                   test_mode;
  logic                   scan_enable;
  logic [SCAN_CHAINS-1:0] scan_in;
  wire  [SCAN_CHAINS-1:0] scan_out;

  logic                   completion_valid [PORTS];
  wire                    completion_ready [PORTS];
  logic [127:0]           completion_data  [PORTS];
  logic [31:0]            completion_tag   [PORTS];

  wire                    egress_tvalid    [PORTS];
  logic                   egress_tready    [PORTS];
  wire  [255:0]           egress_tdata     [PORTS];
  wire  [31:0]            egress_tkeep     [PORTS];
  wire                    egress_tlast     [PORTS];
  wire  [7:0]             egress_tuser     [PORTS];

  logic                   apb_psel;
  logic                   apb_penable;
  logic                   apb_pwrite;
  logic [11:0]            apb_paddr;
  logic [31:0]            apb_pwdata;
  wire  [31:0]            apb_prdata;
  wire                    apb_pready;
  wire                    apb_pslverr;
  wire                    interrupt;

  deagg_top dut (
    .core_clk          (core_clk),
    .core_reset_n      (core_reset_n),
    .apb_clk           (apb_clk),
    .apb_reset_n       (apb_reset_n),
    .test_mode         (test_mode),
    .scan_enable       (scan_enable),
    .scan_in           (scan_in),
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
    .egress0_tvalid    (egress_tvalid[0]),
    .egress0_tready    (egress_tready[0]),
    .egress0_tdata     (egress_tdata[0]),
    .egress0_tkeep     (egress_tkeep[0]),
    .egress0_tlast     (egress_tlast[0]),
    .egress0_tuser     (egress_tuser[0]),
    .egress1_tvalid    (egress_tvalid[1]),
    .egress1_tready    (egress_tready[1]),
    .egress1_tdata     (egress_tdata[1]),
    .egress1_tkeep     (egress_tkeep[1]),
    .egress1_tlast     (egress_tlast[1]),
    .egress1_tuser     (egress_tuser[1]),
    .egress2_tvalid    (egress_tvalid[2]),
    .egress2_tready    (egress_tready[2]),
    .egress2_tdata     (egress_tdata[2]),
    .egress2_tkeep     (egress_tkeep[2]),
    .egress2_tlast     (egress_tlast[2]),
    .egress2_tuser     (egress_tuser[2]),
    .egress3_tvalid    (egress_tvalid[3]),
    .egress3_tready    (egress_tready[3]),
    .egress3_tdata     (egress_tdata[3]),
    .egress3_tkeep     (egress_tkeep[3]),
    .egress3_tlast     (egress_tlast[3]),
    .egress3_tuser     (egress_tuser[3]),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .interrupt         (interrupt)
  );

  // ---------------------------------------------------------------------------
  // Run control
  // ---------------------------------------------------------------------------

  string       test_name = "workload";
  int unsigned seed = 1;
  bench_log    log = new();
  real         period_ns = 0.851;
  longint      cycle = 0;
  longint      apb_cycle = 0;
  longint      watchdog_limit = 100000;
  longint      watchdog_override = 0;
  int          errors = 0;
  bit          verbose = 0;
  bit          dump = 0;
  bit          open_findings = 0;
  int          open_errors = 0;
  string       open_error = "";

  function automatic void finish_bench();
    if (reference != null && !log.finished) begin
      reference.all_idle();
      say($sformatf("FIGURE tentative_idle_cycles %0d", reference.longest_idle));
      say($sformatf("longest idle tentative window: user %0d", reference.longest_idle_user));
      say($sformatf("tentative windows expired by the bound %0d, as read %0d, open at a core reset %0d, first beats held %0d cycles",
                    reference.expired_bound, reference.expired_seen, reference.expiry_cut, expiry_hold_cycles));
    end
    log.finish(cycle);
  endfunction

  function automatic void fail(string message);
    log.fail(message, cycle);
    errors = log.errors;
    if (open_error == "") begin
      open_error = message;
    end
  endfunction

  // Nothing more is printed once the closing line is out
  function automatic void say(string message);
    if (!log.finished) begin
      $display("%s", message);
    end
  endfunction

  // Open findings
  // A case that fails on the design as it stands runs only with
  // +open_findings, or alone by name, and closes with one OPEN line
  function automatic bit open_case(string name, string only);
    if (only != name && !(only == "" && open_findings)) begin
      return 0;
    end
    open_errors = log.errors;
    open_error = "";
    return 1;
  endfunction

  function automatic void open_verdict(string name, string figure);
    if (log.errors == open_errors) begin
      say($sformatf("OPEN PASS  %s  %s", name, figure));
    end else begin
      say($sformatf("OPEN FAIL  %s  %s  %0d errors, first: %s", name, figure, log.errors - open_errors,
                    open_error));
    end
  endfunction

  function automatic void note(string message);
    if (verbose) begin
      say($sformatf("[%0t] cycle %0d: %s", $time, cycle, message));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  initial begin
    int core_high_ps;
    int core_low_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_high_ps = int'(period_ns * 1000.0) / 2;
    core_low_ps  = int'(period_ns * 1000.0) - core_high_ps;
    core_clk = 1'b0;
    forever begin
      #(real'(core_low_ps) / 1000.0);
      core_clk = 1'b1;
      #(real'(core_high_ps) / 1000.0);
      core_clk = 1'b0;
    end
  end

  // The APB clock starts at a phase drawn from the seed
  initial begin
    int unsigned phase_seed;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    apb_clk = 1'b0;
    #(real'((phase_seed * 1237) % 5000) / 1000.0 + 0.1);
    forever begin
      apb_clk = 1'b1;
      #2.5;
      apb_clk = 1'b0;
      #2.5;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions at power-on
  // ---------------------------------------------------------------------------

  // Assertions are off from time 0 until both resets have been held low for
  // their minimum length. From a random start state the local resets have not
  // reached the leaves before then, and the design's assertions would judge
  // registers that no reset has set yet.
  initial begin
    $assertoff;
    fork
      repeat (CORE_RESET_MIN) @(posedge core_clk);
      repeat (APB_RESET_MIN) @(posedge apb_clk);
    join
    $asserton;
  end

  // ---------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------

  reference_model reference;
  user_source     sources[USERS];

  // completion drivers
  codeword        port_item[PORTS];
  int             port_beat[PORTS];
  int             port_gap[PORTS];
  int             gap_percent[PORTS];
  int             withdraw_percent[PORTS];
  bit             port_auto[PORTS];
  bit             port_hold[PORTS];
  bit             pick_head[PORTS];
  bit             port_affinity = 0;
  bit             user_active[USERS];
  bit             model_enabled = 1;
  bit             expiry_hold[PORTS];
  longint         expiry_hold_cycles = 0;
  bit             expiry_wait = 0;

  class port_schedule;
    codeword items[$];
  endclass
  port_schedule   schedule[PORTS];

  // vector replay
  class vector_beat;
    int          port;
    bit [31:0]   tag;
    bit [127:0]  data;
  endclass
  vector_beat     vector_beats[$];
  vector_beat     vector_offer[PORTS];
  codeword        vector_item[PORTS];
  reference_model vector_reference;
  bit             vector_mode = 0;

  // egress
  int             ready_percent[PORTS];
  longint         stall_until[PORTS];
  int             open_port[USERS];
  int             last_port[USERS];
  int             last_psdu[USERS];
  bit             stalled_last[PORTS];
  egress_word_t   stalled_word[PORTS];
  int             seen_mpdus[PORTS];
  int             seen_fcs_errors[PORTS];
  bit             seen_he[PORTS];
  bit             seen_eht[PORTS];
  int             stall_user = 0;
  int             stall_cycles = 0;
  bit             stall_armed = 0;
  bit             interleave_watch = 0;
  int             port_words[PORTS];
  int             port_switches[PORTS];
  int             port_last_user[PORTS];

  // measurement
  longint         accepted_beats = 0;
  longint         window_beats = 0;
  longint         window_cycles = 0;
  longint         window_idle = 0;
  bit             window_open = 0;
  longint         window_long = 0;
  longint         window_short = 0;
  bit             ready_watch = 0;
  int             ready_drops = 0;
  int             ready_low_cycles = 0;
  int             window_words[PORTS];
  longint         last_egress_cycle = 0;
  longint         last_ingress_cycle = 0;

  // resets
  bit             core_reset_active = 0;
  int             core_reset_cycles = 0;
  bit             apb_reset_active = 0;
  int             apb_reset_cycles = 0;
  bit             core_checks_on = 0;
  bit             apb_checks_on = 0;
  longint         core_release_cycle = 0;
  bit             ready_since_reset[PORTS];

  // ---------------------------------------------------------------------------
  // Completion side and egress side, every core_clk edge
  // ---------------------------------------------------------------------------

  logic           next_valid[PORTS];
  logic [127:0]   next_data[PORTS];
  logic [31:0]    next_tag[PORTS];
  logic           next_tready[PORTS];

  function automatic void accept_beats();
    bit accepted[PORTS];
    for (int p = 0; p < PORTS; p++) begin
      if (window_open && completion_valid[p] !== 1'b1) begin
        window_idle++;
      end
      accepted[p] = completion_valid[p] === 1'b1 && completion_ready[p] === 1'b1;
      if (accepted[p]) begin
        accepted_beats++;
        last_ingress_cycle = cycle;
        if (window_open) begin
          window_beats++;
        end
        if (core_reset_active && core_reset_cycles >= CORE_RESET_ENTRY) begin
          fail($sformatf("completion%0d took a beat during the core reset", p));
        end
      end
    end

    // vector beats also go to a reference of their own, for the slot count
    if (vector_mode) begin
      for (int p = 0; p < PORTS; p++) begin
        if (accepted[p] && vector_offer[p] != null) begin
          bit [31:0] tag;
          tag = vector_offer[p].tag;
          if (tag[21:18] == 0) begin
            vector_item[p] = new();
            vector_item[p].user  = int'(tag[5:0]);
            vector_item[p].index = int'(tag[16:6]);
            vector_item[p].eht   = tag[17];
            vector_item[p].first = tag[23];
            vector_item[p].last  = tag[24];
          end
          if (vector_item[p] != null) begin
            vector_item[p].beat.push_back(vector_offer[p].data);
            vector_item[p].bits += int'(tag[31:25]) + 1;
            if (tag[21:18] == 0) begin
              vector_reference.first_beat(vector_item[p]);
            end
            if (tag[22]) begin
              vector_reference.finish(vector_item[p]);
              vector_item[p] = null;
            end
          end
          vector_offer[p] = null;
        end
      end
      vector_reference.settle();
      return;
    end

    for (int p = 0; p < PORTS; p++) begin
      if (accepted[p] && port_item[p] == null) begin
        accepted[p] = 0;
      end
    end

    // Completions of earlier codewords count before the first beats, which
    // are checked against the windows at the start of the cycle. The runs
    // that the cycle's completions end are released after them.
    for (int p = 0; p < PORTS; p++) begin
      if (accepted[p] && port_beat[p] != 0 && port_beat[p] == port_item[p].beats() - 1) begin
        if (model_enabled && !core_reset_active) begin
          reference.finish(port_item[p]);
        end
        port_item[p].done = 1;
        port_item[p].done_cycle = cycle;
      end
    end

    // first beats in port order
    for (int p = 0; p < PORTS; p++) begin
      if (accepted[p] && port_beat[p] == 0) begin
        port_item[p].first_cycle = cycle;
        if (window_open) begin
          if (port_item[p].beats() <= 5) begin
            window_short++;
          end else begin
            window_long++;
          end
        end
        if (dump) begin
          for (int b = 0; b < port_item[p].beats(); b++) begin
            say($sformatf("STIMULUS %0d %08h %032h", p, port_item[p].tag(b), port_item[p].beat[b]));
          end
        end
        if (model_enabled && !core_reset_active) begin
          reference.first_beat(port_item[p]);
          if (port_item[p].beats() == 1) begin
            reference.finish(port_item[p]);
          end
        end
        if (port_item[p].beats() == 1) begin
          port_item[p].done = 1;
          port_item[p].done_cycle = cycle;
        end
      end
    end
    if (model_enabled && !core_reset_active) begin
      reference.settle();
    end

    for (int p = 0; p < PORTS; p++) begin
      if (accepted[p]) begin
        if (port_beat[p] == port_item[p].beats() - 1) begin
          port_item[p] = null;
          port_beat[p] = 0;
          if (random_chance(gap_percent[p])) begin
            port_gap[p] = random_range(1, 4);
          end
        end else begin
          port_beat[p]++;
          if (port_item[p].beat_gap > 0) begin
            port_gap[p] = port_item[p].beat_gap;
          end else if (random_chance(gap_percent[p])) begin
            port_gap[p] = random_range(1, 3);
          end
        end
      end
    end
  endfunction

  function automatic codeword pool_pick(int p);
    int candidates[$];
    int user;
    for (int u = 0; u < USERS; u++) begin
      if (user_active[u] && (!port_affinity || u % PORTS == p) && sources[u].has_eligible()) begin
        candidates.push_back(u);
      end
    end
    if (candidates.size() == 0) begin
      return null;
    end
    user = candidates[random_below(candidates.size())];
    if (pick_head[p]) begin
      pick_head[p] = 0;
      return sources[user].pick(1);
    end
    return sources[user].pick(0);
  endfunction

  function automatic void drive_beats();
    if (vector_mode) begin
      bit empty;
      empty = 1;
      for (int p = 0; p < PORTS; p++) begin
        if (vector_offer[p] != null) begin
          empty = 0;
        end
      end
      // one beat at a time, so that every codeword ends before the next starts
      if (empty && !core_reset_active && vector_beats.size() > 0) begin
        vector_beat head;
        head = vector_beats.pop_front();
        vector_offer[head.port] = head;
      end
      for (int p = 0; p < PORTS; p++) begin
        if (vector_offer[p] != null) begin
          next_valid[p] = 1'b1;
          next_data[p]  = vector_offer[p].data;
          next_tag[p]   = vector_offer[p].tag;
        end else begin
          next_valid[p] = 1'b0;
          next_data[p]  = random128();
          next_tag[p]   = random32();
        end
      end
      return;
    end

    for (int p = 0; p < PORTS; p++) begin
      if (port_item[p] == null && !port_hold[p]) begin
        if (schedule[p].items.size() > 0) begin
          port_item[p] = schedule[p].items.pop_front();
        end else if (port_auto[p]) begin
          port_item[p] = pool_pick(p);
        end
        if (port_item[p] != null) begin
          port_item[p].issued = 1;
          port_item[p].port = p;
          port_beat[p] = 0;
        end
      end
      // A first beat that could meet an expired window waits until the
      // reference knows whether the window has expired
      expiry_hold[p] = port_item[p] != null && port_beat[p] == 0 && model_enabled && !core_reset_active &&
                       reference.expiry_unknown(port_item[p].user, cycle + 1);
      if (expiry_hold[p]) begin
        expiry_hold_cycles++;
      end
      if (port_item[p] != null && !port_hold[p] && !expiry_hold[p] && port_gap[p] == 0 &&
          !random_chance(withdraw_percent[p])) begin
        next_valid[p] = 1'b1;
        next_data[p]  = port_item[p].beat[port_beat[p]];
        next_tag[p]   = port_item[p].tag(port_beat[p]);
      end else begin
        if (port_gap[p] > 0) begin
          port_gap[p]--;
        end
        next_valid[p] = 1'b0;
        next_data[p]  = random128();
        next_tag[p]   = random32();
      end
    end
  endfunction

  function automatic string word_text(egress_word_t word);
    return $sformatf("last %0d tuser %02h tkeep %08h tdata %064h", word.last, word.tuser, word.keep,
                     word.data);
  endfunction

  function automatic void check_word(int p, egress_word_t seen);
    int user;
    expected_word_t expected;
    bit [255:0] mask;
    user = int'(seen.tuser[5:0]);
    if (dump) begin
      say($sformatf("EGRESS %0d %0d %02h %08h %064h", user, seen.last, seen.tuser, seen.keep, seen.data));
    end
    last_egress_cycle = cycle;
    if (open_port[user] >= 0 && open_port[user] != p) begin
      fail($sformatf("egress%0d: word of user %0d while its MPDU is open on egress%0d", p, user,
                     open_port[user]));
    end
    if (reference.users[user].expected.size() == 0) begin
      fail($sformatf("egress%0d: unexpected word of user %0d: %s", p, user, word_text(seen)));
      return;
    end
    expected = reference.users[user].expected.pop_front();
    for (int b = 0; b < 32; b++) begin
      mask[8*b +: 8] = {8{expected.word.keep[b]}};
    end
    if (seen.keep !== expected.word.keep || seen.last !== expected.word.last ||
        seen.tuser !== expected.word.tuser || (seen.data & mask) !== (expected.word.data & mask)) begin
      fail($sformatf("egress%0d user %0d MPDU %0d: seen %s, expected %s", p, user, expected.mpdu,
                     word_text(seen), word_text(expected.word)));
    end
    if (last_port[user] >= 0 && last_port[user] != p && last_psdu[user] == expected.psdu &&
        expected.psdu >= 0) begin
      fail($sformatf("egress%0d: user %0d PSDU %0d moved from egress%0d", p, user, expected.psdu,
                     last_port[user]));
    end
    last_port[user] = p;
    last_psdu[user] = expected.psdu;
    open_port[user] = seen.last ? -1 : p;
    if (expected.eht) begin
      seen_eht[p] = 1;
    end else begin
      seen_he[p] = 1;
    end
    // words of the first cycles of a core reset were counted before it
    if (seen.last && !core_reset_active) begin
      seen_mpdus[p]++;
      if (!seen.tuser[6]) begin
        seen_fcs_errors[p]++;
      end
    end
  endfunction

  function automatic void watch_egress();
    for (int p = 0; p < PORTS; p++) begin
      egress_word_t word;
      word.data  = egress_tdata[p];
      word.keep  = egress_tkeep[p];
      word.last  = egress_tlast[p];
      word.tuser = egress_tuser[p];
      if (core_checks_on && $isunknown(egress_tvalid[p])) begin
        fail($sformatf("egress%0d_tvalid is unknown", p));
      end
      if (egress_tvalid[p] === 1'b1) begin
        if ($isunknown({egress_tkeep[p], egress_tlast[p], egress_tuser[p]})) begin
          fail($sformatf("egress%0d: tkeep, tlast or tuser unknown with tvalid", p));
        end
        if (core_reset_active && core_reset_cycles >= CORE_RESET_ENTRY) begin
          fail($sformatf("egress%0d_tvalid high during the core reset", p));
        end
      end

      // AXI4-Stream: a word once offered stays until taken
      if (stalled_last[p] && !core_reset_active) begin
        if (egress_tvalid[p] !== 1'b1 || word !== stalled_word[p]) begin
          fail($sformatf("egress%0d: word withdrawn or changed before tready", p));
        end
      end
      stalled_last[p] = egress_tvalid[p] === 1'b1 && egress_tready[p] !== 1'b1;
      stalled_word[p] = word;

      // transfers while the reset is on its way are not judged
      if (egress_tvalid[p] === 1'b1 && egress_tready[p] === 1'b1 && !core_reset_active) begin
        if (stall_armed && int'(word.tuser[5:0]) == stall_user) begin
          stall_armed = 0;
          stall_until[p] = cycle + stall_cycles;
          note($sformatf("egress%0d stalled for %0d cycles at user %0d", p, stall_cycles, stall_user));
        end
        check_word(p, word);
        if (window_open) begin
          window_words[p]++;
        end
        if (interleave_watch) begin
          if (port_words[p] > 0 && int'(word.tuser[5:0]) != port_last_user[p]) begin
            port_switches[p]++;
          end
          port_last_user[p] = int'(word.tuser[5:0]);
          port_words[p]++;
        end
      end
    end
  endfunction

  function automatic void drive_tready();
    for (int p = 0; p < PORTS; p++) begin
      if (cycle < stall_until[p]) begin
        next_tready[p] = 1'b0;
      end else begin
        next_tready[p] = random_chance(ready_percent[p]);
      end
    end
  endfunction

  function automatic void watch_ports();
    bit low;
    low = 0;
    for (int p = 0; p < PORTS; p++) begin
      if (core_checks_on && $isunknown(completion_ready[p])) begin
        fail($sformatf("completion%0d_ready is unknown", p));
      end
      if (core_reset_active && core_reset_cycles >= CORE_RESET_ENTRY && completion_ready[p] !== 1'b0) begin
        fail($sformatf("completion%0d_ready not low during the core reset", p));
      end
      // ready must rise within the bound, and may then fall by the normal rules
      if (core_release_cycle > 0 && cycle > core_release_cycle && completion_ready[p] === 1'b1) begin
        ready_since_reset[p] = 1;
      end
      if (core_release_cycle > 0 && cycle == core_release_cycle + READY_AFTER_RESET &&
          !ready_since_reset[p]) begin
        fail($sformatf("completion%0d_ready did not rise within %0d cycles after the core reset", p,
                       READY_AFTER_RESET));
      end
      if (ready_watch && completion_valid[p] === 1'b1 && completion_ready[p] !== 1'b1) begin
        ready_drops++;
        low = 1;
      end
    end
    ready_low_cycles += low;
  endfunction

  always @(posedge core_clk) begin
    cycle++;
    reference.now = cycle;
    if (vector_reference != null) begin
      vector_reference.now = cycle;
    end
    pool_now = cycle;
    if (core_reset_active) begin
      core_reset_cycles++;
      if (core_reset_cycles == CORE_RESET_ENTRY) begin
        // words not accepted by now are lost, and open MPDUs are abandoned
        for (int u = 0; u < USERS; u++) begin
          reference.users[u].expected.delete();
          open_port[u] = -1;
          last_port[u] = -1;
        end
        for (int p = 0; p < PORTS; p++) begin
          port_hold[p] = 0;
        end
      end
    end
    if (window_open) begin
      window_cycles++;
    end
    for (int p = 0; p < PORTS; p++) begin
      if ((completion_valid[p] === 1'b1 && completion_ready[p] === 1'b1) || egress_tvalid[p] === 1'b1) begin
        reference.activity = cycle;
      end
    end
    watch_ports();
    accept_beats();
    if (model_enabled && !core_reset_active && !vector_mode) begin
      reference.expiry_tick();
    end
    watch_egress();
    drive_beats();
    drive_tready();
    if (cycle > (watchdog_override > 0 ? watchdog_override : watchdog_limit)) begin
      fail($sformatf("watchdog: no end after %0d cycles (%s)", watchdog_limit, port_status()));
      finish_bench();
    end
    for (int p = 0; p < PORTS; p++) begin
      completion_valid[p] <= next_valid[p];
      completion_data[p]  <= next_data[p];
      completion_tag[p]   <= next_tag[p];
      egress_tready[p]    <= next_tready[p];
    end
  end

  // ---------------------------------------------------------------------------
  // APB side, every apb_clk edge
  // ---------------------------------------------------------------------------

  always @(posedge apb_clk) begin
    apb_cycle++;
    if (apb_reset_active) begin
      apb_reset_cycles++;
      if (apb_reset_cycles >= APB_RESET_ENTRY) begin
        if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== 32'd0) begin
          fail("pready, pslverr or prdata not low during the APB reset");
        end
        if (interrupt !== 1'b0) begin
          fail("interrupt not low during the APB reset");
        end
      end
    end
    if (apb_checks_on && $isunknown({apb_pready, apb_pslverr, interrupt})) begin
      fail("apb_pready, apb_pslverr or interrupt is unknown");
    end
  end

  // One process drives every access, so that the access code stands once
  bit        apb_request = 0;
  bit        apb_request_write = 0;
  bit [11:0] apb_request_address;
  bit [31:0] apb_request_data;
  bit [31:0] apb_result_data;
  bit        apb_result_error = 0;
  bit        apb_aborted = 0;

  // An APB reset ends the access on the bench side too, as the master shares that reset
  initial begin
    forever begin
      int waited;
      wait (apb_request);
      apb_aborted = 0;
      apb_result_data = 0;
      apb_result_error = 0;
      @(posedge apb_clk);
      #(APB_DRIVE_DELAY);
      if (apb_reset_active) begin
        apb_aborted = 1;
      end else begin
        apb_psel    = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite  = apb_request_write;
        apb_paddr   = apb_request_address;
        apb_pwdata  = apb_request_data;
        @(posedge apb_clk);
        #(APB_DRIVE_DELAY);
        if (apb_reset_active) begin
          apb_aborted = 1;
        end else begin
          apb_penable = 1'b1;
          waited = 0;
          forever begin
            @(posedge apb_clk);
            if (apb_reset_active) begin
              apb_aborted = 1;
              break;
            end
            if (apb_pready === 1'b1) begin
              break;
            end
            waited++;
            if (waited > APB_TIMEOUT) begin
              fail($sformatf("APB access to %03h never completed", apb_request_address));
              break;
            end
          end
          if (!apb_aborted) begin
            apb_result_data = apb_prdata;
            apb_result_error = apb_pslverr;
            if ($isunknown({apb_pslverr, apb_prdata}) && apb_pslverr !== 1'b1) begin
              fail($sformatf("APB access to %03h: unknown read data or pslverr", apb_request_address));
            end
            #(APB_DRIVE_DELAY);
            apb_psel    = 1'b0;
            apb_penable = 1'b0;
          end
        end
      end
      apb_request = 0;
    end
  end

  bit        apb_busy = 0;

  task automatic apb_transfer(input bit write, input bit [11:0] address, input bit [31:0] data,
                              output bit [31:0] read_data, output bit error);
    while (apb_busy) begin
      wait (!apb_busy);
    end
    apb_busy = 1;
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_request = 1;
    wait (!apb_request);
    read_data = apb_result_data;
    error = apb_result_error;
    apb_busy = 0;
  endtask

  // Expiry reads
  // While a first beat or a register check waits for an open tentative
  // window, the UNSYNCED counter is read whenever the block has been quiet
  // long enough for every other discard to be counted
  initial begin
    forever begin
      bit [31:0] value;
      bit        error;
      bit        waiting;
      repeat (16) @(posedge core_clk);
      waiting = expiry_wait;
      for (int p = 0; p < PORTS; p++) begin
        waiting |= expiry_hold[p];
      end
      if (waiting && core_checks_on && !core_reset_active && !apb_reset_active &&
          cycle - reference.activity > DRAIN_QUIET && reference.open_windows() > 0) begin
        apb_transfer(0, ADDRESS_DISCARD + 12'(4 * REASON_UNSYNCED), 0, value, error);
        if (!error && !core_reset_active && !apb_reset_active && cycle - reference.activity > DRAIN_QUIET + 40) begin
          note($sformatf("expiry read: UNSYNCED %0d, reference %0d, %0d codewords in %0d open windows", value,
                         reference.discards[REASON_UNSYNCED], reference.open_held(-1), reference.open_windows()));
          void'(reference.expiry_seen(int'(value) - reference.discards[REASON_UNSYNCED]));
        end
        wait_core(64);
      end
    end
  end


  task automatic apb_read(input bit [11:0] address, output bit [31:0] data);
    bit error;
    apb_transfer(0, address, 0, data, error);
    if (error) begin
      fail($sformatf("APB read of %03h: pslverr", address));
    end
  endtask

  task automatic apb_write(input bit [11:0] address, input bit [31:0] data);
    bit [31:0] unused;
    bit error;
    apb_transfer(1, address, data, unused, error);
    if (error) begin
      fail($sformatf("APB write of %03h: pslverr", address));
    end
  endtask

  function automatic void compare_register(bit [11:0] address, bit [31:0] data, bit [31:0] value, string what);
    if (data !== value) begin
      fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, data, value));
    end
  endfunction

  task automatic apb_expect(input bit [11:0] address, input bit [31:0] value, input string what);
    bit [31:0] data;
    apb_read(address, data);
    compare_register(address, data, value, what);
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  task automatic core_reset_assert();
    if (dump) begin
      say("CORE RESET");
    end
    core_reset_n = 1'b0;
    core_reset_active = 1;
    core_reset_cycles = 0;
    core_release_cycle = 0;
    for (int p = 0; p < PORTS; p++) begin
      completion_valid[p] = 1'b0;
      if (port_item[p] != null) begin
        port_item[p].done = 1;
        port_item[p] = null;
      end
      port_beat[p] = 0;
      port_hold[p] = 1;
      vector_offer[p] = null;
    end
    reference.core_reset();
    for (int u = 0; u < USERS; u++) begin
      sources[u].fresh = 1;
    end
    for (int p = 0; p < PORTS; p++) begin
      seen_mpdus[p] = 0;
      seen_fcs_errors[p] = 0;
    end
  endtask

  task automatic core_reset_release();
    core_reset_n = 1'b1;
    core_reset_active = 0;
    core_release_cycle = cycle;
    for (int p = 0; p < PORTS; p++) begin
      ready_since_reset[p] = 0;
    end
    for (int p = 0; p < PORTS; p++) begin
      port_hold[p] = 0;
    end
  endtask

  // Asynchronous assertion at a drawn phase of the core clock
  task automatic core_reset_pulse(int cycles);
    #(real'(random_below(800)) / 1000.0);
    core_reset_assert();
    repeat (cycles) @(posedge core_clk);
    #(real'(random_below(800)) / 1000.0);
    core_reset_release();
  endtask

  task automatic apb_reset_assert();
    apb_reset_n = 1'b0;
    apb_reset_active = 1;
    apb_reset_cycles = 0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_reset_release();
    apb_reset_n = 1'b1;
    apb_reset_active = 0;
  endtask

  task automatic apb_reset_pulse(int cycles);
    #(real'(random_below(4900)) / 1000.0);
    apb_reset_assert();
    repeat (cycles) @(posedge apb_clk);
    #(real'(random_below(4900)) / 1000.0);
    apb_reset_release();
  endtask

  // ---------------------------------------------------------------------------
  // Traffic routines
  // ---------------------------------------------------------------------------

  function automatic void activate(int first, int count);
    for (int u = first; u < first + count; u++) begin
      user_active[u] = 1;
      sources[u].stopped = 0;
      sources[u].psdu_limit = -1;
    end
  endfunction

  function automatic void all_ports_auto(bit on);
    for (int p = 0; p < PORTS; p++) begin
      port_auto[p] = on;
    end
  endfunction

  function automatic bit ports_idle();
    for (int p = 0; p < PORTS; p++) begin
      if (port_item[p] != null || schedule[p].items.size() > 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic bit pool_idle();
    if (!ports_idle()) begin
      return 0;
    end
    for (int u = 0; u < USERS; u++) begin
      if (user_active[u] && !sources[u].idle()) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic int pending_words();
    int count = 0;
    for (int u = 0; u < USERS; u++) begin
      count += reference.users[u].expected.size();
    end
    return count;
  endfunction

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_ports_idle(int limit);
    longint start;
    start = cycle;
    while (!ports_idle()) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail("completion ports never became idle");
        return;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Phase ends, served by one process so that their code stands once
  // ---------------------------------------------------------------------------

  localparam int SERVE_DRAIN = 1;
  localparam int SERVE_CHECK = 2;
  localparam int SERVE_CLEAR = 3;

  int    serve_request = 0;
  string serve_phase;
  int    serve_limit = 0;

  task automatic drain(string phase, int limit);
    serve_phase = phase;
    serve_limit = limit;
    serve_request = SERVE_DRAIN;
    wait (serve_request == 0);
  endtask

  task automatic check_registers(string phase);
    serve_phase = phase;
    serve_request = SERVE_CHECK;
    wait (serve_request == 0);
  endtask

  task automatic clear_registers();
    serve_request = SERVE_CLEAR;
    wait (serve_request == 0);
  endtask

  initial begin
    forever begin
      wait (serve_request != 0);
      case (serve_request)
        SERVE_DRAIN: serve_drain(serve_phase, serve_limit);
        SERVE_CHECK: begin
          longint start;
          start = cycle;
          serve_check(serve_phase);
          serve_clear();
          note($sformatf("%s: check and clear took %0d cycles", serve_phase, cycle - start));
        end
        default:     serve_clear();
      endcase
      serve_request = 0;
    end
  end

  function automatic string port_status();
    string text;
    text = $sformatf("last beat taken at cycle %0d, last word at cycle %0d, %0d codewords stored, ready",
                     last_ingress_cycle, last_egress_cycle, reference.stored);
    for (int p = 0; p < PORTS; p++) begin
      text = {text, $sformatf(" %0b", completion_ready[p])};
    end
    return text;
  endfunction

  // Ends the traffic and waits until every expected word has left
  task automatic serve_drain(string phase, int limit);
    longint start;
    for (int u = 0; u < USERS; u++) begin
      if (user_active[u]) begin
        sources[u].stop();
      end
    end
    start = cycle;
    while (!pool_idle()) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: the pool could not deliver its codewords in %0d cycles (%s)", phase, limit,
                       port_status()));
        break;
      end
    end
    while (pending_words() > 0 || cycle - last_egress_cycle < DRAIN_QUIET) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        for (int u = 0; u < USERS; u++) begin
          if (reference.users[u].expected.size() > 0) begin
            fail($sformatf("%s: user %0d still waits for %0d words (MPDU %0d)", phase, u,
                           reference.users[u].expected.size(), reference.users[u].expected[0].mpdu));
          end
        end
        break;
      end
    end
    all_ports_auto(0);
    for (int u = 0; u < USERS; u++) begin
      user_active[u] = 0;
    end
    say($sformatf("%s: at most %0d codewords stored at once", phase, reference.most_stored));
    reference.most_stored = reference.stored;
    if (!log.finished) begin
      reference.report(phase);
    end
  endtask

  // Counters that the last check read as nonzero, which the clear then writes
  bit [3:0]      discards_set = '1;
  bit [3:0][3:0] slice_set = '1;
  bit [3:0]      irq_set = '1;

  // Counters, status and interrupt against the reference
  task automatic serve_check(string phase);
    bit [31:0] value;
    int mpdus;
    int delimiters;
    int cuts;
    bit [3:0] irq;
    longint start;

    // A tentative window that may expire during the check would change
    // STATUS, the UNSYNCED counter and IRQ_STATUS between their reads, or
    // lose its count to the clear, so the check waits until it has expired
    start = cycle;
    expiry_wait = 1;
    while (reference.expiry_pending(cycle + CHECK_SPAN)) begin
      @(posedge core_clk);
    end
    expiry_wait = 0;
    if (cycle > start) begin
      say($sformatf("%s: the check waited %0d cycles for tentative windows to expire", phase, cycle - start));
    end
    apb_expect(ADDRESS_ID, ID_VALUE, phase);
    // codewords held for an unsynchronized user keep their slots until it synchronizes
    apb_expect(ADDRESS_STATUS, 32'(SLOTS - reference.stored), {phase, ": free slots after draining"});
    for (int r = 0; r < 4; r++) begin
      apb_read(ADDRESS_DISCARD + 12'(4 * r), value);
      compare_register(ADDRESS_DISCARD + 12'(4 * r), value, reference.discards[r],
                       $sformatf("%s: discard counter %0d", phase, r));
      discards_set[r] = value != 0;
    end
    mpdus = 0;
    delimiters = 0;
    cuts = 0;
    for (int s = 0; s < PORTS; s++) begin
      apb_read(ADDRESS_SLICE + 12'(16 * s), value);
      compare_register(ADDRESS_SLICE + 12'(16 * s), value, seen_mpdus[s],
                       $sformatf("%s: slice %0d MPDU count", phase, s));
      slice_set[s][0] = value != 0;
      apb_read(ADDRESS_SLICE + 12'(16 * s + 4), value);
      compare_register(ADDRESS_SLICE + 12'(16 * s + 4), value, seen_fcs_errors[s],
                       $sformatf("%s: slice %0d FCS error count", phase, s));
      slice_set[s][1] = value != 0;
      apb_read(ADDRESS_SLICE + 12'(16 * s + 8), value);
      delimiters += value;
      slice_set[s][2] = value != 0;
      apb_read(ADDRESS_SLICE + 12'(16 * s + 12), value);
      cuts += value;
      slice_set[s][3] = value != 0;
      mpdus += seen_mpdus[s];
    end
    if (mpdus != reference.total_mpdus()) begin
      fail($sformatf("%s: %0d MPDUs left the ports, the reference made %0d", phase, mpdus,
                     reference.total_mpdus()));
    end
    if (delimiters != reference.total_delimiter_errors()) begin
      fail($sformatf("%s: delimiter counters sum to %0d, expected %0d", phase, delimiters,
                     reference.total_delimiter_errors()));
    end
    if (cuts != reference.total_psdu_cuts()) begin
      fail($sformatf("%s: PSDU cut counters sum to %0d, expected %0d", phase, cuts,
                     reference.total_psdu_cuts()));
    end
    irq = {reference.total_psdu_cuts() > 0, reference.total_delimiter_errors() > 0,
           reference.total_fcs_errors() > 0, reference.total_discards() > 0};
    apb_read(ADDRESS_IRQ_STATUS, value);
    compare_register(ADDRESS_IRQ_STATUS, value, {28'd0, irq}, {phase, ": IRQ_STATUS"});
    irq_set = value[3:0];
    say($sformatf("%s: %0d MPDUs (%0d %0d %0d %0d per port), discards %0d %0d %0d %0d, FCS errors %0d, delimiter errors %0d, PSDU cuts %0d",
             phase, mpdus, seen_mpdus[0], seen_mpdus[1], seen_mpdus[2], seen_mpdus[3],
             reference.discards[0], reference.discards[1], reference.discards[2], reference.discards[3],
             reference.total_fcs_errors(), delimiters, cuts));
  endtask

  // Only counters and IRQ_STATUS bits read as set are written, since a
  // write to a zero counter leaves it as it is and the accesses are slow.
  task automatic serve_clear();
    for (int r = 0; r < 4; r++) begin
      if (discards_set[r]) begin
        apb_write(ADDRESS_DISCARD + 12'(4 * r), 0);
      end
    end
    for (int s = 0; s < PORTS; s++) begin
      for (int k = 0; k < 4; k++) begin
        if (slice_set[s][k]) begin
          apb_write(ADDRESS_SLICE + 12'(16 * s + 4 * k), 0);
        end
      end
      seen_mpdus[s] = 0;
      seen_fcs_errors[s] = 0;
    end
    reference.clear_counts();
    if (irq_set != 0) begin
      apb_write(ADDRESS_IRQ_STATUS, 32'hF);
      apb_expect(ADDRESS_IRQ_STATUS, 0, "IRQ_STATUS after clearing");
    end
    discards_set = '1;
    slice_set = '1;
    irq_set = '1;
  endtask

  // Fresh PSDU of a user, queued explicitly instead of through the pool
  function automatic codeword_list_t next_psdu(int user, psdu_settings settings);
    return sources[user].build_next(settings);
  endfunction

  function automatic void queue_on(int p, codeword item);
    schedule[p].items.push_back(item);
  endfunction

  task automatic wait_done(codeword item, int limit);
    longint start;
    start = cycle;
    while (!item.done) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("codeword %s never delivered", item.name()));
        return;
      end
    end
  endtask

  // One short PSDU for each user, so that later phases start synchronized
  task automatic synchronize_users(int first, int count);
    psdu_settings settings;
    codeword list[$];
    settings = new();
    settings.codeword_bits = 540;
    settings.mpdu_min = 1;
    settings.mpdu_max = 2;
    settings.length_max = 80;
    for (int u = first; u < first + count; u++) begin
      list = next_psdu(u, settings);
      foreach (list[i]) begin
        queue_on((u + i) % PORTS, list[i]);
      end
    end
    wait_ports_idle(20000);
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  `include "deagg_tb_tests.svh"
  `include "deagg_tb_cases_resequencer.svh"
  `include "deagg_tb_cases_slice.svh"
  `include "deagg_tb_cases_review.svh"
  `include "deagg_tb_cases_repair.svh"
  `include "deagg_tb_cases_rules.svh"

  // ---------------------------------------------------------------------------
  // Review and repair cases
  // ---------------------------------------------------------------------------

  // The review and repair cases run in processes of their own, which the
  // main process starts and waits for. The simulator builds each process as one function
  // with every task inlined, and one function of the whole bench took over
  // an hour to compile.
  event repair_start;
  bit   repair_done;

  initial begin
    @(repair_start);
    run_repair();
    repair_done = 1'b1;
  end

  task automatic repair_cases();
    -> repair_start;
    wait (repair_done);
  endtask

  event review_start;
  bit   review_done;

  initial begin
    @(review_start);
    run_review();
    review_done = 1'b1;
  end

  task automatic review_cases();
    -> review_start;
    wait (review_done);
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", log.limit));
    void'($value$plusargs("margin=%d", pool_margin));
    log.test_name = test_name;
    log.seed = seed;
    verbose = $test$plusargs("verbose");
    dump = $test$plusargs("dump");
    open_findings = $test$plusargs("open_findings");
    random_seed(seed);

    reference = new();
    reference.verbose = verbose;
    for (int u = 0; u < USERS; u++) begin
      sources[u] = new(u);
      open_port[u] = -1;
      last_port[u] = -1;
    end
    for (int u = 0; u < USERS; u++) begin
      user_active[u] = 0;
      last_psdu[u] = -1;
    end
    for (int p = 0; p < PORTS; p++) begin
      port_item[p] = null;
      port_beat[p] = 0;
      port_gap[p] = 0;
      gap_percent[p] = 0;
      withdraw_percent[p] = 0;
      port_auto[p] = 0;
      pick_head[p] = 0;
      vector_offer[p] = null;
      vector_item[p] = null;
      stall_until[p] = 0;
      stalled_last[p] = 0;
      seen_mpdus[p] = 0;
      seen_fcs_errors[p] = 0;
      seen_he[p] = 0;
      seen_eht[p] = 0;
      schedule[p] = new();
      completion_valid[p] = 1'b0;
      completion_data[p] = '0;
      completion_tag[p] = '0;
      egress_tready[p] = 1'b1;
      ready_percent[p] = 100;
      port_hold[p] = 1;
    end
    test_mode = 1'b0;
    scan_enable = 1'b0;
    scan_in = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;

    // Power-on reset of both domains. The resets fall just after time 0 so
    // that the asynchronous resets see an edge from a two-state start too.
    core_reset_n = 1'b1;
    apb_reset_n = 1'b1;
    #0.001;
    core_reset_n = 1'b0;
    apb_reset_n = 1'b0;
    core_reset_active = 1;
    apb_reset_active = 1;
    if (test_name == "resets") begin
      run_start_minimum();
    end else begin
      repeat (2 * CORE_RESET_MIN) @(posedge core_clk);
      apb_reset_release();
      repeat (2 * CORE_RESET_MIN) @(posedge core_clk);
      core_reset_release();
      core_checks_on = 1;
      apb_checks_on = 1;
      wait_core(READY_AFTER_RESET + 8);
      apb_expect(ADDRESS_ID, ID_VALUE, "after power-on reset");
      apb_expect(ADDRESS_STATUS, 32'd256, "free slots after power-on reset");
    end

    void'($value$plusargs("watchdog=%d", watchdog_override));
    case (test_name)
      "workload":   run_workload();
      "random":     run_random();
      "review":     begin
        review_cases();
        repair_cases();
      end
      "stall":      run_stall();
      "exhaustion": run_exhaustion();
      "errors":     run_errors();
      "resets":     run_resets();
      "vectors":    run_vectors();
      "tentative":  run_tentative();
      "parser":     run_parser();
      "contexts":   run_contexts();
      "occupancy":  run_occupancy();
      "repair":     repair_cases();
      "rules":      run_rules();
      "one_lane":   run_one_lane();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
