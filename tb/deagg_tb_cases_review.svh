// ============================================================================
// deagg_tb_cases_review.svh : directed cases of the architecture review
// ============================================================================

  // ---------------------------------------------------------------------------
  // Shared helpers
  // ---------------------------------------------------------------------------

  localparam int THREE_BEAT_BITS = 324;    // 648 bits at rate 1/2

  // PSDU of fixed MPDU lengths whose first codeword has the given index
  function automatic codeword_list_t psdu_at(int user, int index, int bits, int mpdus, int length);
    psdu_settings settings;
    settings = new();
    settings.codeword_bits = bits;
    settings.mpdu_min = mpdus;
    settings.mpdu_max = mpdus;
    settings.length_min = length;
    settings.length_max = length;
    settings.padding_percent = 0;
    sources[user].next_seq = ((index - sources[user].start_index) % INDEX_MOD + INDEX_MOD) % INDEX_MOD;
    return next_psdu(user, settings);
  endfunction

  // One-codeword PSDU with one MPDU of at most 20 bytes, whose subframe
  // fills whole 4-byte steps
  function automatic codeword one_codeword_psdu(int user, int index, int bits);
    codeword list[$];
    int      length;
    length = ((bits - 16) / 8 - 4) / 4 * 4;
    list = psdu_at(user, index, bits, 1, (length < 20) ? length : 20);
    if (list.size() != 1) begin
      fail($sformatf("PSDU at index %0d of user %0d has %0d codewords", index, user, list.size()));
    end
    return list[0];
  endfunction

  // Free slots, discard counters and PSDU cuts against the reference,
  // without the slice counters and the clearing of check_registers
  task automatic review_counts(string phase);
    bit [31:0] value;
    int        cuts;
    apb_expect(ADDRESS_STATUS, 32'(SLOTS - reference.stored), {phase, ": free slots"});
    for (int r = 0; r < 4; r++) begin
      apb_expect(ADDRESS_DISCARD + 12'(4 * r), reference.discards[r],
                 $sformatf("%s: discard counter %0d", phase, r));
    end
    cuts = 0;
    for (int s = 0; s < PORTS; s++) begin
      apb_read(ADDRESS_SLICE + 12'(16 * s + 12), value);
      cuts += value;
    end
    if (cuts != reference.total_psdu_cuts()) begin
      fail($sformatf("%s: PSDU cut counters sum to %0d, expected %0d", phase, cuts,
                     reference.total_psdu_cuts()));
    end
  endtask

  // Tentative codewords of users 0 to 31 after a core reset, without
  // psdu_first, seven for each user and last_count (at most six) for user
  // 31. Each user's first codeword moves its window and the rest fill it
  // downwards, so that the free slots beyond the reservations end at
  // 7 - last_count.
  task automatic tentative_tails(int skip_user, int last_count, string phase);
    int base;
    int count;
    for (int u = 0; u < 32; u++) begin
      if (u == skip_user) begin
        continue;
      end
      base = 100 + 20 * u;
      count = (u == 31) ? last_count : 7;
      for (int j = 0; j < count; j++) begin
        queue_on((u + j) % PORTS, make_codeword(u, base - j, 1, 0, 0));
      end
      wait_ports_idle(1000);
    end
    wait_core(20);
    if (SLOTS - reference.stored - reference.reserved_slots(-1) != 7 - last_count ||
        reference.discards[REASON_NO_SLOT] != 0) begin
      fail($sformatf("%s: %0d codewords held and %0d slots reserved, so the room is not %0d", phase,
                     reference.stored, reference.reserved_slots(-1), 7 - last_count));
    end
  endtask

  // Each tentative window of users 0 to 31 is freed by a one-codeword PSDU
  // just ahead of it
  task automatic free_tentative(int skip_user);
    for (int u = 0; u < 32; u++) begin
      if (u != skip_user) begin
        queue_on(u % PORTS, one_codeword_psdu(u, reference.users[u].expected_index + WINDOW, BEAT_BITS));
      end
    end
    wait_ports_idle(4000);
  endtask

  // ---------------------------------------------------------------------------
  // N1: tail of a codeword cut by a core reset
  // ---------------------------------------------------------------------------

  // Port 0 has taken beats 0 to 5 of the 13-beat codeword 307 when the core
  // reset falls. After the reset the pool sends beats 6 to 12, which start
  // no codeword, are not written and count nothing. The user then
  // synchronizes on 305, and 307 is missing from its window. A later index
  // slides the window past 307, which reaches the lane as a lost entry and
  // cuts the PSDU, so no word of the slot is ever read.
  task automatic reset_mid_codeword(int user);
    codeword    cut;
    codeword    first_psdu[$];
    codeword    second_psdu[$];
    vector_beat tail;
    longint     start;

    cut = make_codeword(user, 307, 13, 0, 0);
    cut.beat_gap = 1;
    queue_on(0, cut);
    start = cycle;
    while (!(port_item[0] == cut && port_beat[0] == 6)) begin
      @(posedge core_clk);
      if (cycle - start > 200) begin
        fail("reset mid-codeword: beat 6 of 307 never came up");
        return;
      end
    end
    core_reset_pulse(CORE_RESET_MIN);
    wait_core(READY_AFTER_RESET);

    // the tail, with its own beat numbers
    vector_reference = new();
    vector_mode = 1;
    for (int b = 6; b < cut.beats(); b++) begin
      tail = new();
      tail.port = 0;
      tail.tag  = cut.tag(b);
      tail.data = cut.beat[b];
      vector_beats.push_back(tail);
    end
    start = cycle;
    while (vector_beats.size() > 0 || vector_offer[0] != null) begin
      @(posedge core_clk);
      if (cycle - start > 200) begin
        fail("reset mid-codeword: the tail of 307 was not taken");
        break;
      end
    end
    vector_mode = 0;
    vector_reference = null;
    wait_core(20);
    apb_expect(ADDRESS_STATUS, 32'(SLOTS), "reset mid-codeword: free slots after the tail");
    apb_expect(ADDRESS_DISCARD + 12'(4 * REASON_UNSYNCED), 0, "reset mid-codeword: UNSYNCED after the tail");

    // 305 to 313 without 307, then the next PSDU, which slides past 307
    first_psdu = psdu_at(user, 305, BEAT_BITS, 3, 40);
    second_psdu = psdu_at(user, 305 + first_psdu.size(), BEAT_BITS, 2, 40);
    if (first_psdu.size() < 5) begin
      fail($sformatf("reset mid-codeword: PSDU at 305 has only %0d codewords", first_psdu.size()));
    end
    foreach (first_psdu[i]) begin
      if (first_psdu[i].index != 307) begin
        queue_on(1, first_psdu[i]);
      end
    end
    foreach (second_psdu[i]) begin
      queue_on(1, second_psdu[i]);
    end
    wait_ports_idle(2000);
    drain("reset mid-codeword", 4000);
    if (reference.total_discards() != 0 || reference.users[user].psdu_cuts != 1) begin
      fail($sformatf("reset mid-codeword: the reference gives %0d discards and %0d PSDU cuts, not 0 and 1",
                     reference.total_discards(), reference.users[user].psdu_cuts));
    end
    review_counts("reset mid-codeword");
  endtask

  // ---------------------------------------------------------------------------
  // N2: lost mark of a tentative window at synchronization
  // ---------------------------------------------------------------------------

  // Tentative codewords leave a room of 3. Codeword 201 of the user moves
  // its window to 194 to 201 and leaves a room of 1, so 199 is discarded as
  // NO_SLOT and position 7 is marked lost. The first codeword at 203 then
  // synchronizes the user, frees 201 (UNSYNCED) and clears the mark, which
  // would otherwise stand for 207 and cut the PSDU.
  task automatic tentative_lost_mark(int user);
    codeword held;
    codeword refused;
    codeword list[$];

    tentative_tails(user, 4, "tentative lost mark");
    held = make_codeword(user, 201, 1, 0, 0);
    queue_on(0, held);
    wait_done(held, 1000);
    wait_core(10);
    refused = make_codeword(user, 199, 1, 0, 0);
    queue_on(1, refused);
    wait_done(refused, 1000);
    wait_core(20);
    if (held.fate != FATE_STORED || refused.fate != FATE_DISCARD || refused.reason != REASON_NO_SLOT) begin
      fail("tentative lost mark: the reference did not hold 201 and discard 199 as NO_SLOT");
    end
    apb_expect(ADDRESS_DISCARD + 12'(4 * REASON_NO_SLOT), 1, "tentative lost mark: NO_SLOT after 199");

    list = psdu_at(user, 203, BEAT_BITS, 3, 40);
    foreach (list[i]) begin
      queue_on(2, list[i]);
    end
    wait_ports_idle(2000);
    wait_core(100);
    if (reference.users[user].psdu_cuts != 0 || held.reason != REASON_UNSYNCED ||
        reference.discards[REASON_UNSYNCED] != 1 || reference.discards[REASON_DUPLICATE] != 0) begin
      fail("tentative lost mark: the reference did not free 201 and release the PSDU at 203 uncut");
    end
    review_counts("tentative lost mark");

    free_tentative(user);
    drain("tentative lost mark", 4000);
    review_counts("tentative lost mark, windows freed");
  endtask

  // ---------------------------------------------------------------------------
  // N3: a head of another user near the slot limit
  // ---------------------------------------------------------------------------

  // Users 1 to 31 hold seven codewords ahead of a missing head and user 32
  // holds six, which leaves a room of 1. User 33 starts a 13-beat head on
  // port 1 and takes a slot, and user 32's seventh codeword follows on port
  // 2 three cycles later. It is within the stated guarantee, so it is held
  // until the head has been released and its slot is back, and stored.
  task automatic head_near_limit(int first_user, int head_user);
    codeword lists[32][$];
    codeword head;
    codeword late;
    bit      cut;

    set_ports(0, 0, 100);
    synchronize_users(first_user, 32);
    synchronize_users(head_user, 1);
    drain("head near the limit", 4000);
    if (reference.stored != 0) begin
      fail($sformatf("head near the limit: %0d codewords still stored", reference.stored));
      return;
    end
    for (int k = 0; k < 32; k++) begin
      lists[k] = long_psdu(first_user + k, BEAT_BITS, 10);
    end
    wait_ports_idle(4000);
    for (int k = 0; k < 32; k++) begin
      for (int i = 1; i < (k == 31 ? 7 : 8); i++) begin
        queue_on(i % PORTS, lists[k][i]);
      end
      wait_ports_idle(1000);
    end
    wait_core(20);
    apb_expect(ADDRESS_STATUS, 32'(SLOTS - 223), "head near the limit: free slots with 223 stored");

    head = one_codeword_psdu(head_user, reference.users[head_user].expected_index, LONG_BITS);
    late = lists[31][7];
    queue_on(1, head);
    queue_on(2, late);
    port_gap[2] = 3;
    wait_done(late, 2000);
    wait_core(40);
    if (late.fate != FATE_STORED || reference.discards[REASON_NO_SLOT] != 0) begin
      fail($sformatf("head near the limit: codeword %0d of user %0d %s, taken %0d cycles after the head",
                     late.index, late.user, late.fate == FATE_STORED ? "stored" : "discarded",
                     late.first_cycle - head.first_cycle));
    end
    apb_expect(ADDRESS_DISCARD + 12'(4 * REASON_NO_SLOT), 0, "head near the limit: NO_SLOT");

    for (int k = 0; k < 32; k++) begin
      queue_on(k % PORTS, lists[k][0]);
      for (int i = 8; i < lists[k].size(); i++) begin
        queue_on(k % PORTS, lists[k][i]);
      end
    end
    wait_ports_idle(4000);
    drain("head near the limit", 6000);
    cut = 0;
    for (int k = 0; k < 32; k++) begin
      cut |= reference.users[first_user + k].psdu_cuts != 0;
    end
    if (cut) begin
      fail("head near the limit: the reference cut a PSDU");
    end
    review_counts("head near the limit");
  endtask

  // ---------------------------------------------------------------------------
  // N5: slides of two users that wait on each other's ports
  // ---------------------------------------------------------------------------

  // Ports 2 and 3 receive the 13-beat heads U:e and V:e. In cycle 1 ports 0
  // and 1 take the 3-beat slides U:e+10 and V:e+10, which wait for the
  // heads, and in cycle 4 port 0 takes V:e+1 and port 1 takes U:e+1 behind
  // them. Each slide waits for a first beat held behind the other, so the
  // lower port's slide goes on. U:e+1 is then behind U's window (WINDOW),
  // V:e+1 is stored ahead of V's slide, and both ports take beats again.
  task automatic slides_across_users(int u_user, int v_user);
    codeword u_head;
    codeword v_head;
    codeword u_slide;
    codeword v_slide;
    codeword u_probe;
    codeword v_probe;
    user_reference r;
    int      expected;
    longint  start;

    set_ports(0, 0, 100);
    synchronize_users(u_user, 1);
    synchronize_users(v_user, 1);
    drain("slides across users", 4000);
    expected = reference.users[u_user].expected_index;
    u_head  = one_codeword_psdu(u_user, expected, LONG_BITS);
    u_probe = one_codeword_psdu(u_user, expected + 1, THREE_BEAT_BITS);
    u_slide = one_codeword_psdu(u_user, expected + 10, THREE_BEAT_BITS);
    expected = reference.users[v_user].expected_index;
    v_head  = one_codeword_psdu(v_user, expected, LONG_BITS);
    v_probe = one_codeword_psdu(v_user, expected + 1, THREE_BEAT_BITS);
    v_slide = one_codeword_psdu(v_user, expected + 10, THREE_BEAT_BITS);
    queue_on(2, u_head);
    queue_on(3, v_head);
    queue_on(0, u_slide);
    queue_on(0, v_probe);
    queue_on(1, v_slide);
    queue_on(1, u_probe);
    port_gap[0] = 1;
    port_gap[1] = 1;

    // The reference takes first beats in the order the ports took them and
    // cannot see a beat held behind another port's slide, so U:e+1 is moved
    // to its WINDOW discard here, before U's slide is applied.
    start = cycle;
    while (!u_probe.issued || u_probe.first_cycle == 0) begin
      @(posedge core_clk);
      if (cycle - start > 100) begin
        fail("slides across users: port 1 never took U:e+1");
        return;
      end
    end
    if (u_probe.fate == FATE_STORED && !u_head.done) begin
      r = reference.users[u_user];
      r.held[u_probe.index % WINDOW] = 0;
      r.entry[u_probe.index % WINDOW] = null;
      reference.stored--;
      reference.discard(u_probe, REASON_WINDOW);
    end else begin
      fail("slides across users: U:e+1 was not stored by the reference while U:e arrived");
    end
    if (u_probe.first_cycle != v_probe.first_cycle || u_slide.first_cycle != v_slide.first_cycle ||
        u_probe.first_cycle - u_slide.first_cycle != 3 || u_slide.first_cycle - u_head.first_cycle != 1) begin
      fail($sformatf("slides across users: heads at %0d, slides at %0d and %0d, probes at %0d and %0d",
                     u_head.first_cycle, u_slide.first_cycle, v_slide.first_cycle, u_probe.first_cycle,
                     v_probe.first_cycle));
    end
    wait_accepting(200, "slides across users");

    // the rest of both windows, so that the slides leave
    for (int k = 0; k < 2; k++) begin
      int user;
      user = (k == 0) ? u_user : v_user;
      expected = reference.users[user].expected_index;
      for (int i = 0; i < WINDOW; i++) begin
        if (!reference.users[user].held[(expected + i) % WINDOW]) begin
          queue_on(i % PORTS, make_codeword(user, expected + i, 1, 0, 0));
        end
      end
    end
    wait_ports_idle(1000);
    drain("slides across users", 4000);
    if (v_probe.fate != FATE_STORED || reference.discards[REASON_WINDOW] != 1) begin
      fail("slides across users: the reference did not store V:e+1 and discard U:e+1 alone");
    end
    review_counts("slides across users");
  endtask

  // ---------------------------------------------------------------------------
  // Phase list
  // ---------------------------------------------------------------------------

  task automatic review_findings();
    watchdog_limit = cycle + 30000;
    head_near_limit(1, 33);
    slides_across_users(34, 35);
    reset_mid_codeword(50);
    tentative_lost_mark(40);
    check_registers("review findings");
  endtask
