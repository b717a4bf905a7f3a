// ============================================================================
// lane_tb.sv : self-checking testbench of the parser lane
// ============================================================================

`timescale 1ns/1ps

module lane_tb;
  import deagg_pkg::*;

  // ---------------------------------------------------------------------------
  // Run settings
  // ---------------------------------------------------------------------------

  int unsigned seed          = 1;
  int          user_count    = 2;
  int          psdus_per_user = 6;
  int          max_cycles    = 400000;
  int          ready_percent = 80;
  int          carry_percent = 60;
  int          lost_percent  = 20;
  int          same_percent  = 50;
  int          small_percent = 15;
  int          open_percent  = 5;
  int          extra_delay_percent = 30;
  int          entry_percent = 70;
  // core reset in mid-traffic at this cycle, then a second run
  int          reset_at      = 0;
  // MPDU length range in the rate runs
  int          rate_length   = 1000;
  // sustained rate: codewords of this many bits, users in turn, no errors
  int          rate_bits     = 0;

  // ---------------------------------------------------------------------------
  // Clock, reset and the lane
  // ---------------------------------------------------------------------------

  logic                      core_clk = 1'b0;
  logic                      core_reset = 1'b1;
  logic                      entry_valid;
  logic                      entry_ready;
  release_t                  entry;
  logic                      request_valid;
  logic [SLOT_W-1:0]         request_slot;
  logic [WORD_W-1:0]         request_word;
  logic                      request_credit;
  logic                      return_valid;
  logic [RETURN_W-1:0]       return_data;
  logic                      free_valid;
  logic [SLOT_W-1:0]         free_slot;
  logic                      carry_valid;
  logic                      carry_ready;
  logic                      carry_write;
  logic [5:0]                carry_address;
  logic [255:0]              carry_write_data;
  logic                      carry_read_valid;
  logic [255:0]              carry_read_data;
  logic                      egress_valid;
  logic                      egress_ready;
  logic [EGRESS_DATA_W-1:0]  egress_data;
  logic [EGRESS_KEEP_W-1:0]  egress_keep;
  logic                      egress_last;
  logic [EGRESS_USER_W-1:0]  egress_user;
  logic                      egress_end;
  logic                      egress_null;
  logic [EVENT_W-1:0]        lane_event;

  always #0.4255 core_clk = !core_clk;

  deagg_parser_lane dut (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .scan_enable      (1'b0),
    .entry_valid      (entry_valid),
    .entry_ready      (entry_ready),
    .entry            (entry),
    .request_valid    (request_valid),
    .request_slot     (request_slot),
    .request_word     (request_word),
    .request_credit   (request_credit),
    .return_valid     (return_valid),
    .return_data      (return_data),
    .free_valid       (free_valid),
    .free_slot        (free_slot),
    .carry_valid      (carry_valid),
    .carry_ready      (carry_ready),
    .carry_write      (carry_write),
    .carry_address    (carry_address),
    .carry_write_data (carry_write_data),
    .carry_read_valid (carry_read_valid),
    .carry_read_data  (carry_read_data),
    .egress_valid     (egress_valid),
    .egress_ready     (egress_ready),
    .egress_data      (egress_data),
    .egress_keep      (egress_keep),
    .egress_last      (egress_last),
    .egress_user      (egress_user),
    .egress_end       (egress_end),
    .egress_null      (egress_null),
    .lane_event       (lane_event)
  );

  // ---------------------------------------------------------------------------
  // Random numbers, the same in every simulator
  // ---------------------------------------------------------------------------

  int unsigned random_state;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % unsigned'(limit));
  endfunction

  function automatic bit chance(input int percent);
    return random_below(100) < percent;
  endfunction

  // Each always block draws from its own stream, so that the order in which
  // a simulator runs the blocks of one time step does not matter
  int unsigned stream_state [4];

  function automatic int unsigned stream_word(input int k);
    stream_state[k] = stream_state[k] ^ (stream_state[k] << 13);
    stream_state[k] = stream_state[k] ^ (stream_state[k] >> 17);
    stream_state[k] = stream_state[k] ^ (stream_state[k] << 5);
    return stream_state[k];
  endfunction

  function automatic int stream_below(input int k, input int limit);
    return int'(stream_word(k) % unsigned'(limit));
  endfunction

  function automatic bit stream_chance(input int k, input int percent);
    return stream_below(k, 100) < percent;
  endfunction

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL %0t %s", $time, message);
    if (errors > 10) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Stores: bytes, bits and codewords
  // ---------------------------------------------------------------------------

  logic [7:0] byte_pool [$];
  bit         bit_pool  [$];

  int  codeword_user      [$];
  bit  codeword_lost      [$];
  bit  codeword_first     [$];
  bit  codeword_last      [$];
  bit  codeword_entry_last[$];
  bit  codeword_format    [$];
  int  codeword_bits      [$];
  int  codeword_offset    [$];

  int  user_id       [8];
  int  user_context  [8];
  int  user_codewords[8][$];

  // expected output per user: kind 0 is an MPDU, 1 the end of a PSDU
  int  expect_kind  [8][$];
  int  expect_offset[8][$];
  int  expect_length[8][$];
  bit  expect_fcs   [8][$];
  bit  expect_error [8][$];

  int  expected_mpdus;
  int  expected_fcs_errors;
  int  expected_delimiter_events;
  int  expected_cut_events;

  // ---------------------------------------------------------------------------
  // Checksums
  // ---------------------------------------------------------------------------

  function automatic logic [31:0] crc32_of(input int offset, input int count);
    logic [31:0] state;
    state = 32'hFFFFFFFF;
    for (int i = 0; i < count; i++) begin
      state = state ^ {24'd0, byte_pool[offset + i]};
      for (int b = 0; b < 8; b++) begin
        state = state[0] ? (state >> 1) ^ 32'hEDB88320 : (state >> 1);
      end
    end
    return ~state;
  endfunction

  function automatic logic [7:0] delimiter_crc(input logic [15:0] field);
    logic [7:0] c;
    logic       feedback;
    c = 8'hFF;
    for (int i = 0; i < 16; i++) begin
      feedback = c[7] ^ field[i];
      c = {c[6:0], 1'b0};
      if (feedback) begin
        c = c ^ 8'h07;
      end
    end
    c = ~c;
    return {c[0], c[1], c[2], c[3], c[4], c[5], c[6], c[7]};
  endfunction

  function automatic logic [31:0] delimiter_of(input int length);
    logic [15:0] field;
    field = {length[13:0], 2'b00};
    return {8'h4E, delimiter_crc(field), field};
  endfunction

  // ---------------------------------------------------------------------------
  // PSDU construction
  // ---------------------------------------------------------------------------

  function automatic int mpdu_length();
    int pick;
    if (rate_bits != 0) begin
      return rate_length + random_below(rate_length / 2 + 1);
    end
    pick = random_below(100);
    if (pick < 5) begin
      return 1 + random_below(4);
    end else if (pick < 40) begin
      return 5 + random_below(60);
    end else if (pick < 85) begin
      return 60 + random_below(400);
    end else begin
      return 400 + random_below(1200);
    end
  endfunction

  // Builds the A-MPDU bytes of one PSDU at the end of the byte pool
  function automatic void build_ampdu(output int offset, output int count);
    int subframes;
    int length;
    int start;
    int position;
    int padding;
    logic [7:0]  flip;
    logic [31:0] delimiter;
    logic [31:0] fcs;
    offset    = byte_pool.size();
    subframes = 1 + random_below(6);
    for (int s = 0; s < subframes; s++) begin
      if (chance(10)) begin
        delimiter = delimiter_of(0);
        for (int b = 0; b < 4; b++) byte_pool.push_back(delimiter[8*b +: 8]);
      end
      length    = mpdu_length();
      delimiter = delimiter_of(length);
      if (chance(6)) begin
        position = 16 + random_below(8);
        delimiter[position] = !delimiter[position];
      end
      if (chance(3)) begin
        position = 24 + random_below(8);
        delimiter[position] = !delimiter[position];
      end
      for (int b = 0; b < 4; b++) byte_pool.push_back(delimiter[8*b +: 8]);
      start = byte_pool.size();
      for (int b = 0; b < length; b++) byte_pool.push_back(8'(random_word()));
      if (length >= 4) begin
        fcs = crc32_of(start, length - 4);
        for (int b = 0; b < 4; b++) byte_pool[start + length - 4 + b] = fcs[8*b +: 8];
        if (chance(8)) begin
          position = start + random_below(length);
          flip     = 8'(1 + random_below(255));
          byte_pool[position] = byte_pool[position] ^ flip;
        end
      end
      while ((byte_pool.size() - offset) % 4 != 0) begin
        byte_pool.push_back(8'(random_word()));
      end
    end
    if (chance(20)) begin
      padding = 1 + random_below(3);
      for (int p = 0; p < padding; p++) begin
        delimiter = delimiter_of(0);
        for (int b = 0; b < 4; b++) byte_pool.push_back(delimiter[8*b +: 8]);
      end
    end
    count = byte_pool.size() - offset;
    // an MPDU cut by the end of the PSDU, sometimes just after bytes that
    // would pass as a whole frame with its FCS
    if (chance(15)) begin
      if (length >= 9 && chance(50)) begin
        position = 4 + random_below(length - 4);
        fcs      = crc32_of(start, position - 4);
        for (int b = 0; b < 4; b++) byte_pool[start + position - 4 + b] = fcs[8*b +: 8];
        count = start + position - offset;
      end else begin
        count = count - 1 - random_below(count / 2 + 1);
      end
      if (count < 0) begin
        count = 0;
      end
    end
  endfunction

  // Scrambles SERVICE and bytes into the bit pool and returns the bit count
  function automatic int scramble(input int offset, input int count, input bit eht, output int bit_offset);
    int          k;
    int          total;
    bit          sequence_bits [$];
    bit          data_bit;
    k          = eht ? 11 : 7;
    total      = 16 + 8 * count + random_below(8);
    bit_offset = bit_pool.size();
    for (int n = 0; n < total; n++) begin
      if (n < k) begin
        sequence_bits.push_back(n == 0 ? 1'b1 : bit'(random_below(2)));
      end else if (eht) begin
        sequence_bits.push_back(sequence_bits[n-11] ^ sequence_bits[n-9]);
      end else begin
        sequence_bits.push_back(sequence_bits[n-7] ^ sequence_bits[n-4]);
      end
      if (n < 16) begin
        data_bit = 1'b0;
      end else if (n < 16 + 8 * count) begin
        data_bit = byte_pool[offset + (n - 16) / 8][(n - 16) % 8];
      end else begin
        data_bit = bit'(random_below(2));
      end
      bit_pool.push_back(data_bit ^ sequence_bits[n]);
    end
    return total;
  endfunction

  function automatic int codeword_size();
    int pick;
    if (rate_bits != 0) begin
      return rate_bits;
    end
    pick = random_below(100);
    if (pick < small_percent) begin
      return 1 + random_below(256);
    end else if (pick < 60) begin
      return 1620;
    end else begin
      return 540;
    end
  endfunction

  function automatic void build_user(input int u);
    int ampdu_offset;
    int ampdu_count;
    int bit_offset;
    int total;
    int done;
    int size;
    int first_id;
    bit eht;
    for (int p = 0; p < psdus_per_user; p++) begin
      eht = bit'(random_below(2));
      build_ampdu(ampdu_offset, ampdu_count);
      total    = scramble(ampdu_offset, ampdu_count, eht, bit_offset);
      done     = 0;
      first_id = codeword_user.size();
      while (done < total) begin
        size = codeword_size();
        if (size > total - done) begin
          size = total - done;
        end
        user_codewords[u].push_back(codeword_user.size());
        codeword_user.push_back(u);
        codeword_lost.push_back(1'b0);
        codeword_first.push_back(done == 0);
        codeword_last.push_back(done + size == total);
        codeword_entry_last.push_back(done + size == total);
        codeword_format.push_back(eht);
        codeword_bits.push_back(size);
        codeword_offset.push_back(bit_offset + done);
        done += size;
      end
      // a PSDU whose end mark never comes, closed by the next PSDU
      if (p != psdus_per_user - 1 && chance(open_percent)) begin
        codeword_last[codeword_user.size() - 1]       = 1'b0;
        codeword_entry_last[codeword_user.size() - 1] = 1'b0;
      end
      // a lost codeword, whose PSDU end is known or not
      if (chance(lost_percent)) begin
        int lost_id;
        lost_id = first_id + random_below(codeword_user.size() - first_id);
        codeword_lost[lost_id] = 1'b1;
        if (codeword_last[lost_id] && p != psdus_per_user - 1) begin
          codeword_entry_last[lost_id] = bit'(random_below(2));
        end
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Reference: what the lane must send for one user
  // ---------------------------------------------------------------------------

  function automatic void expect_parse(input int u, input bit received [$], input bit eht);
    int          k;
    int          count;
    int          offset;
    int          i;
    int          length;
    int          start;
    bit          searching;
    bit          sequence_bits [$];
    logic [31:0] delimiter;
    logic [31:0] fcs;
    logic [31:0] crc;
    k      = eht ? 11 : 7;
    count  = (received.size() >= 16) ? (received.size() - 16) / 8 : 0;
    offset = byte_pool.size();
    for (int n = 0; n < received.size(); n++) begin
      if (n < k) begin
        sequence_bits.push_back(received[n]);
      end else if (eht) begin
        sequence_bits.push_back(sequence_bits[n-11] ^ sequence_bits[n-9]);
      end else begin
        sequence_bits.push_back(sequence_bits[n-7] ^ sequence_bits[n-4]);
      end
    end
    for (int j = 0; j < count; j++) begin
      logic [7:0] value;
      for (int b = 0; b < 8; b++) begin
        value[b] = received[16 + 8 * j + b] ^ sequence_bits[16 + 8 * j + b];
      end
      byte_pool.push_back(value);
    end
    i         = 0;
    searching = 1'b0;
    while (i + 4 <= count) begin
      delimiter = {byte_pool[offset + i + 3], byte_pool[offset + i + 2], byte_pool[offset + i + 1], byte_pool[offset + i]};
      length    = int'(delimiter[15:2]);
      if (delimiter[31:24] == 8'h4E && delimiter[23:16] == delimiter_crc(delimiter[15:0])) begin
        if (length == 0) begin
          i += 4;
        end else begin
          start = i + 4;
          if (start + length <= count) begin
            bit fcs_ok;
            fcs_ok = 1'b0;
            if (length >= 4) begin
              crc = crc32_of(offset + start, length - 4);
              fcs = {byte_pool[offset + start + length - 1], byte_pool[offset + start + length - 2],
                     byte_pool[offset + start + length - 3], byte_pool[offset + start + length - 4]};
              fcs_ok = crc == fcs;
            end
            expect_kind[u].push_back(0);
            expect_offset[u].push_back(offset + start);
            expect_length[u].push_back(length);
            expect_fcs[u].push_back(fcs_ok);
            expect_error[u].push_back(searching);
            expected_mpdus++;
            expected_fcs_errors += fcs_ok ? 0 : 1;
            searching = 1'b0;
            i = (start + length + 3) / 4 * 4;
          end else begin
            if (count > start) begin
              expect_kind[u].push_back(0);
              expect_offset[u].push_back(offset + start);
              expect_length[u].push_back(count - start);
              expect_fcs[u].push_back(1'b0);
              expect_error[u].push_back(1'b1);
              expected_mpdus++;
              expected_fcs_errors++;
            end
            i = count;
          end
        end
      end else begin
        if (!searching) begin
          expected_delimiter_events++;
        end
        searching = 1'b1;
        i += 4;
      end
    end
  endfunction

  function automatic void expect_end(input int u);
    expect_kind[u].push_back(1);
    expect_offset[u].push_back(0);
    expect_length[u].push_back(0);
    expect_fcs[u].push_back(1'b0);
    expect_error[u].push_back(1'b0);
  endfunction

  function automatic void expect_user(input int u);
    bit open;
    bit dropping;
    bit eht;
    bit received [$];
    int id;
    open     = 1'b0;
    dropping = 1'b0;
    eht      = 1'b0;
    for (int c = 0; c < user_codewords[u].size(); c++) begin
      id = user_codewords[u][c];
      if (codeword_lost[id]) begin
        if (open && !dropping) begin
          expect_parse(u, received, eht);
          expected_cut_events++;
          dropping = 1'b1;
        end
        if (open && codeword_entry_last[id]) begin
          expect_end(u);
          open     = 1'b0;
          dropping = 1'b0;
        end
      end else begin
        if (codeword_first[id]) begin
          if (open) begin
            if (!dropping) begin
              expect_parse(u, received, eht);
            end
            expect_end(u);
          end
          open     = 1'b1;
          dropping = 1'b0;
          eht      = codeword_format[id];
          received.delete();
        end
        if (open && !dropping) begin
          for (int b = 0; b < codeword_bits[id]; b++) begin
            received.push_back(bit_pool[codeword_offset[id] + b]);
          end
        end
        if (open && codeword_last[id]) begin
          if (!dropping) begin
            expect_parse(u, received, eht);
          end
          expect_end(u);
          open     = 1'b0;
          dropping = 1'b0;
        end
      end
    end
    if (open) begin
      fail($sformatf("user %0d left open by the generator", u));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Lane order of codewords
  // ---------------------------------------------------------------------------

  int lane_order [$];

  function automatic void build_order();
    int next_index [8];
    int current;
    int left;
    for (int u = 0; u < user_count; u++) begin
      next_index[u] = 0;
    end
    left    = 0;
    for (int u = 0; u < user_count; u++) begin
      left += user_codewords[u].size();
    end
    current = 0;
    while (left > 0) begin
      if (rate_bits != 0) begin
        do begin
          current = (current + 1) % user_count;
        end while (next_index[current] >= user_codewords[current].size());
      end else if (!chance(same_percent) || next_index[current] >= user_codewords[current].size()) begin
        do begin
          current = random_below(user_count);
        end while (next_index[current] >= user_codewords[current].size());
      end
      lane_order.push_back(user_codewords[current][next_index[current]]);
      next_index[current]++;
      left--;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Lane queue and slots
  // ---------------------------------------------------------------------------

  logic [DATA_W-1:0]   slot_words    [NUM_SLOTS][WORDS_PER_SLOT];
  logic [SIDEBAND_W-1:0] slot_sideband [NUM_SLOTS];
  int                  slot_codeword [NUM_SLOTS];
  int                  slot_returned [NUM_SLOTS];
  bit                  slot_busy     [NUM_SLOTS];
  int                  free_slots    [$];
  int                  order_index;
  int                  entries_sent;

  function automatic int fill_slot(input int id);
    int slot;
    int beats;
    sideband_t sideband;
    slot  = free_slots.pop_front();
    beats = (codeword_bits[id] + DATA_W - 1) / DATA_W;
    for (int w = 0; w < beats; w++) begin
      for (int b = 0; b < DATA_W; b++) begin
        if (w * DATA_W + b < codeword_bits[id]) begin
          slot_words[slot][w][b] = bit_pool[codeword_offset[id] + w * DATA_W + b];
        end else begin
          slot_words[slot][w][b] = stream_word(1) % 2 == 1;
        end
      end
    end
    sideband.valid_bits_m1 = 7'((codeword_bits[id] - 1) % DATA_W);
    sideband.psdu_last     = codeword_last[id];
    sideband.psdu_first    = codeword_first[id];
    sideband.format_eht    = codeword_format[id];
    sideband.user          = 6'(user_id[codeword_user[id]]);
    slot_sideband[slot] = sideband;
    slot_codeword[slot] = id;
    slot_returned[slot] = 0;
    slot_busy[slot]     = 1'b1;
    return slot;
  endfunction

  always @(posedge core_clk) begin
    if (core_reset) begin
      entry_valid <= 1'b0;
    end else begin
      if (entry_valid && entry_ready) begin
        entry_valid <= 1'b0;
        entries_sent++;
      end
      if ((!entry_valid || entry_ready) && order_index < lane_order.size() && free_slots.size() > 0 && stream_chance(1, entry_percent)) begin
        int       id;
        release_t next_entry;
        id = lane_order[order_index];
        order_index++;
        next_entry.lost       = codeword_lost[id];
        next_entry.psdu_last  = codeword_lost[id] ? codeword_entry_last[id] : codeword_last[id];
        next_entry.user       = 6'(user_id[codeword_user[id]]);
        next_entry.context_id = 5'(user_context[codeword_user[id]]);
        next_entry.beats_m1   = 4'((codeword_bits[id] + DATA_W - 1) / DATA_W - 1);
        next_entry.slot       = 8'(stream_word(1));
        if (!codeword_lost[id]) begin
          next_entry.slot = 8'(fill_slot(id));
        end
        entry       <= next_entry;
        entry_valid <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bank: in-order returns, 8 cycles or more, and request credits
  // ---------------------------------------------------------------------------

  longint cycle = 0;
  longint return_time   [$];
  int     return_slot   [$];
  int     return_word   [$];
  longint credit_time   [$];
  longint last_return   = 0;
  int     station_used  = 0;
  int     expected_word [NUM_SLOTS];

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge core_clk) begin
    if (core_reset) begin
      return_valid   <= 1'b0;
      request_credit <= 1'b0;
      return_time.delete();
      return_slot.delete();
      return_word.delete();
      credit_time.delete();
      station_used = 0;
    end else begin
      if (request_valid) begin
        longint when;
        int     slot;
        slot = int'(request_slot);
        if (!slot_busy[slot]) begin
          fail($sformatf("request of idle slot %0d", slot));
        end
        if (int'(request_word) != expected_word[slot]) begin
          fail($sformatf("slot %0d word %0d requested, %0d expected", slot, request_word, expected_word[slot]));
        end
        expected_word[slot]++;
        station_used++;
        if (station_used > STATION_QUEUE_DEPTH) begin
          fail("request without a credit");
        end
        when = cycle + 8;
        if (stream_chance(2, extra_delay_percent)) begin
          when += stream_below(2, 6);
        end
        if (when <= last_return) begin
          when = last_return + 1;
        end
        last_return = when;
        return_time.push_back(when);
        return_slot.push_back(slot);
        return_word.push_back(int'(request_word));
        credit_time.push_back(when - 5);
      end
      request_credit <= 1'b0;
      if (credit_time.size() > 0 && credit_time[0] <= cycle + 1) begin
        void'(credit_time.pop_front());
        request_credit <= 1'b1;
        station_used--;
      end
      return_valid <= 1'b0;
      if (return_time.size() > 0 && return_time[0] <= cycle + 1) begin
        int slot;
        int word;
        void'(return_time.pop_front());
        slot = return_slot.pop_front();
        word = return_word.pop_front();
        return_valid <= 1'b1;
        return_data  <= {slot_sideband[slot], slot_words[slot][word]};
        slot_returned[slot]++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Word rate at the lane input
  // ---------------------------------------------------------------------------

  longint first_return = -1;
  longint final_return = 0;
  int     returns_seen = 0;

  always @(posedge core_clk) begin
    if (!core_reset && return_valid) begin
      if (first_return < 0) begin
        first_return = cycle;
      end
      final_return = cycle;
      returns_seen++;
    end
  end

  // ---------------------------------------------------------------------------
  // Slot release
  // ---------------------------------------------------------------------------

  int frees = 0;

  always @(posedge core_clk) begin
    if (!core_reset && free_valid) begin
      int slot;
      int beats;
      slot  = int'(free_slot);
      if (!slot_busy[slot]) begin
        fail($sformatf("slot %0d freed twice", slot));
      end else begin
        beats = (codeword_bits[slot_codeword[slot]] + DATA_W - 1) / DATA_W;
        if (slot_returned[slot] != beats) begin
          fail($sformatf("slot %0d freed after %0d of %0d words", slot, slot_returned[slot], beats));
        end
        slot_busy[slot]     = 1'b0;
        expected_word[slot] = 0;
        free_slots.push_back(slot);
        frees++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Carry memory, with a busy neighbour lane on the same port
  // ---------------------------------------------------------------------------

  logic [255:0] carry_memory [64];
  logic [255:0] carry_stage;
  logic         carry_stage_valid;
  int           carry_accesses = 0;

  always @(posedge core_clk) begin
    if (core_reset) begin
      carry_ready       <= 1'b0;
      carry_stage_valid <= 1'b0;
      carry_read_valid  <= 1'b0;
    end else begin
      carry_ready       <= stream_chance(0, carry_percent);
      carry_stage_valid <= 1'b0;
      if (carry_valid && carry_ready) begin
        carry_accesses++;
        if (carry_write) begin
          carry_memory[carry_address] <= carry_write_data;
        end else begin
          carry_stage       <= carry_memory[carry_address];
          carry_stage_valid <= 1'b1;
        end
      end
      carry_read_valid <= carry_stage_valid;
      carry_read_data  <= carry_stage_valid ? carry_stage : {carry_stage[223:0], stream_word(0)};
    end
  end

  // ---------------------------------------------------------------------------
  // Egress check
  // ---------------------------------------------------------------------------

  logic [7:0]  collected [8][$];
  int          mpdus_seen = 0;
  logic        held_valid = 1'b0;
  logic [EGRESS_DATA_W-1:0] held_data;
  logic [EGRESS_USER_W-1:0] held_user;

  function automatic int user_index(input int id);
    for (int u = 0; u < user_count; u++) begin
      if (user_id[u] == id) begin
        return u;
      end
    end
    return -1;
  endfunction

  task automatic check_end(input int u);
    if (expect_kind[u].size() == 0 || expect_kind[u][0] != 1) begin
      fail($sformatf("user %0d: end of PSDU not expected", user_id[u]));
    end else begin
      void'(expect_kind[u].pop_front());
      void'(expect_offset[u].pop_front());
      void'(expect_length[u].pop_front());
      void'(expect_fcs[u].pop_front());
      void'(expect_error[u].pop_front());
    end
  endtask

  task automatic check_mpdu(input int u, input bit fcs, input bit error_flag);
    int offset;
    int length;
    if (expect_kind[u].size() == 0 || expect_kind[u][0] != 0) begin
      fail($sformatf("user %0d: MPDU of %0d bytes not expected", user_id[u], collected[u].size()));
      collected[u].delete();
      return;
    end
    offset = expect_offset[u][0];
    length = expect_length[u][0];
    if (collected[u].size() != length) begin
      fail($sformatf("user %0d: MPDU of %0d bytes, %0d expected", user_id[u], collected[u].size(), length));
    end else begin
      for (int b = 0; b < length; b++) begin
        if (collected[u][b] !== byte_pool[offset + b]) begin
          fail($sformatf("user %0d: MPDU byte %0d is %02x, %02x expected", user_id[u], b, collected[u][b], byte_pool[offset + b]));
          break;
        end
      end
    end
    if (fcs !== expect_fcs[u][0] || error_flag !== expect_error[u][0]) begin
      fail($sformatf("user %0d: MPDU of %0d bytes with FCS %0d error %0d, %0d %0d expected",
                     user_id[u], length, fcs, error_flag, expect_fcs[u][0], expect_error[u][0]));
    end
    void'(expect_kind[u].pop_front());
    void'(expect_offset[u].pop_front());
    void'(expect_length[u].pop_front());
    void'(expect_fcs[u].pop_front());
    void'(expect_error[u].pop_front());
    collected[u].delete();
    mpdus_seen++;
  endtask

  always @(posedge core_clk) begin
    if (core_reset) begin
      egress_ready <= 1'b0;
      held_valid   <= 1'b0;
    end else begin
      if (held_valid && (!egress_valid || egress_data != held_data || egress_user != held_user)) begin
        fail("egress word changed while not ready");
      end
      held_valid <= egress_valid && !egress_ready;
      held_data  <= egress_data;
      held_user  <= egress_user;
      if (egress_valid && egress_ready) begin
        int u;
        u = user_index(int'(egress_user[5:0]));
        if (u < 0) begin
          fail($sformatf("egress word of unknown user %0d", egress_user[5:0]));
        end else if (egress_null) begin
          if (!egress_end) begin
            fail("null word without end mark");
          end
          check_end(u);
        end else begin
          int kept;
          kept = 0;
          for (int b = 0; b < EGRESS_KEEP_W; b++) begin
            if (egress_keep[b]) begin
              if (b != kept) begin
                fail("keep bytes not contiguous from byte 0");
              end
              kept++;
              collected[u].push_back(egress_data[8*b +: 8]);
            end
          end
          if (!egress_last && (kept != EGRESS_KEEP_W || egress_user[7:6] != 2'b00 || egress_end)) begin
            fail("word before the last is not full or carries status");
          end
          if (egress_last) begin
            if (kept == 0) begin
              fail("last word without bytes");
            end
            check_mpdu(u, egress_user[6], egress_user[7]);
            if (egress_end) begin
              check_end(u);
            end
          end
        end
      end
      egress_ready <= stream_chance(3, ready_percent) && !(cycle % 997 < 40 && stream_chance(3, 90));
    end
  end

  // ---------------------------------------------------------------------------
  // No unknown control output after reset (four-state simulators)
  // ---------------------------------------------------------------------------

  always @(posedge core_clk) begin
    if (!core_reset) begin
      if ($isunknown({entry_ready, request_valid, free_valid, carry_valid, egress_valid, lane_event})) begin
        fail("control output unknown");
      end
      if (request_valid && $isunknown({request_slot, request_word})) begin
        fail("request unknown");
      end
      if (free_valid && $isunknown(free_slot)) begin
        fail("freed slot unknown");
      end
      if (carry_valid && $isunknown({carry_write, carry_address})) begin
        fail("carry access unknown");
      end
      if (egress_valid && $isunknown({egress_keep, egress_last, egress_user, egress_end, egress_null})) begin
        fail("egress word status unknown");
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Events
  // ---------------------------------------------------------------------------

  int event_count [EVENT_W];

  always @(posedge core_clk) begin
    if (!core_reset) begin
      for (int e = 0; e < EVENT_W; e++) begin
        event_count[e] += lane_event[e] ? 1 : 0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  function automatic bit all_expected_seen();
    for (int u = 0; u < user_count; u++) begin
      if (expect_kind[u].size() != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void start_run();
    for (int u = 0; u < user_count; u++) begin
      user_codewords[u].delete();
      expect_kind[u].delete();
      expect_offset[u].delete();
      expect_length[u].delete();
      expect_fcs[u].delete();
      expect_error[u].delete();
      collected[u].delete();
    end
    free_slots.delete();
    for (int s = 0; s < NUM_SLOTS; s++) begin
      free_slots.push_back(s);
      slot_busy[s]     = 1'b0;
      expected_word[s] = 0;
    end
    for (int e = 0; e < EVENT_W; e++) begin
      event_count[e] = 0;
    end
    expected_mpdus            = 0;
    expected_fcs_errors       = 0;
    expected_delimiter_events = 0;
    expected_cut_events       = 0;
    frees                     = 0;
    mpdus_seen                = 0;
    order_index               = 0;
    entries_sent              = 0;
    lane_order.delete();
    for (int u = 0; u < user_count; u++) begin
      build_user(u);
    end
    for (int u = 0; u < user_count; u++) begin
      expect_user(u);
    end
    build_order();
    $display("lane_tb: seed %0d, %0d users, %0d codewords, %0d MPDUs expected",
             seed, user_count, lane_order.size(), expected_mpdus);
  endfunction

  initial begin
    int idle;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("users=%d", user_count));
    void'($value$plusargs("psdus=%d", psdus_per_user));
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("carry=%d", carry_percent));
    void'($value$plusargs("lost=%d", lost_percent));
    void'($value$plusargs("same=%d", same_percent));
    void'($value$plusargs("small=%d", small_percent));
    void'($value$plusargs("open=%d", open_percent));
    void'($value$plusargs("delay=%d", extra_delay_percent));
    void'($value$plusargs("reset_at=%d", reset_at));
    void'($value$plusargs("length=%d", rate_length));
    if ($value$plusargs("rate=%d", rate_bits)) begin
      lost_percent        = 0;
      open_percent        = 0;
      entry_percent       = 100;
      ready_percent       = 100;
      carry_percent       = 100;
      extra_delay_percent = 0;
    end
    random_state = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B);
    for (int i = 0; i < 8; i++) begin
      void'(random_word());
    end
    for (int k = 0; k < 4; k++) begin
      stream_state[k] = random_word() | 1;
    end
    for (int a = 0; a < 64; a++) begin
      for (int w = 0; w < 8; w++) begin
        carry_memory[a][32*w +: 32] = random_word();
      end
    end
    for (int u = 0; u < user_count; u++) begin
      bit taken;
      do begin
        user_id[u] = random_below(64);
        taken      = 1'b0;
        for (int v = 0; v < u; v++) begin
          taken |= user_id[v] == user_id[u];
        end
      end while (taken);
      user_context[u] = (u * 7 + 3) % 32;
    end
    start_run();

    repeat (4) @(posedge core_clk);
    core_reset <= 1'b0;

    // A core reset in mid-traffic drops the first run; the second starts on
    // the same users and contexts, with the carry memory as it was
    if (reset_at > 0) begin
      while (cycle < reset_at) begin
        @(posedge core_clk);
      end
      core_reset <= 1'b1;
      repeat (4) @(posedge core_clk);
      start_run();
      core_reset <= 1'b0;
    end

    idle = 0;
    while (idle < 300 && cycle < max_cycles) begin
      @(posedge core_clk);
      if (order_index == lane_order.size() && !entry_valid && all_expected_seen() && !egress_valid) begin
        idle++;
      end else begin
        idle = 0;
      end
    end

    if (cycle >= max_cycles) begin
      fail("watchdog: the run did not finish");
      for (int u = 0; u < user_count; u++) begin
        $display("user %0d: %0d outputs still expected", user_id[u], expect_kind[u].size());
      end
    end
    if (frees != entries_sent - lost_entries()) begin
      fail($sformatf("%0d slots freed, %0d expected", frees, entries_sent - lost_entries()));
    end
    if (event_count[EVENT_MPDU] != expected_mpdus) begin
      fail($sformatf("%0d MPDU events, %0d expected", event_count[EVENT_MPDU], expected_mpdus));
    end
    if (event_count[EVENT_FCS_ERROR] != expected_fcs_errors) begin
      fail($sformatf("%0d FCS error events, %0d expected", event_count[EVENT_FCS_ERROR], expected_fcs_errors));
    end
    if (event_count[EVENT_DELIMITER] != expected_delimiter_events) begin
      fail($sformatf("%0d delimiter events, %0d expected", event_count[EVENT_DELIMITER], expected_delimiter_events));
    end
    if (event_count[EVENT_PSDU_CUT] != expected_cut_events) begin
      fail($sformatf("%0d cut events, %0d expected", event_count[EVENT_PSDU_CUT], expected_cut_events));
    end
    $display("lane_tb: %0d MPDUs, %0d FCS errors, %0d delimiter searches, %0d cuts, %0d carry accesses, %0d cycles",
             mpdus_seen, event_count[EVENT_FCS_ERROR], event_count[EVENT_DELIMITER],
             event_count[EVENT_PSDU_CUT], carry_accesses, cycle);
    if (returns_seen > 1) begin
      $display("lane_tb: %0d words in %0d cycles, %0d.%03d words per cycle", returns_seen, final_return - first_return + 1,
               returns_seen / (final_return - first_return + 1),
               (1000 * returns_seen / (final_return - first_return + 1)) % 1000);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

  function automatic int lost_entries();
    int count;
    count = 0;
    for (int i = 0; i < lane_order.size(); i++) begin
      count += codeword_lost[lane_order[i]] ? 1 : 0;
    end
    return count;
  endfunction

endmodule
