// ============================================================================
// resequencer_lane_lists.sv : released codewords per lane and the sender
// ============================================================================

module resequencer_lane_lists
  import deagg_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_enable,

  // codewords from the lane emitters
  input  logic [NUM_LANES-1:0]              item_valid,
  input  logic [NUM_LANES-1:0]              item_lost,
  input  logic [NUM_LANES-1:0]              item_free,
  input  logic [NUM_LANES*SLOT_W-1:0]       item_slot,
  input  logic [NUM_LANES*USER_W-1:0]       item_user,
  input  logic [NUM_LANES*CONTEXT_W-1:0]    item_context,
  output logic [NUM_LANES-1:0]              item_accept,
  output logic [NUM_LANES-1:0]              drop_valid,
  output logic [NUM_LANES*SLOT_W-1:0]       drop_slot,

  // codeword descriptors from the bank write buses, at the last beat
  input  logic [NUM_BANKS-1:0]              note_valid,
  input  logic [NUM_BANKS*LOCAL_SLOT_W-1:0] note_slot,
  input  logic [NUM_BANKS*USER_W-1:0]       note_user,
  input  logic [NUM_BANKS*WORD_W-1:0]       note_beats,
  input  logic [NUM_BANKS-1:0]              note_last,

  input  logic [NUM_USERS*CONTEXT_W-1:0]    state_context,

  // lane queues
  output logic [NUM_LANES-1:0]              release_valid,
  output logic [NUM_LANES*RELEASE_W-1:0]    release_entry,
  input  logic [NUM_LANES-1:0]              release_credit,
  output logic [NUM_LANES-1:0]              lane_idle
);

  localparam int CREDIT_W = $clog2(LANE_QUEUE_DEPTH + 1);

  // Turns wrap at NUM_LANES, which is below 2^LANE_W when a slice has one
  // lane, so a turn never names a lane that does not exist.
  function automatic logic [LANE_W-1:0] lane_after(input logic [LANE_W-1:0] lane, input int steps);
    logic [LANE_W:0] sum;
    sum = {1'b0, lane} + (LANE_W + 1)'(steps);
    return (sum >= (LANE_W + 1)'(NUM_LANES)) ? LANE_W'(sum - (LANE_W + 1)'(NUM_LANES)) : LANE_W'(sum);
  endfunction

  // ---------------------------------------------------------------------------
  // Node table, one node per slot
  // ---------------------------------------------------------------------------

  logic [USER_W-1:0] node_user  [NUM_SLOTS];
  logic [WORD_W-1:0] node_beats [NUM_SLOTS];
  logic              node_last  [NUM_SLOTS];
  logic [SLOT_W-1:0] node_next  [NUM_SLOTS];

  // Each bank's bus writes only the nodes of that bank. Every node has a
  // clock gate for its descriptor and one for its link, so that the table
  // bits need no hold multiplexers.
  logic                 link_write;
  logic [SLOT_W-1:0]    link_slot;
  logic [SLOT_W-1:0]    link_next;

  for (genvar n = 0; n < NUM_SLOTS; n++) begin : g_node
    localparam int BANK  = n / SLOTS_PER_BANK;
    localparam int LOCAL = n % SLOTS_PER_BANK;

    logic              note_write;
    logic              note_clk;
    logic              next_clk;
    logic [USER_W-1:0] user;
    logic [WORD_W-1:0] beats;
    logic              last;
    logic [SLOT_W-1:0] next;

    assign note_write = note_valid[BANK] && (note_slot[BANK*LOCAL_SLOT_W +: LOCAL_SLOT_W] == LOCAL_SLOT_W'(LOCAL));

    clock_gate u_note_gate (
      .clk         (clk),
      .enable      (note_write || reset),
      .test_enable (scan_enable),
      .gated_clk   (note_clk)
    );

    always_ff @(posedge note_clk) begin
      user  <= note_user[BANK*USER_W +: USER_W];
      beats <= note_beats[BANK*WORD_W +: WORD_W];
      last  <= note_last[BANK];
    end

    clock_gate u_next_gate (
      .clk         (clk),
      .enable      ((link_write && (link_slot == SLOT_W'(n))) || reset),
      .test_enable (scan_enable),
      .gated_clk   (next_clk)
    );

    always_ff @(posedge next_clk) begin
      next <= link_next;
    end

    assign node_user[n]  = user;
    assign node_beats[n] = beats;
    assign node_last[n]  = last;
    assign node_next[n]  = next;
  end

  // ---------------------------------------------------------------------------
  // Lane state
  // ---------------------------------------------------------------------------

  logic [CREDIT_W-1:0] credit [NUM_LANES];
  logic [NUM_LANES-1:0] credit_return;
  logic [NUM_LANES-1:0] list_valid;
  logic [SLOT_W-1:0]    list_head [NUM_LANES];
  logic [SLOT_W-1:0]    list_tail [NUM_LANES];
  logic [NUM_LANES-1:0] can_send;
  logic                 read_valid;
  logic [LANE_W-1:0]    read_lane;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_return <= '0;
    end else begin
      credit_return <= release_credit;
    end
  end

  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      can_send[l] = (credit[l] != '0);
    end
  end

  // ---------------------------------------------------------------------------
  // Item buffer and send stage of each lane
  // ---------------------------------------------------------------------------

  // Each lane's items wait in a two-entry buffer whose occupancy alone
  // tells the emitter whether an item is taken, so no lane state reaches
  // back into the release loop.
  logic                   buffer_lost [NUM_LANES][2];
  logic [SLOT_W-1:0]      buffer_slot [NUM_LANES][2];
  logic [USER_W-1:0]      buffer_user [NUM_LANES][2];
  logic [CONTEXT_W-1:0]   buffer_context [NUM_LANES][2];
  logic [1:0]             buffer_count [NUM_LANES];
  logic [NUM_LANES-1:0]   buffer_read;
  logic [NUM_LANES-1:0]   buffer_write;
  logic [NUM_LANES-1:0]   buffer_push;
  logic [NUM_LANES-1:0]   buffer_pop;

  logic [NUM_LANES-1:0]   second_valid;
  release_t               second_entry [NUM_LANES];
  logic [NUM_LANES-1:0]   second_advance;
  logic [NUM_LANES-1:0]   second_direct;
  logic [NUM_LANES-1:0]   second_append;
  logic [NUM_LANES-1:0]   append_want;
  logic                   append_valid;
  logic [LANE_W-1:0]      append_lane;
  logic [LANE_W-1:0]      append_turn;

  // One entry per cycle is linked to a list, which matches the one entry per
  // cycle that the lists send, and keeps the node table at one write port.
  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      logic open;
      open = !list_valid[l] && can_send[l] && !(read_valid && (read_lane == LANE_W'(l)));
      // A lost entry has no slot to link, so it waits until it can go straight out.
      second_direct[l] = second_valid[l] && open;
      append_want[l]   = second_valid[l] && !open && !second_entry[l].lost;
    end
    append_valid = 1'b0;
    append_lane  = '0;
    for (int k = NUM_LANES - 1; k >= 0; k--) begin
      if (append_want[lane_after(append_turn, k)]) begin
        append_valid = 1'b1;
        append_lane  = lane_after(append_turn, k);
      end
    end
    for (int l = 0; l < NUM_LANES; l++) begin
      second_append[l]  = append_valid && (append_lane == LANE_W'(l));
      second_advance[l] = second_direct[l] || second_append[l];
      buffer_pop[l]     = (buffer_count[l] != 2'd0) && (!second_valid[l] || second_advance[l]);
      // slots of dropped codewords go straight back
      item_accept[l]    = item_free[l] || (buffer_count[l] != 2'd2);
      buffer_push[l]    = item_valid[l] && !item_free[l] && (buffer_count[l] != 2'd2);
      drop_valid[l]     = item_valid[l] && item_free[l];
      drop_slot[l*SLOT_W +: SLOT_W] = item_slot[l*SLOT_W +: SLOT_W];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      second_valid <= '0;
      buffer_read  <= '0;
      buffer_write <= '0;
      for (int l = 0; l < NUM_LANES; l++) begin
        buffer_count[l] <= 2'd0;
      end
    end else begin
      for (int l = 0; l < NUM_LANES; l++) begin
        buffer_count[l] <= buffer_count[l] + 2'(buffer_push[l]) - 2'(buffer_pop[l]);
        if (buffer_push[l]) begin
          buffer_write[l] <= !buffer_write[l];
        end
        if (buffer_pop[l]) begin
          buffer_read[l]  <= !buffer_read[l];
          second_valid[l] <= 1'b1;
        end else if (second_advance[l]) begin
          second_valid[l] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < NUM_LANES; l++) begin
      if (buffer_push[l]) begin
        buffer_lost[l][buffer_write[l]]    <= item_lost[l];
        buffer_slot[l][buffer_write[l]]    <= item_slot[l*SLOT_W +: SLOT_W];
        buffer_user[l][buffer_write[l]]    <= item_user[l*USER_W +: USER_W];
        buffer_context[l][buffer_write[l]] <= item_context[l*CONTEXT_W +: CONTEXT_W];
      end
      if (buffer_pop[l]) begin
        logic              lost;
        logic [SLOT_W-1:0] slot;
        lost = buffer_lost[l][buffer_read[l]];
        slot = buffer_slot[l][buffer_read[l]];
        second_entry[l].lost       <= lost;
        second_entry[l].psdu_last  <= lost ? 1'b0 : node_last[slot];
        second_entry[l].user       <= buffer_user[l][buffer_read[l]];
        second_entry[l].context_id <= buffer_context[l][buffer_read[l]];
        second_entry[l].slot       <= lost ? '0 : slot;
        second_entry[l].beats_m1   <= lost ? '0 : node_beats[slot];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // List pop, one lane per cycle
  // ---------------------------------------------------------------------------

  // A lane is picked in one cycle and its head node is read in the next,
  // when the lane is passed over, so that the new head is in place before
  // the lane can be picked again.
  logic [NUM_LANES-1:0] pop_ready;
  logic [NUM_LANES-1:0] list_more;
  logic [NUM_LANES-1:0] pop;
  logic [LANE_W-1:0]    pop_lane;
  logic                 pop_valid;
  logic [LANE_W-1:0]    pop_turn;
  logic [SLOT_W-1:0]    read_slot;
  logic                 read_more;
  release_t             read_entry;

  always_comb begin
    pop_valid = 1'b0;
    pop_lane  = '0;
    for (int l = 0; l < NUM_LANES; l++) begin
      list_more[l] = (list_head[l] != list_tail[l]);
      pop_ready[l] = list_valid[l] && can_send[l] && !(read_valid && (read_lane == LANE_W'(l)));
    end
    for (int k = NUM_LANES - 1; k >= 0; k--) begin
      if (pop_ready[lane_after(pop_turn, k)]) begin
        pop_valid = 1'b1;
        pop_lane  = lane_after(pop_turn, k);
      end
    end
    pop = '0;
    if (pop_valid) begin
      pop[pop_lane] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pop_turn   <= '0;
      read_valid <= 1'b0;
    end else begin
      read_valid <= pop_valid;
      if (pop_valid) begin
        pop_turn <= lane_after(pop_lane, 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    read_lane <= pop_lane;
    read_slot <= list_head[pop_lane];
    read_more <= list_more[pop_lane];
  end

  always_comb begin
    read_entry.lost       = 1'b0;
    read_entry.psdu_last  = node_last[read_slot];
    read_entry.user       = node_user[read_slot];
    read_entry.context_id = state_context[node_user[read_slot]*CONTEXT_W +: CONTEXT_W];
    read_entry.slot       = read_slot;
    read_entry.beats_m1   = node_beats[read_slot];
  end

  // ---------------------------------------------------------------------------
  // Lists, credits and outputs
  // ---------------------------------------------------------------------------

  logic [NUM_LANES-1:0] lane_direct;
  logic [NUM_LANES-1:0] lane_append;
  logic [SLOT_W-1:0]    lane_append_slot [NUM_LANES];
  release_t             lane_direct_entry [NUM_LANES];

  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      lane_direct[l]       = second_direct[l];
      lane_append[l]       = second_append[l];
      lane_append_slot[l]  = second_entry[l].slot;
      lane_direct_entry[l] = second_entry[l];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      list_valid    <= '0;
      release_valid <= '0;
      for (int l = 0; l < NUM_LANES; l++) begin
        credit[l] <= CREDIT_W'(LANE_QUEUE_DEPTH);
      end
    end else begin
      for (int l = 0; l < NUM_LANES; l++) begin
        // both sums are formed ahead of the late send decision
        if (lane_direct[l] || pop[l]) begin
          credit[l] <= credit[l] + CREDIT_W'(credit_return[l]) - CREDIT_W'(1);
        end else begin
          credit[l] <= credit[l] + CREDIT_W'(credit_return[l]);
        end
        release_valid[l] <= lane_direct[l] || (read_valid && (read_lane == LANE_W'(l)));
        if (pop[l] && (list_head[l] == list_tail[l])) begin
          list_valid[l] <= lane_append[l];
        end else if (lane_append[l]) begin
          list_valid[l] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < NUM_LANES; l++) begin
      if (read_valid && (read_lane == LANE_W'(l))) begin
        release_entry[l*RELEASE_W +: RELEASE_W] <= read_entry;
      end else if (lane_direct[l]) begin
        release_entry[l*RELEASE_W +: RELEASE_W] <= lane_direct_entry[l];
      end
      if (lane_append[l] && (!list_valid[l] || (pop[l] && (list_head[l] == list_tail[l])))) begin
        list_head[l] <= lane_append_slot[l];
      end else if (read_valid && read_more && (read_lane == LANE_W'(l))) begin
        list_head[l] <= node_next[read_slot];
      end
      if (lane_append[l]) begin
        list_tail[l] <= lane_append_slot[l];
      end
    end
  end

  // one link per cycle, at the tail of the list it extends
  always_ff @(posedge clk) begin
    if (reset) begin
      append_turn <= '0;
    end else if (append_valid) begin
      append_turn <= lane_after(append_lane, 1);
    end
  end

  assign link_write = append_valid && list_valid[append_lane];
  assign link_slot  = list_tail[append_lane];
  assign link_next  = second_entry[append_lane].slot;

  // ---------------------------------------------------------------------------
  // Idle lanes, for unbinding
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      lane_idle[l] = !list_valid[l] && (credit[l] == CREDIT_W'(LANE_QUEUE_DEPTH)) && !credit_return[l] &&
                     !(read_valid && (read_lane == LANE_W'(l))) &&
                     (buffer_count[l] == 2'd0) && !second_valid[l];
    end
  end

endmodule
