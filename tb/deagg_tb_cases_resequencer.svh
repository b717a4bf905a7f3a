// ============================================================================
// deagg_tb_cases_resequencer.svh : directed re-sequencer window order cases
// ============================================================================

  // ---------------------------------------------------------------------------
  // Store of an unsynchronized user behind a waiting synchronization
  // ---------------------------------------------------------------------------

  // Each user is unsynchronized with an empty window at 0. Codeword 1 has
  // five beats three cycles apart and is held. A one-codeword PSDU at index 3
  // then synchronizes the user, which frees 1 and so waits for its last beat.
  // Port 3 takes index 2 while the synchronization waits. The synchronizing
  // beat is older, so 2 is checked after it and is behind the window
  // (WINDOW). Were 2 held first, the synchronization would free it as well
  // (UNSYNCED). The synchronizing beat is taken on port 0, 1 and 2 in turn,
  // and port 2 first carries a codeword of a synchronized user, so that a
  // port other than 3 may hold another user's state.
  task automatic unsynced_store_order(int first_user, int synced_user);
    codeword held;
    codeword sync;
    codeword store;
    int      user;
    int      sync_port;

    set_ports(0, 0, 100);
    for (int turn = 0; turn < 3; turn++) begin
      user = first_user + turn;
      sync_port = turn;
      if (reference.users[user].synced) begin
        fail($sformatf("unsynced store order: user %0d is already synchronized", user));
        return;
      end
      queue_on(2, make_codeword(synced_user, reference.users[synced_user].expected_index, 1, 0, 0));
      wait_ports_idle(1000);
      wait_core(12);

      held  = make_codeword(user, 1, 5, 0, 0);
      held.beat_gap = 2;
      sync  = single_psdu(user, 3, BEAT_BITS);
      store = make_codeword(user, 2, 1, 0, 0);
      queue_on((sync_port + 1) % 3, held);
      queue_on(sync_port, sync);
      queue_on(3, store);
      port_gap[(sync_port + 1) % 3] = 0;
      port_gap[sync_port]           = 2;
      port_gap[3]                   = 4;
      wait_ports_idle(1000);
      wait_core(40);

      if (!(held.first_cycle < sync.first_cycle && sync.first_cycle < store.first_cycle &&
            store.first_cycle < held.done_cycle)) begin
        fail($sformatf("unsynced store order: 1 taken from cycle %0d to %0d, 3 at %0d and 2 at %0d",
                       held.first_cycle, held.done_cycle, sync.first_cycle, store.first_cycle));
      end
      if (store.fate != FATE_DISCARD || store.reason != REASON_WINDOW || sync.fate != FATE_STORED ||
          held.fate != FATE_DISCARD || held.reason != REASON_UNSYNCED) begin
        fail($sformatf("unsynced store order: the reference did not free 1, store 3 and discard 2 as WINDOW for user %0d",
                       user));
      end
      apb_expect(ADDRESS_DISCARD + 12'(4 * REASON_WINDOW), turn + 1,
                 $sformatf("unsynced store order: WINDOW count with index 3 on port %0d", sync_port));
      apb_expect(ADDRESS_DISCARD + 12'(4 * REASON_UNSYNCED), turn + 1,
                 $sformatf("unsynced store order: UNSYNCED count with index 3 on port %0d", sync_port));
    end
    drain("unsynced store order", 4000);
    check_registers("unsynced store order");
  endtask
