// ============================================================================
// top_unit_tb.sv : top-level spine, register file and reset unit testbench
// ============================================================================

module top_unit_tb;

  import deagg_pkg::*;
  import top_unit_pkg::*;

  localparam int CORE_PERIOD = 851;
  localparam int APB_PERIOD  = 5000;

  // Reset lengths under test, in cycles of their own clock (the minimum
  // lengths by default)
  int core_reset_cycles = 16;
  int apb_reset_cycles  = 4;

  logic                     core_clk = 1'b0;
  logic                     apb_clk  = 1'b0;
  logic                     core_reset_n = 1'b0;
  logic                     apb_reset_n  = 1'b0;
  logic                     test_mode    = 1'b0;
  logic                     scan_enable  = 1'b0;
  logic [SCAN_CHAINS-1:0]   scan_in      = '0;
  logic [SCAN_CHAINS-1:0]   scan_out;

  logic [3:0]               completion_valid = '0;
  logic [3:0]               completion_ready;
  logic [3:0]               tvalid;
  logic [3:0]               tready = '0;
  logic [3:0][EGRESS_DATA_W-1:0] tdata;
  logic [3:0][EGRESS_KEEP_W-1:0] tkeep;
  logic [3:0]               tlast;
  logic [3:0][EGRESS_USER_W-1:0] tuser;

  logic                     psel    = 1'b0;
  logic                     penable = 1'b0;
  logic                     pwrite  = 1'b0;
  logic [11:0]              paddr   = '0;
  logic [31:0]              pwdata  = '0;
  logic [31:0]              prdata;
  logic                     pready;
  logic                     pslverr;
  logic                     interrupt;

  int unsigned              seed = 1;
  int unsigned              tready_percent = 100;
  bit                       tready_waits   = 0;   // ready only while tvalid is high
  string                    test_name = "all";

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("apb_reset_cycles=%d", apb_reset_cycles));
    void'($urandom(seed));
    #(($urandom % APB_PERIOD) + 1);
    forever #(APB_PERIOD / 2) apb_clk = ~apb_clk;
  end

  initial begin
    forever begin
      #(CORE_PERIOD / 2) core_clk = 1'b1;
      #(CORE_PERIOD - CORE_PERIOD / 2) core_clk = 1'b0;
    end
  end

  always @(negedge core_clk) begin
    top_unit_pkg::cycle++;
  end

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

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
    .completion0_data  ('0),
    .completion0_tag   ('0),
    .completion1_valid (completion_valid[1]),
    .completion1_ready (completion_ready[1]),
    .completion1_data  ('0),
    .completion1_tag   ('0),
    .completion2_valid (completion_valid[2]),
    .completion2_ready (completion_ready[2]),
    .completion2_data  ('0),
    .completion2_tag   ('0),
    .completion3_valid (completion_valid[3]),
    .completion3_ready (completion_ready[3]),
    .completion3_data  ('0),
    .completion3_tag   ('0),
    .egress0_tvalid    (tvalid[0]),
    .egress0_tready    (tready[0]),
    .egress0_tdata     (tdata[0]),
    .egress0_tkeep     (tkeep[0]),
    .egress0_tlast     (tlast[0]),
    .egress0_tuser     (tuser[0]),
    .egress1_tvalid    (tvalid[1]),
    .egress1_tready    (tready[1]),
    .egress1_tdata     (tdata[1]),
    .egress1_tkeep     (tkeep[1]),
    .egress1_tlast     (tlast[1]),
    .egress1_tuser     (tuser[1]),
    .egress2_tvalid    (tvalid[2]),
    .egress2_tready    (tready[2]),
    .egress2_tdata     (tdata[2]),
    .egress2_tkeep     (tkeep[2]),
    .egress2_tlast     (tlast[2]),
    .egress2_tuser     (tuser[2]),
    .egress3_tvalid    (tvalid[3]),
    .egress3_tready    (tready[3]),
    .egress3_tdata     (tdata[3]),
    .egress3_tkeep     (tkeep[3]),
    .egress3_tlast     (tlast[3]),
    .egress3_tuser     (tuser[3]),
    .apb_psel          (psel),
    .apb_penable       (penable),
    .apb_pwrite        (pwrite),
    .apb_paddr         (paddr),
    .apb_pwdata        (pwdata),
    .apb_prdata        (prdata),
    .apb_pready        (pready),
    .apb_pslverr       (pslverr),
    .interrupt         (interrupt)
  );

  // ---------------------------------------------------------------------------
  // Egress ports: random ready, order, content and stability
  // ---------------------------------------------------------------------------

  logic [3:0] stalled = '0;
  logic [3:0][EGRESS_DATA_W+EGRESS_KEEP_W+1+EGRESS_USER_W-1:0] stalled_word;

  always @(negedge core_clk) begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      automatic logic [EGRESS_DATA_W+EGRESS_KEEP_W+1+EGRESS_USER_W-1:0] word;
      word = {tdata[s], tkeep[s], tlast[s], tuser[s]};
      if (stalled[s] && check_enable && core_reset_n) begin
        if (!tvalid[s] || word != stalled_word[s]) begin
          fail($sformatf("port %0d: word changed before it was accepted", s));
        end
      end
      tready[s] = ($urandom_range(99) < tready_percent) && (tvalid[s] || !tready_waits);
      if (tvalid[s] && tready[s] && check_enable) begin
        if (egress_expected[s].size() == 0) begin
          fail($sformatf("port %0d: unexpected word", s));
        end else if (egress_expected[s].pop_front() != word) begin
          fail($sformatf("port %0d: word content or order", s));
        end
        egress_accepted[s]++;
      end
      stalled[s]      = tvalid[s] && !tready[s];
      stalled_word[s] = word;
    end
  end

  // ---------------------------------------------------------------------------
  // APB master
  // ---------------------------------------------------------------------------

  bit apb_abandon = 0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output bit completed);
    int waits;
    completed = 0;
    error     = 0;
    read_data = '0;
    @(negedge apb_clk);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = data;
    @(negedge apb_clk);
    penable = 1'b1;
    waits   = 0;
    while (!pready && !apb_abandon) begin
      @(negedge apb_clk);
      waits++;
      if (waits > 200) begin
        fail($sformatf("APB access to 0x%03x never completed", address));
        break;
      end
    end
    if (pready && !apb_abandon) begin
      completed = 1;
      read_data = prdata;
      error     = pslverr;
    end
    @(negedge apb_clk);
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_read_check(input logic [11:0] address, input logic [31:0] expected, input bit expect_error);
    logic [31:0] value;
    bit          error;
    bit          completed;
    apb_access(0, address, '0, value, error, completed);
    if (error !== expect_error) begin
      fail($sformatf("APB read 0x%03x: pslverr %0d, expected %0d", address, error, expect_error));
    end else if (value !== expected) begin
      fail($sformatf("APB read 0x%03x: 0x%08x, expected 0x%08x", address, value, expected));
    end
  endtask

  task automatic apb_write_check(input logic [11:0] address, input logic [31:0] data, input bit expect_error);
    logic [31:0] value;
    bit          error;
    bit          completed;
    apb_access(1, address, data, value, error, completed);
    if (error !== expect_error) begin
      fail($sformatf("APB write 0x%03x: pslverr %0d, expected %0d", address, error, expect_error));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Shared routines
  // ---------------------------------------------------------------------------

  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic stop_traffic();
    request_percent  = 0;
    write_percent    = 0;
    release_percent  = 0;
    free_percent     = 0;
    egress_percent   = 0;
    event_percent    = 0;
    discard_percent  = 0;
    for (int l = 0; l < NUM_LANES; l++) begin
      lane_enable[l] = 0;
    end
  endtask

  task automatic clear_expectations();
    for (int b = 0; b < NUM_BANKS; b++) begin
      write_expected[b].delete();
      write_issue[b].delete();
    end
    for (int l = 0; l < NUM_LANES; l++) begin
      lane_expected[l].delete();
      lane_issue[l].delete();
      release_expected[l].delete();
      release_issue[l].delete();
      free_expected[l].delete();
      free_issue[l].delete();
      requests_issued[l] = 0;
      returns_seen[l]    = 0;
    end
    for (int s = 0; s < NUM_SLICES; s++) begin
      egress_expected[s].delete();
      done_expected[s].delete();
      done_need[s].delete();
      egress_recorded[s] = 0;
      egress_accepted[s] = 0;
      dones_seen[s]      = 0;
      for (int e = 0; e < EVENT_W; e++) begin
        slice_event_count[s][e] = 0;
      end
    end
    for (int r = 0; r < 4; r++) begin
      discard_count[r] = 0;
    end
    for (int e = 0; e < EVENT_W; e++) begin
      any_event[e] = 0;
    end
    any_discard = 0;
  endtask

  task automatic check_drained(input string phase);
    for (int l = 0; l < NUM_LANES; l++) begin
      if (lane_expected[l].size() != 0) begin
        fail($sformatf("%s: lane %0d lost %0d returns", phase, l, lane_expected[l].size()));
      end
      if (credits[l] != STATION_QUEUE_DEPTH) begin
        fail($sformatf("%s: lane %0d holds %0d credits", phase, l, credits[l]));
      end
      if (release_expected[l].size() != 0) begin
        fail($sformatf("%s: lane %0d lost releases", phase, l));
      end
      if (free_expected[l].size() != 0) begin
        fail($sformatf("%s: lane %0d lost frees", phase, l));
      end
      if (release_credits[l] != LANE_QUEUE_DEPTH || release_credit_pending[l] != 0) begin
        fail($sformatf("%s: lane %0d holds %0d release credits", phase, l, release_credits[l]));
      end
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (write_expected[b].size() != 0) begin
        fail($sformatf("%s: bank %0d lost writes", phase, b));
      end
    end
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (egress_expected[s].size() != 0) begin
        fail($sformatf("%s: port %0d lost %0d words", phase, s, egress_expected[s].size()));
      end
      if (done_expected[s].size() != 0) begin
        fail($sformatf("%s: port %0d lost %0d done reports", phase, s, done_expected[s].size()));
      end
    end
  endtask

  function automatic void reset_latency_statistics();
    for (int l = 0; l < NUM_LANES; l++) begin
      latency_min[l] = 1000000;
      latency_max[l] = 0;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Reset release to the first accepted completion beat
  // ---------------------------------------------------------------------------

  int release_edges  = 0;
  int accept_edge    = -1;
  int ready_edge     = -1;

  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      release_edges = 0;
    end else if (release_edges < 1000) begin
      release_edges++;
    end
  end

  always @(negedge core_clk) begin
    if (core_reset_n && release_edges > 0 && ready_edge < 0 && completion_ready[0]) begin
      ready_edge = release_edges;
    end
    if (core_reset_n && release_edges > 0 && accept_edge < 0 && completion_valid[0] && completion_ready[0]) begin
      accept_edge = release_edges + 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  task automatic test_reset_release();
    $display("-- reset release");
    completion_valid = 4'b1111;
    accept_edge = -1;
    ready_edge  = -1;
    core_cycles(5);
    @(negedge core_clk);
    #(CORE_PERIOD / 4) core_reset_n = 1'b1;
    core_cycles(20);
    clear_expectations();
    check_enable = 1;
    if (accept_edge < 0) begin
      fail("no completion beat accepted after reset");
    end
    if ($isunknown({completion_ready, tvalid, pready, pslverr, interrupt, scan_out})) begin
      fail("a control output is unknown after reset");
    end
    $display("FIGURE reset_release_to_ready_edges %0d", ready_edge);
    $display("FIGURE reset_release_to_first_beat_edges %0d", accept_edge);
    completion_valid = '0;
  endtask

  task automatic test_latency();
    logic [31:0] value;
    $display("-- uncontended latency, every lane and bank");
    reset_latency_statistics();
    for (int l = 0; l < NUM_LANES; l++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        request_bank    = b;
        request_percent = 100;
        @(negedge core_clk);
        lane_enable[l] = 1;
        @(negedge core_clk);
        lane_enable[l] = 0;
        core_cycles(12);
        if (returns_seen[l] == 0 || latency_last[l] != 8) begin
          fail($sformatf("lane %0d bank %0d: latency %0d, expected 8", l, b, latency_last[l]));
        end
      end
    end
    request_bank    = -1;
    request_percent = 0;
    $display("FIGURE uncontended_latency_min %0d", latency_min[0]);
    $display("FIGURE uncontended_latency_max %0d", latency_max[0]);
    check_drained("latency");
  endtask

  task automatic test_contention(input int cycles, input int hot_bank, input int read_load, input int write_load);
    int worst;
    $display("-- contention: %0d cycles, bank %0d, requests %0d%%, writes %0d%%", cycles, hot_bank, read_load, write_load);
    reset_latency_statistics();
    request_bank    = hot_bank;
    request_percent = read_load;
    write_percent   = write_load;
    release_percent = 40;
    free_percent    = 20;
    egress_percent  = 70;
    tready_percent  = 60;
    tready_waits    = hot_bank == 3;
    event_percent   = 3;
    discard_percent = 20;
    for (int l = 0; l < NUM_LANES; l++) begin
      lane_enable[l] = 1;
    end
    core_cycles(cycles);
    stop_traffic();
    tready_percent = 100;
    core_cycles(200);
    tready_waits = 0;
    worst = 0;
    for (int l = 0; l < NUM_LANES; l++) begin
      if (latency_max[l] > worst) begin
        worst = latency_max[l];
      end
      if (returns_seen[l] != requests_issued[l]) begin
        fail($sformatf("lane %0d: %0d requests, %0d returns", l, requests_issued[l], returns_seen[l]));
      end
    end
    $display("FIGURE contention_bank%0d_worst_latency %0d", hot_bank, worst);
    check_drained("contention");
    request_bank = -1;
  endtask

  task automatic test_egress_rate();
    int sent_before [NUM_SLICES];
    $display("-- egress rate with the port always ready");
    egress_percent = 100;
    tready_percent = 100;
    core_cycles(50);
    for (int s = 0; s < NUM_SLICES; s++) begin
      sent_before[s] = egress_sent[s];
    end
    core_cycles(1000);
    for (int s = 0; s < NUM_SLICES; s++) begin
      automatic int sent = egress_sent[s] - sent_before[s];
      $display("FIGURE egress%0d_words_per_1000_cycles %0d", s, sent);
      if (sent < 995) begin
        fail($sformatf("port %0d: %0d words in 1000 cycles", s, sent));
      end
    end
    stop_traffic();
    core_cycles(50);
    check_drained("egress rate");
  endtask

  task automatic test_test_mode();
    $display("-- test mode holds the distributed reset inactive");
    core_reset_n = 1'b0;
    core_cycles(20);
    @(negedge core_clk);
    test_mode = 1'b1;
    resequencer_reset_cycles = 0;
    core_cycles(20);
    if (resequencer_reset_cycles > 1) begin
      fail($sformatf("partition reset stays %0d cycles in test mode", resequencer_reset_cycles));
    end
    core_reset_n = 1'b1;
    core_cycles(5);
    test_mode = 1'b0;
    core_cycles(20);
  endtask

  // Every lane keeps its station queue full on one bank. Without writes every
  // macro of a bank is picked at least every second cycle, and every lane
  // within seven picks of its macro.
  task automatic test_head_wait(input int cycles, input int macro, input int bound);
    int worst;
    $display("-- head wait, eight lanes on one bank, macro %0d", macro);
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int l = 0; l < NUM_LANES; l++) begin
        head_wait_max[l] = 0;
        last_grant[l]    = 0;
      end
      request_bank    = b;
      request_macro   = macro;
      request_percent = 100;
      for (int l = 0; l < NUM_LANES; l++) begin
        lane_enable[l] = 1;
      end
      core_cycles(cycles);
      stop_traffic();
      core_cycles(100);
      worst = 0;
      for (int l = 0; l < NUM_LANES; l++) begin
        if (head_wait_max[l] > worst) begin
          worst = head_wait_max[l];
        end
      end
      $display("FIGURE head_wait_bank%0d_macro%0d_worst %0d", b, macro, worst);
      if (worst > bound) begin
        fail($sformatf("bank %0d: a request waited %0d cycles at the head", b, worst));
      end
      check_drained("head wait");
    end
    request_bank  = -1;
    request_macro = -1;
  endtask

  task automatic check_registers();
    logic [31:0] expected_status;
    $display("-- register reads");
    apb_read_check(12'h000, 32'h4445_4147, 0);
    apb_read_check(12'h004, 32'(free_count_value), 0);
    expected_status = {28'd0, any_event[EVENT_PSDU_CUT], any_event[EVENT_DELIMITER], any_event[EVENT_FCS_ERROR], any_discard};
    apb_read_check(12'h008, expected_status, 0);
    for (int r = 0; r < 4; r++) begin
      apb_read_check(12'h010 + 12'(4 * r), 32'(discard_count[r]), 0);
    end
    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int e = 0; e < EVENT_W; e++) begin
        apb_read_check(12'h020 + 12'(16 * s + 4 * e), 32'(slice_event_count[s][e]), 0);
      end
    end
  endtask

  task automatic test_registers();
    $display("-- register file");
    check_registers();

    // bad addresses and writes to read-only registers
    apb_read_check(12'h060, '0, 1);
    apb_read_check(12'h002, '0, 1);
    apb_read_check(12'h005, '0, 1);
    apb_read_check(12'hFFC, '0, 1);
    apb_read_check(12'h400, '0, 1);
    apb_write_check(12'h064, 32'hFFFF_FFFF, 1);
    apb_write_check(12'h000, 32'h1234_5678, 0);
    apb_write_check(12'h004, 32'h1234_5678, 0);
    apb_read_check(12'h000, 32'h4445_4147, 0);
    apb_read_check(12'h004, 32'(free_count_value), 0);

    // interrupt enable, level and write-one-to-clear
    apb_write_check(12'h00C, 32'hFFFF_FFF5, 0);
    apb_read_check(12'h00C, 32'h0000_0005, 0);
    core_cycles(40);
    if (interrupt !== (any_discard || any_event[EVENT_DELIMITER])) begin
      fail($sformatf("interrupt %0d with enable 0x5", interrupt));
    end
    apb_write_check(12'h00C, 32'h0000_0000, 0);
    core_cycles(40);
    if (interrupt !== 1'b0) begin
      fail("interrupt stays high with enable 0");
    end
    apb_write_check(12'h008, 32'h0000_0005, 0);
    apb_read_check(12'h008, {28'd0, any_event[EVENT_PSDU_CUT], 1'b0, any_event[EVENT_FCS_ERROR], 1'b0}, 0);
    apb_write_check(12'h008, 32'h0000_000F, 0);
    apb_read_check(12'h008, 32'h0, 0);
    any_discard = 0;
    for (int e = 0; e < EVENT_W; e++) begin
      any_event[e] = 0;
    end

    // every counter clears on a write
    for (int r = 0; r < 4; r++) begin
      apb_write_check(12'h010 + 12'(4 * r), 32'h0, 0);
      discard_count[r] = 0;
    end
    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int e = 0; e < EVENT_W; e++) begin
        apb_write_check(12'h020 + 12'(16 * s + 4 * e), 32'hFFFF_FFFF, 0);
        slice_event_count[s][e] = 0;
      end
    end
    check_registers();

    // an interrupt from one fresh event
    apb_write_check(12'h00C, 32'h0000_0002, 0);
    @(negedge core_clk);
    event_percent = 100;
    @(negedge core_clk);
    event_percent = 0;
    core_cycles(40);
    if (interrupt !== 1'b1) begin
      fail("no interrupt on an FCS error");
    end
    check_registers();
    apb_write_check(12'h008, 32'h0000_0002, 0);
    core_cycles(40);
    if (interrupt !== 1'b0) begin
      fail("interrupt stays high after its status bit was cleared");
    end
    apb_write_check(12'h00C, 32'h0000_0000, 0);
    apb_write_check(12'h008, 32'h0000_000F, 0);
    for (int e = 0; e < EVENT_W; e++) begin
      any_event[e] = 0;
    end
  endtask

  task automatic core_reset_pulse(input int cycles);
    check_enable = 0;
    @(negedge core_clk);
    #(CORE_PERIOD / 3) core_reset_n = 1'b0;
    core_cycles(cycles);
    #(CORE_PERIOD / 5) core_reset_n = 1'b1;
  endtask

  // Reads of a counter that counts four events a cycle, so that some reads
  // meet a carry on its way between the fields of the counter.
  task automatic test_counter_under_load(input int reads);
    logic [31:0] value;
    bit          error;
    bit          completed;
    int          count_at_start;
    $display("-- counter reads while it counts");
    apb_write_check(12'h010, 32'h0, 0);
    discard_count[0]     = 0;
    discard_reason_fixed = 0;
    discard_percent      = 100;
    core_cycles(10);
    for (int i = 0; i < reads; i++) begin
      count_at_start = discard_count[0];
      apb_access(0, 12'h010, '0, value, error, completed);
      if (error || int'(value) < count_at_start - 32 || int'(value) > discard_count[0]) begin
        fail($sformatf("counter read %0d between counts %0d and %0d", value, count_at_start, discard_count[0]));
      end
    end
    discard_percent      = 0;
    discard_reason_fixed = -1;
    core_cycles(20);
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    bit          error;
    bit          completed;
    int          errors_seen;
    $display("-- core reset alone, in mid traffic and in mid access");

    // in mid traffic: ports quiet while the reset is in force
    request_percent = 60;
    write_percent   = 40;
    egress_percent  = 70;
    event_percent   = 5;
    discard_percent = 20;
    completion_valid = 4'b1111;
    for (int l = 0; l < NUM_LANES; l++) begin
      lane_enable[l] = 1;
    end
    core_cycles(100);
    check_enable = 0;
    @(negedge core_clk);
    #(CORE_PERIOD / 3) core_reset_n = 1'b0;
    begin
      int ready_low;
      int valid_low;
      ready_low = -1;
      valid_low = -1;
      for (int i = 1; i <= 6; i++) begin
        @(negedge core_clk);
        if (ready_low < 0 && completion_ready == 4'b0000) begin
          ready_low = i;
        end
        if (valid_low < 0 && tvalid == 4'b0000) begin
          valid_low = i;
        end
      end
      $display("FIGURE reset_assertion_to_ready_low_edges %0d", ready_low);
      $display("FIGURE reset_assertion_to_tvalid_low_edges %0d", valid_low);
      if (ready_low != 5) begin
        fail($sformatf("completion ready fell %0d edges after the reset", ready_low));
      end
      if (valid_low < 0 || valid_low > 5) begin
        fail($sformatf("egress tvalid fell %0d edges after the reset", valid_low));
      end
    end
    for (int i = 0; i < core_reset_cycles - 6; i++) begin
      if (completion_ready !== 4'b0000) begin
        fail("completion ready high in core reset");
      end
      if (tvalid !== 4'b0000) begin
        fail("egress tvalid high in core reset");
      end
      @(negedge core_clk);
    end
    stop_traffic();
    #(CORE_PERIOD / 5) core_reset_n = 1'b1;
    for (int i = 0; i < 6; i++) begin
      if (completion_ready !== 4'b0000) begin
        fail("completion ready high before the reset ended");
      end
      if (tvalid !== 4'b0000) begin
        fail("egress tvalid high before the reset ended");
      end
      @(negedge core_clk);
    end
    completion_valid = '0;
    core_cycles(40);
    clear_expectations();
    check_enable = 1;

    // registers read zero after the reset
    core_cycles(20);
    check_registers();

    // held reset: core registers answer with an error, the identifier still reads
    core_reset_n = 1'b0;
    core_cycles(60);
    apb_read_check(12'h004, '0, 1);
    apb_write_check(12'h00C, 32'hF, 1);
    apb_read_check(12'h000, 32'h4445_4147, 0);
    core_reset_n = 1'b1;
    core_cycles(40);
    apb_read_check(12'h00C, '0, 0);

    // in mid access, at every offset over one transfer
    errors_seen = 0;
    for (int offset = 0; offset < 48; offset += 1) begin
      apb_write_check(12'h00C, 32'h0000_0003, 0);
      fork
        apb_access(0, 12'h00C, '0, value, error, completed);
        begin
          core_cycles(offset);
          core_reset_pulse(core_reset_cycles);
        end
      join
      if (!completed) begin
        fail("access lost in core reset");
      end
      if (!error && value !== 32'h3) begin
        fail($sformatf("read 0x%08x around a core reset", value));
      end
      if (error) begin
        errors_seen++;
      end
      // the first access after the reset sees either an error or the reset value
      apb_access(0, 12'h00C, '0, value, error, completed);
      if (!error && value !== 32'h0) begin
        fail($sformatf("IRQ_ENABLE 0x%08x after a core reset", value));
      end
      core_cycles(40);
      apb_read_check(12'h00C, 32'h0, 0);
      check_enable = 1;
    end
    $display("FIGURE core_reset_access_errors %0d", errors_seen);

    // a write around a core reset never takes effect after it
    for (int offset = 0; offset < 48; offset += 1) begin
      fork
        apb_access(1, 12'h00C, 32'h0000_0005, value, error, completed);
        begin
          core_cycles(offset);
          core_reset_pulse(core_reset_cycles);
        end
      join
      if (!completed) begin
        fail("write lost in core reset");
      end
      core_cycles(40);
      apb_read_check(12'h00C, 32'h0, 0);
      check_enable = 1;
    end
    clear_expectations();
  endtask

  task automatic test_apb_reset();
    logic [31:0] value;
    bit          error;
    bit          completed;
    $display("-- APB reset alone, in mid access");
    for (int offset = 0; offset < 40; offset++) begin
      apb_write_check(12'h00C, 32'h0000_0001, 0);
      fork
        apb_access(1, 12'h00C, 32'h0000_0006, value, error, completed);
        begin
          core_cycles(offset);
          @(negedge apb_clk);
          apb_abandon = 1;
          apb_reset_n = 1'b0;
          psel = 1'b0;
          penable = 1'b0;
          repeat (apb_reset_cycles) @(negedge apb_clk);
          apb_reset_n = 1'b1;
          apb_abandon = 0;
        end
      join
      if (interrupt !== 1'b0) begin
        fail("interrupt high after an APB reset");
      end
      // an access in the first cycle after the reset ends
      apb_access(0, 12'h00C, '0, value, error, completed);
      if (error || (value !== 32'h1 && value !== 32'h6)) begin
        fail($sformatf("IRQ_ENABLE 0x%08x error %0d after an APB reset", value, error));
      end
      apb_read_check(12'h00C, value, 0);
    end
    apb_write_check(12'h00C, 32'h0, 0);
  endtask

  task automatic test_both_resets();
    logic [31:0] value;
    bit          error;
    bit          completed;
    $display("-- both resets at their minimum length");
    apb_write_check(12'h00C, 32'h0000_0009, 0);
    fork
      apb_access(0, 12'h00C, '0, value, error, completed);
      begin
        core_cycles(3);
        apb_abandon = 1;
        apb_reset_n  = 1'b0;
        core_reset_n = 1'b0;
        psel = 1'b0;
        penable = 1'b0;
        fork
          begin
            repeat (apb_reset_cycles) @(negedge apb_clk);
            apb_reset_n = 1'b1;
            apb_abandon = 0;
          end
          begin
            core_cycles(core_reset_cycles);
            core_reset_n = 1'b1;
          end
        join
      end
    join
    apb_access(0, 12'h00C, '0, value, error, completed);
    if (!error && value !== 32'h0) begin
      fail($sformatf("IRQ_ENABLE 0x%08x after both resets", value));
    end
    core_cycles(40);
    apb_read_check(12'h00C, 32'h0, 0);
    check_enable = 1;
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    for (int l = 0; l < NUM_LANES; l++) begin
      lane_enable[l] = 0;
      credits[l]     = STATION_QUEUE_DEPTH;
    end
    #1;
    $display("seed %0d test %s", seed, test_name);
    repeat (4) @(negedge apb_clk);
    apb_reset_n = 1'b1;
    test_reset_release();
    core_cycles(20);

    if (test_name == "all" || test_name == "spine") begin
      test_latency();
      test_egress_rate();
      test_head_wait(1000, -1, 15);
      test_head_wait(500, 2, 7);
      test_contention(3000, -1, 70, 50);
      test_contention(2000, 0, 90, 60);
      test_contention(2000, 3, 100, 100);
    end
    if (test_name == "all" || test_name == "registers") begin
      if (test_name == "registers") begin
        test_contention(1500, -1, 50, 50);
      end
      test_registers();
      test_counter_under_load(300);
      check_registers();
    end
    if (test_name == "all" || test_name == "resets") begin
      test_core_reset();
      test_apb_reset();
      test_both_resets();
      test_test_mode();
      test_contention(1000, -1, 70, 50);
      check_registers();
    end

    core_cycles(10);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #400_000_000;
    $display("UNIT FAIL: watchdog");
    $finish;
  end

endmodule
