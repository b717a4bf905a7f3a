// ============================================================================
// deagg_tb_cases_rules.svh : directed cases of binding, loss and expiry rules
// ============================================================================

  // ---------------------------------------------------------------------------
  // Binds of the previous cycle in the slice ranking
  // ---------------------------------------------------------------------------

  // The users are synchronized and unbound, so that a first codeword of a
  // PSDU is released and binds as soon as it is decided. Every round starts
  // with the same number of users in each slice. The users on one set of
  // ports bind in one cycle and take the least loaded slices, and the users
  // on the other ports bind in the next cycle. Since the ranking counts the
  // binds of the previous cycle, the later users take the slices left over,
  // and each round puts exactly one user in every slice. The rounds go
  // through every set of one to three ports.
  localparam int BIND_ROUNDS = 14;

  task automatic bind_sets();
    int      round_user[BIND_ROUNDS][PORTS];
    codeword lists[USERS][$];
    string   text;
    string   summary;
    int      user;

    repair_reset("bind sets", 12000);
    synchronize_users(0, PORTS * BIND_ROUNDS);
    drain("bind sets, synchronize", 4000);
    check_registers("bind sets, synchronize");
    for (int round = 0; round < BIND_ROUNDS; round++) begin
      bit [PORTS-1:0] set;
      codeword        early;
      set = PORTS'(round + 1);
      for (int p = 0; p < PORTS; p++) begin
        user = PORTS * round + p;
        round_user[round][p] = user;
        lists[user] = psdu_at(user, reference.users[user].expected_index, BEAT_BITS, 3, 60);
        last_port[user] = -1;
        queue_on(p, lists[user][0]);
        port_gap[p] = set[p] ? 0 : 1;
        if (set[p]) begin
          early = lists[user][0];
        end
      end
      wait_ports_idle(1000);
      for (int p = 0; p < PORTS; p++) begin
        expect_taken("bind sets", lists[round_user[round][p]][0], early.first_cycle + (set[p] ? 0 : 1));
      end
      wait_core(20);
    end

    // the rest of every PSDU
    for (int u = 0; u < PORTS * BIND_ROUNDS; u++) begin
      for (int i = 1; i < lists[u].size(); i++) begin
        queue_on(u % PORTS, lists[u][i]);
      end
    end
    wait_ports_idle(4000);
    drain("bind sets", 6000);

    summary = "";
    for (int r = 0; r < BIND_ROUNDS; r++) begin
      bit [PORTS-1:0] seen;
      seen = '0;
      text = "";
      for (int p = 0; p < PORTS; p++) begin
        user = round_user[r][p];
        text = {text, $sformatf(" %0d:%0d", user, last_port[user])};
        if (last_port[user] < 0) begin
          fail($sformatf("bind sets: user %0d sent nothing", user));
        end else begin
          seen[last_port[user]] = 1'b1;
        end
      end
      summary = {summary, " |", text};
      if (seen != '1) begin
        fail($sformatf("bind sets: round %0d with early ports %04b left a slice without a user, user:slice%s",
                       r, 4'(r + 1), text));
      end
    end
    say($sformatf("bind sets: user:slice by round%s", summary));
    check_registers("bind sets");
  endtask

  // ---------------------------------------------------------------------------
  // Lost codewords at every window position
  // ---------------------------------------------------------------------------

  // Eight users open PSDUs together, so that each takes a lane of its own.
  // In every round each user sends a PSDU of eleven one-beat codewords
  // without its second one, and the ninth codeword after the gap slides the
  // window past it. The lost entry must cut the open MPDU with the error
  // flag and drop the rest of the PSDU. Over 32 rounds the gap falls on
  // every window position of every user, and the slide is taken on every
  // port.
  localparam int LOST_ROUNDS = 32;
  localparam int LOST_USERS  = 8;
  localparam int LOST_LENGTH = 11;

  task automatic lost_positions();
    codeword current[LOST_USERS][$];
    codeword tail[LOST_USERS];
    int      count[PORTS];
    int      user;

    repair_reset("lost positions", 30000);
    for (int u = 0; u < LOST_USERS; u++) begin
      tail[u] = null;
      last_port[u] = -1;
    end
    for (int round = 0; round < LOST_ROUNDS; round++) begin
      // the PSDU up to the eighth codeword after the gap, on the user's port
      for (int u = 0; u < LOST_USERS; u++) begin
        current[u] = psdu_at(u, 40 * u + LOST_LENGTH * round, BEAT_BITS, 2, 80);
        if (current[u].size() != LOST_LENGTH) begin
          fail($sformatf("lost positions: PSDU of user %0d has %0d codewords", u, current[u].size()));
          return;
        end
        if (tail[u] != null) begin
          queue_on(u % PORTS, tail[u]);
        end
        for (int i = 0; i < LOST_LENGTH - 2; i++) begin
          if (i != 1) begin
            queue_on(u % PORTS, current[u][i]);
          end
        end
      end
      wait_ports_idle(2000);
      wait_core(8);

      // the slide
      for (int u = 0; u < LOST_USERS; u++) begin
        queue_on((u + round / WINDOW) % PORTS, current[u][LOST_LENGTH - 2]);
        tail[u] = current[u][LOST_LENGTH - 1];
      end
      wait_ports_idle(2000);
      wait_core(8);
    end
    for (int u = 0; u < LOST_USERS; u++) begin
      queue_on(u % PORTS, tail[u]);
    end
    wait_ports_idle(2000);
    drain("lost positions", 8000);

    for (int p = 0; p < PORTS; p++) begin
      count[p] = 0;
    end
    for (int u = 0; u < LOST_USERS; u++) begin
      if (reference.users[u].psdu_cuts != LOST_ROUNDS) begin
        fail($sformatf("lost positions: the reference cut %0d PSDUs of user %0d, not %0d",
                       reference.users[u].psdu_cuts, u, LOST_ROUNDS));
      end
      if (last_port[u] >= 0) begin
        count[last_port[u]]++;
      end
    end
    if (count[0] != 2 || count[1] != 2 || count[2] != 2 || count[3] != 2) begin
      fail($sformatf("lost positions: the slices hold %0d, %0d, %0d and %0d of the users, not 2 each",
                     count[0], count[1], count[2], count[3]));
    end
    check_registers("lost positions");
  endtask

  // ---------------------------------------------------------------------------
  // Tentative windows kept by first beats on every port
  // ---------------------------------------------------------------------------

  // After a core reset every user holds codewords 0, 1 and 2 in its
  // tentative window, taken 1,450 cycles apart on one port, and then takes
  // the first codeword of a PSDU at index 0 on that port. No gap reaches the
  // 2,019 cycles after which a window may expire, so the window still holds
  // 0 to 2: the new codeword is a DUPLICATE and synchronizes the user, and
  // the held codewords are released and dropped, as no PSDU is open. The
  // whole span exceeds two visits of the expiry sweep, so a first beat that
  // failed to keep its window would lose it. Each round moves every user to
  // the next port.
  localparam int KEEP_GAP = 1450;

  task automatic tentative_keepalive();
    codeword sync[USERS];
    for (int round = 0; round < PORTS; round++) begin
      repair_reset($sformatf("tentative keepalive, round %0d", round), 4 * KEEP_GAP + 8000);
      for (int index = 0; index < 3; index++) begin
        for (int u = 0; u < USERS; u++) begin
          queue_on((u + round) % PORTS, make_codeword(u, index, 1, 0, 0));
        end
        wait_ports_idle(1000);
        wait_core(KEEP_GAP - USERS / PORTS);
      end
      for (int u = 0; u < USERS; u++) begin
        sync[u] = one_codeword_psdu(u, 0, BEAT_BITS);
        queue_on((u + round) % PORTS, sync[u]);
      end
      wait_ports_idle(1000);
      drain($sformatf("tentative keepalive, round %0d", round), 4000);
      for (int u = 0; u < USERS; u++) begin
        if (sync[u].fate != FATE_DISCARD || sync[u].reason != REASON_DUPLICATE) begin
          fail($sformatf("tentative keepalive: the reference did not discard index 0 of user %0d as DUPLICATE", u));
          break;
        end
      end
      check_registers($sformatf("tentative keepalive, round %0d", round));
    end
  endtask

  // ---------------------------------------------------------------------------
  // First beats of one user behind a port that waits
  // ---------------------------------------------------------------------------

  // Port q takes the two-beat PSDU of the unsynchronized user V, whose
  // synchronization holds the port for a cycle, and right behind it the
  // one-codeword PSDU 5 of the unsynchronized user U. Port p takes codeword
  // 3 of U, without psdu_first, in the same cycle as 5 when p is above q,
  // or one or two cycles later. 5 was taken first, so it synchronizes U and
  // 3 is then behind the window (WINDOW). Taken the other way round, 3 would
  // be held and then freed as UNSYNCED. Every pair of ports is used.
  task automatic held_order();
    codeword waiting;
    codeword older;
    codeword younger;
    int      user;

    repair_reset("held order", 12000);
    user = 0;
    for (int q = 0; q < PORTS; q++) begin
      for (int p = 0; p < PORTS; p++) begin
        for (int delay = (p > q) ? 0 : 1; delay <= 2 && p != q; delay++) begin
          waiting = one_codeword_psdu(user, 200, 2 * BEAT_BITS);
          older   = one_codeword_psdu(user + 1, 5, BEAT_BITS);
          younger = make_codeword(user + 1, 3, 1, 0, 0);
          queue_on(q, waiting);
          queue_on(q, older);
          queue_on(p, younger);
          port_gap[q] = 0;
          port_gap[p] = 2 + delay;
          wait_ports_idle(1000);
          expect_taken("held order", older, waiting.first_cycle + 2);
          expect_taken("held order", younger, older.first_cycle + delay);
          wait_core(20);
          if (older.fate != FATE_STORED || younger.fate != FATE_DISCARD || younger.reason != REASON_WINDOW) begin
            fail($sformatf("held order: the reference did not discard 3 of user %0d as WINDOW", user + 1));
          end
          user += 2;
        end
      end
    end
    drain("held order", 4000);
    check_registers("held order");
  endtask

  // Port 1 takes the two-beat PSDU of the unsynchronized user 2, whose
  // synchronization holds the port for a cycle. Two cycles after its first
  // beat, port 1 takes the one-beat PSDU 1,025 of the unsynchronized user 3
  // and port 2 takes the first beat of the three-beat PSDU 1,026 of that
  // user. Both were taken in one cycle, so the lower port's 1,025
  // synchronizes the user and 1,026 follows it. Both PSDUs leave and nothing
  // is counted.
  task automatic held_order_two_users();
    codeword waiting;
    codeword older;
    codeword younger;

    repair_reset("held order of two users", 8000);
    waiting = one_codeword_psdu(2, 200, 2 * BEAT_BITS);
    older   = one_codeword_psdu(3, 1025, BEAT_BITS);
    younger = one_codeword_psdu(3, 1026, THREE_BEAT_BITS);
    queue_on(1, waiting);
    queue_on(1, older);
    queue_on(2, younger);
    port_gap[2] = 2;
    wait_ports_idle(1000);
    expect_taken("held order of two users", older, waiting.first_cycle + 2);
    expect_taken("held order of two users", younger, older.first_cycle);
    drain("held order of two users", 2000);
    if (older.fate != FATE_STORED || younger.fate != FATE_STORED || reference.total_discards() != 0) begin
      fail("held order of two users: the reference did not store 1,025 and 1,026 without a discard");
    end
    check_registers("held order of two users");
  endtask

  // User 12 is synchronized at e = 701, and the emitter of user 10 is full
  // with every egress port stalled. Port 3 takes six more codewords of user
  // 10 in order. Its emitter can join no more of them to its waiting job, so
  // the decision stage of port 3 waits with one of them until egress goes
  // on. Right behind them port 3 takes the one-beat PSDU 703 of user 12, and
  // then further codewords of user 10 until its ready falls. Port 1 takes
  // another PSDU 703 of user 12, of three beats, some cycles after port 3
  // took its copy, while port 3 still holds its beats. The copy on port 3
  // was taken first, so it is stored and its MPDU leaves, and the later one
  // is a DUPLICATE.
  task automatic held_order_synchronized();
    int      delays[3] = '{5, 200, 1000};
    codeword list[$];
    codeword opening;
    codeword early;
    codeword late;
    codeword next_held;
    string   phase;
    int      sent;
    int      free_slots;

    foreach (delays[k]) begin
      phase = $sformatf("held order of a synchronized user, delay %0d", delays[k]);
      repair_reset(phase, 12000);
      opening = one_codeword_psdu(12, 700, BEAT_BITS);
      queue_on(0, opening);
      drain({phase, ", synchronize"}, 1000);
      fill_emitter(list, sent);

      // The stall of fill_emitter is lengthened, so that port 3 still waits
      // when port 1 takes the later copy
      for (int p = 0; p < PORTS; p++) begin
        stall_until[p] = cycle + delays[k] + 400;
      end
      early = one_codeword_psdu(12, 703, BEAT_BITS);
      late = one_codeword_psdu(12, 703, THREE_BEAT_BITS);
      next_held = list[sent + 8];
      for (int i = 0; i < 6; i++) begin
        queue_on(3, list[sent + i]);
      end
      queue_on(3, early);
      for (int i = 6; i < 9; i++) begin
        queue_on(3, list[sent + i]);
      end
      queue_on(1, late);
      port_gap[1] = 6 + delays[k];
      while (!late.done && cycle < stall_until[0]) begin
        @(posedge core_clk);
      end
      expect_taken(phase, early, list[sent].first_cycle + 6);
      expect_taken(phase, late, early.first_cycle + delays[k]);
      if (next_held.first_cycle != 0 && next_held.first_cycle <= late.first_cycle) begin
        fail($sformatf("%s: port 3 took %s at cycle %0d, so it no longer held its beats when port 1 took %s",
                       phase, next_held.name(), next_held.first_cycle, late.name()));
      end
      wait_core(20);
      if (early.fate != FATE_STORED || late.fate != FATE_DISCARD || late.reason != REASON_DUPLICATE) begin
        fail($sformatf("%s: the reference did not store the copy of port 3 and discard the later one as DUPLICATE",
                       phase));
      end

      // the rest of both windows once egress goes on
      while (cycle < stall_until[0]) begin
        @(posedge core_clk);
      end
      wait_ports_idle(2000);
      for (int i = sent + 9; i < list.size(); i++) begin
        queue_on(0, list[i]);
      end
      queue_on(2, make_codeword(12, 701, 1, 0, 0));
      queue_on(2, make_codeword(12, 702, 1, 0, 0));
      wait_ports_idle(2000);
      drain(phase, 4000);

      // The lane still parses the padding of the stalled PSDU after its last
      // word has left, so the slots come back some 150 cycles later
      wait_free_slots(phase, SLOTS - reference.stored, 2000, free_slots);
      check_registers(phase);
    end
  endtask

  // ---------------------------------------------------------------------------
  // A codeword behind the window ahead of a slide taken after it
  // ---------------------------------------------------------------------------

  // The user has no open PSDU, so only the counters and STATUS show the
  // outcome. Its window holds a run of 0 to 7 codewords behind the expected
  // index E, and port h takes the head E, so that the expected index is E + r
  // from the next cycle on. One or two cycles later port x takes a codeword
  // 1,024 or 1,025 behind E + r, and in the next cycle port y takes E + r + 9,
  // a slide. The codeword behind the window was taken first and is discarded
  // as WINDOW. Were it checked after the slide, it would be less than 1,024
  // ahead of the moved window and slide it again. The slid window is then
  // filled, so that nothing stays stored. Every port takes the codeword
  // behind the window at every run, delay and distance.
  task automatic behind_before_slide(int user);
    codeword head;
    codeword behind;
    codeword slide;
    int      expected;
    int      cases;
    int      h;
    int      y;

    synchronize_users(user, 1);
    drain("behind before a slide, synchronize", 4000);
    check_registers("behind before a slide, synchronize");
    cases = 0;
    for (int run = 1; run <= WINDOW; run++) begin
      for (int delay = 1; delay <= 2; delay++) begin
        for (int distance = 1024; distance <= 1025; distance++) begin
          for (int x = 0; x < PORTS; x++) begin
            h = (x + 1 + cases % 3) % PORTS;
            y = (h + 1) % PORTS == x ? (x + 1) % PORTS : (h + 1) % PORTS;
            expected = reference.users[user].expected_index;
            for (int k = 1; k < run; k++) begin
              queue_on(k % PORTS, make_codeword(user, expected + k, 1, 0, 0));
            end
            wait_ports_idle(1000);
            wait_core(8);

            head   = make_codeword(user, expected, 1, 0, 0);
            behind = make_codeword(user, expected + run + distance, 1, 0, 0);
            slide  = make_codeword(user, expected + run + WINDOW + 1, 1, 0, 0);
            queue_on(h, head);
            wait_core(delay);
            queue_on(x, behind);
            queue_on(y, slide);
            port_gap[x] = 0;
            port_gap[y] = 1;
            wait_ports_idle(1000);
            expect_taken("behind before a slide", behind, head.first_cycle + delay);
            expect_taken("behind before a slide", slide, behind.first_cycle + 1);
            wait_core(12);
            if (behind.fate != FATE_DISCARD || behind.reason != REASON_WINDOW) begin
              fail($sformatf("behind before a slide: the reference did not discard %0d as WINDOW", behind.index));
            end

            expected = reference.users[user].expected_index;
            for (int k = 0; k < WINDOW - 1; k++) begin
              queue_on(k % PORTS, make_codeword(user, expected + k, 1, 0, 0));
            end
            wait_ports_idle(1000);
            wait_core(12);
            if (reference.stored != 0) begin
              fail($sformatf("behind before a slide: the reference holds %0d codewords after case %0d",
                             reference.stored, cases));
            end
            cases++;
          end
        end
      end
    end
    drain("behind before a slide", 4000);
    if (reference.discards[REASON_WINDOW] != cases || reference.total_discards() != cases) begin
      fail($sformatf("behind before a slide: the reference gives %0d WINDOW discards of %0d, not %0d",
                     reference.discards[REASON_WINDOW], reference.total_discards(), cases));
    end
    check_registers("behind before a slide");
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  // +case=NAME runs one case alone
  task automatic run_rules();
    string only;
    only = "";
    void'($value$plusargs("case=%s", only));
    set_ports(0, 0, 100);
    if (only == "" || only == "bind_sets")           bind_sets();
    if (only == "" || only == "lost_positions")      lost_positions();
    if (only == "" || only == "tentative_keepalive") tentative_keepalive();
    if (only == "" || only == "behind_before_slide") behind_before_slide(60);
  endtask
