// ============================================================================
// lane_word_buffer.sv : read return buffer of a parser lane
// ============================================================================

module lane_word_buffer
  import deagg_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_reset,

  // reservation at request time, record one cycle later
  input  logic                   reserve_now,
  input  logic                   reserve_valid,
  input  logic                   reserve_swap,
  input  logic                   reserve_reload,
  input  logic                   reserve_first,
  input  logic                   reserve_last,
  input  logic [SLOT_W-1:0]      reserve_slot,

  // lost entry marker, only while nothing is outstanding
  input  logic                   marker_valid,
  input  logic                   marker_swap,
  input  logic                   marker_reload,
  input  logic [USER_W-1:0]      marker_user,
  input  logic                   marker_psdu_last,

  // read returns
  input  logic                   return_valid,
  input  logic [RETURN_W-1:0]    return_data,

  // head entry
  output logic                   head_valid,
  output logic [DATA_W-1:0]      head_data,
  output logic [7:0]             head_bits,
  output logic [USER_W-1:0]      head_user,
  output logic                   head_format,
  output logic                   head_psdu_last,
  output logic                   head_swap,
  output logic                   head_reload,
  output logic                   head_opening,
  output logic                   head_lost,
  input  logic                   head_pop,

  // occupancy
  output logic                   space,
  output logic                   outstanding_none,

  // slot release
  output logic                   free_valid,
  output logic [SLOT_W-1:0]      free_slot
);

  // Ten entries cover the ten cycles from a request decision to the pop of
  // its word, so that an uncontended lane keeps up one word per cycle
  localparam int DEPTH   = 10;
  localparam int COUNT_W = $clog2(DEPTH + 1);

  // ---------------------------------------------------------------------------
  // Request records, one per outstanding read
  // ---------------------------------------------------------------------------

  logic [DEPTH-1:0]       record_swap;
  logic [DEPTH-1:0]       record_reload;
  logic [DEPTH-1:0]       record_first;
  logic [DEPTH-1:0]       record_last;
  logic [SLOT_W-1:0]      record_slot [DEPTH];
  logic [DEPTH-1:0]       reserve_pointer;
  logic [DEPTH-1:0]       fill_pointer;
  logic [DEPTH-1:0]       fill_pointer_next;
  logic [COUNT_W-1:0]     outstanding;
  logic [COUNT_W-1:0]     used;

  // Pointers are one-hot rings, so that every read stays inside the records
  always_ff @(posedge core_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (reserve_valid && reserve_pointer[i]) begin
        record_swap[i]   <= reserve_swap;
        record_reload[i] <= reserve_reload;
        record_first[i] <= reserve_first;
        record_last[i]  <= reserve_last;
        record_slot[i]  <= reserve_slot;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      reserve_pointer <= DEPTH'(1);
      fill_pointer    <= DEPTH'(1);
      outstanding     <= '0;
    end else begin
      if (reserve_valid) begin
        reserve_pointer <= {reserve_pointer[DEPTH-2:0], reserve_pointer[DEPTH-1]};
      end
      fill_pointer    <= fill_pointer_next;
      outstanding     <= outstanding + COUNT_W'(reserve_valid) - COUNT_W'(return_valid);
    end
  end

  assign outstanding_none = (outstanding == '0) && !reserve_valid;

  // The record of the next return is looked up a cycle ahead, which keeps the
  // pointer select off the path from the return to the entries
  logic                  fill_swap;
  logic                  fill_reload;
  logic                  fill_first;
  logic                  fill_last;
  logic [SLOT_W-1:0]     fill_slot;
  logic                  next_swap;
  logic                  next_reload;
  logic                  next_first;
  logic                  next_last;
  logic [SLOT_W-1:0]     next_slot;

  assign fill_pointer_next = return_valid ? {fill_pointer[DEPTH-2:0], fill_pointer[DEPTH-1]} : fill_pointer;

  always_comb begin
    next_swap   = 1'b0;
    next_reload = 1'b0;
    next_first = 1'b0;
    next_last  = 1'b0;
    next_slot  = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (fill_pointer_next[i]) begin
        if (reserve_valid && reserve_pointer[i]) begin
          next_swap   |= reserve_swap;
          next_reload |= reserve_reload;
          next_first |= reserve_first;
          next_last  |= reserve_last;
          next_slot  |= reserve_slot;
        end else begin
          next_swap   |= record_swap[i];
          next_reload |= record_reload[i];
          next_first |= record_first[i];
          next_last  |= record_last[i];
          next_slot  |= record_slot[i];
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    fill_swap   <= next_swap;
    fill_reload <= next_reload;
    fill_first <= next_first;
    fill_last  <= next_last;
    fill_slot  <= next_slot;
  end

  // ---------------------------------------------------------------------------
  // Incoming entry
  // ---------------------------------------------------------------------------

  localparam int ENTRY_W = DATA_W + 8 + USER_W + 6;

  sideband_t             return_sideband;
  logic                  return_last;
  logic [DATA_W-1:0]     valid_mask;
  logic [7:0]            valid_count;
  logic [ENTRY_W-1:0]    incoming;
  logic                  incoming_valid;

  assign return_sideband = sideband_t'(return_data[RETURN_W-1:DATA_W]);
  assign return_last     = fill_last;
  assign valid_count     = return_last ? {1'b0, return_sideband.valid_bits_m1} + 8'd1 : 8'd128;

  // Bits past the last valid one are cleared here, so the aligner can OR words
  always_comb begin
    for (int i = 0; i < DATA_W; i++) begin
      valid_mask[i] = !return_last || (VALID_BITS_W'(i) <= return_sideband.valid_bits_m1);
    end
  end

  // Entry: reload, lost, opens a PSDU, exchange, ends a PSDU, format, user,
  // valid bit count, data
  always_comb begin
    if (marker_valid) begin
      incoming = {marker_reload, 1'b1, 1'b0, marker_swap, marker_psdu_last, 1'b0, marker_user,
                  8'd0, {DATA_W{1'b0}}};
    end else begin
      incoming = {fill_reload, 1'b0, fill_first && return_sideband.psdu_first, fill_swap,
                  return_last && return_sideband.psdu_last, return_sideband.format_eht,
                  return_sideband.user, valid_count,
                  return_data[DATA_W-1:0] & valid_mask};
    end
  end

  assign incoming_valid = return_valid || marker_valid;

  // ---------------------------------------------------------------------------
  // Entries, shifted toward the head
  // ---------------------------------------------------------------------------

  logic [ENTRY_W-1:0]    entry [DEPTH];
  logic [DEPTH-1:0]      entry_valid;
  logic [DEPTH-1:0]      write_here;

  // Entries stay packed at the head, so the write goes after the last valid one
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (head_pop) begin
        write_here[i] = incoming_valid && entry_valid[i] && (i == DEPTH - 1 || !entry_valid[(i + 1) % DEPTH]);
      end else begin
        write_here[i] = incoming_valid && !entry_valid[i] && (i == 0 || entry_valid[(i + DEPTH - 1) % DEPTH]);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write_here[i]) begin
        entry[i] <= incoming;
      end else if (head_pop && i < DEPTH - 1) begin
        entry[i] <= entry[(i + 1) % DEPTH];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      entry_valid <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (head_pop) begin
          entry_valid[i] <= (i < DEPTH - 1 && entry_valid[(i + 1) % DEPTH]) || write_here[i];
        end else begin
          entry_valid[i] <= entry_valid[i] || write_here[i];
        end
      end
    end
  end

  assign head_valid     = entry_valid[0];
  assign head_data      = entry[0][DATA_W-1:0];
  assign head_bits      = entry[0][DATA_W +: 8];
  assign head_user      = entry[0][DATA_W + 8 +: USER_W];
  assign head_format    = entry[0][DATA_W + 8 + USER_W];
  assign head_psdu_last = entry[0][DATA_W + 8 + USER_W + 1];
  assign head_swap      = entry[0][DATA_W + 8 + USER_W + 2];
  assign head_opening   = entry[0][DATA_W + 8 + USER_W + 3];
  assign head_lost      = entry[0][DATA_W + 8 + USER_W + 4];
  assign head_reload    = entry[0][DATA_W + 8 + USER_W + 5];

  // ---------------------------------------------------------------------------
  // Occupancy, counting reservations
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      used <= '0;
    end else begin
      used <= used + COUNT_W'(reserve_now) - COUNT_W'(head_pop);
    end
  end

  // A pop in this cycle frees an entry for a reservation in the same cycle
  assign space = (used < COUNT_W'(DEPTH)) || head_pop;

  // ---------------------------------------------------------------------------
  // Slot release after the last word
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      free_valid <= 1'b0;
    end else begin
      free_valid <= return_valid && return_last;
    end
  end

  always_ff @(posedge core_clk) begin
    free_slot <= fill_slot;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!core_reset) begin
      assert (!(return_valid && outstanding == '0))
        else $error("read return without a request");
      assert (!(return_valid && marker_valid))
        else $error("lost marker written beside a read return");
      assert (!(incoming_valid && entry_valid[DEPTH-1] && !head_pop))
        else $error("word buffer overflow");
    end
  end

endmodule
