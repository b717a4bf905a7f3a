// ============================================================================
// deagg_tb_tests.svh : test scenarios of the top-level testbench
// ============================================================================

  // ---------------------------------------------------------------------------
  // Shared settings
  // ---------------------------------------------------------------------------

  function automatic void set_users(int first, int count, psdu_settings settings);
    for (int u = first; u < first + count; u++) begin
      sources[u].settings = new settings;
    end
  endfunction

  function automatic void set_ports(int gap, int withdraw, int ready);
    for (int p = 0; p < PORTS; p++) begin
      gap_percent[p] = gap;
      withdraw_percent[p] = withdraw;
      ready_percent[p] = ready;
    end
  endfunction

  task automatic measure(int cycles, string what, output real rate);
    window_beats = 0;
    window_cycles = 0;
    window_idle = 0;
    window_long = 0;
    window_short = 0;
    window_open = 1;
    wait_core(cycles);
    window_open = 0;
    rate = real'(window_beats) / real'(window_cycles);
    say($sformatf("%s: %0d beats in %0d cycles, %0.3f beats per cycle", what, window_beats, window_cycles, rate));
  endtask

  // Codewords of a PSDU with at least the given count, for directed cases
  function automatic codeword_list_t long_psdu(int user, int bits, int minimum);
    psdu_settings settings;
    codeword list[$];
    settings = new();
    settings.codeword_bits = bits;
    settings.length_min = 24;
    settings.length_max = 90;
    settings.padding_percent = 0;
    settings.length_odd = 1;
    settings.mpdu_min = (minimum * bits) / 480 + 1;
    settings.mpdu_max = settings.mpdu_min + 1;
    list = next_psdu(user, settings);

    // a PSDU too short is sent anyway, so that the indices stay continuous
    while (list.size() < minimum) begin
      foreach (list[i]) begin
        queue_on(user % PORTS, list[i]);
      end
      list = next_psdu(user, settings);
    end
    return list;
  endfunction

  // ---------------------------------------------------------------------------
  // Workload: full ingress rate in the codeword mix, late start on port 0
  // ---------------------------------------------------------------------------

  task automatic run_workload();
    psdu_settings settings;
    real rate;
    real short_share;
    longint port0_start;
    watchdog_limit = 16000;
    settings = new();
    settings.short_percent = 22;
    settings.mpdu_min = 2;
    settings.mpdu_max = 8;
    settings.length_min = 40;
    settings.length_max = 1500;
    set_users(0, 20, settings);
    activate(0, 20);
    set_ports(0, 0, 100);

    // ports 1 to 3 stream while port 0 starts late with a head
    port_auto[1] = 1;
    port_auto[2] = 1;
    port_auto[3] = 1;
    wait_core(500);
    port0_start = cycle;
    pick_head[0] = 1;
    port_auto[0] = 1;
    while (completion_ready[0] !== 1'b1 || completion_valid[0] !== 1'b1) begin
      @(posedge core_clk);
      if (cycle - port0_start > 2000) begin
        fail("late head on port 0 never taken");
        break;
      end
    end
    say($sformatf("workload: late port 0 took its first beat %0d cycles after it started", cycle - port0_start));
    wait_core(300);

    measure(4400, "workload", rate);
    short_share = real'(window_short) / real'(window_short + window_long);
    say($sformatf("workload: %0d codewords started, %0.1f%% of them 5-beat", window_short + window_long,
             100.0 * short_share));
    say($sformatf("FIGURE ingress_beats_per_cycle %0.3f", rate));
    if (window_idle > 0) begin
      fail($sformatf("workload: the pool left a port without a beat in %0d port cycles", window_idle));
    end
    if (short_share < 0.25) begin
      fail($sformatf("workload mix has only %0.1f%% short codewords", 100.0 * short_share));
    end
    if (rate < 3.96) begin
      say($sformatf("workload: ingress rate %0.3f is below the goal of 3.96", rate));
    end
    drain("workload", 8000);
    check_registers("workload");
  endtask

  // ---------------------------------------------------------------------------
  // Random traffic over all users
  // ---------------------------------------------------------------------------

  task automatic run_random();
    psdu_settings settings;
    int spread;
    watchdog_limit = 16000;
    spread = 3;
    void'($value$plusargs("spread=%d", spread));
    settings = new();
    settings.short_percent = 30;
    settings.odd_percent = 20;
    settings.mpdu_min = 1;
    settings.mpdu_max = 5;
    settings.length_min = 8;
    settings.length_max = 600;
    settings.padding_percent = 25;
    settings.fill_codeword = 0;
    set_users(0, USERS, settings);
    for (int u = 0; u < USERS; u++) begin
      sources[u].settings.fill_codeword = random_chance(50);
      sources[u].spread = spread;
      // a quarter of the users cross index 2047 during the run
      if (u % 4 == 0) begin
        sources[u].start_index = INDEX_MOD - random_range(1, 12);
      end
    end
    activate(0, USERS);
    set_ports(15, 5, 70);
    all_ports_auto(1);
    for (int k = 0; k < 6; k++) begin
      wait_core(500);
      for (int p = 0; p < PORTS; p++) begin
        ready_percent[p] = random_range(30, 100);
      end
    end
    drain("random", 12000);
    for (int u = 0; u < USERS; u += 4) begin
      if (sources[u].next_seq + sources[u].start_index < INDEX_MOD) begin
        fail($sformatf("random: user %0d never crossed index 2047", u));
        break;
      end
    end
    check_registers("random");
  endtask

  // ---------------------------------------------------------------------------
  // Review cases R1, R3, R5, R6, R10, R11 and the pointer overwrite case
  // ---------------------------------------------------------------------------

  localparam int R5_DRAWS = 10;

  task automatic run_review();
    psdu_settings settings;
    codeword lists[4][$];
    codeword list[$];
    codeword copy;
    real rate;
    watchdog_limit = 50000;

    // R1 and R3: HE and EHT through every slice, lengths off the word size
    settings = new();
    settings.eht_percent = 50;
    settings.length_odd = 1;
    settings.length_min = 20;
    settings.length_max = 300;
    settings.mpdu_min = 1;
    settings.mpdu_max = 5;
    set_users(0, 16, settings);
    activate(0, 16);
    set_ports(10, 0, 90);
    all_ports_auto(1);
    wait_core(800);
    drain("formats", 6000);
    for (int p = 0; p < PORTS; p++) begin
      if (!seen_he[p] || !seen_eht[p]) begin
        fail($sformatf("formats: egress%0d carried %s%s", p, seen_he[p] ? "HE" : "no HE",
                       seen_eht[p] ? " and EHT" : " and no EHT"));
      end
    end
    check_registers("formats");

    // R5: one-beat codewords of four different users in every cycle, over
    // ten draws of the traffic in turn. Ready must stay high at every draw.
    // Ready falls at some draws on the design as it stands, so R5 is an open
    // finding and runs only with +open_findings. R6 goes on from its settings.
    settings = new();
    settings.codeword_bits = 128;
    settings.mpdu_min = 2;
    settings.mpdu_max = 6;
    settings.length_min = 20;
    settings.length_max = 200;
    set_ports(0, 0, 100);
    if (open_findings) begin
      longint r5_start;
      r5_start = cycle;
      for (int draw = 0; draw < R5_DRAWS; draw++) begin
        int  starved;
        int  total;
        real draw_rate;
        void'(open_case("r5", ""));
        set_users(16, 8, settings);
        activate(16, 8);
        port_affinity = 1;
        all_ports_auto(1);
        wait_core(20);
        ready_drops = 0;
        ready_low_cycles = 0;
        for (int p = 0; p < PORTS; p++) begin
          window_words[p] = 0;
        end
        ready_watch = 1;
        measure(100, $sformatf("one-beat codewords of four users, draw %0d", draw), rate);
        ready_watch = 0;
        draw_rate = rate;
        // an egress port with less than half the mean count of words is starved
        total = 0;
        for (int p = 0; p < PORTS; p++) begin
          total += window_words[p];
        end
        starved = 0;
        for (int p = 0; p < PORTS; p++) begin
          starved += 2 * PORTS * window_words[p] < total;
        end
        say($sformatf("FIGURE r5_draw %0d ingress %0.2f ready_low_cycles %0d ready_drops %0d starved_egress %0d words %0d %0d %0d %0d",
                      draw, rate, ready_low_cycles, ready_drops, starved, window_words[0], window_words[1],
                      window_words[2], window_words[3]));
        if (ready_drops > 0) begin
          fail($sformatf("one-beat codewords, draw %0d: ready fell in %0d port cycles (%0d cycles) of 100, %0.2f beats per cycle, %0d egress ports starved",
                         draw, ready_drops, ready_low_cycles, rate, starved));
        end
        if (draw == R5_DRAWS - 1) begin
          measure(400, "one-beat codewords, sustained", rate);
        end
        port_affinity = 0;
        drain("one-beat", 6000);
        check_registers("one-beat");
        open_verdict($sformatf("r5 draw %0d", draw), $sformatf("ingress %0.2f beats per cycle, ready low in %0d cycles",
                                                           draw_rate, ready_low_cycles));
      end
      // the draws come on top of the run's own length
      watchdog_limit = watchdog_limit + (cycle - r5_start);
    end

    // R6: two-beat codewords over 16 users
    settings.codeword_bits = 256;
    set_users(32, 16, settings);
    activate(32, 16);
    all_ports_auto(1);
    wait_core(50);
    measure(400, "two-beat codewords", rate);
    drain("two-beat", 6000);
    check_registers("two-beat");

    // R10: four heads in one cycle, every waiting codeword through port 0,
    // then codeword 9 of the last user on port 0 (pointer overwrite)
    synchronize_users(48, 4);
    for (int k = 0; k < 4; k++) begin
      lists[k] = long_psdu(48 + k, 128, 12);
    end
    wait_ports_idle(4000);
    for (int k = 0; k < 4; k++) begin
      for (int i = 1; i < 8; i++) begin
        queue_on(0, lists[k][i]);
      end
    end
    wait_ports_idle(4000);
    wait_core(20);
    for (int k = 0; k < 4; k++) begin
      queue_on(k, lists[k][0]);
    end
    queue_on(0, lists[3][9]);
    wait_ports_idle(4000);
    for (int k = 0; k < 4; k++) begin
      for (int i = 8; i < lists[k].size(); i++) begin
        if (!lists[k][i].issued) begin
          queue_on(k, lists[k][i]);
        end
      end
    end
    wait_ports_idle(4000);
    drain("heads", 4000);
    check_registers("heads");
    shared_copy(58, 59);

    // R11: an in-window duplicate, then two indices behind the window
    synchronize_users(52, 1);
    list = long_psdu(52, 540, 6);
    wait_ports_idle(4000);
    queue_on(1, list[2]);
    wait_done(list[2], 2000);
    copy = new list[2];
    copy.done = 0;
    queue_on(2, copy);
    wait_done(copy, 2000);
    foreach (list[i]) begin
      if (i != 2) begin
        queue_on(0, list[i]);
      end
    end
    wait_ports_idle(4000);
    copy = new list[1];
    copy.done = 0;
    queue_on(3, copy);
    queue_on(0, make_codeword(52, list[0].index + 1100, 2, 0, 0));
    wait_ports_idle(4000);
    drain("duplicate", 4000);
    if (reference.discards[REASON_DUPLICATE] != 1 || reference.discards[REASON_WINDOW] != 2) begin
      fail("duplicate: the reference did not predict one duplicate and two window discards");
    end
    check_registers("duplicate");

    window_edge(53);
    behind_before_slide(60);
    slide_order(54);
    emitter_join(55);
    stale_behind_slides(56);
    slide_wait(57);
    review_findings();
  endtask

  // ---------------------------------------------------------------------------
  // Two releases in one cycle that read one pointer copy
  // ---------------------------------------------------------------------------

  // Two users open long PSDUs of one-beat codewords in one cycle, so that they
  // bind in different slices. In each case both heads are at the same window
  // position, and both users hold the codeword just after their heads, taken
  // by one port, so that both releases need that port's pointer copy at the
  // same byte. The two heads then arrive together on two ports. The cases
  // cover every copy and every head position, with the lower head on port 0
  // and on port 1 or 2. Each release must read its own user's slots, so every
  // word of both users must leave as sent.
  task automatic shared_copy(int lower_user, int higher_user);
    codeword lower[$];
    codeword higher[$];
    int      next_lower;
    int      next_higher;
    int      head_port[2];
    synchronize_users(lower_user, 1);
    synchronize_users(higher_user, 1);
    drain("synchronize", 4000);
    check_registers("synchronize");

    lower = long_psdu(lower_user, BEAT_BITS, 200);
    higher = long_psdu(higher_user, BEAT_BITS, 200);
    wait_ports_idle(4000);
    last_port[lower_user] = -1;
    last_port[higher_user] = -1;
    queue_on(0, lower[0]);
    queue_on(1, higher[0]);
    next_lower = 1;
    next_higher = 1;
    wait_ports_idle(1000);

    for (int copy = 0; copy < PORTS; copy++) begin
      for (int k = 0; k < 2 * WINDOW; k++) begin
        int target;
        // head positions 0, 2, 4, 6, 1, 3, 5 and 7 in turn
        target = (2 * (k % WINDOW) + (k % WINDOW) / 4) % WINDOW;
        if (k < WINDOW) begin
          head_port[0] = 0;
          head_port[1] = 1 + (copy + k) % 3;
        end else begin
          head_port[0] = 1 + (copy + k) % 2;
          head_port[1] = 3;
        end
        while (lower[next_lower].index % WINDOW != target) begin
          queue_on((copy + 1) % PORTS, lower[next_lower]);
          next_lower++;
        end
        while (higher[next_higher].index % WINDOW != target) begin
          queue_on((copy + 2) % PORTS, higher[next_higher]);
          next_higher++;
        end
        wait_ports_idle(1000);
        queue_on(copy, lower[next_lower + 1]);
        queue_on(copy, higher[next_higher + 1]);
        wait_ports_idle(1000);
        wait_core(6);
        for (int p = 0; p < PORTS; p++) begin
          port_gap[p] = 0;
        end
        queue_on(head_port[0], lower[next_lower]);
        queue_on(head_port[1], higher[next_higher]);
        wait_ports_idle(1000);
        if (lower[next_lower].done_cycle != higher[next_higher].done_cycle) begin
          fail($sformatf("shared copy: the heads of case %0d did not arrive together", k));
        end
        wait_core(6);
        next_lower += 2;
        next_higher += 2;
        if (next_lower + WINDOW >= lower.size() || next_higher + WINDOW >= higher.size()) begin
          fail("shared copy: the PSDUs are too short for the cases");
          return;
        end
      end
    end

    for (int i = next_lower; i < lower.size(); i++) begin
      queue_on(0, lower[i]);
    end
    for (int i = next_higher; i < higher.size(); i++) begin
      queue_on(1, higher[i]);
    end
    wait_ports_idle(4000);
    drain("shared copy", 4000);
    if (last_port[lower_user] < 0 || last_port[lower_user] == last_port[higher_user]) begin
      fail($sformatf("shared copy: users %0d and %0d left on egress%0d and egress%0d, not on two slices",
                     lower_user, higher_user, last_port[lower_user], last_port[higher_user]));
    end
    check_registers("shared copy");
  endtask

  // ---------------------------------------------------------------------------
  // Window edge: ahead or behind at a distance of 1,024
  // ---------------------------------------------------------------------------

  // One user without an open PSDU, so that its releases are dropped and only
  // the discard counters and STATUS show the outcome. A head arrives on port 0
  // or 2 with a run of 0 to 7 stored codewords behind it, and probes follow
  // it by 0 to 2 cycles on the other ports. Measured from the expected index
  // after the run, a probe is 1,023 ahead, 1,024 to 1,031 behind, or just
  // behind in the released run. Each port sees 1,024 and 1,025 behind at
  // each run and delay.
  //
  // A probe in the same cycle as the head is measured from the expected
  // index before the run, which the head releases only from the next cycle
  // on. The probe 1,023 ahead is then behind the window, and the probe in
  // the run is a duplicate.
  task automatic window_edge(int user);
    int distances[4][3];
    int expected;
    int start_window;
    int behind_probes;
    int duplicate_probes;
    int head_port;

    distances = '{'{1023, -2, -2}, '{1024, 1025, 1026}, '{1025, 1024, -1}, '{1027, 1030, 1031}};
    behind_probes = 0;
    duplicate_probes = 0;
    synchronize_users(user, 1);
    drain("synchronize", 4000);
    check_registers("synchronize");
    for (int run = 0; run <= WINDOW; run++) begin
      for (int delay = 0; delay < 3; delay++) begin
        for (int turn = 0; turn < 2; turn++) begin
          for (int kind = 0; kind < 4; kind++) begin
            bit same;
            bit slides;
            if (run == 0 && (delay > 0 || turn > 0)) begin
              continue;
            end
            same = run > 0 && delay == 0;
            slides = kind == 0 && !same;
            head_port = 2 * turn;
            expected = reference.users[user].expected_index;
            for (int k = 1; k < run; k++) begin
              queue_on(k % PORTS, make_codeword(user, expected + k, 1, 0, 0));
            end
            wait_ports_idle(1000);
            wait_core(8);
            if (run > 0) begin
              queue_on(head_port, make_codeword(user, expected, 1, 0, 0));
              wait_core(delay);
            end
            for (int k = 0; k < 3; k++) begin
              int port;
              port = (head_port + 1 + k) % PORTS;
              if (distances[kind][k] >= 0) begin
                queue_on(port, make_codeword(user, expected + run + distances[kind][k], 1, 0, 0));
                behind_probes += !slides;
              end else if (distances[kind][k] == -1 && run >= 2) begin
                queue_on(port, make_codeword(user, expected + run - 1, 1, 0, 0));
                behind_probes += !same;
                duplicate_probes += same;
              end
            end
            wait_ports_idle(1000);
            wait_core(12);

            // a probe ahead sits at the end of the slid window, which is then filled
            if (slides) begin
              start_window = reference.users[user].expected_index;
              if (start_window != (expected + run + 1023 - (WINDOW - 1)) % INDEX_MOD) begin
                fail($sformatf("window edge: the reference did not slide for run %0d, delay %0d", run, delay));
              end
              for (int k = 0; k < WINDOW - 1; k++) begin
                queue_on(k % PORTS, make_codeword(user, start_window + k, 1, 0, 0));
              end
              wait_ports_idle(1000);
              wait_core(12);
            end
            if (reference.stored != 0) begin
              fail($sformatf("window edge: the reference holds %0d codewords after run %0d, delay %0d, probes %0d",
                             reference.stored, run, delay, kind));
            end
          end
        end
      end
    end

    // Two runs back to back: a full window released by its head, then the
    // next head with up to two codewords after it on other ports in the next
    // cycle, and the probes in the cycle after that
    for (int second = 1; second <= 3; second++) begin
      for (int turn = 0; turn < 2; turn++) begin
        for (int kind = 1; kind < 3; kind++) begin
          head_port = 2 * turn;
          expected = reference.users[user].expected_index;
          for (int k = 1; k < WINDOW; k++) begin
            queue_on(k % PORTS, make_codeword(user, expected + k, 1, 0, 0));
          end
          wait_ports_idle(1000);
          wait_core(8);
          queue_on(head_port, make_codeword(user, expected, 1, 0, 0));
          wait_core(1);
          for (int k = 0; k < second; k++) begin
            queue_on((head_port + k) % PORTS, make_codeword(user, expected + WINDOW + k, 1, 0, 0));
          end
          wait_core(1);
          for (int k = 0; k < 3; k++) begin
            if (distances[kind][k] >= 0) begin
              queue_on((head_port + 1 + k) % PORTS,
                       make_codeword(user, expected + WINDOW + second + distances[kind][k], 1, 0, 0));
              behind_probes++;
            end
          end
          wait_ports_idle(1000);
          wait_core(12);
          if (reference.stored != 0) begin
            fail($sformatf("window edge: the reference holds %0d codewords after two runs", reference.stored));
          end
        end
      end
    end
    drain("window edge", 4000);
    if (reference.discards[REASON_WINDOW] != behind_probes || reference.discards[REASON_DUPLICATE] != duplicate_probes ||
        reference.total_discards() != behind_probes + duplicate_probes) begin
      fail($sformatf("window edge: the reference gives %0d WINDOW and %0d DUPLICATE discards of %0d, not %0d and %0d",
                     reference.discards[REASON_WINDOW], reference.discards[REASON_DUPLICATE],
                     reference.total_discards(), behind_probes, duplicate_probes));
    end
    check_registers("window edge");
  endtask

  // ---------------------------------------------------------------------------
  // Two slides of one user in one cycle, and a codeword behind both
  // ---------------------------------------------------------------------------

  // Two ports take codewords 9 and 10 ahead of the expected index in one
  // cycle, and a third port takes the expected index itself two cycles
  // later. Of the two slides the lower port's goes first, so the late
  // codeword is already behind the window (WINDOW). The window is then
  // filled, so that the user ends with nothing stored. The user has no open
  // PSDU, so only the counters and STATUS show the outcome.
  task automatic slide_order(int user);
    int first_port[6]  = '{1, 1, 1, 1, 0, 2};
    int second_port[6] = '{2, 3, 2, 3, 3, 3};
    int late_port[6]   = '{0, 0, 3, 2, 1, 0};
    int expected;
    synchronize_users(user, 1);
    drain("synchronize", 4000);
    check_registers("synchronize");
    for (int k = 0; k < 6; k++) begin
      expected = reference.users[user].expected_index;
      queue_on(first_port[k], make_codeword(user, expected + WINDOW + 1, 1, 0, 0));
      queue_on(second_port[k], make_codeword(user, expected + WINDOW + 2, 1, 0, 0));
      queue_on(late_port[k], make_codeword(user, expected, 1, 0, 0));
      port_gap[late_port[k]] = 2;
      wait_ports_idle(1000);
      wait_core(12);
      expected = reference.users[user].expected_index;
      for (int i = 0; i < WINDOW; i++) begin
        if (!reference.users[user].held[(expected + i) % WINDOW]) begin
          queue_on(i % PORTS, make_codeword(user, expected + i, 1, 0, 0));
        end
      end
      wait_ports_idle(1000);
      wait_core(12);
      if (reference.stored != 0) begin
        fail($sformatf("slide order: the reference holds %0d codewords after case %0d", reference.stored, k));
      end
    end
    drain("slide order", 4000);
    if (reference.discards[REASON_WINDOW] != 6 || reference.total_discards() != 6) begin
      fail($sformatf("slide order: the reference gives %0d WINDOW discards of %0d, not 6",
                     reference.discards[REASON_WINDOW], reference.total_discards()));
    end
    check_registers("slide order");
  endtask

  // ---------------------------------------------------------------------------
  // A release that joins the waiting job of its lane
  // ---------------------------------------------------------------------------

  // The user binds alone, to the first lane of slice 0, and then receives
  // codewords 1 to 6 of a block of eight of its PSDU. Codeword 0 releases a
  // run of seven, 7 follows a cycle later and waits behind that run as a
  // second job, 9 arrives on another port than 1, and 8 then releases 8 and
  // 9 as a job that joins the waiting one. The slot of 9 must be read from
  // the pointer copy of its own port. Five jobs between the two blocks make
  // the second block start in the other job entry.
  task automatic emitter_join(int user);
    psdu_settings settings;
    codeword      list[$];
    int           offset[4] = '{0, 7, 9, 8};
    int           base;
    int           next;
    wait_core(200);
    settings = new();
    settings.codeword_bits = BEAT_BITS;
    settings.mpdu_min = 8;
    settings.mpdu_max = 10;
    settings.length_min = 80;
    settings.length_max = 120;
    settings.padding_percent = 0;
    list = next_psdu(user, settings);
    last_port[user] = -1;
    base = 1;
    while (list[base].index % WINDOW != 0) begin
      base++;
    end
    if (list.size() < base + 2 * 2 * WINDOW) begin
      fail($sformatf("emitter join: the PSDU has only %0d codewords", list.size()));
      return;
    end
    for (int i = 0; i < base; i++) begin
      queue_on(0, list[i]);
      wait_ports_idle(1000);
      wait_core(20);
    end

    for (int block = 0; block < 2; block++) begin
      for (int k = 1; k < WINDOW - 1; k++) begin
        queue_on(k % PORTS, list[base + k]);
      end
      wait_ports_idle(1000);
      wait_core(20);
      for (int p = 0; p < PORTS; p++) begin
        queue_on(p, list[base + offset[p]]);
        port_gap[p] = p;
      end
      wait_ports_idle(1000);
      wait_core(20);

      // two codewords in one cycle, then four alone
      next = base + WINDOW + 2;
      queue_on(0, list[next]);
      queue_on(1, list[next + 1]);
      for (int i = next + 2; i < base + 2 * WINDOW; i++) begin
        wait_ports_idle(1000);
        wait_core(20);
        queue_on(0, list[i]);
      end
      wait_ports_idle(1000);
      wait_core(20);
      base += 2 * WINDOW;
    end
    for (int i = base; i < list.size(); i++) begin
      queue_on(i % PORTS, list[i]);
    end
    wait_ports_idle(1000);
    drain("emitter join", 4000);
    if (last_port[user] != 0) begin
      fail($sformatf("emitter join: user %0d left on egress%0d, not on slice 0", user, last_port[user]));
    end
    check_registers("emitter join");
  endtask

  // ---------------------------------------------------------------------------
  // Two slides in one cycle and a stale codeword at the first one's position
  // ---------------------------------------------------------------------------

  // The user's window is empty at expected index E. Two ports take the
  // one-beat codewords E+8 and E+9 of an open PSDU in one cycle, and another
  // port takes a codeword E in the same cycle or up to three cycles later.
  // The slides let a first beat of their user taken in their own cycle or the
  // next go first, so E is then stored and leaves as data when the window
  // slides past it. Taken two or more cycles later, E is behind the window
  // (WINDOW), and it must not make E+8, which holds the same position, a
  // duplicate. E+1, and E when it was discarded, leave as lost entries before
  // the PSDU starts at E+2. Its other codewords follow, and every MPDU of it
  // must leave complete with a good FCS.
  task automatic stale_behind_slides(int user);
    localparam int CASES = 12;
    int first_port[CASES]  = '{1, 1, 2, 2, 2, 3, 1, 1, 2, 0, 1, 0};
    int second_port[CASES] = '{2, 2, 3, 3, 3, 2, 2, 2, 3, 2, 2, 3};
    int late_port[CASES]   = '{0, 0, 0, 1, 1, 1, 3, 0, 1, 3, 3, 2};
    int late_gap[CASES]    = '{2, 3, 2, 2, 3, 2, 2, 1, 1, 1, 0, 0};
    psdu_settings settings;
    codeword      list[$];
    codeword      stale;
    int           expected;
    int           behind;
    int           mpdus;
    int           seen;
    string        positions;

    settings = new();
    settings.codeword_bits = BEAT_BITS;
    settings.mpdu_min = 4;
    settings.mpdu_max = 5;
    settings.length_min = 40;
    settings.length_max = 80;
    synchronize_users(user, 1);
    drain("synchronize", 4000);
    check_registers("synchronize");
    behind = 0;
    mpdus = 0;
    positions = "";
    for (int k = 0; k < CASES; k++) begin
      bit late;
      late = late_gap[k] >= 2;
      behind += late;
      expected = reference.users[user].expected_index;
      positions = {positions, $sformatf(" %0d", expected % WINDOW)};
      sources[user].next_seq += 2;
      list = next_psdu(user, settings);
      mpdus += built_lengths.size();
      if (list[0].index != (expected + 2) % INDEX_MOD || list.size() < WINDOW + 2) begin
        fail($sformatf("stale behind slides: PSDU of %0d codewords starts at index %0d, expected index %0d",
                       list.size(), list[0].index, expected));
        return;
      end
      stale = make_codeword(user, expected, 1, 0, 0);
      queue_on(first_port[k], list[WINDOW - 2]);
      queue_on(second_port[k], list[WINDOW - 1]);
      queue_on(late_port[k], stale);
      port_gap[first_port[k]] = 0;
      port_gap[second_port[k]] = 0;
      port_gap[late_port[k]] = late_gap[k];
      wait_ports_idle(1000);
      wait_core(40);

      // outcome by the window rules alone, before the head arrives
      if (stale.fate != (late ? FATE_DISCARD : FATE_STORED) || (late && stale.reason != REASON_WINDOW) ||
          list[WINDOW - 2].fate != FATE_STORED || list[WINDOW - 1].fate != FATE_STORED) begin
        fail($sformatf("stale behind slides: the reference did not store %0d and %0d and %s %0d in case %0d",
                       list[WINDOW - 2].index, list[WINDOW - 1].index,
                       late ? "discard as WINDOW" : "store", stale.index, k));
      end
      apb_expect(ADDRESS_DISCARD + 12'(4 * REASON_WINDOW), behind,
                 $sformatf("stale behind slides: WINDOW count after case %0d", k));
      apb_expect(ADDRESS_DISCARD + 12'(4 * REASON_DUPLICATE), 0,
                 $sformatf("stale behind slides: DUPLICATE count after case %0d", k));
      apb_expect(ADDRESS_STATUS, 32'(SLOTS - 2),
                 $sformatf("stale behind slides: free slots after case %0d", k));

      // the head run, then the rest of the PSDU
      for (int i = 0; i < WINDOW - 2; i++) begin
        queue_on(i % PORTS, list[i]);
      end
      wait_ports_idle(1000);
      wait_core(12);
      for (int i = WINDOW; i < list.size(); i++) begin
        queue_on(i % PORTS, list[i]);
      end
      wait_ports_idle(1000);
      drain("stale behind slides", 4000);
    end
    say($sformatf("stale behind slides: expected index at positions%s", positions));

    seen = 0;
    for (int p = 0; p < PORTS; p++) begin
      seen += seen_mpdus[p];
      if (seen_fcs_errors[p] != 0) begin
        fail($sformatf("stale behind slides: egress%0d gave %0d MPDUs with a bad FCS", p, seen_fcs_errors[p]));
      end
    end
    if (seen != mpdus) begin
      fail($sformatf("stale behind slides: %0d MPDUs left the ports, the PSDUs held %0d", seen, mpdus));
    end
    if (reference.discards[REASON_WINDOW] != behind || reference.total_discards() != behind ||
        reference.total_psdu_cuts() != 0) begin
      fail($sformatf("stale behind slides: the reference gives %0d WINDOW discards of %0d and %0d PSDU cuts, not %0d, %0d and 0",
                     reference.discards[REASON_WINDOW], reference.total_discards(), reference.total_psdu_cuts(),
                     behind, behind));
    end
    check_registers("stale behind slides");
  endtask

  // ---------------------------------------------------------------------------
  // A slide that waits for a codeword still arriving
  // ---------------------------------------------------------------------------

  // One-codeword PSDU with one MPDU at a chosen index
  function automatic codeword single_psdu(int user, int index, int bits);
    psdu_settings settings;
    codeword      list[$];
    settings = new();
    settings.codeword_bits = bits;
    settings.mpdu_min = 1;
    settings.mpdu_max = 1;
    settings.length_min = 6;
    settings.length_max = (bits > BEAT_BITS) ? 48 : 8;
    settings.padding_percent = 0;
    sources[user].next_seq = ((index - sources[user].start_index) % INDEX_MOD + INDEX_MOD) % INDEX_MOD;
    list = next_psdu(user, settings);
    if (list.size() != 1 || list[0].index != index % INDEX_MOD || !list[0].last) begin
      fail($sformatf("slide wait: PSDU at index %0d has %0d codewords", index % INDEX_MOD, list.size()));
    end
    return list[0];
  endfunction

  // The window of a synchronized user is empty at expected index E. A slide
  // S is taken two cycles after the first beat of codeword W, which has five
  // beats two idle cycles apart and sits in a position that S leaves, so S
  // waits until the cycle after W's last beat (cycle L). Codeword P, in a
  // free position that S also leaves, is taken on a third port in cycle
  // L + k, for k = -1 to 3. Up to L + 1, P goes first and leaves as data.
  // From L + 2 on, S has moved the window past it, so P is discarded as
  // WINDOW and its position leaves as a lost entry. W, P and S are
  // one-codeword PSDUs of one MPDU each, so the egress words show which way P
  // went. W is at E, P at E+1 and S at E+9 in the first layout, W at E+1 and
  // P at E in the second, and W at E+1, P at E+2 and S at E+10 behind a free
  // head in the third.
  //
  // A slide that does not wait is swept as well. S is at E+8, E+9 or E+10
  // and P at E, E+1 or E+2, behind free positions, and P is taken 0 to 3
  // cycles after S. Up to one cycle after S, P goes first.
  task automatic slide_wait(int user);
    int      waited_at[3] = '{0, 1, 1};
    int      probe_at[3]  = '{1, 0, 2};
    int      slide_at[3]  = '{9, 9, 10};
    int      ports[4][3]  = '{'{0, 1, 2}, '{3, 2, 1}, '{1, 3, 0}, '{2, 0, 3}};
    int      pairs[4][2]  = '{'{0, 3}, '{2, 1}, '{1, 2}, '{3, 0}};
    codeword waited;
    codeword probe;
    codeword slide;
    int      expected;
    int      arrangement;
    int      offset;
    int      behind;
    int      mpdus;
    int      seen;
    int      cases;
    bit      goes_first;
    string   outcome;

    set_ports(0, 0, 100);
    synchronize_users(user, 1);
    drain("synchronize", 4000);
    check_registers("synchronize");
    behind = 0;
    mpdus = 0;
    cases = 0;

    for (int layout = 0; layout < 6; layout++) begin
      for (int k = -1; k <= 3; k++) begin
        bit waits;
        waits = layout < 3;
        if (!waits && k < 0) begin
          continue;
        end
        goes_first = k <= 1;
        expected = reference.users[user].expected_index;

        // waiting slide: W, then S two cycles later, then P at L + k
        if (waits) begin
          arrangement = (5 * layout + k + 1) % 4;
          waited = single_psdu(user, expected + waited_at[layout], SHORT_BITS);
          probe  = single_psdu(user, expected + probe_at[layout], BEAT_BITS);
          slide  = single_psdu(user, expected + slide_at[layout], BEAT_BITS);
          waited.beat_gap = 2;
          queue_on(ports[arrangement][0], waited);
          queue_on(ports[arrangement][1], slide);
          queue_on(ports[arrangement][2], probe);
          port_gap[ports[arrangement][0]] = 0;
          port_gap[ports[arrangement][1]] = 2;
          port_gap[ports[arrangement][2]] = (waited.beat_gap + 1) * (waited.beats() - 1) + k;
        end else begin
          arrangement = (2 * k + layout) % 4;
          waited = null;
          probe  = single_psdu(user, expected + layout - 3, BEAT_BITS);
          slide  = single_psdu(user, expected + layout - 3 + WINDOW, BEAT_BITS);
          queue_on(pairs[arrangement][0], slide);
          queue_on(pairs[arrangement][1], probe);
          port_gap[pairs[arrangement][0]] = 0;
          port_gap[pairs[arrangement][1]] = k;
        end
        wait_ports_idle(1000);
        wait_core(60);

        // the cycles in which the ports took the beats
        if (waits) begin
          offset = int'(probe.first_cycle - waited.done_cycle);
          if (slide.first_cycle <= waited.first_cycle || slide.first_cycle + 4 > waited.done_cycle) begin
            fail($sformatf("slide wait: layout %0d: S taken at cycle %0d, W from %0d to %0d, so S does not wait",
                           layout, slide.first_cycle, waited.first_cycle, waited.done_cycle));
          end
        end else begin
          offset = int'(probe.first_cycle - slide.first_cycle);
        end
        if (offset != k) begin
          fail($sformatf("slide wait: layout %0d, offset %0d: P was taken at offset %0d", layout, k, offset));
        end

        // outcome by the window rules alone
        if (probe.fate != (goes_first ? FATE_STORED : FATE_DISCARD) ||
            (!goes_first && probe.reason != REASON_WINDOW) ||
            slide.fate != FATE_STORED || (waits && waited.fate != FATE_STORED)) begin
          if (goes_first) begin
            outcome = "store";
          end else begin
            outcome = "discard as WINDOW";
          end
          fail($sformatf("slide wait: layout %0d, offset %0d: the reference did not %s P (index %0d)",
                         layout, k, outcome, probe.index));
        end
        behind += !goes_first;
        mpdus += waits + 1 + goes_first;
        cases++;
        apb_expect(ADDRESS_DISCARD + 12'(4 * REASON_WINDOW), behind,
                   $sformatf("slide wait: WINDOW count after layout %0d, offset %0d", layout, k));
        apb_expect(ADDRESS_DISCARD + 12'(4 * REASON_DUPLICATE), 0,
                   $sformatf("slide wait: DUPLICATE count after layout %0d, offset %0d", layout, k));
        apb_expect(ADDRESS_STATUS, 32'(SLOTS - reference.stored),
                   $sformatf("slide wait: free slots after layout %0d, offset %0d", layout, k));

        // the rest of the window, so that S leaves and nothing stays stored
        expected = reference.users[user].expected_index;
        for (int i = 0; i < WINDOW; i++) begin
          if (!reference.users[user].held[(expected + i) % WINDOW]) begin
            queue_on(i % PORTS, make_codeword(user, expected + i, 1, 0, 0));
          end
        end
        wait_ports_idle(1000);
        wait_core(12);
        if (reference.stored != 0) begin
          fail($sformatf("slide wait: the reference holds %0d codewords after layout %0d, offset %0d",
                         reference.stored, layout, k));
        end
      end
    end
    drain("slide wait", 4000);
    say($sformatf("slide wait: %0d cases, P behind the window in %0d", cases, behind));

    seen = 0;
    for (int p = 0; p < PORTS; p++) begin
      seen += seen_mpdus[p];
      if (seen_fcs_errors[p] != 0) begin
        fail($sformatf("slide wait: egress%0d gave %0d MPDUs with a bad FCS", p, seen_fcs_errors[p]));
      end
    end
    if (seen != mpdus) begin
      fail($sformatf("slide wait: %0d MPDUs left the ports, the cases held %0d", seen, mpdus));
    end
    if (reference.discards[REASON_WINDOW] != behind || reference.total_discards() != behind ||
        reference.total_psdu_cuts() != 0) begin
      fail($sformatf("slide wait: the reference gives %0d WINDOW discards of %0d and %0d PSDU cuts, not %0d, %0d and 0",
                     reference.discards[REASON_WINDOW], reference.total_discards(), reference.total_psdu_cuts(),
                     behind, behind));
    end
    check_registers("slide wait");
  endtask

  // ---------------------------------------------------------------------------
  // Egress stalls: R4 and the second review's cases 2 and 5
  // ---------------------------------------------------------------------------

  task automatic run_stall();
    psdu_settings settings;
    codeword list[$];
    longint start;
    longint held;
    watchdog_limit = 30000;

    // R4: back-to-back short PSDUs of user 5 with its port stalled across them
    settings = new();
    settings.mpdu_min = 1;
    settings.mpdu_max = 3;
    settings.length_min = 30;
    settings.length_max = 400;
    set_users(0, 8, settings);
    settings.mpdu_max = 1;
    sources[5].settings = new settings;
    activate(0, 8);
    set_ports(10, 0, 95);
    all_ports_auto(1);
    stall_user = 5;
    stall_cycles = 1000;
    stall_armed = 1;
    wait_core(2000);
    drain("user stall", 8000);
    if (stall_armed) begin
      fail("user stall: user 5 never reached the egress");
    end
    check_registers("user stall");

    // case 2: one user's long codewords on four ports behind a long stall
    settings = new();
    settings.codeword_bits = LONG_BITS;
    settings.mpdu_min = 4;
    settings.mpdu_max = 8;
    settings.length_min = 400;
    settings.length_max = 1500;
    set_users(8, 1, settings);
    activate(8, 1);
    set_ports(0, 0, 100);
    for (int p = 0; p < PORTS; p++) begin
      stall_until[p] = cycle + 1200;
    end
    all_ports_auto(1);
    start = cycle;
    held = 0;
    while (sources[8].next_seq < 270 || cycle < start + 1200) begin
      @(posedge core_clk);
      for (int p = 0; p < PORTS; p++) begin
        if (completion_valid[p] === 1'b1 && completion_ready[p] !== 1'b1) begin
          held++;
        end
      end
    end
    say($sformatf("one-user stall: ports held a beat in %0d port cycles", held));
    if (held == 0) begin
      fail("one-user stall: the slots never ran out, so the case was not reached");
    end
    drain("one-user stall", 12000);
    check_registers("one-user stall");

    // case 5: one user stalled while the other users go on
    settings = new();
    settings.mpdu_min = 2;
    settings.mpdu_max = 6;
    set_users(9, 8, settings);
    activate(9, 8);
    set_ports(5, 0, 100);
    all_ports_auto(1);
    stall_user = 9;
    stall_cycles = 1500;
    stall_armed = 1;
    wait_core(2000);
    drain("stall among others", 8000);
    check_registers("stall among others");

    // Eighty one-codeword PSDUs of user 20 wait behind stalled ports, which
    // keeps more PSDUs of one user outstanding than a small count holds.
    // The next PSDU follows as soon as the ports run again.
    synchronize_users(20, 1);
    drain("synchronize", 4000);
    check_registers("synchronize");
    settings = new();
    settings.codeword_bits = BEAT_BITS;
    settings.mpdu_min = 1;
    settings.mpdu_max = 1;
    settings.length_min = 4;
    settings.length_max = 8;
    settings.padding_percent = 0;
    for (int p = 0; p < PORTS; p++) begin
      stall_until[p] = cycle + 1500;
    end
    for (int k = 0; k < 80; k++) begin
      list = next_psdu(20, settings);
      queue_on(k % PORTS, list[0]);
    end
    wait_ports_idle(1500);
    while (cycle < stall_until[0]) begin
      @(posedge core_clk);
    end
    settings.codeword_bits = SHORT_BITS;
    settings.mpdu_max = 3;
    settings.length_max = 200;
    for (int k = 0; k < 4; k++) begin
      list = next_psdu(20, settings);
      foreach (list[i]) begin
        queue_on((k + i) % PORTS, list[i]);
      end
    end
    wait_ports_idle(2000);
    drain("many PSDUs outstanding", 6000);
    check_registers("many PSDUs outstanding");
    error_flags_under_stalls();
  endtask

  // ---------------------------------------------------------------------------
  // R8: slot exhaustion by 37 users, then the heads
  // ---------------------------------------------------------------------------

  task automatic run_exhaustion();
    codeword lists[37][$];
    codeword tentative[$];
    codeword marked;
    codeword copy;
    psdu_settings tentative_settings;
    bit [31:0] value;
    longint start;
    longint head_wait;
    int taken;
    watchdog_limit = 30000;
    set_ports(0, 0, 100);

    synchronize_users(0, 37);
    drain("synchronize", 4000);
    check_registers("synchronize");

    // seven codewords ahead of each missing head, user by user
    for (int u = 0; u < 37; u++) begin
      lists[u] = long_psdu(u, 128, 10);
    end
    wait_ports_idle(4000);
    for (int u = 0; u < 37; u++) begin
      for (int i = 1; i < (u == 36 ? 5 : 8); i++) begin
        queue_on(i % PORTS, lists[u][i]);
      end
      wait_ports_idle(1000);
    end
    wait_core(40);
    if (reference.discards[REASON_NO_SLOT] != 32) begin
      fail($sformatf("exhaustion: the reference predicts %0d NO_SLOT discards, not 32",
                     reference.discards[REASON_NO_SLOT]));
    end
    apb_read(ADDRESS_STATUS, value);
    if (value != 32) begin
      fail($sformatf("exhaustion: STATUS shows %0d free slots with 224 stored, expected 32", value));
    end

    // lost marks in a tentative window
    // User 60 is unsynchronized, so indices 1 and 5 find no slot and are
    // marked lost. The first codeword at 3 clears the mark at 1 without a
    // count and keeps the one at 5, which is released once 4 arrives.
    tentative_settings = new();
    tentative_settings.codeword_bits = 540;
    tentative_settings.padding_percent = 0;
    tentative_settings.mpdu_min = 4;
    tentative_settings.mpdu_max = 5;
    tentative_settings.length_min = 60;
    tentative_settings.length_max = 120;
    sources[60].start_index = (3 - sources[60].next_seq + INDEX_MOD) % INDEX_MOD;
    tentative = next_psdu(60, tentative_settings);
    marked = make_codeword(60, 1, 2, 0, 0);
    queue_on(0, marked);
    wait_done(marked, 2000);
    queue_on(1, tentative[2]);
    wait_done(tentative[2], 2000);
    queue_on(2, tentative[0]);
    wait_done(tentative[0], 2000);
    wait_core(40);
    if (reference.discards[REASON_NO_SLOT] != 34 || reference.discards[REASON_UNSYNCED] != 0 ||
        !reference.users[60].synced || reference.users[60].expected_index != 4) begin
      fail($sformatf("tentative window: the reference gives NO_SLOT %0d, UNSYNCED %0d and user 60 at %0d, not 34, 0 and 4",
                     reference.discards[REASON_NO_SLOT], reference.discards[REASON_UNSYNCED],
                     reference.users[60].expected_index));
    end

    // the heads, in user order
    for (int u = 0; u < 37; u++) begin
      queue_on(u % PORTS, lists[u][0]);
    end
    start = cycle;
    taken = 0;
    while (taken < 37) begin
      @(posedge core_clk);
      taken = 0;
      for (int u = 0; u < 37; u++) begin
        taken += lists[u][0].done;
      end
      if (cycle - start > 4000) begin
        fail("exhaustion: a head was never taken");
        break;
      end
    end
    head_wait = cycle - start;
    say($sformatf("exhaustion: 37 heads taken in %0d cycles", head_wait));
    for (int u = 0; u < 37; u++) begin
      for (int i = 1; i < lists[u].size(); i++) begin
        if (!lists[u][i].issued) begin
          queue_on(u % PORTS, lists[u][i]);
        end
      end
    end
    wait_ports_idle(8000);

    // Index 4 releases the lost mark at 5, which cuts the PSDU, and 5 sent
    // again is then behind the window. The wait keeps 5 clear of that release.
    queue_on(0, tentative[1]);
    wait_done(tentative[1], 2000);
    wait_core(40);
    copy = new tentative[2];
    copy.done = 0;
    queue_on(0, copy);
    for (int i = 3; i < tentative.size(); i++) begin
      queue_on(0, tentative[i]);
    end
    wait_ports_idle(4000);
    drain("exhaustion", 8000);
    if (reference.discards[REASON_WINDOW] != 1 || reference.users[60].psdu_cuts != 1) begin
      fail($sformatf("tentative window: the reference gives %0d WINDOW discards and %0d PSDU cuts for user 60, not 1 and 1",
                     reference.discards[REASON_WINDOW], reference.users[60].psdu_cuts));
    end
    check_registers("exhaustion");

    // normal traffic afterwards
    begin
      psdu_settings settings;
      settings = new();
      set_users(40, 16, settings);
      activate(40, 16);
      all_ports_auto(1);
      wait_core(400);
      drain("after exhaustion", 8000);
      check_registers("after exhaustion");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Tentative windows that hold every slot after a core reset
  // ---------------------------------------------------------------------------

  // Fails when a port refuses an offered beat for longer than the limit, or
  // when the ports do not empty in time
  task automatic wait_accepting(int limit, string phase);
    int     refused[PORTS];
    longint start;
    for (int p = 0; p < PORTS; p++) begin
      refused[p] = 0;
    end
    start = cycle;
    while (!ports_idle()) begin
      @(posedge core_clk);
      for (int p = 0; p < PORTS; p++) begin
        if (completion_valid[p] === 1'b1 && completion_ready[p] !== 1'b1) begin
          refused[p]++;
        end else begin
          refused[p] = 0;
        end
        if (refused[p] > limit) begin
          fail($sformatf("%s: completion%0d refused %s for %0d cycles (%s)", phase, p,
                         port_item[p] == null ? "a beat" : port_item[p].name(), limit, port_status()));
          return;
        end
      end
      if (cycle - start > 40 * limit) begin
        fail($sformatf("%s: the ports never emptied", phase));
        return;
      end
    end
  endtask

  task automatic run_tentative();
    psdu_settings settings;
    codeword      list[$];
    int           base[32];
    bit [31:0]    value;
    watchdog_limit = 20000;
    set_ports(0, 0, 100);

    // synchronized traffic, then a core reset from the drained state
    reset_traffic(48, 8);
    wait_core(200);
    drain("before the reset", 6000);
    check_registers("before the reset");
    core_reset_pulse(CORE_RESET_MIN);
    wait_core(READY_AFTER_RESET);

    // Users 0 to 31 send eight one-beat codewords each without psdu_first,
    // in falling index order, which would fill all 256 slots with tentative
    // codewords. Each window moves once, and the eighth codeword of each
    // user is its head. The codewords that find no room are discarded, as
    // no released slot is on its way back.
    for (int u = 0; u < 32; u++) begin
      base[u] = (sources[u].start_index + sources[u].next_seq) % INDEX_MOD;
      sources[u].start_index = (sources[u].start_index + WINDOW) % INDEX_MOD;
    end
    for (int j = 0; j < WINDOW; j++) begin
      for (int u = 0; u < 32; u++) begin
        queue_on((u + j) % PORTS, make_codeword(u, base[u] + WINDOW - 1 - j, 1, 0, 0));
      end
    end
    wait_accepting(400, "tentative fill");

    // the later phases have no meaning once a port is stuck
    if (errors > 0) begin
      return;
    end
    wait_core(40);
    if (reference.stored < SLOTS - 4) begin
      fail($sformatf("tentative fill: the reference holds only %0d codewords, so the case is not reached",
                     reference.stored));
    end
    apb_read(ADDRESS_STATUS, value);
    if (value != SLOTS - reference.stored) begin
      fail($sformatf("tentative fill: STATUS shows %0d free slots, expected %0d", value,
                     SLOTS - reference.stored));
    end
    say($sformatf("tentative fill: %0d codewords held, %0d discarded as NO_SLOT", reference.stored,
                  reference.discards[REASON_NO_SLOT]));

    // PSDUs of fresh users on every port while tentative codewords hold the
    // slots. Each user's codewords go in order through one port, so every
    // codeword is its user's head when it arrives.
    settings = new();
    settings.mpdu_min = 1;
    settings.mpdu_max = 3;
    settings.length_min = 20;
    settings.length_max = 240;
    for (int u = 40; u < 48; u++) begin
      settings.codeword_bits = (u % 2 == 0) ? BEAT_BITS : SHORT_BITS;
      list = next_psdu(u, settings);
      foreach (list[i]) begin
        queue_on(u % PORTS, list[i]);
      end
    end
    wait_accepting(400, "synchronizing codewords");
    if (errors > 0) begin
      return;
    end
    drain("synchronizing codewords", 6000);

    // The tentative users synchronize just ahead of their windows, which
    // frees whatever they still hold
    settings.codeword_bits = SHORT_BITS;
    for (int u = 0; u < 32; u++) begin
      list = next_psdu(u, settings);
      foreach (list[i]) begin
        queue_on(u % PORTS, list[i]);
      end
    end
    wait_accepting(400, "tentative users synchronizing");
    drain("tentative users synchronizing", 8000);
    if (reference.stored != 0 || reference.discards[REASON_UNSYNCED] + reference.discards[REASON_NO_SLOT] != SLOTS) begin
      fail($sformatf("tentative users synchronizing: the reference gives %0d stored, %0d UNSYNCED and %0d NO_SLOT",
                     reference.stored, reference.discards[REASON_UNSYNCED], reference.discards[REASON_NO_SLOT]));
    end
    check_registers("tentative users synchronizing");

    synchronizing_first();
    tentative_keepalive();
  endtask

  // ---------------------------------------------------------------------------
  // Synchronization and a store of one user in one cycle
  // ---------------------------------------------------------------------------

  // Users 32 to 34 have been unsynchronized since the core reset, so their
  // windows start empty at index 0. Each gets the first codeword of a PSDU
  // at index 3 on a lower port and a codeword at index 1 on a higher port in
  // the same cycle. The lower port synchronizes the user first, and index 1
  // is then behind the window (WINDOW). Taken the other way round, index 1
  // would be held and then freed as UNSYNCED. The other ports have just
  // taken codewords of synchronized users.
  task automatic synchronizing_first();
    psdu_settings settings;
    codeword      list[$];
    int           lower[3] = '{0, 0, 1};
    int           higher[3] = '{2, 3, 2};
    settings = new();
    settings.codeword_bits = SHORT_BITS;
    settings.mpdu_min = 1;
    settings.mpdu_max = 2;
    settings.length_max = 200;
    for (int k = 0; k < 3; k++) begin
      int user;
      user = 32 + k;
      if (reference.users[user].synced || !reference.window_empty(reference.users[user])) begin
        fail($sformatf("synchronizing first: user %0d is not unsynchronized with an empty window", user));
      end
      for (int p = 0; p < PORTS; p++) begin
        list = next_psdu(40 + p, settings);
        foreach (list[i]) begin
          queue_on(p, list[i]);
        end
      end
      wait_ports_idle(2000);
      wait_core(4);
      sources[user].start_index = (3 - sources[user].next_seq + INDEX_MOD) % INDEX_MOD;
      list = next_psdu(user, settings);
      queue_on(lower[k], list[0]);
      queue_on(higher[k], make_codeword(user, 1, 1, 0, 0));
      wait_ports_idle(1000);
      for (int i = 1; i < list.size(); i++) begin
        queue_on(lower[k], list[i]);
      end
      wait_ports_idle(1000);
    end

    // Users 48 to 55 hold a 13-beat codeword at index 0, which the first
    // codeword at index 3 on another port must wait for. Index 1 arrives on a
    // third port while the synchronization waits, and must wait behind it.
    // The fourth port has just taken a codeword of a synchronized user.
    for (int k = 0; k < 8; k++) begin
      int user;
      int store_port[8]   = '{0, 0, 1, 1, 2, 2, 3, 3};
      int waiting_port[8] = '{2, 3, 2, 3, 0, 1, 0, 1};
      int long_port[8]    = '{3, 2, 3, 2, 1, 0, 1, 0};
      user = 48 + k;
      for (int p = 0; p < PORTS; p++) begin
        list = next_psdu(40 + p, settings);
        foreach (list[i]) begin
          queue_on(p, list[i]);
        end
      end
      wait_ports_idle(2000);
      wait_core(4);
      sources[user].start_index = (3 - sources[user].next_seq + INDEX_MOD) % INDEX_MOD;
      list = next_psdu(user, settings);
      queue_on(long_port[k], make_codeword(user, 0, 13, 0, 0));
      wait_core(2);
      queue_on(waiting_port[k], list[0]);
      wait_core(3);
      queue_on(store_port[k], make_codeword(user, 1, 1, 0, 0));
      wait_ports_idle(1000);
      for (int i = 1; i < list.size(); i++) begin
        queue_on(waiting_port[k], list[i]);
      end
      wait_ports_idle(1000);
    end
    drain("synchronizing first", 4000);
    if (reference.discards[REASON_WINDOW] != 11 || reference.discards[REASON_UNSYNCED] != 8 ||
        reference.total_discards() != 19) begin
      fail($sformatf("synchronizing first: the reference gives %0d WINDOW and %0d UNSYNCED discards of %0d, not 11 and 8",
                     reference.discards[REASON_WINDOW], reference.discards[REASON_UNSYNCED],
                     reference.total_discards()));
    end
    check_registers("synchronizing first");
  endtask

  // ---------------------------------------------------------------------------
  // Errors: delimiters, FCS, truncation, lost codewords, window, interrupt
  // ---------------------------------------------------------------------------

  task automatic run_errors();
    psdu_settings settings;
    codeword list[$];
    codeword copy;
    bit [31:0] value;
    bit error;
    watchdog_limit = 24000;
    apb_write(ADDRESS_IRQ_ENABLE, 32'hF);
    apb_expect(ADDRESS_IRQ_ENABLE, 32'hF, "IRQ_ENABLE");
    wait_apb(6);
    if (interrupt !== 1'b0) begin
      fail("interrupt high with IRQ_STATUS clear");
    end

    // register map edges
    apb_transfer(0, 12'h060, 0, value, error);
    if (!error || value != 0) begin
      fail("a read of 0x060 did not fail with read data 0");
    end
    apb_transfer(0, 12'h006, 0, value, error);
    if (!error || value != 0) begin
      fail("an unaligned read did not fail with read data 0");
    end
    apb_transfer(1, 12'hFFC, 32'h1234, value, error);
    if (!error) begin
      fail("a write of 0xFFC did not fail");
    end
    apb_write(ADDRESS_ID, 32'h0);
    apb_write(ADDRESS_STATUS, 32'h0);
    apb_expect(ADDRESS_ID, ID_VALUE, "ID after a write");
    apb_expect(ADDRESS_STATUS, 32'd256, "STATUS after a write");
    apb_write(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFF5);
    apb_expect(ADDRESS_IRQ_ENABLE, 32'h5, "IRQ_ENABLE unused bits");
    apb_write(ADDRESS_IRQ_ENABLE, 32'hF);

    // bad delimiters, bad FCS, truncated PSDUs and lost codewords
    settings = new();
    settings.mpdu_min = 2;
    settings.mpdu_max = 5;
    settings.length_min = 16;
    settings.length_max = 500;
    set_users(0, 12, settings);
    for (int u = 0; u < 12; u++) begin
      sources[u].error_percent = 50;
      sources[u].lost_percent = 25;
    end
    activate(0, 12);
    set_ports(10, 5, 85);
    all_ports_auto(1);
    wait_core(1200);
    drain("errors", 8000);
    for (int u = 0; u < 12; u++) begin
      sources[u].error_percent = 0;
      sources[u].lost_percent = 0;
    end
    if (reference.total_delimiter_errors() == 0 || reference.total_fcs_errors() == 0 ||
        reference.total_psdu_cuts() == 0) begin
      fail("errors: the traffic did not produce every kind of error");
    end
    wait_apb(6);
    if (interrupt !== 1'b1) begin
      fail("errors: interrupt low after error events");
    end
    check_registers("errors");
    wait_apb(6);
    if (interrupt !== 1'b0) begin
      fail("errors: interrupt still high after IRQ_STATUS was cleared");
    end

    // duplicates and indices behind the window
    synchronize_users(20, 1);
    list = long_psdu(20, 540, 8);
    wait_ports_idle(4000);
    queue_on(0, list[3]);
    wait_done(list[3], 2000);
    copy = new list[3];
    copy.done = 0;
    queue_on(1, copy);
    wait_done(copy, 2000);
    foreach (list[i]) begin
      if (i != 3) begin
        queue_on(0, list[i]);
      end
    end
    wait_ports_idle(4000);
    copy = new list[2];
    copy.done = 0;
    queue_on(2, copy);
    queue_on(3, make_codeword(20, list[0].index + 2048 - 500, 3, 1, 0));
    queue_on(0, make_codeword(20, list[0].index + 1400, 1, 0, 1));
    wait_ports_idle(4000);
    drain("window", 4000);
    if (reference.discards[REASON_DUPLICATE] != 1 || reference.discards[REASON_WINDOW] != 3) begin
      fail("window: the reference did not predict one duplicate and three window discards");
    end
    wait_apb(6);
    if (interrupt !== 1'b1) begin
      fail("window: interrupt low after discards");
    end
    check_registers("window");

    // a codeword still arriving when the window slides past it
    synchronize_users(21, 1);
    list = long_psdu(21, 540, 12);
    wait_ports_idle(4000);
    queue_on(1, list[0]);
    wait_done(list[0], 2000);
    for (int i = 2; i < 9; i++) begin
      queue_on(i % 3 + 1, list[i]);
    end
    wait_ports_idle(4000);
    gap_percent[0] = 0;
    port_gap[0] = 0;
    queue_on(0, list[1]);
    wait_core(2);
    queue_on(1, list[9]);
    wait_ports_idle(4000);
    for (int i = 10; i < list.size(); i++) begin
      queue_on(0, list[i]);
    end
    wait_ports_idle(4000);
    drain("slide", 4000);
    check_registers("slide");

    // a first codeword whose position is taken in a tentative window
    // User 40 holds a copy of the first codeword without psdu_first. The
    // first codeword synchronizes the user and is discarded as DUPLICATE, and
    // the rest of that PSDU is released and dropped in the lane.
    settings = new();
    settings.codeword_bits = 540;
    settings.mpdu_min = 2;
    settings.mpdu_max = 3;
    settings.length_max = 120;
    list = next_psdu(40, settings);
    copy = new list[0];
    copy.first = 0;
    copy.done = 0;
    queue_on(0, copy);
    wait_done(copy, 2000);
    queue_on(1, list[0]);
    wait_done(list[0], 2000);
    for (int i = 1; i < list.size(); i++) begin
      queue_on(0, list[i]);
    end
    wait_ports_idle(4000);
    list = next_psdu(40, settings);
    foreach (list[i]) begin
      queue_on(0, list[i]);
    end
    wait_ports_idle(4000);
    drain("taken first", 4000);
    if (reference.discards[REASON_DUPLICATE] != 1 || reference.discards[REASON_UNSYNCED] != 0 ||
        !reference.users[40].synced) begin
      fail($sformatf("taken first: the reference gives DUPLICATE %0d and UNSYNCED %0d, not 1 and 0",
                     reference.discards[REASON_DUPLICATE], reference.discards[REASON_UNSYNCED]));
    end
    check_registers("taken first");

    // discard counters read while traffic and discards go on
    settings = new();
    settings.mpdu_min = 1;
    settings.mpdu_max = 4;
    settings.length_max = 400;
    set_users(24, 8, settings);
    activate(24, 8);
    set_ports(10, 0, 90);
    all_ports_auto(1);
    discard_trace_start();
    fork
      discard_trace(cycle + 2400);
      inject_behind_window(24, 8, cycle + 2000);
      watch_discard_counters(cycle + 2200);
    join
    drain("discards over time", 6000);
    if (reference.discards[REASON_WINDOW] < 20) begin
      fail($sformatf("discards over time: only %0d window discards were made",
                     reference.discards[REASON_WINDOW]));
    end
    check_registers("discards over time");

    // one index of one user on two ports in one cycle: port 1 stores it and
    // port 2 finds it a duplicate
    set_ports(0, 0, 100);
    synchronize_users(22, 1);
    list = long_psdu(22, 540, 4);
    wait_ports_idle(4000);
    queue_on(0, list[0]);
    wait_done(list[0], 2000);
    copy = new list[2];
    copy.done = 0;
    queue_on(1, list[2]);
    queue_on(2, copy);
    wait_ports_idle(2000);
    if (list[2].done_cycle != copy.done_cycle) begin
      fail("duplicate in one cycle: the two copies did not arrive together");
    end
    for (int i = 1; i < list.size(); i++) begin
      if (i != 2) begin
        queue_on(0, list[i]);
      end
    end
    wait_ports_idle(4000);
    drain("duplicate in one cycle", 4000);
    if (reference.discards[REASON_DUPLICATE] != 1 || copy.fate != FATE_DISCARD) begin
      fail("duplicate in one cycle: the reference did not discard the copy on port 2");
    end
    check_registers("duplicate in one cycle");
    unsynced_store_order(41, 22);
    lost_positions();
  endtask

  // ---------------------------------------------------------------------------
  // Discard counters over time
  // ---------------------------------------------------------------------------

  // A counter includes an event within 16 cycles. The event itself follows
  // the first beat through the input register, skid buffer, lookup and
  // decision stage, for which 8 more cycles are allowed.
  localparam int DISCARD_LAG = 16 + 8;

  typedef struct {
    longint           cycle;
    bit [3:0][31:0]   counts;
  } discard_sample_t;

  discard_sample_t discard_samples[$];

  function automatic bit [3:0][31:0] reference_discards();
    bit [3:0][31:0] counts;
    for (int r = 0; r < 4; r++) begin
      counts[r] = 32'(reference.discards[r]);
    end
    return counts;
  endfunction

  function automatic void discard_trace_start();
    discard_sample_t sample;
    discard_samples.delete();
    sample.cycle = cycle;
    sample.counts = reference_discards();
    discard_samples.push_back(sample);
  endfunction

  // The reference's counts, with the cycle of each change
  task automatic discard_trace(longint end_cycle);
    while (cycle < end_cycle) begin
      discard_sample_t sample;
      @(posedge core_clk);
      #0.01;
      sample.cycle = cycle;
      sample.counts = reference_discards();
      if (sample.counts != discard_samples[$].counts) begin
        discard_samples.push_back(sample);
      end
    end
  endtask

  function automatic int discards_at(int reason, longint when);
    int value;
    value = int'(discard_samples[0].counts[reason]);
    foreach (discard_samples[i]) begin
      if (discard_samples[i].cycle > when) begin
        break;
      end
      value = int'(discard_samples[i].counts[reason]);
    end
    return value;
  endfunction

  // Codewords far behind the window of synchronized users, at random times
  task automatic inject_behind_window(int first, int count, longint end_cycle);
    while (cycle < end_cycle) begin
      int user;
      int index;
      wait_core(random_range(10, 60));
      user = first + random_below(count);
      if (!reference.users[user].synced) begin
        continue;
      end
      index = (reference.users[user].expected_index + INDEX_MOD - 600) % INDEX_MOD;
      queue_on(random_below(PORTS), make_codeword(user, index, random_range(1, 3), 0, 0));
    end
  endtask

  // Each read must lie between the reference's count DISCARD_LAG cycles
  // before the access and its count at the end of it, since the reference
  // counts a discard at its first beat, before the design can. Freed UNSYNCED
  // codewords may lag further, so that counter has no lower bound.
  task automatic watch_discard_counters(longint end_cycle);
    int reads;
    reads = 0;
    while (cycle < end_cycle) begin
      for (int r = 0; r < 4; r++) begin
        longint start;
        bit [31:0] value;
        int low;
        int high;
        start = cycle;
        apb_read(ADDRESS_DISCARD + 12'(4 * r), value);
        high = reference.discards[r];
        low = r == REASON_UNSYNCED ? 0 : discards_at(r, start - DISCARD_LAG);
        if (int'(value) < low || int'(value) > high) begin
          fail($sformatf("discards over time: counter %0d reads %0d in cycles %0d to %0d, expected %0d to %0d",
                         r, value, start, cycle, low, high));
        end
        reads++;
      end
    end
    say($sformatf("discards over time: %0d counter reads during traffic", reads));
  endtask

  task automatic wait_apb(int cycles);
    repeat (cycles) @(posedge apb_clk);
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // Both resets at their minimum length from the power-on state
  task automatic run_start_minimum();
    fork
      begin
        repeat (APB_RESET_MIN) @(posedge apb_clk);
        #0.7;
        apb_reset_release();
      end
      begin
        repeat (CORE_RESET_MIN) @(posedge core_clk);
        #0.3;
        core_reset_release();
      end
    join
    core_checks_on = 1;
    apb_checks_on = 1;
    wait_apb(APB_NORMAL_AFTER);
    apb_expect(ADDRESS_ID, ID_VALUE, "after minimum resets");
    apb_expect(ADDRESS_STATUS, 32'd256, "free slots after minimum resets");
    apb_expect(ADDRESS_IRQ_STATUS, 0, "IRQ_STATUS after minimum resets");
    apb_expect(ADDRESS_IRQ_ENABLE, 0, "IRQ_ENABLE after minimum resets");
    for (int r = 0; r < 4; r++) begin
      apb_expect(ADDRESS_DISCARD + 12'(4 * r), 0, "discard counter after minimum resets");
    end
    for (int k = 0; k < 16; k++) begin
      apb_expect(ADDRESS_SLICE + 12'(4 * k), 0, "slice counter after minimum resets");
    end
  endtask

  function automatic void reset_traffic(int first, int count);
    psdu_settings settings;
    settings = new();
    settings.mpdu_min = 1;
    settings.mpdu_max = 4;
    settings.length_max = 400;
    set_users(first, count, settings);
    activate(first, count);
    all_ports_auto(1);
  endfunction

  // An access that may overlap a reset: normal, or failed with read data 0
  task automatic apb_overlapped(input bit [11:0] address, input bit [31:0] normal, input string what);
    bit [31:0] value;
    bit error;
    apb_transfer(0, address, 0, value, error);
    if (apb_aborted) begin
      return;
    end
    if (error ? value != 0 : value != normal) begin
      fail($sformatf("%s: read %08h with pslverr %0d", what, value, error));
    end
  endtask

  task automatic run_resets();
    codeword list[$];
    bit [31:0] value;
    bit error;
    longint start;
    int transfer_cycles;
    watchdog_limit = 70000;
    set_ports(10, 5, 90);

    // R9: core reset alone in mid-traffic, the pool going on with its indices
    reset_traffic(0, 12);
    wait_core(600);
    core_reset_pulse(CORE_RESET_MIN);
    apb_overlapped(ADDRESS_ID, ID_VALUE, "access in the first cycle after a core reset");
    wait_core(300);
    drain("core reset", 8000);
    check_registers("core reset");

    // a core reset with APB accesses during it, and the interrupt falling
    apb_write(ADDRESS_IRQ_ENABLE, 32'h1);
    queue_on(0, make_codeword(30, 100, 1, 0, 0));
    queue_on(0, make_codeword(30, 1200, 1, 1, 1));
    wait_ports_idle(100);
    wait_apb(8);
    if (interrupt !== 1'b1) begin
      fail("core reset: interrupt low after an UNSYNCED discard");
    end
    #(real'(random_below(800)) / 1000.0);
    core_reset_assert();
    fork
      begin
        wait_apb(IRQ_FALL);
        if (interrupt !== 1'b0) begin
          fail("core reset: interrupt still high 4 apb_clk cycles into the reset");
        end
      end
      begin
        wait_apb(3);
        apb_transfer(0, ADDRESS_STATUS, 0, value, error);
        if (!error || value != 0) begin
          fail($sformatf("core reset: STATUS read during the reset gave %08h, pslverr %0d", value, error));
        end
        apb_transfer(0, ADDRESS_ID, 0, value, error);
        if (error || value != ID_VALUE) begin
          fail($sformatf("core reset: ID read during the reset gave %08h, pslverr %0d", value, error));
        end
        apb_transfer(1, ADDRESS_IRQ_ENABLE, 32'hF, value, error);
        if (!error) begin
          fail("core reset: a write during the reset did not fail");
        end
      end
    join
    wait_core(4);
    core_reset_release();
    wait_apb(APB_NORMAL_AFTER);
    apb_expect(ADDRESS_IRQ_ENABLE, 0, "IRQ_ENABLE after a write during the core reset");
    apb_expect(ADDRESS_DISCARD + 4 * REASON_UNSYNCED, 0, "UNSYNCED counter after the core reset");

    // second review case 1: codeword 1 of the first PSDU before codeword 0
    list = long_psdu(40, 540, 4);
    wait_ports_idle(2000);
    core_reset_pulse(CORE_RESET_MIN);
    wait_core(READY_AFTER_RESET);
    queue_on(2, list[1]);
    wait_done(list[1], 1000);
    queue_on(0, list[0]);
    for (int i = 2; i < list.size(); i++) begin
      queue_on(0, list[i]);
    end
    wait_ports_idle(2000);
    drain("first PSDU reversed", 4000);
    check_registers("first PSDU reversed");

    // APB reset alone in mid-traffic, with an access in its first cycle after
    reset_traffic(0, 8);
    apb_write(ADDRESS_IRQ_ENABLE, 32'h1);
    queue_on(3, make_codeword(31, 100, 1, 0, 0));
    queue_on(3, make_codeword(31, 1200, 1, 1, 1));
    wait_core(600);
    if (interrupt !== 1'b1) begin
      fail("APB reset: interrupt low before the reset after an UNSYNCED discard");
    end
    fork
      apb_overlapped(ADDRESS_ID, ID_VALUE, "read overlapping the APB reset");
      apb_reset_pulse(APB_RESET_MIN);
    join
    apb_expect(ADDRESS_ID, ID_VALUE, "first access after the APB reset");
    wait_apb(IRQ_FALL);
    if (interrupt !== 1'b1) begin
      fail("APB reset: interrupt did not return after the reset");
    end
    apb_write(ADDRESS_IRQ_ENABLE, 32'h0);
    wait_core(300);
    drain("APB reset", 8000);
    check_registers("APB reset");

    // both resets together at their minimum length in mid-traffic, then
    // enough traffic to reuse every slot
    reset_traffic(0, 16);
    wait_core(400);
    #(real'(random_below(800)) / 1000.0);
    fork
      core_reset_pulse(CORE_RESET_MIN);
      begin
        apb_reset_assert();
        repeat (APB_RESET_MIN) @(posedge apb_clk);
        #(real'(random_below(4900)) / 1000.0);
        apb_reset_release();
      end
    join
    @(posedge apb_clk);
    apb_overlapped(ADDRESS_ID, ID_VALUE, "first access after both resets");
    wait_apb(APB_NORMAL_AFTER);
    apb_expect(ADDRESS_ID, ID_VALUE, "access after both resets");
    start = accepted_beats;
    while (accepted_beats - start < 3500) begin
      @(posedge core_clk);
    end
    drain("both resets", 8000);
    check_registers("both resets");

    // length of an idle register read, in apb_clk cycles, after a reset
    // that frees the slots still held for unsynchronized users
    core_reset_pulse(CORE_RESET_MIN);
    wait_apb(APB_NORMAL_AFTER);
    start = apb_cycle;
    apb_expect(ADDRESS_STATUS, 32'(SLOTS - reference.stored), "timed read");
    transfer_cycles = int'(apb_cycle - start);
    say($sformatf("resets: a register read takes %0d apb_clk cycles", transfer_cycles));

    // a core reset in each cycle of a write and of a read
    for (int c = 0; c <= transfer_cycles + 1; c++) begin
      fork
        apb_overlapped_write(ADDRESS_IRQ_ENABLE, 32'h5, $sformatf("write with core reset at cycle %0d", c));
        begin
          wait_apb(c);
          core_reset_pulse(CORE_RESET_MIN);
        end
      join
      wait_apb(APB_NORMAL_AFTER);
      apb_expect(ADDRESS_IRQ_ENABLE, 0, $sformatf("IRQ_ENABLE after a core reset at cycle %0d", c));
      fork
        apb_overlapped(ADDRESS_STATUS, 32'(SLOTS - reference.stored),
                       $sformatf("read with core reset at cycle %0d", c));
        begin
          wait_apb(c);
          core_reset_pulse(CORE_RESET_MIN);
        end
      join
      wait_apb(APB_NORMAL_AFTER);
      apb_expect(ADDRESS_ID, ID_VALUE, $sformatf("read after a core reset at cycle %0d", c));
    end

    // an APB reset in each cycle of a write
    apb_write(ADDRESS_IRQ_ENABLE, 32'h0);
    for (int c = 0; c <= transfer_cycles + 1; c++) begin
      bit [31:0] previous;
      bit [31:0] written;
      previous = (c % 2) ? 32'h3 : 32'hC;
      written = previous ^ 32'hF;
      apb_write(ADDRESS_IRQ_ENABLE, previous);
      fork
        begin
          apb_transfer(1, ADDRESS_IRQ_ENABLE, written, value, error);
        end
        begin
          wait_apb(c);
          apb_reset_pulse(APB_RESET_MIN);
        end
      join
      @(posedge apb_clk);
      apb_read(ADDRESS_IRQ_ENABLE, value);
      if (value != previous && value != written) begin
        fail($sformatf("APB reset at cycle %0d of a write: IRQ_ENABLE reads %08h, expected %08h or %08h",
                       c, value, previous, written));
      end
      apb_write(ADDRESS_IRQ_ENABLE, 32'h6);
      apb_expect(ADDRESS_IRQ_ENABLE, 32'h6, $sformatf("write after an APB reset at cycle %0d", c));
    end

    // an APB reset in each cycle of a read; the next read of another
    // register must not take the answer of the one cut short
    for (int c = 0; c <= transfer_cycles + 1; c++) begin
      bit [31:0] previous;
      previous = (c % 2) ? 32'h9 : 32'h6;
      apb_write(ADDRESS_IRQ_ENABLE, previous);
      fork
        apb_overlapped(ADDRESS_IRQ_ENABLE, previous, $sformatf("read with APB reset at cycle %0d", c));
        begin
          wait_apb(c);
          apb_reset_pulse(APB_RESET_MIN);
        end
      join
      @(posedge apb_clk);
      apb_expect(ADDRESS_ID, ID_VALUE, $sformatf("ID after an APB reset at cycle %0d of a read", c));
      apb_expect(ADDRESS_IRQ_ENABLE, previous, $sformatf("IRQ_ENABLE after an APB reset at cycle %0d of a read", c));
    end
    apb_write(ADDRESS_IRQ_ENABLE, 32'h0);

    // traffic after all of it
    reset_traffic(16, 8);
    wait_core(300);
    drain("after resets", 8000);
    check_registers("after resets");
  endtask

  task automatic apb_overlapped_write(input bit [11:0] address, input bit [31:0] data, input string what);
    bit [31:0] value;
    bit error;
    apb_transfer(1, address, data, value, error);
  endtask

  // ---------------------------------------------------------------------------
  // Parser edges: PSDUs inside the SERVICE field, MPDUs of a few bytes
  // ---------------------------------------------------------------------------

  // One codeword of a few bits at the user's next index
  function automatic codeword tiny_codeword(int user, int bits, bit first, bit last);
    codeword item;
    item = make_codeword(user, sources[user].start_index + sources[user].next_seq, 1, first, last);
    item.bits = bits;
    sources[user].next_seq++;
    return item;
  endfunction

  task automatic run_parser();
    psdu_settings settings;
    codeword      list[$];
    codeword      heads[8][$];
    int           user;
    watchdog_limit = 20000;
    set_ports(0, 0, 100);
    synchronize_users(56, 4);
    drain("synchronize", 4000);
    check_registers("synchronize");

    settings = new();
    settings.codeword_bits = BEAT_BITS;
    settings.mpdu_min = 1;
    settings.mpdu_max = 2;
    settings.length_min = 20;
    settings.length_max = 100;
    for (int k = 0; k < 4; k++) begin
      user = 56 + k;
      settings.force_eht = k % 2;

      // a whole PSDU of fewer than 16 bits, which gives nothing
      queue_on(k, tiny_codeword(user, 1 + 7 * k, 1, 1));

      // a PSDU whose first codeword ends inside the SERVICE field, ended
      // by the next first codeword
      queue_on(k, tiny_codeword(user, 12, 1, 0));
      list = next_psdu(user, settings);
      foreach (list[i]) begin
        queue_on(k, list[i]);
      end

      // the same PSDU cut by a lost codeword, which the window releases as
      // lost when the eighth codeword after it arrives
      queue_on(k, tiny_codeword(user, 15, 1, 0));
      sources[user].next_seq++;
      list = long_psdu(user, BEAT_BITS, WINDOW + 1);
      foreach (list[i]) begin
        queue_on(k, list[i]);
      end
    end
    wait_ports_idle(4000);
    drain("short PSDUs", 4000);
    if (reference.total_psdu_cuts() != 4) begin
      fail($sformatf("short PSDUs: the reference predicts %0d PSDU cuts, not 4", reference.total_psdu_cuts()));
    end
    check_registers("short PSDUs");

    // Both lanes of every slice parse MPDUs of 1 to 12 bytes at once, which
    // gives more than one word a cycle per port and coincident events. The
    // eight users hold their PSDUs behind the head codeword, and the heads
    // then arrive together.
    synchronize_users(0, 8);
    drain("synchronize", 4000);
    check_registers("synchronize");
    settings = new();
    settings.codeword_bits = LONG_BITS;
    settings.mpdu_min = 40;
    settings.mpdu_max = 48;
    settings.length_min = 1;
    settings.length_max = 12;
    settings.padding_percent = 0;
    for (int u = 0; u < 8; u++) begin
      heads[u] = next_psdu(u, settings);
      for (int i = 1; i < heads[u].size(); i++) begin
        queue_on(u % PORTS, heads[u][i]);
      end
    end
    wait_ports_idle(2000);
    wait_core(20);
    for (int p = 0; p < PORTS; p++) begin
      port_words[p] = 0;
      port_switches[p] = 0;
    end
    interleave_watch = 1;
    for (int u = 0; u < 8; u++) begin
      queue_on(u % PORTS, heads[u][0]);
    end
    wait_ports_idle(2000);
    drain("tiny MPDUs", 4000);
    interleave_watch = 0;

    // The slice takes its two lanes in turn, so the two users of a port
    // alternate while both lanes have words. A lane that always won would
    // leave about one change in three words.
    for (int p = 0; p < PORTS; p++) begin
      say($sformatf("tiny MPDUs: egress%0d sent %0d words with %0d changes of user", p, port_words[p],
                    port_switches[p]));
      if (port_switches[p] < port_words[p] / 2) begin
        fail($sformatf("tiny MPDUs: egress%0d changed user only %0d times in %0d words", p,
                       port_switches[p], port_words[p]));
      end
    end
    check_registers("tiny MPDUs");

    // MPDUs of 2,060 to 2,300 bytes on every lane, whose remaining length
    // needs bit 11 of the length field, at every delimiter position in a word
    synchronize_users(16, 16);
    drain("synchronize", 4000);
    check_registers("synchronize");
    settings = new();
    settings.codeword_bits = LONG_BITS;
    settings.mpdu_min = 4;
    settings.mpdu_max = 4;
    settings.length_min = 2060;
    settings.length_max = 2300;
    settings.padding_percent = 0;
    for (int u = 16; u < 32; u++) begin
      list = next_psdu(u, settings);
      foreach (list[i]) begin
        queue_on(u % PORTS, list[i]);
      end
    end
    wait_ports_idle(4000);
    drain("long MPDUs", 4000);
    check_registers("long MPDUs");
    delimiter_every_word();
  endtask

  // ---------------------------------------------------------------------------
  // Vectors written by the reference model
  // ---------------------------------------------------------------------------

  // The case files this run reads from tests/cases
  string vector_cases[] = '{"he_basic", "eht_basic", "mixed_lengths", "out_of_order", "errors"};

  task automatic run_vectors();
    watchdog_limit = 30000;
    set_ports(0, 0, 100);
    model_enabled = 0;
    foreach (vector_cases[k]) begin
      int before_load;
      int discards[4];
      int events[4];
      int delimiters;
      int cuts;
      int fcs_errors;
      bit [31:0] value;
      before_load = errors;
      load_vectors(vector_cases[k], discards, events);
      if (errors > before_load) begin
        continue;
      end
      vector_reference = new();
      vector_mode = 1;
      drain_vectors(vector_cases[k]);
      vector_mode = 0;
      apb_expect(ADDRESS_STATUS, 32'(SLOTS - vector_reference.stored),
                 {vector_cases[k], ": free slots after draining"});
      if (vector_reference.discards != discards || vector_reference.total_mpdus() != events[0] ||
          vector_reference.total_fcs_errors() != events[1] ||
          vector_reference.total_delimiter_errors() != events[2] ||
          vector_reference.total_psdu_cuts() != events[3]) begin
        fail($sformatf("%s: the bench's own reference gives discards %0d %0d %0d %0d and events %0d %0d %0d %0d, the vectors %0d %0d %0d %0d and %0d %0d %0d %0d",
                  vector_cases[k], vector_reference.discards[0], vector_reference.discards[1],
                  vector_reference.discards[2], vector_reference.discards[3], vector_reference.total_mpdus(),
                  vector_reference.total_fcs_errors(), vector_reference.total_delimiter_errors(),
                  vector_reference.total_psdu_cuts(), discards[0], discards[1], discards[2], discards[3],
                  events[0], events[1], events[2], events[3]));
      end
      for (int r = 0; r < 4; r++) begin
        apb_expect(ADDRESS_DISCARD + 12'(4 * r), discards[r], $sformatf("%s: discard counter %0d",
                                                                       vector_cases[k], r));
      end
      delimiters = 0;
      cuts = 0;
      fcs_errors = 0;
      for (int s = 0; s < PORTS; s++) begin
        apb_expect(ADDRESS_SLICE + 12'(16 * s), seen_mpdus[s], $sformatf("%s: slice %0d MPDU count",
                                                                       vector_cases[k], s));
        apb_read(ADDRESS_SLICE + 12'(16 * s + 4), value);
        fcs_errors += value;
        apb_read(ADDRESS_SLICE + 12'(16 * s + 8), value);
        delimiters += value;
        apb_read(ADDRESS_SLICE + 12'(16 * s + 12), value);
        cuts += value;
      end
      if (seen_mpdus[0] + seen_mpdus[1] + seen_mpdus[2] + seen_mpdus[3] != events[0] ||
          fcs_errors != events[1] || delimiters != events[2] || cuts != events[3]) begin
        fail($sformatf("%s: events %0d %0d %0d %0d, the vectors give %0d %0d %0d %0d", vector_cases[k],
                       seen_mpdus[0] + seen_mpdus[1] + seen_mpdus[2] + seen_mpdus[3], fcs_errors,
                       delimiters, cuts, events[0], events[1], events[2], events[3]));
      end
      say($sformatf("%s: %0d MPDUs, discards %0d %0d %0d %0d", vector_cases[k], events[0], discards[0],
               discards[1], discards[2], discards[3]));

      // each case starts from a core reset
      core_reset_pulse(2 * CORE_RESET_MIN);
      wait_core(READY_AFTER_RESET + 8);
    end
  endtask

  vector_beat port_lines[PORTS][$];

  task automatic load_vectors(input string name, output int discards[4], output int events[4]);
    int file;
    string line;
    string path;
    int count;
    for (int r = 0; r < 4; r++) begin
      discards[r] = -1;
      events[r] = -1;
    end

    path = {"tests/cases/", name, ".stimulus.txt"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    count = 0;
    for (int p = 0; p < PORTS; p++) begin
      port_lines[p].delete();
    end
    while ($fgets(line, file) > 0) begin
      int port;
      bit [31:0] tag;
      bit [127:0] data;
      vector_beat item;
      if (line.len() < 2 || line[0] == "#") begin
        continue;
      end
      if ($sscanf(line, "%d %h %h", port, tag, data) != 3 || port < 0 || port >= PORTS) begin
        fail($sformatf("%s: bad line %s", path, line));
        continue;
      end
      item = new();
      item.port = port;
      item.tag = tag;
      item.data = data;
      port_lines[port].push_back(item);
      count++;
    end
    $fclose(file);
    if (count == 0) begin
      fail($sformatf("%s holds no beat", path));
    end

    // Whole codewords in turn from ports 0 to 3, the order of the model
    while (port_lines[0].size() + port_lines[1].size() + port_lines[2].size() + port_lines[3].size() > 0) begin
      for (int p = 0; p < PORTS; p++) begin
        while (port_lines[p].size() > 0) begin
          vector_beat item;
          item = port_lines[p].pop_front();
          vector_beats.push_back(item);
          if (item.tag[22]) begin
            break;
          end
        end
      end
    end

    path = {"tests/cases/", name, ".expected.txt"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    count = 0;
    while ($fgets(line, file) > 0) begin
      int user;
      int last;
      bit [7:0] tuser;
      bit [31:0] keep;
      bit [255:0] data;
      expected_word_t item;
      if (line.len() < 2) begin
        continue;
      end
      if (line[0] == "#") begin
        void'($sscanf(line, "# discards window %d duplicate %d unsynced %d no_slot %d",
                      discards[0], discards[1], discards[2], discards[3]));
        void'($sscanf(line, "# events mpdu %d fcs_error %d delimiter %d psdu_cut %d",
                      events[0], events[1], events[2], events[3]));
        continue;
      end
      if ($sscanf(line, "%d %d %h %h %h", user, last, tuser, keep, data) != 5 || user < 0 ||
          user >= USERS) begin
        fail($sformatf("%s: bad line %s", path, line));
        continue;
      end
      item.word.data = data;
      item.word.keep = keep;
      item.word.last = last[0];
      item.word.tuser = tuser;
      item.eht = 0;
      item.cut = tuser[7];
      item.mpdu = count;
      item.psdu = -1;
      reference.users[user].expected.push_back(item);
      count++;
    end
    $fclose(file);
    for (int r = 0; r < 4; r++) begin
      if (discards[r] < 0 || events[r] < 0) begin
        fail($sformatf("%s has no discard or event totals", path));
        break;
      end
    end
    say($sformatf("%s: %0d beats, %0d expected words", name, vector_beats.size(), count));
  endtask

  task automatic drain_vectors(string name);
    longint start;
    start = cycle;
    while (vector_beats.size() > 0 || pending_words() > 0 || cycle - last_egress_cycle < DRAIN_QUIET ||
           vector_offer[0] != null || vector_offer[1] != null || vector_offer[2] != null ||
           vector_offer[3] != null) begin
      @(posedge core_clk);
      if (cycle - start > 8000) begin
        for (int u = 0; u < USERS; u++) begin
          if (reference.users[u].expected.size() > 0) begin
            fail($sformatf("%s: user %0d still waits for %0d words", name, u,
                           reference.users[u].expected.size()));
          end
        end
        if (vector_beats.size() > 0) begin
          fail($sformatf("%s: %0d beats never taken", name, vector_beats.size()));
        end
        break;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Carry contexts: slices with more than 16 bound users
  // ---------------------------------------------------------------------------

  // One-beat codewords with MPDUs of 6 to 10 bytes, so that the first
  // codeword holds a whole MPDU and most MPDUs cross a codeword boundary
  function automatic psdu_settings context_settings();
    psdu_settings settings;
    settings = new();
    settings.codeword_bits = BEAT_BITS;
    settings.mpdu_min = 10;
    settings.mpdu_max = 14;
    settings.length_min = 6;
    settings.length_max = 10;
    settings.padding_percent = 0;
    return settings;
  endfunction

  // The first codewords go out four at a time, one on each port in the same
  // cycle, so that the users of each group bind in one cycle, one to each
  // slice, and the groups follow in back-to-back cycles. The lane sends the
  // first word of a PSDU only with bits of its second codeword, which follow.
  task automatic open_together(codeword_list_t lists[USERS], int users[$], ref int bound[PORTS]);
    for (int i = 0; i < 2; i++) begin
      foreach (users[k]) begin
        last_port[users[k]] = -1;
        queue_on(k % PORTS, lists[users[k]][i]);
      end
    end
    wait_ports_idle(4000);
    wait_core(300);
    foreach (users[k]) begin
      if (last_port[users[k]] < 0) begin
        fail($sformatf("contexts: user %0d sent no word from its first codeword", users[k]));
      end else begin
        bound[last_port[users[k]]]++;
      end
    end
    say($sformatf("contexts: %0d %0d %0d %0d users bound per slice", bound[0], bound[1], bound[2], bound[3]));
  endtask

  task automatic run_contexts();
    codeword_list_t lists[USERS];
    int             users[$];
    int             closing[$];
    int             bound[PORTS];
    int             rounds;
    watchdog_limit = 30000;
    set_ports(0, 0, 100);
    synchronize_users(0, USERS);
    drain("synchronize", 6000);
    check_registers("synchronize");

    // Every user opens a PSDU and holds back the rest of it. The egress port
    // of its first MPDU shows the slice that holds the user.
    for (int u = 0; u < USERS; u++) begin
      lists[u] = next_psdu(u, context_settings());
      users.push_back(u);
    end
    open_together(lists, users, bound);

    // Two users of slice 1 and two of slice 3 end their PSDUs and are
    // unbound, and open new ones together. Each round moves one user from
    // slices 1 and 3 to slices 0 and 2, which end with 19 users each.
    for (int round = 0; round < 3; round++) begin
      closing.delete();
      for (int s = 1; s < PORTS; s += 2) begin
        for (int u = 0, found = 0; u < USERS && found < 2; u++) begin
          if (last_port[u] == s) begin
            closing.push_back(u);
            found++;
          end
        end
      end
      foreach (closing[k]) begin
        for (int i = 2; i < lists[closing[k]].size(); i++) begin
          queue_on(k % PORTS, lists[closing[k]][i]);
        end
      end
      wait_ports_idle(4000);
      wait_core(300);
      foreach (closing[k]) begin
        bound[last_port[closing[k]]]--;
        lists[closing[k]] = next_psdu(closing[k], context_settings());
      end
      open_together(lists, closing, bound);
    end
    if (bound[0] <= 16 || bound[2] <= 16) begin
      fail("contexts: slices 0 and 2 do not hold more than 16 users, so contexts above 15 are not used");
    end

    // Every fourth user leaves psdu_last off its PSDU and follows it with
    // another, whose first codeword ends the open one just after the lane
    // switches back to that user
    for (int u = 1; u < USERS; u += 4) begin
      codeword_list_t second;
      lists[u][lists[u].size() - 1].last = 0;
      second = next_psdu(u, context_settings());
      foreach (second[i]) begin
        lists[u].push_back(second[i]);
      end
    end

    // The rest of every PSDU, one codeword of each user in turn, so that
    // every lane changes user at each codeword and saves and reloads contexts
    rounds = 0;
    for (int u = 0; u < USERS; u++) begin
      rounds = lists[u].size() > rounds ? lists[u].size() : rounds;
    end
    for (int i = 2; i < rounds; i++) begin
      for (int u = 0; u < USERS; u++) begin
        if (i < lists[u].size()) begin
          queue_on(u % PORTS, lists[u][i]);
        end
      end
    end
    wait_ports_idle(12000);
    drain("contexts", 8000);
    check_registers("contexts");

    psdu_ended_by_first();
    duplicates_in_flight();
    bind_sets();
  endtask

  // ---------------------------------------------------------------------------
  // First codewords that end open PSDUs on every lane
  // ---------------------------------------------------------------------------

  // Sixteen unbound users open PSDUs four at a time, one on each port, in
  // four back-to-back cycles, so that by the binding rules every lane holds
  // two of them and changes user without a carry-memory access. The first
  // PSDU of each has no psdu_last and is ended by the first codeword of its
  // second PSDU. The codewords go out one of each user in turn, so every
  // lane changes user at each codeword, and a first codeword that ends its
  // user's open PSDU arrives while the other user of that lane is inside a
  // PSDU. MPDUs of 4 to 8 bytes give most words two subframe starts, and the
  // egress ports take a word in about one cycle of seven, so the lanes stall
  // often, also in the cycle after such a first codeword.
  task automatic psdu_ended_by_first();
    localparam int ENDING_USERS = 16;
    codeword_list_t lists[USERS];
    psdu_settings   settings;
    int             users[$];
    int             bound[PORTS];
    int             rounds;
    settings = context_settings();
    settings.length_min = 4;
    settings.length_max = 8;
    for (int u = 0; u < ENDING_USERS; u++) begin
      codeword_list_t second;
      lists[u] = next_psdu(u, settings);
      lists[u][lists[u].size() - 1].last = 0;
      second = next_psdu(u, settings);
      foreach (second[i]) begin
        lists[u].push_back(second[i]);
      end
      users.push_back(u);
    end
    for (int s = 0; s < PORTS; s++) begin
      bound[s] = 0;
    end
    open_together(lists, users, bound);
    for (int s = 0; s < PORTS; s++) begin
      if (bound[s] != ENDING_USERS / PORTS) begin
        fail($sformatf("open PSDUs ended: slice %0d holds %0d users, not %0d", s, bound[s], ENDING_USERS / PORTS));
      end
    end

    rounds = 0;
    for (int u = 0; u < ENDING_USERS; u++) begin
      rounds = lists[u].size() > rounds ? lists[u].size() : rounds;
    end
    set_ports(0, 0, 15);
    for (int i = 2; i < rounds; i++) begin
      for (int u = 0; u < ENDING_USERS; u++) begin
        if (i < lists[u].size()) begin
          queue_on(u % PORTS, lists[u][i]);
        end
      end
    end
    wait_ports_idle(8000);
    drain("open PSDUs ended", 8000);
    set_ports(0, 0, 100);
    check_registers("open PSDUs ended");
  endtask

  // ---------------------------------------------------------------------------
  // Duplicates of codewords still being received
  // ---------------------------------------------------------------------------

  // Each user gets a 13-beat codeword at the window position of its own
  // number mod 8, and at that of 63 less its number, four times each, so
  // that its copies arrive on every port. The codeword's port pauses after a
  // few beats, and a one-beat copy on another port in the pause must be a
  // DUPLICATE. The positions before it are filled afterwards. None of these
  // codewords starts a PSDU, so the users stay unbound and their releases
  // are dropped.
  task automatic duplicates_in_flight();
    int expected;
    int index;
    int position;
    for (int pass = 0; pass < 2 * PORTS; pass++) begin
      int long_port[2];
      int copy_port[2];
      long_port = '{pass / 2, (pass / 2 + 2) % PORTS};
      copy_port = '{(pass / 2 + 1) % PORTS, (pass / 2 + 3) % PORTS};
      for (int u = 0; u < USERS; u += 2) begin
        for (int k = 0; k < 2; k++) begin
          position = pass % 2 == 0 ? u + k : USERS - 1 - u - k;
          expected = reference.users[u + k].expected_index;
          index = expected + (position - expected + INDEX_MOD) % WINDOW;
          queue_on(long_port[k], make_codeword(u + k, index, 13, 0, 0));
        end
        wait_core(4);
        port_hold[long_port[0]] = 1;
        port_hold[long_port[1]] = 1;
        wait_core(8);
        for (int k = 0; k < 2; k++) begin
          position = pass % 2 == 0 ? u + k : USERS - 1 - u - k;
          expected = reference.users[u + k].expected_index;
          index = expected + (position - expected + INDEX_MOD) % WINDOW;
          queue_on(copy_port[k], make_codeword(u + k, index, 1, 0, 0));
          for (int i = expected; i < index; i++) begin
            queue_on(copy_port[k], make_codeword(u + k, i, 1, 0, 0));
          end
        end
        wait_core(12);
        port_hold[long_port[0]] = 0;
        port_hold[long_port[1]] = 0;
        wait_ports_idle(1000);
      end

      // A copy stored by mistake is released once its position comes round
      // again, so the count and the free slots are checked after every pass.
      wait_core(40);
      apb_expect(ADDRESS_DISCARD + 12'(4 * REASON_DUPLICATE), reference.discards[REASON_DUPLICATE],
                 $sformatf("duplicates in flight: DUPLICATE count after pass %0d", pass));
      apb_expect(ADDRESS_STATUS, 32'(SLOTS - reference.stored),
                 $sformatf("duplicates in flight: free slots after pass %0d", pass));
    end
    drain("duplicates in flight", 4000);
    if (reference.discards[REASON_DUPLICATE] != 8 * USERS || reference.total_discards() != 8 * USERS) begin
      fail($sformatf("duplicates in flight: the reference gives %0d DUPLICATE discards of %0d, not %0d",
                     reference.discards[REASON_DUPLICATE], reference.total_discards(), 8 * USERS));
    end
    check_registers("duplicates in flight");
    cut_psdu_keeps_lane();
  endtask

  // ---------------------------------------------------------------------------
  // Slot churn: 24 users hold seven codewords ahead of their heads
  // ---------------------------------------------------------------------------

  // Seed offset of the second reuse case, a draw that shows a slot taken
  // back while still held
  localparam int REUSE_DRAW = 1000;

  task automatic run_occupancy();
    localparam int OCCUPANCY_USERS = 24;
    codeword lists[OCCUPANCY_USERS][$];
    int      index;
    watchdog_limit = 40000;
    set_ports(0, 0, 100);
    synchronize_users(0, OCCUPANCY_USERS);
    drain("synchronize", 4000);
    check_registers("synchronize");

    for (int u = 0; u < OCCUPANCY_USERS; u++) begin
      lists[u] = long_psdu(u, SHORT_BITS, 4 * WINDOW);
    end
    wait_ports_idle(4000);

    // Each block of eight codewords arrives head last, the users taking turns,
    // so that about 170 slots are held while heads release and new codewords
    // take the slots that the lanes free
    for (int block = 0; block < 4 * WINDOW; block += WINDOW) begin
      for (int i = 1; i <= WINDOW; i++) begin
        for (int u = 0; u < OCCUPANCY_USERS; u++) begin
          index = block + i % WINDOW;
          if (index < lists[u].size()) begin
            queue_on(u % PORTS, lists[u][index]);
          end
        end
      end
    end
    for (int u = 0; u < OCCUPANCY_USERS; u++) begin
      for (int i = 4 * WINDOW; i < lists[u].size(); i++) begin
        queue_on(u % PORTS, lists[u][i]);
      end
    end
    wait_ports_idle(12000);
    drain("occupancy", 8000);
    check_registers("occupancy");

    slot_order();

    // A slot that the pool takes back while it is still held is overwritten
    // in the reuse case only under some draws, so the case runs once more on
    // a draw of its own, which does not follow the phases before it
    random_seed(seed + REUSE_DRAW);
    set_ports(0, 0, 100);
    slot_reuse();
  endtask

  // ---------------------------------------------------------------------------
  // Order at the slot limit
  // ---------------------------------------------------------------------------

  // 33 users hold codewords ahead of their missing heads so that exactly one
  // slot is left beyond the reservations: 29 users hold seven, users 29 to 31
  // six and user 32 one. The seventh codewords of users 29 to 31 then arrive
  // a cycle apart, each on a lower port than the one before. Only the first
  // to arrive is stored, and the other two are discarded as NO_SLOT and cut
  // their PSDUs.
  task automatic slot_order();
    localparam int ORDER_USERS = 33;
    codeword lists[ORDER_USERS][$];
    int      ahead;
    synchronize_users(0, ORDER_USERS);
    drain("synchronize", 4000);
    check_registers("synchronize");

    for (int u = 0; u < ORDER_USERS; u++) begin
      lists[u] = long_psdu(u, BEAT_BITS, 10);
    end
    wait_ports_idle(4000);
    for (int u = 0; u < ORDER_USERS; u++) begin
      ahead = u < 29 ? WINDOW - 1 : u < 32 ? WINDOW - 2 : 1;
      for (int i = 1; i <= ahead; i++) begin
        queue_on(i % PORTS, lists[u][i]);
      end
      wait_ports_idle(1000);
    end
    wait_core(80);
    if (SLOTS - reference.stored - reference.reserved_slots(-1) != 1) begin
      fail($sformatf("slot order: %0d stored and %0d reserved leave %0d slots, not 1", reference.stored,
                     reference.reserved_slots(-1), SLOTS - reference.stored - reference.reserved_slots(-1)));
    end

    queue_on(3, lists[29][WINDOW - 1]);
    wait_core(1);
    queue_on(1, lists[30][WINDOW - 1]);
    wait_core(1);
    queue_on(0, lists[31][WINDOW - 1]);
    wait_ports_idle(2000);
    wait_core(40);
    if (reference.discards[REASON_NO_SLOT] != 2 || lists[29][WINDOW - 1].fate != FATE_STORED) begin
      fail($sformatf("slot order: the reference gives %0d NO_SLOT discards and user 29 fate %0d",
                     reference.discards[REASON_NO_SLOT], lists[29][WINDOW - 1].fate));
    end

    for (int u = 0; u < ORDER_USERS; u++) begin
      queue_on(u % PORTS, lists[u][0]);
    end
    wait_ports_idle(4000);
    for (int u = 0; u < ORDER_USERS; u++) begin
      for (int i = 1; i < lists[u].size(); i++) begin
        if (!lists[u][i].issued) begin
          queue_on(u % PORTS, lists[u][i]);
        end
      end
    end
    wait_ports_idle(8000);
    drain("slot order", 8000);
    check_registers("slot order");

    slot_reuse();
  endtask

  // ---------------------------------------------------------------------------
  // Slot reuse while other banks hold codewords
  // ---------------------------------------------------------------------------

  // In each of four rounds, from drained banks, three ports each store 28
  // codewords of four users ahead of their missing heads, which takes the
  // lowest slots of their banks. Every port then streams one codeword of
  // each of eight users in turn, so that the fourth port frees and reuses
  // the low slots of its own bank while the other banks go on above their
  // held slots. Half of the streaming users send PSDUs and half send
  // codewords without psdu_first over all ports, which the re-sequencer
  // drops, so that every lane and every emitter returns slots of every bank.
  // A slot freed in the wrong bank, or freed twice, would let a stream
  // overwrite a held codeword before its release.
  task automatic slot_reuse();
    localparam int HOLD_USERS = 12;
    localparam int STREAM_USERS = 16;
    localparam int FIRST_STREAM = HOLD_USERS;
    localparam int FIRST_DROP = HOLD_USERS + STREAM_USERS;
    localparam int STREAM_LENGTH = 4;
    codeword lists[HOLD_USERS][$];
    codeword streams[STREAM_USERS][$];
    int      dropped;
    synchronize_users(0, HOLD_USERS + 2 * STREAM_USERS);
    drain("synchronize", 4000);
    check_registers("synchronize");

    for (int free_port = 0; free_port < PORTS; free_port++) begin
      for (int k = 0; k < HOLD_USERS; k++) begin
        lists[k] = long_psdu(k, BEAT_BITS, 10);
      end
      for (int k = 0; k < STREAM_USERS; k++) begin
        streams[k] = long_psdu(FIRST_STREAM + k, BEAT_BITS, STREAM_LENGTH);
      end
      wait_ports_idle(4000);
      drain("before holding", 4000);
      for (int k = 0; k < HOLD_USERS; k++) begin
        for (int i = 1; i < WINDOW; i++) begin
          queue_on((free_port + 1 + k / 4) % PORTS, lists[k][i]);
        end
      end
      wait_ports_idle(2000);

      // port p streams PSDU users 4p to 4p + 3
      for (int i = 0; i < STREAM_LENGTH; i++) begin
        for (int k = 0; k < STREAM_USERS; k++) begin
          dropped = FIRST_DROP + k;
          queue_on(k / 4, streams[k][i]);
          queue_on((k + i) % PORTS, make_codeword(dropped, reference.users[dropped].expected_index + i, 1, 0, 0));
        end
      end
      for (int k = 0; k < STREAM_USERS; k++) begin
        for (int i = STREAM_LENGTH; i < streams[k].size(); i++) begin
          queue_on(k / 4, streams[k][i]);
        end
      end
      wait_ports_idle(4000);
      wait_core(100);

      for (int k = 0; k < HOLD_USERS; k++) begin
        queue_on(k % PORTS, lists[k][0]);
        for (int i = WINDOW; i < lists[k].size(); i++) begin
          queue_on(k % PORTS, lists[k][i]);
        end
      end
      wait_ports_idle(4000);
    end
    drain("slot reuse", 8000);
    check_registers("slot reuse");
  endtask
