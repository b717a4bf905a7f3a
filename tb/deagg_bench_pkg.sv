// ============================================================================
// deagg_bench_pkg.sv : traffic source and reference model of the testbench
// ============================================================================

package deagg_bench_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  localparam int PORTS        = 4;
  localparam int USERS        = 64;
  localparam int SLOTS        = 256;
  localparam int WINDOW       = 8;
  localparam int INDEX_MOD    = 2048;
  localparam int BEAT_BITS    = 128;
  localparam int LONG_BITS    = 1620;
  localparam int SHORT_BITS   = 540;
  localparam int WORD_BYTES   = 32;

  // Expiry of an idle tentative window, in core_clk cycles. The decision
  // stage has no bound of its own, so DECISION_LATEST takes the 16 cycles
  // within which a discard decided there is counted.
  localparam int EXPIRY_EARLIEST  = 2019;
  localparam int EXPIRY_LATEST    = 4066;
  localparam int SWEEP_ROUND      = 2048;
  localparam int DECISION_LATEST  = 16;
  localparam int LANE_SETTLE      = 256;

  localparam int REASON_WINDOW    = 0;
  localparam int REASON_DUPLICATE = 1;
  localparam int REASON_UNSYNCED  = 2;
  localparam int REASON_NO_SLOT   = 3;

  typedef struct packed {
    bit [255:0] data;
    bit [31:0]  keep;
    bit         last;
    bit [7:0]   tuser;
  } egress_word_t;

  typedef struct {
    egress_word_t word;
    bit           eht;
    bit           cut;
    int           mpdu;
    int           psdu;
  } expected_word_t;

  // ---------------------------------------------------------------------------
  // Result of a run
  // ---------------------------------------------------------------------------

  class bench_log;
    int    errors = 0;
    string first_error = "";
    string test_name = "";
    int    seed = 0;
    int    limit = 12;
    bit    finished = 0;

    function void finish(longint cycle);
      if (finished) begin
        return;
      end
      finished = 1;
      // The closing line stands alone, so the run's details go on the line before
      if (errors == 0) begin
        $display("test=%s seed=%0d cycles=%0d errors=0", test_name, seed, cycle);
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %s (%0d errors)", first_error, errors);
      end
      $finish;
    endfunction

    function void fail(string message, longint cycle);
      if (finished) begin
        return;
      end
      errors++;
      $display("[%0t] cycle %0d: ERROR %s", $time, cycle, message);
      if (first_error == "") begin
        first_error = message;
      end
      if (errors >= limit) begin
        finish(cycle);
      end
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------------------

  // Own generator, so that every simulator draws the same traffic from a seed
  longint unsigned random_state = 64'h2545F4914F6CDD1D;

  function automatic int unsigned random32();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return 32'((random_state * 64'h2545F4914F6CDD1D) >> 32);
  endfunction

  function automatic void random_seed(int unsigned seed);
    random_state = 64'h9E3779B97F4A7C15 * (64'(seed) + 64'd1);
    if (random_state == 0) begin
      random_state = 1;
    end
    for (int i = 0; i < 4; i++) begin
      void'(random32());
    end
  endfunction

  function automatic int random_below(int n);
    if (n <= 1) begin
      return 0;
    end
    return int'(random32() % 32'(n));
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit random_chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic bit [127:0] random128();
    return {random32(), random32(), random32(), random32()};
  endfunction

  // ---------------------------------------------------------------------------
  // Checksums
  // ---------------------------------------------------------------------------

  function automatic bit [31:0] crc32_byte(bit [31:0] crc, bit [7:0] data);
    crc ^= {24'd0, data};
    for (int i = 0; i < 8; i++) begin
      crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
    end
    return crc;
  endfunction

  // Value of delimiter bits 23:16 for bits 15:0
  function automatic bit [7:0] delimiter_crc(bit [15:0] field);
    bit [7:0] c;
    bit       feedback;
    bit [7:0] stored = 0;
    c = 8'hFF;
    for (int i = 0; i < 16; i++) begin
      feedback = c[7] ^ field[i];
      c = c << 1;
      if (feedback) begin
        c ^= 8'h07;
      end
    end
    c = ~c;
    for (int k = 0; k < 8; k++) begin
      stored[k] = c[7-k];
    end
    return stored;
  endfunction

  function automatic bit [31:0] delimiter_word(int length, bit eof);
    bit [15:0] field;
    field = {length[13:0], 1'b0, eof};
    return {8'h4E, delimiter_crc(field), field};
  endfunction

  // ---------------------------------------------------------------------------
  // Codeword
  // ---------------------------------------------------------------------------

  localparam int FATE_NONE    = 0;
  localparam int FATE_STORED  = 1;
  localparam int FATE_DISCARD = 2;
  localparam int FATE_HELD    = 3;

  class codeword;
    int         user = 0;
    int         seq;
    int         index = 0;
    bit         eht = 0;
    bit         first = 0;
    bit         last = 0;
    int         bits = 0;
    int         psdu = 0;
    bit [127:0] beat[$];

    // pool and reference bookkeeping
    bit         issued = 0;
    bit         done = 0;
    longint     first_cycle = 0;
    longint     done_cycle = 0;
    int         beat_gap = 0;       // fixed idle cycles between beats when not 0
    bit         skip = 0;
    int         fate = 0;
    int         reason = 0;
    int         port = 0;
    longint     slide_taken = 0;
    longint     slide_due = 0;
    bit         slide_blocked = 0;

    function int beats();
      return beat.size();
    endfunction

    function bit [31:0] tag(int b);
      int valid_bits;
      bit [31:0] value;
      valid_bits = (b == beat.size() - 1) ? bits - BEAT_BITS * b : BEAT_BITS;
      value[5:0]   = user[5:0];
      value[16:6]  = index[10:0];
      value[17]    = eht;
      value[21:18] = b[3:0];
      value[22]    = (b == beat.size() - 1);
      value[23]    = first;
      value[24]    = last;
      value[31:25] = 7'(valid_bits - 1);
      return value;
    endfunction

    function string name();
      string text;
      text = $sformatf("user %0d index %0d", user, index);
      if (first) begin
        text = {text, " first"};
      end
      if (last) begin
        text = {text, " last"};
      end
      return $sformatf("%s (%0d beats)", text, beat.size());
    endfunction
  endclass

  typedef codeword codeword_list_t[$];

  // ---------------------------------------------------------------------------
  // PSDU content settings
  // ---------------------------------------------------------------------------

  class psdu_settings;
    int short_percent     = 30;
    int codeword_bits     = 0;     // fixed payload bits per codeword when not 0
    int alternate_bits    = 0;     // payload bits of every second codeword when not 0
    int odd_percent       = 0;     // codewords of any length from 1 to 13 beats
    int eht_percent       = 50;
    int mpdu_min          = 1;
    int mpdu_max          = 6;
    int length_min        = 20;
    int length_max        = 700;
    bit length_odd        = 0;     // lengths never a multiple of 32
    int padding_percent   = 15;
    bit fill_codeword     = 1;     // last codeword full, garbage after the last subframe
    int bad_delimiter     = -1;    // MPDU whose delimiter is corrupted
    int bad_fcs           = -1;    // MPDU whose body is corrupted after its FCS
    bit truncate          = 0;     // PSDU ends inside its last MPDU
    int force_eht         = -1;
  endclass

  // ---------------------------------------------------------------------------
  // PSDU builder
  // ---------------------------------------------------------------------------

  function automatic void push_word_bytes(ref bit [7:0] bytes[$], input bit [31:0] value);
    for (int i = 0; i < 4; i++) begin
      bytes.push_back(value[8*i +: 8]);
    end
  endfunction

  // MPDU lengths of the last PSDU built, for the reference's own checks
  int built_lengths[$];

  // Appends the codewords of one PSDU of a user to the list
  function automatic void build_psdu(input int user, input int first_seq, input int start_index,
                                     input int psdu, input psdu_settings settings,
                                     ref codeword list[$]);
    bit [7:0] bytes[$];
    bit       data_bits[];
    bit       stream[];
    int       mpdus = 0;
    int       codeword_bits;
    int       sizes[$];
    int       capacity;
    bit       eht = 0;
    int       key;
    int       total;
    int       count;
    int       data_end;
    int       position;
    bit [31:0] crc;

    // format and codeword length
    if (settings.force_eht >= 0) begin
      eht = settings.force_eht[0];
    end else begin
      eht = random_chance(settings.eht_percent);
    end
    if (settings.codeword_bits > 0) begin
      codeword_bits = settings.codeword_bits;
    end else begin
      codeword_bits = random_chance(settings.short_percent) ? SHORT_BITS : LONG_BITS;
      if (random_chance(settings.odd_percent)) begin
        codeword_bits = random_range(40, 13 * BEAT_BITS);
      end
    end

    // A-MPDU bytes
    built_lengths.delete();
    mpdus = random_range(settings.mpdu_min, settings.mpdu_max);
    for (int m = 0; m < mpdus; m++) begin
      int length;
      bit [31:0] delimiter;
      if (m != settings.bad_delimiter && m != settings.bad_delimiter + 1 &&
          random_chance(settings.padding_percent)) begin
        for (int k = random_range(1, 2); k > 0; k--) begin
          push_word_bytes(bytes, delimiter_word(0, random32() & 1));
        end
      end
      length = random_range(settings.length_min, settings.length_max);
      if (settings.length_odd && length % 32 == 0) begin
        length = length + 1 + random_below(30);
      end
      built_lengths.push_back(length);
      delimiter = delimiter_word(length, 0);
      if (m == settings.bad_delimiter) begin
        int flip;
        flip = 16 + random_below(16);
        delimiter[flip] = !delimiter[flip];
      end
      push_word_bytes(bytes, delimiter);
      crc = 32'hFFFFFFFF;
      for (int i = 0; i < length - 4; i++) begin
        bit [7:0] value;
        value = 8'(random32());
        bytes.push_back(value);
        crc = crc32_byte(crc, value);
      end
      crc = ~crc;
      if (m == settings.bad_fcs) begin
        int place;
        bit [7:0] flip;
        place = bytes.size() - 1 - random_below(length - 4);
        flip = 8'(1 << random_below(8));
        bytes[place] = bytes[place] ^ flip;
      end
      push_word_bytes(bytes, crc);
      if (m != mpdus - 1 || !settings.truncate) begin
        while (bytes.size() % 4 != 0) begin
          bytes.push_back(8'(random32()));
        end
      end
    end

    // Truncation leaves the PSDU end inside the last MPDU, at least one byte in
    if (settings.truncate) begin
      int cut;
      cut = random_range(1, 8);
      for (int i = 0; i < cut; i++) begin
        void'(bytes.pop_back());
      end
    end

    // codeword sizes, then padding delimiters up to the end of the last codeword
    data_end = 16 + 8 * bytes.size();
    count = 0;
    capacity = 0;
    while (capacity < data_end) begin
      sizes.push_back((settings.alternate_bits > 0 && count % 2 == 1) ? settings.alternate_bits : codeword_bits);
      capacity += sizes[count];
      count++;
    end
    if (!settings.truncate) begin
      while (16 + 8 * (bytes.size() + 4) <= capacity) begin
        push_word_bytes(bytes, delimiter_word(0, 1));
      end
    end
    data_end = 16 + 8 * bytes.size();
    total = (settings.fill_codeword && !settings.truncate) ? capacity : data_end;

    // data bits, SERVICE first
    data_bits = new[total];
    for (int n = 0; n < total; n++) begin
      if (n < 16) begin
        data_bits[n] = 1'b0;
      end else if (n < data_end) begin
        data_bits[n] = bytes[(n - 16) / 8][(n - 16) % 8];
      end else begin
        data_bits[n] = random32() & 1;
      end
    end

    // scrambling, seeded from the first K bits
    key = eht ? 11 : 7;
    stream = new[total];
    begin
      bit scrambler[];
      scrambler = new[total];
      for (int n = 0; n < total; n++) begin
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
        stream[n] = data_bits[n] ^ scrambler[n];
      end
    end

    // codewords
    position = 0;
    for (int c = 0; c < count; c++) begin
      codeword item;
      int size;
      size = total - position;
      if (size > sizes[c]) begin
        size = sizes[c];
      end
      if (size <= 0) begin
        break;
      end
      item = new();
      item.user  = user;
      item.seq   = first_seq + c;
      item.index = (start_index + first_seq + c) % INDEX_MOD;
      item.eht   = eht;
      item.first = (c == 0);
      item.last  = (position + size == total);
      item.bits  = size;
      item.psdu  = psdu;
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
  endfunction

  // ---------------------------------------------------------------------------
  // Reference of one user: reorder window and parser lane
  // ---------------------------------------------------------------------------

  localparam int PARSE_IDLE      = 0;
  localparam int PARSE_DELIMITER = 1;
  localparam int PARSE_MPDU      = 2;
  localparam int PARSE_PAD       = 3;
  localparam int PARSE_DROP      = 4;

  class user_reference;
    int      user = 0;

    // window
    bit      synced = 0;
    int      expected_index = 0;
    longint  last_event = 0;
    longint  decided = 0;
    codeword waiting[$];
    codeword slides[$];
    bit      held[WINDOW];
    bit      lost[WINDOW];
    codeword entry[WINDOW];

    // parser
    int      state = 0;
    bit      eht = 0;
    int      bit_count = 0;
    bit [10:0] history;
    bit [7:0] current;
    int      current_bits = 0;
    int      offset = 0;
    bit [31:0] delimiter;
    int      delimiter_bytes = 0;
    bit      searching = 0;
    bit      error_next = 0;
    bit      error_mpdu = 0;
    int      length = 0;
    int      taken = 0;
    bit [31:0] crc;
    bit [31:0] tail;
    bit [7:0] word_bytes[WORD_BYTES];
    int      word_count = 0;
    int      mpdu_serial = 0;
    int      psdu_serial = 0;

    expected_word_t expected[$];

    // events of this user
    int      mpdus = 0;
    int      fcs_errors = 0;
    int      delimiter_errors = 0;
    int      psdu_cuts = 0;

    function new(int user);
      this.user = user;
      reset();
    endfunction

    function void reset();
      synced = 0;
      expected_index = 0;
      waiting.delete();
      slides.delete();
      for (int i = 0; i < WINDOW; i++) begin
        held[i] = 0;
        lost[i] = 0;
        entry[i] = null;
      end
      state = PARSE_IDLE;
      word_count = 0;
    endfunction

    // Words of MPDUs
    function void emit_word(bit last, bit fcs_ok, bit error, bit cut);
      expected_word_t item;
      item.word.data  = '0;
      item.word.keep  = '0;
      for (int b = 0; b < word_count; b++) begin
        item.word.data[8*b +: 8] = word_bytes[b];
        item.word.keep[b] = 1'b1;
      end
      item.word.last  = last;
      item.word.tuser = {last & error, last & fcs_ok, 6'(user)};
      item.eht  = eht;
      item.cut  = cut;
      item.mpdu = mpdu_serial;
      item.psdu = psdu_serial;
      expected.push_back(item);
      word_count = 0;
    endfunction

    function void mpdu_byte(bit [7:0] value);
      if (word_count == WORD_BYTES) begin
        emit_word(0, 0, 0, 0);
      end
      word_bytes[word_count] = value;
      word_count++;
      if (taken < length - 4) begin
        crc = crc32_byte(crc, value);
      end else begin
        tail = {value, tail[31:8]};
      end
      taken++;
    endfunction

    function void finish_mpdu(bit cut);
      bit fcs_ok;
      fcs_ok = !cut && length >= 4 && (~crc) == tail;
      emit_word(1, fcs_ok, cut | error_mpdu, cut);
      mpdus++;
      if (!fcs_ok) begin
        fcs_errors++;
      end
      mpdu_serial++;
    endfunction

    // An MPDU cut before its first byte sends nothing
    function void cut_open_mpdu();
      if (state == PARSE_MPDU && taken > 0) begin
        finish_mpdu(1);
      end
    endfunction

    function void parse_byte(bit [7:0] value);
      case (state)
        PARSE_DELIMITER: begin
          delimiter[8*delimiter_bytes +: 8] = value;
          delimiter_bytes++;
          offset++;
          if (delimiter_bytes == 4) begin
            delimiter_bytes = 0;
            // A padding delimiter is skipped and does not end a search
            if (delimiter[31:24] == 8'h4E && delimiter[23:16] == delimiter_crc(delimiter[15:0])) begin
              if (delimiter[15:2] != 0) begin
                searching = 0;
                state = PARSE_MPDU;
                length = int'(delimiter[15:2]);
                taken = 0;
                crc = 32'hFFFFFFFF;
                tail = 0;
                error_mpdu = error_next;
                error_next = 0;
                word_count = 0;
              end
            end else if (!searching) begin
              searching = 1;
              error_next = 1;
              delimiter_errors++;
            end
          end
        end
        PARSE_MPDU: begin
          mpdu_byte(value);
          offset++;
          if (taken == length) begin
            finish_mpdu(0);
            state = (offset % 4 == 0) ? PARSE_DELIMITER : PARSE_PAD;
          end
        end
        PARSE_PAD: begin
          offset++;
          if (offset % 4 == 0) begin
            state = PARSE_DELIMITER;
          end
        end
        default: begin
        end
      endcase
    endfunction

    function void start_psdu(bit format_eht);
      // a first codeword also ends a PSDU that is still open
      if (state == PARSE_DELIMITER || state == PARSE_MPDU || state == PARSE_PAD) begin
        cut_open_mpdu();
      end
      state = PARSE_DELIMITER;
      psdu_serial++;
      eht = format_eht;
      bit_count = 0;
      history = 0;
      current = 0;
      current_bits = 0;
      offset = 0;
      delimiter_bytes = 0;
      searching = 0;
      error_next = 0;
    endfunction

    function void end_psdu();
      cut_open_mpdu();
      state = PARSE_IDLE;
    endfunction

    // Released codeword with data
    function void lane_codeword(codeword item);
      if (item.first) begin
        start_psdu(item.eht);
      end else if (state == PARSE_IDLE || state == PARSE_DROP) begin
        if (item.last) begin
          state = PARSE_IDLE;
        end
        return;
      end
      for (int b = 0; b < item.beat.size(); b++) begin
        bit [127:0] value;
        int valid;
        value = item.beat[b];
        valid = item.bits - BEAT_BITS * b;
        if (valid > BEAT_BITS) begin
          valid = BEAT_BITS;
        end
        for (int i = 0; i < valid; i++) begin
          bit received;
          bit scrambler;
          received = value[i];
          if (bit_count < (eht ? 11 : 7)) begin
            scrambler = received;
          end else if (eht) begin
            scrambler = history[10] ^ history[8];
          end else begin
            scrambler = history[6] ^ history[3];
          end
          history = {history[9:0], scrambler};
          if (bit_count >= 16) begin
            current[current_bits] = received ^ scrambler;
            current_bits++;
            if (current_bits == 8) begin
              parse_byte(current);
              current_bits = 0;
            end
          end
          bit_count++;
        end
      end
      if (item.last) begin
        end_psdu();
      end
    endfunction

    // Released lost entry
    function void lane_lost(bit psdu_last);
      if (state == PARSE_DELIMITER || state == PARSE_MPDU || state == PARSE_PAD) begin
        cut_open_mpdu();
        psdu_cuts++;
        state = PARSE_DROP;
      end
      if (psdu_last) begin
        state = PARSE_IDLE;
      end
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Reference of the block: discards, releases and counts
  // ---------------------------------------------------------------------------

  class reference_model;
    user_reference users[USERS];
    int      discards[4];
    int      stored = 0;
    int      most_stored = 0;
    int      released = 0;
    longint  now = 0;
    longint  last_release = 0;
    bit      verbose = 0;
    string   notes[$];
    codeword finished[$];

    // Longest idle span of a window that holds codewords or lost marks
    longint  longest_idle = 0;
    int      longest_idle_user = -1;

    // Last cycle in which a port took a beat or an egress port offered a word
    longint  activity = 0;

    // tentative windows expired by the bound, expired as read, and cut by a core reset
    int      expired_bound = 0;
    int      expired_seen = 0;
    int      expiry_cut = 0;

    function new();
      for (int u = 0; u < USERS; u++) begin
        users[u] = new(u);
      end
    endfunction

    function void report(string phase);
      foreach (notes[i]) begin
        $display("%s: reference note: %s", phase, notes[i]);
      end
      notes.delete();
    endfunction

    function void clear_counts();
      for (int r = 0; r < 4; r++) begin
        discards[r] = 0;
      end
      for (int u = 0; u < USERS; u++) begin
        users[u].mpdus = 0;
        users[u].fcs_errors = 0;
        users[u].delimiter_errors = 0;
        users[u].psdu_cuts = 0;
      end
    endfunction

    // Idle tentative windows
    function void tentative_idle(user_reference r);
      if (!r.synced && !window_empty(r) && now - r.last_event > longest_idle) begin
        longest_idle = now - r.last_event;
        longest_idle_user = r.user;
      end
    endfunction

    function void user_event(user_reference r);
      tentative_idle(r);
      r.last_event = now;
    endfunction

    function void all_idle();
      for (int u = 0; u < USERS; u++) begin
        tentative_idle(users[u]);
      end
    endfunction

    // ---------------------------------------------------------------------------
    // Expiry of tentative windows
    // ---------------------------------------------------------------------------

    // A window that holds codewords or lost marks, none still arriving, with
    // no first beat of its user waiting
    function bit expiry_candidate(user_reference r);
      if (r.synced || window_empty(r) || r.waiting.size() > 0) begin
        return 0;
      end
      for (int p = 0; p < WINDOW; p++) begin
        if (r.held[p] && !r.lost[p] && r.entry[p] != null && !r.entry[p].done) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // The decision stage is not visible, so the earliest expiry counts from
    // the reference's decision and the latest adds the longest decision
    // delay. A visit of the sweep that finds the lane or pointer copy busy is
    // not visible either. The bound assumes that visits find them free once
    // no port has taken a beat and no egress port has offered a word for
    // LANE_SETTLE cycles, and allows two whole rounds of the sweep after that.
    function longint expiry_bound(user_reference r);
      longint bound;
      bound = r.decided + DECISION_LATEST + EXPIRY_LATEST;
      if (activity + LANE_SETTLE + 2 * SWEEP_ROUND > bound) begin
        bound = activity + LANE_SETTLE + 2 * SWEEP_ROUND;
      end
      return bound;
    endfunction

    // The block may have expired the window by cycle at
    function bit expiry_possible(user_reference r, longint at);
      return expiry_candidate(r) && at >= r.decided + EXPIRY_EARLIEST;
    endfunction

    function bit expiry_open(user_reference r);
      return expiry_possible(r, now);
    endfunction

    // A first beat of the user taken at cycle at could meet an expired window
    function bit expiry_unknown(int user, longint at);
      return expiry_possible(users[user], at + DECISION_LATEST);
    endfunction

    // Some window may expire by cycle at
    function bit expiry_pending(longint at);
      for (int u = 0; u < USERS; u++) begin
        if (expiry_possible(users[u], at)) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // The held codewords are freed as UNSYNCED, the lost marks cleared, and
    // the user is as after a core reset
    function void expire(user_reference r, string how);
      int freed = 0;
      tentative_idle(r);
      for (int p = 0; p < WINDOW; p++) begin
        if (r.held[p]) begin
          freed += !r.lost[p];
          free_held(r, p);
        end
      end
      notes.push_back($sformatf("user %0d: tentative window expired %s, %0d cycles after its last decision, %0d codewords freed",
                                r.user, how, now - r.decided, freed));
      if (verbose) begin
        $display("reference: cycle %0d: %s", now, notes[$]);
      end
      r.synced = 0;
      r.expected_index = 0;
      r.last_event = now;
    endfunction

    // Windows past the bound have expired. The bound is checked every 16
    // cycles to save simulation time, so a window expires up to 15 cycles
    // after it, which is still past the latest expiry of the block.
    function void expiry_tick();
      if (now % 16 != 0) begin
        return;
      end
      for (int u = 0; u < USERS; u++) begin
        if (expiry_candidate(users[u]) && now > expiry_bound(users[u])) begin
          expire(users[u], "by the bound");
          expired_bound++;
        end
      end
    endfunction

    function int held_count(user_reference r);
      int count = 0;
      for (int p = 0; p < WINDOW; p++) begin
        count += r.held[p] && !r.lost[p];
      end
      return count;
    endfunction

    // Codewords that the open windows hold
    function int open_held(int only_user);
      int count = 0;
      for (int u = 0; u < USERS; u++) begin
        if ((only_user < 0 || u == only_user) && expiry_open(users[u])) begin
          count += held_count(users[u]);
        end
      end
      return count;
    endfunction

    function int open_windows();
      int count = 0;
      for (int u = 0; u < USERS; u++) begin
        count += expiry_open(users[u]);
      end
      return count;
    endfunction

    // The UNSYNCED counter, read while no other discard is on its way, is
    // above the reference by excess. Only the open windows can have expired,
    // and the reading settles them only when it matches all of them. Any
    // other excess leaves them to the bound or a later reading, and so does
    // a window of lost marks alone, whose expiry no counter shows.
    function bit expiry_seen(int excess);
      int total;
      if (excess <= 0) begin
        return 0;
      end
      total = open_held(-1);
      if (excess != total) begin
        return 0;
      end
      for (int u = 0; u < USERS; u++) begin
        if (expiry_open(users[u]) && open_held(u) > 0) begin
          expire(users[u], "as read");
          expired_seen++;
        end
      end
      return 1;
    endfunction

    function void core_reset();
      all_idle();
      for (int u = 0; u < USERS; u++) begin
        if (expiry_open(users[u])) begin
          expiry_cut++;
          notes.push_back($sformatf("user %0d: tentative window idle for %0d cycles at the core reset, either outcome legal",
                                    u, now - users[u].decided));
        end
        users[u].last_event = now;
        users[u].decided = now;
        users[u].reset();
        users[u].mpdus = 0;
        users[u].fcs_errors = 0;
        users[u].delimiter_errors = 0;
        users[u].psdu_cuts = 0;
      end
      for (int r = 0; r < 4; r++) begin
        discards[r] = 0;
      end
      stored = 0;
      finished.delete();
    endfunction

    function int total_mpdus();
      int sum = 0;
      for (int u = 0; u < USERS; u++) sum += users[u].mpdus;
      return sum;
    endfunction

    function int total_fcs_errors();
      int sum = 0;
      for (int u = 0; u < USERS; u++) sum += users[u].fcs_errors;
      return sum;
    endfunction

    function int total_delimiter_errors();
      int sum = 0;
      for (int u = 0; u < USERS; u++) sum += users[u].delimiter_errors;
      return sum;
    endfunction

    function int total_psdu_cuts();
      int sum = 0;
      for (int u = 0; u < USERS; u++) sum += users[u].psdu_cuts;
      return sum;
    endfunction

    function int total_discards();
      return discards[0] + discards[1] + discards[2] + discards[3];
    endfunction

    function void discard(codeword item, int reason);
      item.fate = FATE_DISCARD;
      item.reason = reason;
      discards[reason]++;
      if (verbose) begin
        $display("reference: cycle %0d: %s discarded for reason %0d, expected index %0d", now, item.name(), reason, users[item.user].expected_index);
      end
    endfunction

    // Users that keep a slot for a missing head: synchronized or not
    function int reserved_slots(int except_user);
      int count = 0;
      for (int u = 0; u < USERS; u++) begin
        if (u != except_user && !users[u].held[users[u].expected_index % WINDOW] && has_later(users[u])) begin
          count++;
        end
      end
      return count;
    endfunction

    function bit has_later(user_reference r);
      for (int p = 0; p < WINDOW; p++) begin
        if (p != r.expected_index % WINDOW && r.held[p] && !r.lost[p]) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function bit window_empty(user_reference r);
      for (int p = 0; p < WINDOW; p++) begin
        if (r.held[p]) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function void release_position(user_reference r, int position);
      if (r.lost[position] || !r.held[position]) begin
        r.lane_lost(0);
      end else begin
        r.lane_codeword(r.entry[position]);
        stored--;
        released++;
        last_release = now;
      end
      r.held[position] = 0;
      r.lost[position] = 0;
      r.entry[position] = null;
    endfunction

    function void release_run(user_reference r);
      forever begin
        int position;
        position = r.expected_index % WINDOW;
        if (r.lost[position] || (r.held[position] && r.entry[position] != null &&
                                 r.entry[position].done)) begin
          release_position(r, position);
          r.expected_index = (r.expected_index + 1) % INDEX_MOD;
        end else begin
          break;
        end
      end
    endfunction

    function void store(user_reference r, codeword item);
      int position;
      position = item.index % WINDOW;
      r.held[position] = 1;
      r.lost[position] = 0;
      r.entry[position] = item;
      item.fate = FATE_STORED;
      stored++;
      if (stored > most_stored) begin
        most_stored = stored;
      end
    endfunction

    // A codeword that needs room beyond the reserved slots and finds none is
    // discarded. A released slot still with its lane would make the port wait
    // instead, which the reference cannot see, so it assumes drained lanes.
    // A codeword held in a tentative window leaves one more slot free, which
    // keeps a slot for a synchronizing codeword.
    function bit lacks_slot(user_reference r, codeword item);
      bit head;
      bit head_free;
      bit later;
      int spare;
      int need;
      int room;
      head = r.synced && item.index == r.expected_index;
      spare = r.synced ? 0 : 1;
      if (head || SLOTS - stored > USERS + 3) begin
        return 0;
      end
      head_free = !r.held[r.expected_index % WINDOW];
      later = has_later(r);
      room = SLOTS - stored - reserved_slots(r.user) -
             ((head_free && later && item.index != r.expected_index) ? 1 : 0);
      need = 1 + spare;
      if (head_free && !later && item.index != r.expected_index) begin
        need++;
      end
      if (room < need) begin
        if (now - last_release < 64) begin
          notes.push_back($sformatf("user %0d index %0d: NO_SLOT predicted %0d cycles after a release, a lane may still hold that slot",
                                    r.user, item.index, now - last_release));
        end
        return 1;
      end
      return 0;
    endfunction

    // A head of a synchronized user still arriving is released at its last
    // beat, so a codeword that lacks room waits for its slot instead
    function bit head_arriving();
      for (int u = 0; u < USERS; u++) begin
        int position;
        position = users[u].expected_index % WINDOW;
        if (users[u].synced && users[u].held[position] && !users[u].lost[position] &&
            users[u].entry[position] != null && !users[u].entry[position].done) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // Positions of a window that a slide to new_index would leave
    function bit leaving_in_flight(user_reference r, int new_index);
      int index;
      index = r.expected_index;
      for (int k = 0; k < WINDOW && index != new_index; k++) begin
        int position;
        position = index % WINDOW;
        if (r.held[position] && !r.lost[position] && !r.entry[position].done) begin
          return 1;
        end
        index = (index + 1) % INDEX_MOD;
      end
      return 0;
    endfunction

    // Tag check at the first beat of a codeword. A synchronization that would
    // pass a codeword still arriving waits for its last beat, and the later
    // first beats of its user wait behind it. A slide of a synchronized user
    // waits instead for the first beats of its user taken in its own cycle
    // and the next, which go first (see slide_check).
    function void first_beat(codeword item);
      user_reference r;
      int distance;
      r = users[item.user];
      user_event(r);
      item.done = 0;
      if (r.waiting.size() > 0) begin
        r.waiting.push_back(item);
        return;
      end
      distance = (item.index - r.expected_index + INDEX_MOD) % INDEX_MOD;
      if (r.synced && distance >= WINDOW && distance < 1024) begin
        item.slide_taken = now;
        item.slide_due = now + 1;
        item.slide_blocked = 0;
        r.slides.push_back(item);
        return;
      end
      if (!decide(r, item)) begin
        r.waiting.push_back(item);
      end
    endfunction

    // Waiting slides are checked again at the end of their due cycle, after
    // the first beats and completions of that cycle, against the window as
    // it then stands. A slide that would pass a codeword still arriving
    // waits for its last beat, and is due at the end of the cycle after that
    // beat. The slide taken first goes first, the lower port within a cycle,
    // unless a slide of its user on a lower port taken up to its due cycle
    // waits too. Those two wait for each other, and the lower port's goes.
    function void slide_check();
      for (int u = 0; u < USERS; u++) begin
        user_reference r;
        r = users[u];
        if (r.slides.size() == 0) begin
          continue;
        end
        foreach (r.slides[i]) begin
          if (r.slides[i].slide_blocked &&
              !leaving_in_flight(r, (r.slides[i].index - (WINDOW - 1) + INDEX_MOD) % INDEX_MOD)) begin
            r.slides[i].slide_blocked = 0;
            r.slides[i].slide_due = now + 1;
          end
        end
        while (r.slides.size() > 0) begin
          codeword head;
          int      first;
          int      chosen;
          first = 0;
          foreach (r.slides[i]) begin
            if (r.slides[i].slide_taken < r.slides[first].slide_taken ||
                (r.slides[i].slide_taken == r.slides[first].slide_taken &&
                 r.slides[i].port < r.slides[first].port)) begin
              first = i;
            end
          end
          chosen = first;
          foreach (r.slides[i]) begin
            if (r.slides[i].port < r.slides[chosen].port &&
                (r.slides[first].slide_blocked || r.slides[i].slide_taken <= r.slides[first].slide_due)) begin
              chosen = i;
            end
          end
          head = r.slides[chosen];
          if (head.slide_blocked || head.slide_due > now) begin
            break;
          end
          if (!decide(r, head)) begin
            head.slide_blocked = 1;
            break;
          end
          r.slides.delete(chosen);
          if (head.done && head.fate == FATE_STORED && r.synced) begin
            release_run(r);
          end
        end
      end
    endfunction

    function bit decide(user_reference r, codeword item);
      if (!decide_tag(r, item)) begin
        return 0;
      end
      r.decided = now;
      return 1;
    endfunction

    function bit decide_tag(user_reference r, codeword item);
      int distance;
      int position;
      position = item.index % WINDOW;
      if (!r.synced) begin
        return decide_unsynced(r, item);
      end
      distance = (item.index - r.expected_index + INDEX_MOD) % INDEX_MOD;
      if (distance >= 1024) begin
        discard(item, REASON_WINDOW);
        return 1;
      end
      if (distance < WINDOW && r.held[position]) begin
        discard(item, REASON_DUPLICATE);
        return 1;
      end
      if (distance >= WINDOW) begin
        int new_index;
        new_index = (item.index - (WINDOW - 1) + INDEX_MOD) % INDEX_MOD;
        if (leaving_in_flight(r, new_index)) begin
          return 0;
        end
        // only the positions of the old window give entries
        for (int k = 0; k < WINDOW && r.expected_index != new_index; k++) begin
          release_position(r, r.expected_index % WINDOW);
          r.expected_index = (r.expected_index + 1) % INDEX_MOD;
        end
        r.expected_index = new_index;
        release_run(r);
      end
      if (lacks_slot(r, item)) begin
        if (head_arriving()) begin
          return 0;
        end
        discard(item, REASON_NO_SLOT);
        r.held[position] = 1;
        r.lost[position] = 1;
      end else begin
        store(r, item);
      end
      return 1;
    endfunction

    function bit decide_unsynced(user_reference r, codeword item);
      int distance;
      int position;
      position = item.index % WINDOW;
      distance = (item.index - r.expected_index + INDEX_MOD) % INDEX_MOD;
      if (item.first) begin
        if (window_empty(r)) begin
          r.synced = 1;
          r.expected_index = item.index;
          store(r, item);
          return 1;
        end
        if (distance >= 1024) begin
          discard(item, REASON_UNSYNCED);
          return 1;
        end
        // held codewords before this index are freed, later ones and later lost marks kept
        for (int p = 0; p < WINDOW; p++) begin
          if (r.held[p] && !r.lost[p] && passes(r, p, item.index) && !r.entry[p].done) begin
            return 0;
          end
        end
        for (int p = 0; p < WINDOW; p++) begin
          if (r.held[p] && passes(r, p, item.index)) begin
            free_held(r, p);
          end
        end
        r.synced = 1;
        r.expected_index = item.index;

        // The user stays synchronized when its own position is taken
        if (r.held[position]) begin
          discard(item, REASON_DUPLICATE);
          release_run(r);
          return 1;
        end
        store(r, item);
        return 1;
      end
      if (window_empty(r)) begin
        if (distance >= WINDOW) begin
          r.expected_index = (item.index - (WINDOW - 1) + INDEX_MOD) % INDEX_MOD;
        end
      end else if (distance >= 1024) begin
        discard(item, REASON_UNSYNCED);
        return 1;
      end else if (distance >= WINDOW) begin
        int new_index;
        new_index = (item.index - (WINDOW - 1) + INDEX_MOD) % INDEX_MOD;
        if (leaving_in_flight(r, new_index)) begin
          return 0;
        end
        for (int p = 0; p < WINDOW; p++) begin
          if (r.held[p] && passes(r, p, new_index)) begin
            free_held(r, p);
          end
        end
        r.expected_index = new_index;
      end else if (r.held[position]) begin
        discard(item, REASON_DUPLICATE);
        return 1;
      end
      if (lacks_slot(r, item)) begin
        if (head_arriving()) begin
          return 0;
        end
        discard(item, REASON_NO_SLOT);
        r.held[position] = 1;
        r.lost[position] = 1;
        return 1;
      end
      store(r, item);
      return 1;
    endfunction

    // Index of a position in the window from the expected index
    function int window_index(user_reference r, int position);
      return (r.expected_index + (position - r.expected_index % WINDOW + WINDOW) % WINDOW) % INDEX_MOD;
    endfunction

    // A move of the window to new_index passes the position. A lost mark that
    // is passed is cleared without a count.
    function bit passes(user_reference r, int position, int new_index);
      return (window_index(r, position) - r.expected_index + INDEX_MOD) % INDEX_MOD <
             (new_index - r.expected_index + INDEX_MOD) % INDEX_MOD;
    endfunction

    function void free_held(user_reference r, int position);
      if (!r.lost[position]) begin
        discards[REASON_UNSYNCED]++;
        r.entry[position].fate = FATE_DISCARD;
        r.entry[position].reason = REASON_UNSYNCED;
        stored--;
      end
      r.held[position] = 0;
      r.lost[position] = 0;
      r.entry[position] = null;
    endfunction

    // Last beat of a codeword. It counts as complete for the first beats of
    // its cycle, and the run that it ends is released by settle() once they
    // have been checked.
    function void finish(codeword item);
      user_event(users[item.user]);
      item.done = 1;
      finished.push_back(item);
    endfunction

    // Codewords that wait for room may go on after any user's release
    function void settle();
      foreach (finished[i]) begin
        complete(finished[i]);
      end
      finished.delete();
      for (int u = 0; u < USERS; u++) begin
        retry_waiting(users[u]);
      end
      slide_check();
    endfunction

    // Release after a last beat, then the first beats that waited for it
    function void complete(codeword item);
      user_reference r;
      r = users[item.user];
      item.done = 1;
      if (item.fate == FATE_STORED && r.synced) begin
        release_run(r);
      end
      retry_waiting(r);
    endfunction

    function void retry_waiting(user_reference r);
      while (r.waiting.size() > 0) begin
        codeword head;
        head = r.waiting[0];
        if (!decide(r, head)) begin
          break;
        end
        void'(r.waiting.pop_front());
        if (head.done && head.fate == FATE_STORED && r.synced) begin
          release_run(r);
        end
      end
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Decoder pool model: codewords of one user
  // ---------------------------------------------------------------------------

  // A codeword leaves the pool's window pool_margin cycles after its last beat
  longint pool_now = 0;
  int     pool_margin = 0;

  class user_source;
    int           user = 0;
    int           start_index = 0;
    int           next_seq = 0;
    int           psdus = 0;
    int           psdu_limit = -1;
    bit           stopped = 0;
    int           error_percent = 0;
    int           lost_percent = 0;
    int           spread = 3;
    psdu_settings settings;
    codeword      window[$];
    int           last_skip = -100;
    bit           fresh = 1;       // in order until a first codeword went out

    function new(int user);
      this.user = user;
      settings = new();
      start_index = random_below(INDEX_MOD);
    endfunction

    function void add_psdu();
      codeword list[$];
      psdu_settings chosen;
      chosen = new settings;
      if (random_chance(error_percent)) begin
        case (random_below(3))
          0: chosen.bad_delimiter = random_below(chosen.mpdu_min);
          1: chosen.bad_fcs = random_below(chosen.mpdu_min);
          default: chosen.truncate = 1;
        endcase
      end
      build_psdu(user, next_seq, start_index, psdus, chosen, list);
      if (list.size() > 2 && random_chance(lost_percent)) begin
        list[random_range(1, list.size() - 1)].skip = 1;
      end
      foreach (list[i]) begin
        window.push_back(list[i]);
      end
      next_seq += list.size();
      psdus++;
    endfunction

    // A PSDU for directed traffic, outside the pool's own window
    function codeword_list_t build_next(psdu_settings chosen);
      codeword list[$];
      build_psdu(user, next_seq, start_index, psdus, chosen, list);
      next_seq += list.size();
      psdus++;
      return list;
    endfunction

    function void refill();
      while (window.size() < 2 * WINDOW && !stopped && (psdu_limit < 0 || psdus < psdu_limit)) begin
        add_psdu();
      end
    endfunction

    // A skipped codeword is only released as lost once a later index slides
    // the window past it, so the stream keeps going for eight more codewords.
    function void stop();
      stopped = 1;
      while (next_seq - last_skip <= WINDOW) begin
        lost_percent = 0;
        error_percent = 0;
        add_psdu();
      end
    endfunction

    function void retire();
      while (window.size() > 0 && window[0].done && pool_now - window[0].done_cycle >= pool_margin) begin
        void'(window.pop_front());
      end
    endfunction

    function bit has_eligible();
      retire();
      refill();
      for (int i = 0; i < WINDOW && i < window.size(); i++) begin
        if (!window[i].issued) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // Next codeword, out of order within the first few open positions
    function codeword pick(bit in_order);
      int open[$];
      int position;
      bit more;
      codeword chosen;
      forever begin
        retire();
        refill();
        open.delete();
        for (int i = 0; i < WINDOW && i < window.size(); i++) begin
          if (!window[i].issued) begin
            open.push_back(i);
          end
        end
        if (open.size() == 0) begin
          return null;
        end
        position = open[(in_order || fresh) ? 0 : random_below(open.size() < spread ? open.size() : spread)];
        chosen = window[position];
        chosen.issued = 1;
        more = !stopped && (psdu_limit < 0 || psdus < psdu_limit);
        if (chosen.skip && (more || window.size() - 1 - position >= WINDOW)) begin
          chosen.done = 1;
          chosen.done_cycle = pool_now;
          last_skip = chosen.seq;
          continue;
        end
        chosen.skip = 0;
        if (chosen.first) begin
          fresh = 0;
        end
        return chosen;
      end
    endfunction

    function bit idle();
      retire();
      return window.size() == 0 && (stopped || (psdu_limit >= 0 && psdus >= psdu_limit));
    endfunction
  endclass

  // Codeword with a chosen tag and random data
  function automatic codeword make_codeword(int user, int index, int beats, bit first, bit last);
    codeword item;
    item = new();
    item.user = user;
    item.index = index % INDEX_MOD;
    item.seq = -1;
    item.first = first;
    item.last = last;
    item.bits = beats * BEAT_BITS;
    for (int b = 0; b < beats; b++) begin
      item.beat.push_back(random128());
    end
    return item;
  endfunction

endpackage
