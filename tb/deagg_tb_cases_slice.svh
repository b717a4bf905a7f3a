// ============================================================================
// deagg_tb_cases_slice.svh : directed cases for the slice and parser lanes
// ============================================================================

  // ---------------------------------------------------------------------------
  // PSDU of given A-MPDU bytes
  // ---------------------------------------------------------------------------

  function automatic codeword_list_t psdu_of_bytes(int user, bit [7:0] bytes[$], int codeword_bits,
                                                   bit eht);
    codeword list[$];
    bit      stream[];
    bit      scrambler[];
    int      total;
    int      count;
    int      key;
    int      position;

    // SERVICE, then the bytes, scrambled from a random nonzero start
    total = 16 + 8 * bytes.size();
    count = (total + codeword_bits - 1) / codeword_bits;
    key = eht ? 11 : 7;
    stream = new[total];
    scrambler = new[total];
    for (int n = 0; n < total; n++) begin
      bit value;
      value = (n < 16) ? 1'b0 : bytes[(n - 16) / 8][(n - 16) % 8];
      if (n < key) begin
        scrambler[n] = random32() & 1;
        if (n == key - 1 && !(|{scrambler[0], scrambler[1], scrambler[2], scrambler[3],
                                scrambler[4], scrambler[5], scrambler[6]})) begin
          scrambler[n] = 1'b1;
        end
      end else if (eht) begin
        scrambler[n] = scrambler[n-11] ^ scrambler[n-9];
      end else begin
        scrambler[n] = scrambler[n-7] ^ scrambler[n-4];
      end
      stream[n] = value ^ scrambler[n];
    end

    // codewords
    position = 0;
    for (int c = 0; c < count; c++) begin
      codeword item;
      int size;
      size = (total - position > codeword_bits) ? codeword_bits : total - position;
      item = new();
      item.user  = user;
      item.seq   = sources[user].next_seq + c;
      item.index = (sources[user].start_index + item.seq) % INDEX_MOD;
      item.eht   = eht;
      item.first = (c == 0);
      item.last  = (c == count - 1);
      item.bits  = size;
      item.psdu  = sources[user].psdus;
      for (int b = 0; b * BEAT_BITS < size; b++) begin
        bit [127:0] value;
        value = random128();
        for (int i = 0; i < BEAT_BITS && b * BEAT_BITS + i < size; i++) begin
          value[i] = stream[position + b * BEAT_BITS + i];
        end
        item.beat.push_back(value);
      end
      list.push_back(item);
      position += size;
    end
    sources[user].next_seq += count;
    sources[user].psdus++;
    return list;
  endfunction

  // ---------------------------------------------------------------------------
  // A bad delimiter in every word on both lanes of each slice
  // ---------------------------------------------------------------------------

  // Every 16-byte word holds a corrupted delimiter, a good one and an MPDU of
  // 8 bytes, so each lane gives a delimiter event in every word it parses.
  // Users 0 to 7 are still synchronized from the tiny MPDUs. They hold their
  // PSDUs behind the head codeword, and the heads then arrive together, so
  // the two lanes of a slice send coincident events until the port throttles
  // them. The slice must count every event that waits in its backlog.
  task automatic delimiter_every_word();
    codeword heads[8][$];
    bit [7:0] bytes[$];
    bit [31:0] delimiter;
    bit [31:0] crc;
    int flip;
    for (int u = 0; u < 8; u++) begin
      bytes.delete();
      for (int k = 0; k < 48; k++) begin
        flip = 16 + random_below(16);
        delimiter = delimiter_word(8, 0);
        delimiter[flip] = !delimiter[flip];
        push_word_bytes(bytes, delimiter);
        push_word_bytes(bytes, delimiter_word(8, 0));
        crc = 32'hFFFFFFFF;
        for (int i = 0; i < 4; i++) begin
          bit [7:0] value;
          value = 8'(random32());
          bytes.push_back(value);
          crc = crc32_byte(crc, value);
        end
        push_word_bytes(bytes, ~crc);
      end
      heads[u] = psdu_of_bytes(u, bytes, LONG_BITS, u % 2);
      for (int i = 1; i < heads[u].size(); i++) begin
        queue_on(u % PORTS, heads[u][i]);
      end
    end
    wait_ports_idle(2000);
    wait_core(20);
    for (int u = 0; u < 8; u++) begin
      queue_on(u % PORTS, heads[u][0]);
    end
    wait_ports_idle(2000);
    drain("delimiter in every word", 4000);
    if (reference.total_delimiter_errors() != 8 * 48) begin
      fail($sformatf("delimiter in every word: the reference predicts %0d delimiter errors, not %0d",
                     reference.total_delimiter_errors(), 8 * 48));
    end
    check_registers("delimiter in every word");
  endtask

  // ---------------------------------------------------------------------------
  // Error flags of MPDUs that end in a word owed under stalls
  // ---------------------------------------------------------------------------

  // An MPDU whose last bytes spill into a second egress word leaves that word
  // a cycle later, or later still when the lane's egress queue is full. The
  // segment behind it meanwhile waits at the lane's output with its own error
  // flag. Every PSDU carries a bad delimiter, a bad FCS or a truncation, so
  // flagged and clean MPDUs follow each other, and ports that take about one
  // word in five keep the egress queues full.
  task automatic error_flags_under_stalls();
    psdu_settings settings;
    settings = new();
    settings.mpdu_min = 2;
    settings.mpdu_max = 5;
    settings.length_min = 20;
    settings.length_max = 90;
    settings.padding_percent = 0;
    set_users(40, 8, settings);
    for (int u = 40; u < 48; u++) begin
      sources[u].error_percent = 100;
    end
    activate(40, 8);
    set_ports(10, 0, 20);
    all_ports_auto(1);
    wait_core(900);
    drain("error flags under stalls", 8000);
    for (int u = 40; u < 48; u++) begin
      sources[u].error_percent = 0;
    end
    set_ports(0, 0, 100);
    check_registers("error flags under stalls");
  endtask

  // ---------------------------------------------------------------------------
  // A PSDU cut by a lost codeword keeps its user on the lane
  // ---------------------------------------------------------------------------

  // After a core reset, user 8 binds alone to lane 0 of slice 0, and its lost
  // codeword 3 is the fourth entry of that lane queue. A release without a
  // slot has psdu_last = 0, so the PSDU stays open until the next first
  // codeword, and user 8 must keep its lane through 300 idle cycles. Users 9
  // to 11 open and close PSDUs in the other slices, and user 12 keeps one
  // open in slice 0, so a user bound anew would go to slice 1. The second
  // PSDU of user 8 must therefore leave on the port of the first. Its eight
  // codewords slide the window past the withheld end of the first PSDU.
  task automatic cut_psdu_keeps_lane();
    psdu_settings   settings;
    psdu_settings   short_settings;
    codeword_list_t first;
    codeword_list_t second;
    codeword_list_t others[9:12];
    int             port;
    core_reset_pulse(CORE_RESET_MIN);
    wait_core(READY_AFTER_RESET);

    settings = new();
    settings.codeword_bits = BEAT_BITS;
    settings.mpdu_min = 6;
    settings.mpdu_max = 6;
    settings.length_min = 40;
    settings.length_max = 60;
    settings.padding_percent = 0;
    short_settings = new settings;
    short_settings.mpdu_min = 1;
    short_settings.mpdu_max = 1;

    // binding order 8, 9, 10, 11, 12
    first = next_psdu(8, settings);
    queue_on(0, first[0]);
    wait_done(first[0], 2000);
    wait_core(10);
    for (int u = 9; u <= 12; u++) begin
      others[u] = next_psdu(u, short_settings);
      queue_on(u % PORTS, others[u][0]);
      wait_done(others[u][0], 2000);
      wait_core(10);
    end

    // users 9 to 11 end their PSDUs, user 8 loses codeword 3
    for (int u = 9; u <= 11; u++) begin
      for (int i = 1; i < others[u].size(); i++) begin
        queue_on(u % PORTS, others[u][i]);
      end
    end
    for (int i = 1; i < 12; i++) begin
      if (i != 3) begin
        queue_on(0, first[i]);
      end
    end
    wait_ports_idle(2000);
    wait_core(300);
    port = last_port[8];

    second = next_psdu(8, settings);
    foreach (second[i]) begin
      queue_on(1, second[i]);
    end
    wait_ports_idle(2000);
    wait_core(100);
    for (int i = 1; i < others[12].size(); i++) begin
      queue_on(0, others[12][i]);
    end
    wait_ports_idle(2000);
    drain("cut PSDU keeps its lane", 4000);
    if (reference.total_psdu_cuts() != 1) begin
      fail($sformatf("cut PSDU keeps its lane: the reference predicts %0d PSDU cuts, not 1",
                     reference.total_psdu_cuts()));
    end
    if (last_port[8] != port) begin
      fail($sformatf("cut PSDU keeps its lane: user 8 moved from egress%0d to egress%0d with its first PSDU still open",
                     port, last_port[8]));
    end
    check_registers("cut PSDU keeps its lane");
  endtask
