// ============================================================================
// deagg_tb_cases_rules.svh : directed cases of binding, loss and expiry rules
// ============================================================================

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
  // Run
  // ---------------------------------------------------------------------------

  // +case=NAME runs one case alone
  task automatic run_rules();
    string only;
    only = "";
    void'($value$plusargs("case=%s", only));
    set_ports(0, 0, 100);
    if (only == "" || only == "lost_positions")      lost_positions();
  endtask
