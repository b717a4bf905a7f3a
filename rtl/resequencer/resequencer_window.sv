// ============================================================================
// resequencer_window.sv : per-user reorder windows and the release loop
// ============================================================================

module resequencer_window
  import deagg_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_enable,

  // first beats of each port ahead of its decision stage
  input  logic [3*NUM_PORTS-1:0]            queued_first,
  input  logic [3*NUM_PORTS*USER_W-1:0]     queued_user,
  input  logic [NUM_PORTS-1:0]              lookup_valid,
  input  logic [NUM_PORTS*TAG_W-1:0]        lookup_tag,
  input  logic [NUM_PORTS*NUM_USERS-1:0]    lookup_select,

  // decision stage of each port
  input  logic [NUM_PORTS-1:0]              decide_valid,
  input  logic [NUM_PORTS*TAG_W-1:0]        decide_tag,
  input  logic [NUM_PORTS-1:0]              decide_first,
  input  logic [NUM_PORTS-1:0]              decide_load,
  output logic [NUM_PORTS-1:0]              decide_advance,
  output logic [NUM_PORTS-1:0]              decide_allocate,
  output logic [NUM_PORTS-1:0]              decide_blocked,
  output logic [NUM_PORTS-1:0]              decide_wanting,

  // codewords in flight
  input  logic [NUM_PORTS-1:0]              flight_storing,
  input  logic [NUM_PORTS-1:0]              flight_busy,
  input  logic [NUM_PORTS*3-1:0]            flight_position,
  input  logic [NUM_PORTS*SLOT_W-1:0]       flight_slot,

  // slots
  input  logic [NUM_PORTS-1:0]              candidate_valid,
  input  logic [NUM_PORTS*SLOT_W-1:0]       candidate_slot,
  input  logic [NUM_PORTS-1:0]              port_swapping,
  input  logic [4:0]                        returned_count,

  // jobs to the emitters, one per lane
  input  logic [NUM_LANES-1:0]                emitter_ready,
  output logic [NUM_LANES-1:0]                job_valid,
  output logic [NUM_LANES*USER_W-1:0]         job_user,
  output logic [NUM_LANES*CONTEXT_W-1:0]      job_context,
  output logic [NUM_LANES*3-1:0]              job_start,
  output logic [NUM_LANES*(WINDOW+1)-1:0]     job_length,
  output logic [NUM_LANES*(WINDOW+1)-1:0]     job_run,
  output logic [NUM_LANES*2*WINDOW-1:0]       job_action,
  output logic [NUM_LANES-1:0]                job_drop,
  output logic [NUM_LANES*WINDOW-1:0]         job_direct,
  output logic [NUM_LANES*WINDOW*SLOT_W-1:0]  job_slot,
  output logic [NUM_LANES*2*WINDOW-1:0]       job_copy,
  input  logic [NUM_LANES-1:0]                join_valid,
  input  logic [NUM_LANES*USER_W-1:0]         join_user,
  input  logic [NUM_LANES*CONTEXT_W-1:0]      join_context,
  input  logic [NUM_LANES*3-1:0]              join_next,
  input  logic [NUM_LANES*WINDOW-1:0]         join_mask,

  // pointer reads, registered
  output logic [NUM_PORTS-1:0]              read_enable,
  output logic [NUM_PORTS*USER_W-1:0]       read_address,

  // lane binding
  input  logic [NUM_SLICES-1:0]             slice_ready,
  input  logic [NUM_SLICES*LANE_W-1:0]      slice_lane,
  input  logic [NUM_SLICES*CONTEXT_W-1:0]   slice_context,
  input  logic [NUM_SLICES*2-1:0]           slice_rank,
  output logic [NUM_PORTS-1:0]              bind_commit,
  output logic [NUM_PORTS*2-1:0]            bind_slice,
  output logic [NUM_PORTS-1:0]              start_valid,
  output logic [NUM_PORTS*USER_W-1:0]       start_user,
  output logic [NUM_PORTS*WINDOW-1:0]       start_mask,
  input  logic                              unbind_valid,
  input  logic [USER_W-1:0]                 unbind_user,
  output logic [NUM_USERS-1:0]              state_bound,
  output logic [NUM_USERS*LANE_W-1:0]       state_lane,
  output logic [NUM_USERS*CONTEXT_W-1:0]    state_context,
  output logic [NUM_PORTS-1:0]              pending_valid,
  output logic [NUM_PORTS*USER_W-1:0]       pending_user,

  // discards
  output logic [NUM_PORTS-1:0]              discard_valid,
  output logic [NUM_PORTS*REASON_W-1:0]     discard_reason
);

  localparam int RUNS    = WINDOW + 1;
  localparam int SHIFTS  = 2 * WINDOW + 1;
  localparam int COUNT_W = FREE_COUNT_W + 2;

  localparam logic [1:0] ACTION_NONE = 2'd0;
  localparam logic [1:0] ACTION_SEND = 2'd1;
  localparam logic [1:0] ACTION_LOST = 2'd2;

  typedef struct packed {
    logic [INDEX_W-1:0]   expected;
    logic [WINDOW-1:0]    held;
    logic [WINDOW-1:0]    complete;
    logic [WINDOW-1:0]    lost;
    logic [WINDOW-1:0]    first;
    logic [2*WINDOW-1:0]  copy;
    logic                 synced;
    logic                 bound;
    logic [LANE_W-1:0]    lane;
    logic [CONTEXT_W-1:0] context_id;
  } user_state_t;

  // Stored form: each window position is empty (0), held and still being
  // written (1), held and complete (2) or lost (3).
  typedef struct packed {
    logic [INDEX_W-1:0]   expected;
    logic [2*WINDOW-1:0]  position;
    logic [WINDOW-1:0]    first;
    logic [2*WINDOW-1:0]  copy;
    logic                 synced;
    logic                 bound;
    logic [LANE_W-1:0]    lane;
    logic [CONTEXT_W-1:0] context_id;
  } stored_state_t;

  function automatic stored_state_t store_form(input user_state_t value);
    stored_state_t result;
    result.expected   = value.expected;
    result.first      = value.first;
    result.copy       = value.copy;
    result.synced     = value.synced;
    result.bound      = value.bound;
    result.lane       = value.lane;
    result.context_id = value.context_id;
    for (int i = 0; i < WINDOW; i++) begin
      result.position[i*2 +: 2] = value.lost[i] ? 2'd3 : (value.complete[i] ? 2'd2 : (value.held[i] ? 2'd1 : 2'd0));
    end
    return result;
  endfunction

  function automatic user_state_t work_form(input stored_state_t value);
    user_state_t result;
    result.expected   = value.expected;
    result.first      = value.first;
    result.copy       = value.copy;
    result.synced     = value.synced;
    result.bound      = value.bound;
    result.lane       = value.lane;
    result.context_id = value.context_id;
    for (int i = 0; i < WINDOW; i++) begin
      result.held[i]     = (value.position[i*2 +: 2] == 2'd1) || (value.position[i*2 +: 2] == 2'd2);
      result.complete[i] = (value.position[i*2 +: 2] == 2'd2);
      result.lost[i]     = (value.position[i*2 +: 2] == 2'd3);
    end
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Ring arithmetic
  // ---------------------------------------------------------------------------

  function automatic logic [WINDOW-1:0] rotate_left(input logic [WINDOW-1:0] value, input logic [2:0] amount);
    logic [2*WINDOW-1:0] doubled;
    doubled = {value, value} << amount;
    return doubled[2*WINDOW-1:WINDOW];
  endfunction

  function automatic logic [WINDOW-1:0] thermometer(input logic [3:0] count);
    logic [WINDOW-1:0] result;
    for (int i = 0; i < WINDOW; i++) begin
      result[i] = (4'(i) < count);
    end
    return result;
  endfunction

  function automatic logic [3:0] ones(input logic [WINDOW-1:0] value);
    logic [3:0] result;
    result = 4'd0;
    for (int i = 0; i < WINDOW; i++) begin
      result = result + 4'(value[i]);
    end
    return result;
  endfunction

  // Positions from the start up to and including the first marked one
  function automatic logic [WINDOW-1:0] before_first(input logic [WINDOW-1:0] marked, input logic [2:0] start);
    logic [WINDOW-1:0] result;
    for (int k = 0; k < WINDOW; k++) begin
      result[k] = 1'b1;
      for (int j = 0; j < WINDOW; j++) begin
        if (((3'(j) - start) < (3'(k) - start)) && marked[j]) begin
          result[k] = 1'b0;
        end
      end
    end
    return result;
  endfunction

  // A run reaches the end of a span when every position of the span is filled
  function automatic logic reaches(input logic [WINDOW-1:0] filled, input logic [WINDOW-1:0] span);
    return ((span & ~filled) == '0);
  endfunction

  // Where a distance from the expected index falls, for each advance of the
  // expected index by 0 to 8 that may still be pending.
  function automatic logic [3*SHIFTS-1:0] placement(input logic [INDEX_W-1:0] distance);
    logic [SHIFTS-1:0] in_window;
    logic [SHIFTS-1:0] at_head;
    logic [SHIFTS-1:0] behind;
    for (int r = 0; r < SHIFTS; r++) begin
      in_window[r] = (distance >= INDEX_W'(r)) && (distance < INDEX_W'(r + WINDOW));
      at_head[r]   = (distance == INDEX_W'(r));
      behind[r]    = (distance < INDEX_W'(r)) || (distance >= INDEX_W'(1024 + r));
    end
    return {behind, at_head, in_window};
  endfunction

  // ---------------------------------------------------------------------------
  // User state
  // ---------------------------------------------------------------------------

  stored_state_t        state [NUM_USERS];
  user_state_t          new_state [NUM_PORTS];
  logic [NUM_PORTS-1:0] group_ok;
  logic [NUM_PORTS-1:0] group_moved;
  logic [RUNS-1:0]      group_run [NUM_PORTS];
  logic [USER_W-1:0]    decide_user [NUM_PORTS];
  logic [USER_W-1:0]    lookup_user [NUM_PORTS];
  logic [INDEX_W-1:0]   lookup_index [NUM_PORTS];
  logic [1:0]           leader_of [NUM_PORTS];

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      decide_user[p]  = decide_tag[p*TAG_W +: USER_W];
      lookup_user[p]  = lookup_tag[p*TAG_W +: USER_W];
      lookup_index[p] = lookup_tag[p*TAG_W + USER_W +: INDEX_W];
    end
  end

  // Commits are written back one cycle later, from registers, so that the
  // new state does not fan out to every user within the loop. The decision
  // stages take it over their own bypass, and a lookup takes it from the
  // write-back registers.
  logic [NUM_PORTS-1:0] back_valid;
  logic [USER_W-1:0]    back_user [NUM_PORTS];
  user_state_t          back_state [NUM_PORTS];
  logic [RUNS-1:0]      back_run [NUM_PORTS];
  logic [NUM_PORTS-1:0] back_moved;

  always_ff @(posedge clk) begin
    if (reset) begin
      back_valid <= '0;
    end else begin
      back_valid <= group_ok;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < NUM_PORTS; g++) begin
      back_user[g]  <= decide_user[g];
      back_state[g] <= new_state[g];
      back_run[g]   <= group_run[g];
      back_moved[g] <= group_moved[g];
    end
  end

  always_comb begin
    for (int g = 0; g < NUM_PORTS; g++) begin
      pending_valid[g]                 = back_valid[g];
      pending_user[g*USER_W +: USER_W] = back_user[g];
    end
  end

  // The write-backs of one cycle name different users, so a user takes at
  // most one of them, and they are merged by AND-OR rather than in order of
  // priority. Each user's state is clocked through a gate that opens on its
  // write-back, or on the expiry of its tentative window, which clocks in
  // zeros. The bound flag is also cleared by the unbind scan, so it is kept
  // outside the gate.
  stored_state_t back_stored [NUM_PORTS];

  always_comb begin
    for (int g = 0; g < NUM_PORTS; g++) begin
      back_stored[g] = store_form(back_state[g]);
    end
  end

  // expiry of tentative windows, further below
  logic                 sweep_go;
  logic                 sweep_leave;
  logic [USER_W-1:0]    sweep_user;
  logic [NUM_USERS-1:0] touched;

  for (genvar u = 0; u < NUM_USERS; u++) begin : g_state
    logic [NUM_PORTS-1:0] write_hit;
    logic                 state_clk;
    stored_state_t        written;
    stored_state_t        body;
    logic                 bound;
    stored_state_t        value;

    always_comb begin
      written = '0;
      for (int g = 0; g < NUM_PORTS; g++) begin
        write_hit[g] = back_valid[g] && (back_user[g] == USER_W'(u));
        written      = written | (back_stored[g] & {$bits(stored_state_t){write_hit[g]}});
      end
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((write_hit != '0) || (sweep_go && (sweep_user == USER_W'(u))) || reset),
      .test_enable (scan_enable),
      .gated_clk   (state_clk)
    );

    always_ff @(posedge state_clk) begin
      if (reset) begin
        body <= '0;
      end else begin
        body <= written;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        bound <= 1'b0;
      end else if (unbind_valid && (unbind_user == USER_W'(u))) begin
        bound <= 1'b0;
      end else if (write_hit != '0) begin
        bound <= written.bound;
      end
    end

    always_comb begin
      value       = body;
      value.bound = bound;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        touched[u] <= 1'b0;
      end else if (write_hit != '0) begin
        touched[u] <= 1'b1;
      end else if (sweep_leave && (sweep_user == USER_W'(u))) begin
        touched[u] <= 1'b0;
      end
    end

    assign state[u] = value;

    assign state_bound[u]                          = state[u].bound;
    assign state_lane[u*LANE_W +: LANE_W]          = state[u].lane;
    assign state_context[u*CONTEXT_W +: CONTEXT_W] = state[u].context_id;
  end

  // ---------------------------------------------------------------------------
  // Lookup stage and decision stage registers
  // ---------------------------------------------------------------------------

  // The distance of each beat from its user's expected index is taken in the
  // lookup stage. An advance of the same user committed in that cycle, or
  // while the beat waits, is kept as a one-hot shift and applied by selection
  // in the decision stage. The shift covers two full runs, the one being
  // written back and the one committed at the lookup, so that a stream of
  // one user never waits. A relocation, or advances beyond that, mark the
  // distance stale; the beat then waits until a distance measured from its
  // snapshot in a later cycle is at hand.
  user_state_t          snapshot [NUM_PORTS];
  logic [3*SHIFTS-1:0]  place [NUM_PORTS];
  logic [SHIFTS-1:0]    shift [NUM_PORTS];
  logic [1:0]           stale_wait [NUM_PORTS];
  logic [NUM_PORTS-1:0] stale;
  logic [3*SHIFTS-1:0]  lookup_place [NUM_PORTS];
  logic [3*SHIFTS-1:0]  refresh_place [NUM_PORTS];

  // State of each lookup user, selected one-hot
  stored_state_t lookup_state [NUM_PORTS];

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      lookup_state[p] = '0;
      for (int u = 0; u < NUM_USERS; u++) begin
        lookup_state[p] = lookup_state[p] | (state[u] & {$bits(stored_state_t){lookup_select[p*NUM_USERS + u]}});
      end
    end
  end

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      lookup_place[p] = placement(lookup_index[p] - lookup_state[p].expected);
      stale[p]        = (stale_wait[p] != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      refresh_place[p] <= placement(decide_tag[p*TAG_W + USER_W +: INDEX_W] - snapshot[p].expected);
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      logic                commit;
      logic [2*SHIFTS-1:0] moved;
      commit = group_ok[leader_of[p]];
      moved  = '0;
      for (int k = 0; k < RUNS; k++) begin
        if (group_run[leader_of[p]][k]) begin
          moved = moved | ({{SHIFTS{1'b0}}, shift[p]} << k);
        end
      end
      if (decide_load[p]) begin
        logic [NUM_PORTS-1:0] back_hit;
        logic [NUM_PORTS-1:0] now_hit;
        logic [RUNS-1:0]      base;
        logic [2*SHIFTS-1:0]  total;
        logic [2*SHIFTS-1:0]  now_total;
        logic                 relocated;
        user_state_t          read;
        user_state_t          now_state;

        // The groups of a cycle, and those of the write-back registers,
        // name different users, so at most one of each matches.
        read      = '0;
        base      = '0;
        relocated = 1'b0;
        for (int g = 0; g < NUM_PORTS; g++) begin
          back_hit[g] = back_valid[g] && (back_user[g] == lookup_user[p]);
          if (back_hit[g]) begin
            read      = user_state_t'(read | back_state[g]);
            base      = base | back_run[g];
            relocated = relocated || back_moved[g];
          end
        end
        if (back_hit == '0) begin
          read = work_form(lookup_state[p]);
          base = RUNS'(1);
        end

        now_state = '0;
        now_total = '0;
        for (int g = 0; g < NUM_PORTS; g++) begin
          now_hit[g] = group_ok[g] && (decide_user[g] == lookup_user[p]);
          if (now_hit[g]) begin
            now_state = user_state_t'(now_state | new_state[g]);
            for (int k = 0; k < RUNS; k++) begin
              if (group_run[g][k]) begin
                now_total = now_total | ((2*SHIFTS)'(base) << k);
              end
            end
            relocated = relocated || group_moved[g];
          end
        end
        if (now_hit == '0) begin
          snapshot[p] <= read;
          total        = (2*SHIFTS)'(base);
        end else begin
          snapshot[p] <= now_state;
          total        = now_total;
        end
        place[p]      <= lookup_place[p];
        shift[p]      <= total[SHIFTS-1:0];
        stale_wait[p] <= (relocated || (total[2*SHIFTS-1:SHIFTS] != '0)) ? 2'd2 : 2'd0;
      end else begin
        if (commit) begin
          snapshot[p] <= new_state[leader_of[p]];
        end
        if (stale_wait[p] == 2'd2) begin
          // the distance of the next cycle is measured from this snapshot
          shift[p] <= commit ? SHIFTS'(group_run[leader_of[p]]) : SHIFTS'(1);
          if (!(commit && group_moved[leader_of[p]])) begin
            stale_wait[p] <= 2'd1;
          end
        end else begin
          if (stale_wait[p] == 2'd1) begin
            place[p] <= refresh_place[p];
          end
          if (commit) begin
            shift[p] <= moved[SHIFTS-1:0];
          end
          if (commit && (group_moved[leader_of[p]] || (moved[2*SHIFTS-1:SHIFTS] != '0))) begin
            stale_wait[p] <= 2'd2;
          end else begin
            stale_wait[p] <= 2'd0;
          end
        end
      end
    end
  end

  // flags kept beside the lookup and decision tags
  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        assert (!lookup_valid[p] || (lookup_select[p*NUM_USERS +: NUM_USERS] == (NUM_USERS'(1) << lookup_user[p])))
          else $error("lookup select of port %0d does not match its user", p);
        assert (!decide_valid[p] || (decide_first[p] == (decide_tag[p*TAG_W + USER_W + INDEX_W + 1 +: 4] == 4'd0)))
          else $error("first-beat flag of port %0d does not match its tag", p);
      end
    end
  end

  // one group per user
  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int g = 0; g < NUM_PORTS; g++) begin
        for (int h = 0; h < g; h++) begin
          assert (!(group_ok[g] && group_ok[h] && (decide_user[g] == decide_user[h])))
            else $error("two groups of user %0d in one cycle", decide_user[g]);
          assert (!(back_valid[g] && back_valid[h] && (back_user[g] == back_user[h])))
            else $error("two write-backs of user %0d in one cycle", back_user[g]);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Slot reservation counts
  // ---------------------------------------------------------------------------

  // The loop never adds counts. Free slots are counted exactly, reservations
  // one cycle later from the write-back registers, and the usable slots (free
  // beyond reserved) are compared with the thresholds two cycles ahead. A
  // store is taken at once when the margin covers any change of two cycles.
  // Otherwise it is decided exactly after two cycles that changed no count,
  // and waits until then; with no released slot outstanding no slot can come
  // back in between, so a discard is exact.
  localparam int TABLE_SIZE = 10;

  logic signed [COUNT_W-1:0] free_count;
  logic signed [COUNT_W-1:0] reserved_count;
  logic signed [COUNT_W-1:0] pending_base;
  logic signed [COUNT_W-1:0] pending_now;
  logic signed [COUNT_W-1:0] pending_before;
  logic signed [COUNT_W-1:0] free_beyond;
  logic signed [COUNT_W-1:0] pending_seen;
  logic signed [3:0]         reserve_change;
  logic signed [3:0]         reserve_seen;
  logic signed [6:0]         pending_change;
  logic signed [COUNT_W-1:0] usable_seen;
  logic [NUM_PORTS-1:0]      room_plenty;
  logic [TABLE_SIZE-1:0]     room_exact;
  logic                      pending_nonzero;
  logic [NUM_PORTS-1:0]      head_arriving;
  logic                      quiet_one;
  logic                      quiet;
  logic [NUM_PORTS-1:0]      back_reserve;
  logic [WINDOW-1:0]         pending_mask [NUM_PORTS];
  logic [2:0]                allocated_now;
  logic                      changed_now;
  logic [NUM_PORTS-1:0]      may_release;
  logic [NUM_PORTS-1:0]      group_stores;
  logic [WINDOW-1:0]         sweep_freed;
  logic                      sweep_reserved;

  always_comb begin
    reserve_change = '0;
    pending_change = -$signed({2'b0, returned_count});
    for (int g = 0; g < NUM_PORTS; g++) begin
      logic [WINDOW-1:0] occupied_back;
      logic              reserve_back;
      occupied_back = back_state[g].held | back_state[g].lost;
      reserve_back  = !occupied_back[back_state[g].expected[2:0]] && (back_state[g].held != '0);
      if (back_valid[g]) begin
        reserve_change = reserve_change + 4'(reserve_back) - 4'(back_reserve[g]);
      end
      pending_change = pending_change + $signed({3'b0, ones(pending_mask[g])});
    end
    reserve_change = reserve_change - 4'(sweep_reserved);
    pending_change = pending_change + $signed({3'b0, ones(sweep_freed)});
    pending_now = pending_base + COUNT_W'(pending_change);
    // released slots before this cycle's returns: when none are out, no
    // slot can come back in the cycles that a discard looks past
    pending_before = pending_now + COUNT_W'(returned_count);
    usable_seen = free_beyond - COUNT_W'(reserve_seen);
  end

  always_comb begin
    allocated_now = '0;
    changed_now   = 1'b0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      allocated_now = allocated_now + 3'(decide_allocate[p]);
    end
    for (int g = 0; g < NUM_PORTS; g++) begin
      changed_now = changed_now || (group_ok[g] && (may_release[g] || group_stores[g]));
    end
    changed_now = changed_now || sweep_go;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      free_count      <= COUNT_W'(NUM_SLOTS);
      reserved_count  <= '0;
      pending_base    <= '0;
      free_beyond     <= COUNT_W'(NUM_SLOTS);
      reserve_seen    <= '0;
      pending_seen    <= '0;
      room_plenty     <= '1;
      room_exact      <= '1;
      pending_nonzero <= 1'b0;
      quiet_one       <= 1'b1;
      quiet           <= 1'b1;
    end else begin
      free_count      <= free_count + COUNT_W'(returned_count) - COUNT_W'(allocated_now);
      reserved_count  <= reserved_count + COUNT_W'(reserve_change);
      pending_base    <= pending_now;
      free_beyond     <= free_count - reserved_count;
      reserve_seen    <= reserve_change;
      pending_seen    <= pending_before;
      quiet_one       <= !changed_now;
      quiet           <= quiet_one && !changed_now;
      pending_nonzero <= (pending_seen > 0) || ((flight_busy & head_arriving) != '0);
      // A cycle can take four slots and add four reservations, and a port
      // may meet three lower first beats and a need of three.
      for (int p = 0; p < NUM_PORTS; p++) begin
        room_plenty[p] <= (usable_seen >= COUNT_W'(19 + 2 * p));
      end
      for (int k = 0; k < TABLE_SIZE; k++) begin
        room_exact[k] <= (usable_seen >= COUNT_W'(k));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Classification of each decision beat
  // ---------------------------------------------------------------------------

  tag_t                 tag [NUM_PORTS];
  logic [NUM_PORTS-1:0] first_beat;
  logic [NUM_PORTS-1:0] last_beat;
  logic [NUM_PORTS-1:0] event_beat;
  logic [NUM_PORTS-1:0] in_window;
  logic [NUM_PORTS-1:0] behind;
  logic [NUM_PORTS-1:0] head;
  logic [NUM_PORTS-1:0] kind_store;
  logic [NUM_PORTS-1:0] kind_duplicate;
  logic [NUM_PORTS-1:0] kind_move;
  logic [NUM_PORTS-1:0] kind_window;
  logic [NUM_PORTS-1:0] kind_unsynced;
  logic [NUM_PORTS-1:0] move_sync;
  logic [NUM_PORTS-1:0] sync_taken;
  logic [NUM_PORTS-1:0] sync_repeated;
  logic [NUM_PORTS-1:0] head_store;
  logic [INDEX_W-1:0]   move_target [NUM_PORTS];
  logic [NUM_PORTS-1:0] reserve_now;
  logic [NUM_PORTS-1:0] same_user [NUM_PORTS];
  logic [NUM_PORTS-1:0] same_user_next [NUM_PORTS];
  logic [NUM_PORTS-1:0] decide_next;

  // Which decision beats share a user is registered: the four pairings of
  // lookup and decision beats are compared ahead, and the loads choose.
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      decide_next[p] = decide_load[p] || (decide_valid[p] && !decide_advance[p]);
    end
  end

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int q = 0; q < NUM_PORTS; q++) begin
        logic [3:0] equal;
        logic       match;
        equal[0] = (decide_user[p] == decide_user[q]);
        equal[1] = (lookup_user[p] == decide_user[q]);
        equal[2] = (decide_user[p] == lookup_user[q]);
        equal[3] = (lookup_user[p] == lookup_user[q]);
        match    = equal[{decide_load[q], decide_load[p]}];
        same_user_next[p][q] = (q < p) && decide_next[p] && decide_next[q] && match;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (reset) begin
        same_user[p] <= '0;
      end else begin
        same_user[p] <= same_user_next[p];
      end
    end
  end
  // Which ports hold a first beat of a decision beat's user ahead of their
  // own decision stage is registered too, for the lookup beat and for the
  // decision beat, and the load chooses. A beat taken in between is younger
  // than any decision beat, and a beat that reaches its decision stage in
  // between is ordered by the group rules.
  logic [NUM_PORTS-1:0] queued_lookup [NUM_PORTS];
  logic [NUM_PORTS-1:0] queued_decide [NUM_PORTS];
  logic [NUM_PORTS-1:0] loaded_last;

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int q = 0; q < NUM_PORTS; q++) begin
        logic match_lookup;
        logic match_decide;
        match_lookup = lookup_valid[q] && (lookup_tag[q*TAG_W + USER_W + INDEX_W + 1 +: 4] == 4'd0) && (lookup_user[q] == lookup_user[p]);
        match_decide = lookup_valid[q] && (lookup_tag[q*TAG_W + USER_W + INDEX_W + 1 +: 4] == 4'd0) && (lookup_user[q] == decide_user[p]);
        for (int k = 0; k < 3; k++) begin
          if (queued_first[q*3 + k] && (queued_user[(q*3 + k)*USER_W +: USER_W] == lookup_user[p])) begin
            match_lookup = 1'b1;
          end
          if (queued_first[q*3 + k] && (queued_user[(q*3 + k)*USER_W +: USER_W] == decide_user[p])) begin
            match_decide = 1'b1;
          end
        end
        queued_lookup[p][q] <= (q != p) && match_lookup;
        queued_decide[p][q] <= (q != p) && match_decide;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      loaded_last <= '0;
    end else begin
      loaded_last <= decide_load;
    end
  end

  // ---------------------------------------------------------------------------
  // Arrival order of first beats
  // ---------------------------------------------------------------------------

  // Near the slot limit a store or discard is decided only for the oldest
  // first beat still undecided, so that room goes to codewords in the order
  // the ports took them. Each port keeps, for each of its undecided first
  // beats in arrival order, how many undecided first beats of every other
  // port were taken before it (the lower ports first within a cycle). A
  // decision is counted one cycle later, so a port that decided a first
  // beat in the last cycle takes its relations as unknown for a cycle.
  localparam int AHEAD_DEPTH = 5;
  localparam int AHEAD_W     = 3;

  logic [AHEAD_W-1:0]   ahead [NUM_PORTS][AHEAD_DEPTH][NUM_PORTS];
  logic [NUM_PORTS-1:0] peer [NUM_PORTS][AHEAD_DEPTH];
  logic [AHEAD_W-1:0]   ahead_count [NUM_PORTS];
  logic [NUM_PORTS-1:0] decided_last;
  logic [NUM_PORTS-1:0] arrived;
  logic [NUM_PORTS-1:0] arrived_last;
  logic [AHEAD_W-1:0]   distant [NUM_PORTS][AHEAD_DEPTH][NUM_PORTS];
  logic [AHEAD_W-1:0]   distant_next [NUM_PORTS][AHEAD_DEPTH][NUM_PORTS];
  logic [NUM_PORTS-1:0] decided_copy;
  logic [NUM_PORTS-1:0] decided_pick;
  logic [AHEAD_W-1:0]   count_copy [NUM_PORTS];
  logic [NUM_PORTS-1:0] oldest;
  logic [NUM_PORTS-1:0] older [NUM_PORTS];

  always_comb begin
    for (int q = 0; q < NUM_PORTS; q++) begin
      arrived[q] = queued_first[q*3 + 2];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      decided_last <= '0;
      decided_copy <= '0;
      decided_pick <= '0;
      arrived_last <= '0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        ahead_count[p] <= '0;
        count_copy[p]  <= '0;
      end
    end else begin
      arrived_last <= arrived;
      for (int p = 0; p < NUM_PORTS; p++) begin
        logic [AHEAD_W-1:0] kept;
        decided_last[p] <= first_beat[p] && decide_advance[p];
        decided_copy[p] <= first_beat[p] && decide_advance[p];
        decided_pick[p] <= first_beat[p] && decide_advance[p];
        kept             = ahead_count[p] - AHEAD_W'(decided_last[p]);
        ahead_count[p]  <= kept + AHEAD_W'(arrived[p]);
        count_copy[p]   <= kept + AHEAD_W'(arrived[p]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      logic [AHEAD_W-1:0] kept;
      kept = ahead_count[p] - AHEAD_W'(decided_last[p]);
      for (int k = 0; k < AHEAD_DEPTH; k++) begin
        logic [AHEAD_W-1:0] from;
        logic [AHEAD_W-1:0] counted;
        logic               same;
        for (int q = 0; q < NUM_PORTS; q++) begin
          counted = decided_last[p] ? ((k + 1 < AHEAD_DEPTH) ? ahead[p][k + 1][q] : '0) : ahead[p][k][q];
          same   = decided_last[p] ? ((k + 1 < AHEAD_DEPTH) ? peer[p][k + 1][q] : 1'b0) : peer[p][k][q];
          from   = counted;
          if ((from != '0) && decided_last[q]) begin
            from = from - AHEAD_W'(1);
          end
          // the first beat that port q took in the same cycle is decided
          if (decided_last[q] && (counted == ((q < p) ? AHEAD_W'(1) : AHEAD_W'(0)))) begin
            same = 1'b0;
          end
          if (arrived[p] && (AHEAD_W'(k) == kept)) begin
            from = (q == p) ? '0 : ahead_count[q] - AHEAD_W'(decided_last[q]) + AHEAD_W'((q < p) && arrived[q]);
            same = (q != p) && arrived[q];
          end
          ahead[p][k][q] <= from;
          peer[p][k][q]  <= same;
        end
      end
    end
  end

  // The same count for the first beats taken two or more cycles before,
  // which leaves out the cycle itself and the one before. A port takes at
  // most one beat a cycle, so the latter is the port's last arrival. The
  // count runs on copies of the decided flags and counts, which keeps its
  // load off the registers that the release loop reads.
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      logic [AHEAD_W-1:0] kept;
      kept = count_copy[p] - AHEAD_W'(decided_copy[p]);
      for (int k = 0; k < AHEAD_DEPTH; k++) begin
        for (int q = 0; q < NUM_PORTS; q++) begin
          logic [AHEAD_W-1:0] counted;
          counted = decided_copy[p] ? ((k + 1 < AHEAD_DEPTH) ? distant[p][k + 1][q] : '0) : distant[p][k][q];
          if ((counted != '0) && decided_copy[q]) begin
            counted = counted - AHEAD_W'(1);
          end
          if (arrived[p] && (AHEAD_W'(k) == kept)) begin
            counted = (q == p) ? '0 : count_copy[q] - AHEAD_W'(decided_copy[q]) - AHEAD_W'(arrived_last[q]);
          end
          distant_next[p][k][q] = counted;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int k = 0; k < AHEAD_DEPTH; k++) begin
        for (int q = 0; q < NUM_PORTS; q++) begin
          distant[p][k][q] <= distant_next[p][k][q];
        end
      end
    end
  end

  // Whether the decision beat of port q was taken two or more cycles before
  // that of port p (long_before) is registered for each outcome of this
  // cycle's decisions on p and q, and a copy of the decided flags of its
  // own chooses in the next.
  // A first beat with such a beat of its user in another decision stage is
  // long_after.
  logic [3:0]           long_ahead [NUM_PORTS][NUM_PORTS];
  logic [NUM_PORTS-1:0] long_before [NUM_PORTS];
  logic [NUM_PORTS-1:0] long_after;

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int q = 0; q < NUM_PORTS; q++) begin
        for (int c = 0; c < 4; c++) begin
          logic [AHEAD_W-1:0] counted;
          counted = c[1] ? distant_next[p][1][q] : distant_next[p][0][q];
          long_ahead[p][q][c] <= (q != p) && (c[0] ? (counted > AHEAD_W'(1)) : (counted != '0));
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int q = 0; q < NUM_PORTS; q++) begin
        long_before[q][p] = long_ahead[p][q][{decided_pick[p], decided_pick[q]}];
      end
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      long_after[p] = 1'b0;
      for (int q = 0; q < NUM_PORTS; q++) begin
        if (((q < p) ? same_user[p][q] : same_user[q][p]) && long_before[q][p]) begin
          long_after[p] = 1'b1;
        end
      end
    end
  end

  // Whether port q holds, ahead of its decision stage, a first beat of p's
  // user taken before p's beat (the lower port first within a cycle), for
  // p's lookup and decision beats, and apart from q's lookup beat, which q
  // may load meanwhile. The loads of this cycle choose in the next.
  logic [3:0]           held_ahead [NUM_PORTS][NUM_PORTS];
  logic [3:0]           held_ahead_next [NUM_PORTS][NUM_PORTS];
  logic [NUM_PORTS-1:0] held_older;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int q = 0; q < NUM_PORTS; q++) begin
        logic               lookup_first_beat;
        logic [AHEAD_W-1:0] place_of [3];
        logic [2:0]         first_of;
        logic [USER_W-1:0]  user_of [3];
        logic [AHEAD_W-1:0] count_of [2];
        logic [3:0]         found;

        lookup_first_beat = lookup_valid[q] && (lookup_tag[q*TAG_W + USER_W + INDEX_W + 1 +: 4] == 4'd0);
        first_of    = {queued_first[q*3 + 1], queued_first[q*3], lookup_first_beat};
        user_of[0]  = lookup_user[q];
        user_of[1]  = queued_user[(q*3)*USER_W +: USER_W];
        user_of[2]  = queued_user[(q*3 + 1)*USER_W +: USER_W];
        place_of[0] = AHEAD_W'(decide_valid[q] && decide_first[q]);
        place_of[1] = place_of[0] + AHEAD_W'(first_of[0]);
        place_of[2] = place_of[1] + AHEAD_W'(first_of[1]);

        // first beats of q taken before p's decision beat, then before its
        // lookup beat
        for (int r = 0; r < 2; r++) begin
          logic [AHEAD_W-1:0] raw;
          raw         = AHEAD_W'(decided_copy[p]) + ((r == 0) ? '0 : AHEAD_W'(decide_valid[p] && decide_first[p]));
          count_of[r] = (raw < AHEAD_W'(AHEAD_DEPTH)) ? ahead[p][raw][q] : '0;
          if ((count_of[r] != '0) && decided_copy[q]) begin
            count_of[r] = count_of[r] - AHEAD_W'(1);
          end
        end

        // {lookup beat, lookup beat apart from q's lookup, decision beat, decision beat apart}
        found = '0;
        for (int j = 0; j < 3; j++) begin
          if (first_of[j] && (user_of[j] == decide_user[p]) && (count_of[0] > place_of[j])) begin
            found[1] = 1'b1;
            found[0] = found[0] || (j != 0);
          end
          if (first_of[j] && (user_of[j] == lookup_user[p]) && (count_of[1] > place_of[j])) begin
            found[3] = 1'b1;
            found[2] = found[2] || (j != 0);
          end
        end
        held_ahead_next[p][q] = (q != p) ? found : '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    held_ahead <= held_ahead_next;
  end

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      held_older[p] = 1'b0;
      for (int q = 0; q < NUM_PORTS; q++) begin
        held_older[p] = held_older[p] || held_ahead[p][q][{loaded_last[p], !loaded_last[q]}];
      end
    end
  end

  // The same for first beats taken two or more cycles before p's beat, for
  // a synchronized user, whose first beats of one cycle and the next are
  // ordered by the group and slide rules.
  logic [3:0]           held_long [NUM_PORTS][NUM_PORTS];
  logic [3:0]           held_long_next [NUM_PORTS][NUM_PORTS];
  logic [NUM_PORTS-1:0] held_long_from [NUM_PORTS];

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int q = 0; q < NUM_PORTS; q++) begin
        logic               lookup_first_beat;
        logic [AHEAD_W-1:0] place_of [3];
        logic [2:0]         first_of;
        logic [USER_W-1:0]  user_of [3];
        logic [AHEAD_W-1:0] count_of [2];
        logic [3:0]         found;

        lookup_first_beat = lookup_valid[q] && (lookup_tag[q*TAG_W + USER_W + INDEX_W + 1 +: 4] == 4'd0);
        first_of    = {queued_first[q*3 + 1], queued_first[q*3], lookup_first_beat};
        user_of[0]  = lookup_user[q];
        user_of[1]  = queued_user[(q*3)*USER_W +: USER_W];
        user_of[2]  = queued_user[(q*3 + 1)*USER_W +: USER_W];
        place_of[0] = AHEAD_W'(decide_valid[q] && decide_first[q]);
        place_of[1] = place_of[0] + AHEAD_W'(first_of[0]);
        place_of[2] = place_of[1] + AHEAD_W'(first_of[1]);

        for (int r = 0; r < 2; r++) begin
          logic [AHEAD_W-1:0] raw;
          raw         = AHEAD_W'(decided_copy[p]) + ((r == 0) ? '0 : AHEAD_W'(decide_valid[p] && decide_first[p]));
          count_of[r] = (raw < AHEAD_W'(AHEAD_DEPTH)) ? distant[p][raw][q] : '0;
          if ((count_of[r] != '0) && decided_copy[q]) begin
            count_of[r] = count_of[r] - AHEAD_W'(1);
          end
        end

        found = '0;
        for (int j = 0; j < 3; j++) begin
          if (first_of[j] && (user_of[j] == decide_user[p]) && (count_of[0] > place_of[j])) begin
            found[1] = 1'b1;
            found[0] = found[0] || (j != 0);
          end
          if (first_of[j] && (user_of[j] == lookup_user[p]) && (count_of[1] > place_of[j])) begin
            found[3] = 1'b1;
            found[2] = found[2] || (j != 0);
          end
        end
        held_long_next[p][q] = (q != p) ? found : '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    held_long <= held_long_next;
  end

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int q = 0; q < NUM_PORTS; q++) begin
        held_long_from[p][q] = held_long[p][q][{loaded_last[p], !loaded_last[q]}];
      end
    end
  end

  // The decision beat of port q was taken before that of port p (older).
  // First beats of the same user in other decision stages are ordered by
  // the group rules, so they do not hold a store back (oldest).
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      oldest[p] = (ahead_count[p] != '0) && !decided_last[p];
      for (int q = 0; q < NUM_PORTS; q++) begin
        older[q][p] = (q != p) && (((ahead_count[p] != '0) && (ahead[p][0][q] != '0)) || decided_last[p] || decided_last[q]);
        if ((q != p) && (ahead[p][0][q] != '0) &&
            !((ahead[p][0][q] == AHEAD_W'(1)) && first_beat[q] && !decided_last[q] &&
              ((q < p) ? same_user[p][q] : same_user[q][p]))) begin
          oldest[p] = 1'b0;
        end
      end
    end
  end

  // First beats that port q took in an earlier cycle than the decision beat
  // of port p (earlier), counted now.
  logic [AHEAD_W-1:0]   earlier_count [NUM_PORTS][NUM_PORTS];
  logic [NUM_PORTS-1:0] earlier [NUM_PORTS];

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int q = 0; q < NUM_PORTS; q++) begin
        logic [AHEAD_W-1:0] counted;
        logic [AHEAD_W-1:0] count;
        logic               same;
        counted = decided_last[p] ? ahead[p][1][q] : ahead[p][0][q];
        same   = decided_last[p] ? peer[p][1][q] : peer[p][0][q];
        count  = counted - AHEAD_W'(decided_last[q] && (counted != '0));
        if (decided_last[q] && (counted == ((q < p) ? AHEAD_W'(1) : AHEAD_W'(0)))) begin
          same = 1'b0;
        end
        earlier_count[p][q] = count - AHEAD_W'((q < p) && same);
        earlier[q][p]       = (q != p) && first_beat[q] && (earlier_count[p][q] != '0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        assert (!first_beat[p] || (ahead_count[p] != '0))
          else $error("first beat of port %0d missing from the arrival order", p);
        assert (ahead_count[p] <= AHEAD_W'(AHEAD_DEPTH))
          else $error("arrival order of port %0d overflows", p);
      end
    end
  end

  logic [NUM_PORTS-1:0] serial_block;
  logic [NUM_PORTS-1:0] order_block;
  logic [NUM_PORTS-1:0] group_duplicate;
  logic [NUM_PORTS-1:0] store_try;
  logic [NUM_PORTS-1:0] allocate;
  logic [NUM_PORTS-1:0] no_slot;
  logic [NUM_PORTS-1:0] store_stall;
  logic [NUM_PORTS-1:0] completing;
  logic [2:0]           complete_position [NUM_PORTS];
  logic [SLOT_W-1:0]    complete_slot [NUM_PORTS];
  logic [REASON_W-1:0]  reason [NUM_PORTS];
  logic [NUM_PORTS-1:0] discard;
  logic [NUM_PORTS-1:0] releasing_user;
  logic [NUM_PORTS-1:0] order_wait [NUM_PORTS];
  logic [NUM_PORTS-1:0] held_back;
  logic [NUM_PORTS-1:0] long_wait;
  logic [NUM_PORTS-1:0] long_hold [NUM_PORTS];
  logic [NUM_PORTS-1:0] slide_ahead [NUM_PORTS];
  logic [NUM_PORTS-1:0] other_back;
  logic [NUM_PORTS-1:0] held_waiting;
  logic [NUM_PORTS-1:0] waited_last;
  logic [NUM_PORTS-1:0] long_waiting;
  logic [NUM_PORTS-1:0] long_pair [NUM_PORTS];
  logic [NUM_PORTS-1:0] older_waiting;
  logic [NUM_PORTS-1:0] order_other;
  logic [NUM_PORTS-1:0] slide_kept;
  logic [NUM_PORTS-1:0] slide_kept_next;

  // Slide held in each decision stage. A beat held behind a slide of its
  // own user goes after that slide, and that slide may wait for the beat
  // that would wait for the held one, which would stop the ports. The kind
  // is registered to keep the classification off the loop. It is kept for
  // a beat that stays in its stage while its user advances no index and
  // does not relocate, because only these change the kind of a held beat.
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      logic commit;
      commit             = group_ok[leader_of[p]];
      slide_kept_next[p] = first_beat[p] && kind_move[p] && snapshot[p].synced && !stale[p] && !decide_advance[p] &&
                           !(commit && ((group_run[leader_of[p]] != RUNS'(1)) || group_moved[leader_of[p]]));
    end
  end

  // Wait of each decision beat for an older first beat of its user, one
  // term for a synchronized user and one for an unsynchronized one. Both
  // are formed from the next values of the hold, load, slide and pairing
  // registers, so that the slides read the present wait from registers.
  always_ff @(posedge clk) begin
    if (reset) begin
      slide_kept    <= '0;
      waited_last   <= '0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        long_pair[p] <= '0;
      end
      older_waiting <= '0;
    end else begin
      slide_kept  <= slide_kept_next;
      waited_last <= first_beat & held_waiting;
      for (int p = 0; p < NUM_PORTS; p++) begin
        older_waiting[p] <= 1'b0;
        for (int q = 0; q < NUM_PORTS; q++) begin
          long_pair[p][q] <= held_long_next[p][q][{decide_load[p], !decide_load[q]}] &&
                             !(slide_kept_next[q] && (same_user_next[p][q] || same_user_next[q][p]));
          if (held_ahead_next[p][q][{decide_load[p], !decide_load[q]}]) begin
            older_waiting[p] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        assert (!first_beat[p] || (held_waiting[p] == held_back[p]))
          else $error("registered wait of port %0d differs from the present one", p);
      end
    end
  end

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      tag[p]        = tag_t'(decide_tag[p*TAG_W +: TAG_W]);
      first_beat[p] = decide_valid[p] && decide_first[p];
      last_beat[p]  = decide_valid[p] && tag[p].beat_last;
      event_beat[p] = first_beat[p] || (last_beat[p] && flight_storing[p]);
    end
  end

  always_comb begin
    // A head may be arriving while a completion of the same user releases up
    // to it, so a store of that user never counts as out of slots then.
    for (int p = 0; p < NUM_PORTS; p++) begin
      releasing_user[p] = 1'b0;
      for (int q = 0; q < NUM_PORTS; q++) begin
        if ((same_user[p][q] || same_user[q][p]) && last_beat[q] && flight_storing[q] && !first_beat[q]) begin
          releasing_user[p] = 1'b1;
        end
      end
    end

    // A first beat waits while another port holds an older first beat of
    // its user ahead of that port's decision stage, for a synchronized user
    // one taken two or more cycles before it (long_wait), unless that beat
    // is held behind a slide of its user. The terms come from registers
    // alone, so that the run leaves the waiting beat out.
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int q = 0; q < NUM_PORTS; q++) begin
        slide_ahead[p][q] = slide_kept[q] && (same_user[p][q] || same_user[q][p]);
        long_hold[p][q]   = held_long_from[p][q] && !slide_ahead[p][q];
      end
      long_wait[p]  = (long_hold[p] != '0) && snapshot[p].synced;
      other_back[p] = held_older[p] && !snapshot[p].synced;
      held_back[p]  = long_wait[p] || other_back[p];
    end

    // No slide waits for a first beat that waits for an older beat of its
    // own user, nor for the beats that its port holds behind it, because the
    // older beat may be held behind the slide. They are checked after the
    // slide. For the beats behind, the wait of the last cycle is read.
    for (int p = 0; p < NUM_PORTS; p++) begin
      long_waiting[p] = (long_pair[p] != '0);
      held_waiting[p] = snapshot[p].synced ? long_waiting[p] : older_waiting[p];
    end

    // a first beat of the user in q's decision stage is ordered by the
    // group rules, and q's later beats wait behind it
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int q = 0; q < NUM_PORTS; q++) begin
        order_wait[p][q] = (loaded_last[p] ? queued_lookup[p][q] : queued_decide[p][q]) &&
                           !(first_beat[q] && (same_user[p][q] || same_user[q][p])) &&
                           !(waited_last[q] && !loaded_last[q]);
      end
    end

    for (int p = 0; p < NUM_PORTS; p++) begin
      logic [WINDOW-1:0] occupied;
      logic              empty;
      logic              taken;
      logic [SHIFTS-1:0] window_choice;
      logic [SHIFTS-1:0] head_choice;
      logic [SHIFTS-1:0] behind_choice;

      window_choice = place[p][0 +: SHIFTS];
      head_choice   = place[p][SHIFTS +: SHIFTS];
      behind_choice = place[p][2*SHIFTS +: SHIFTS];
      in_window[p] = ((window_choice & shift[p]) != '0);
      head[p]      = ((head_choice & shift[p]) != '0);
      behind[p]    = ((behind_choice & shift[p]) != '0);

      occupied = snapshot[p].held | snapshot[p].lost;
      empty    = (occupied == '0);
      taken    = occupied[tag[p].index[2:0]];

      kind_store[p]     = 1'b0;
      kind_duplicate[p] = 1'b0;
      kind_move[p]      = 1'b0;
      kind_window[p]    = 1'b0;
      kind_unsynced[p]  = 1'b0;
      move_sync[p]      = 1'b0;
      move_target[p]    = tag[p].index - INDEX_W'(WINDOW - 1);

      if (snapshot[p].synced) begin
        kind_store[p]     = in_window[p] && !taken;
        kind_duplicate[p] = in_window[p] && taken;
        kind_move[p]      = !in_window[p] && !behind[p];
        kind_window[p]    = behind[p];
      end else if (empty && tag[p].psdu_first) begin
        kind_move[p] = 1'b1;
        move_sync[p] = 1'b1;
      end else if (empty) begin
        kind_store[p] = in_window[p];
        kind_move[p]  = !in_window[p];
      end else if (tag[p].psdu_first) begin
        kind_move[p]     = !behind[p];
        move_sync[p]     = 1'b1;
        kind_unsynced[p] = behind[p];
      end else begin
        kind_store[p]     = in_window[p] && !taken;
        kind_duplicate[p] = in_window[p] && taken;
        kind_move[p]      = !in_window[p] && !behind[p];
        kind_unsynced[p]  = behind[p];
      end
      if (move_sync[p]) begin
        move_target[p] = tag[p].index;
      end

      // A first codeword whose own index is held in the tentative window
      // synchronizes the user and waits a cycle like any synchronization, so
      // that the held copy, now the head, is released meanwhile. The beat is
      // then discarded as a duplicate, also once the release has passed it.
      sync_taken[p] = move_sync[p] && !snapshot[p].synced && !empty && in_window[p] && taken;
    end

    // every kind is known before the group rules compare ports
    for (int p = 0; p < NUM_PORTS; p++) begin
      logic [WINDOW-1:0] occupied;
      logic [3:0]        need;
      logic [3:0]        room_at;
      logic [1:0]        lower;
      logic              room_now;
      logic              room_none;
      logic              store_block;
      logic              head_lower;

      occupied = snapshot[p].held | snapshot[p].lost;

      // A relocation is processed alone among the first beats of its user.
      // A slide of a synchronized user also lets the other first beats of
      // its user go first, because one of them may fill a leaving position.
      // Of an unsynchronized user, the older of the two beats goes first.
      serial_block[p]    = 1'b0;
      group_duplicate[p] = 1'b0;
      for (int q = 0; q < NUM_PORTS; q++) begin
        // Of the slides taken up to the cycle after the oldest one, the
        // lower port's goes on, unless it waits for an older beat.
        if (snapshot[p].synced && same_user[p][q] && (q < p) && kind_move[q] && kind_move[p] && first_beat[q] &&
            !held_waiting[q] && !long_after[q]) begin
          serial_block[p] = 1'b1;
        end
        if ((q < p) && same_user[p][q] && first_beat[q]) begin
          // A stale beat lies behind the window and stores nothing, so its
          // position says nothing about the higher port's index.
          if (kind_store[q] && !stale[q] && kind_store[p] && (tag[q].index[2:0] == tag[p].index[2:0]) && !earlier[p][q]) begin
            group_duplicate[p] = 1'b1;
          end
        end
        if ((q != p) && ((q < p) ? same_user[p][q] : same_user[q][p]) && first_beat[q] &&
            !snapshot[p].synced && (kind_move[q] || kind_move[p]) && older[q][p]) begin
          serial_block[p] = 1'b1;
        end
      end
      // a slide waits for a first beat of its user taken two or more cycles before it
      if (snapshot[p].synced && kind_move[p] && long_after[p]) begin
        serial_block[p] = 1'b1;
      end
      serial_block[p] = serial_block[p] && first_beat[p];

      // A store on the position of a store of the user taken in an earlier
      // cycle waits for it, and is checked against the window it leaves. A
      // first beat also waits for an older first beat of its user that
      // another port still holds.
      order_block[p] = 1'b0;
      for (int q = 0; q < NUM_PORTS; q++) begin
        if (((q < p) ? same_user[p][q] : same_user[q][p]) && earlier[q][p] && !kind_move[q] && !kind_move[p] &&
            (tag[q].index[2:0] == tag[p].index[2:0])) begin
          order_block[p] = first_beat[p];
        end
      end
      if (other_back[p]) begin
        order_block[p] = 1'b1;
      end
      order_other[p] = order_block[p];
      if (long_wait[p]) begin
        order_block[p] = 1'b1;
      end
      serial_block[p] = serial_block[p] || order_block[p];

      // A non-head store needs one free slot beyond the reserved ones, two if
      // it is the first codeword kept behind a missing head, plus two for
      // each first beat of a lower port that may take slots in this cycle.
      // A codeword held in a tentative window needs one more and is never a
      // head, so that a synchronizing codeword always finds a slot. At the
      // first position of that window it takes its user's own reservation.
      reserve_now[p] = !occupied[snapshot[p].expected[2:0]] && (snapshot[p].held != '0);
      head_store[p]  = head[p] && snapshot[p].synced;
      if (!snapshot[p].synced && head[p]) begin
        need = reserve_now[p] ? 4'd1 : 4'd2;
      end else if (!snapshot[p].synced) begin
        need = (!occupied[snapshot[p].expected[2:0]] && (snapshot[p].held == '0)) ? 4'd3 : 4'd2;
      end else begin
        need = (!occupied[snapshot[p].expected[2:0]] && (snapshot[p].held == '0)) ? 4'd2 : 4'd1;
      end
      // the room for each count of lower first beats is looked up ahead
      for (int n = 0; n < NUM_PORTS; n++) begin
        room_at[n] = room_exact[need + 4'(2 * n)];
      end
      lower = '0;
      for (int q = 0; q < NUM_PORTS; q++) begin
        if ((q < p) && first_beat[q] && (room_plenty[q] || oldest[q])) begin
          lower = lower + 2'd1;
        end
      end
      room_now  = room_plenty[p] || (quiet && room_at[lower]);
      room_none = quiet && !room_exact[need];

      // Of the group rules only the order of an unsynchronized user can hold
      // a store back, so the store needs the moves of the other ports alone.
      store_block = 1'b0;
      for (int q = 0; q < NUM_PORTS; q++) begin
        if ((q != p) && ((q < p) ? same_user[p][q] : same_user[q][p]) && first_beat[q] && kind_move[q] && older[q][p]) begin
          store_block = !snapshot[p].synced;
        end
      end
      store_try[p]   = first_beat[p] && kind_store[p] && !store_block && !group_duplicate[p] && !stale[p] && !order_block[p];

      // A head that a lower port stores in this cycle is not yet in the
      // registered hold term, but it holds this store all the same.
      head_lower = 1'b0;
      for (int q = 0; q < p; q++) begin
        head_lower = head_lower || (store_try[q] && head_store[q]);
      end

      allocate[p]    = 1'b0;
      no_slot[p]     = 1'b0;
      store_stall[p] = 1'b0;
      // A discard for lack of room needs no bank, so it is decided even while
      // the port waits for one.
      if (store_try[p]) begin
        if ((head_store[p] || room_now) && (room_plenty[p] || oldest[p]) && candidate_valid[p] && !port_swapping[p]) begin
          allocate[p] = 1'b1;
        end else if (!head_store[p] && room_none && !pending_nonzero && !head_lower && !releasing_user[p] && oldest[p]) begin
          no_slot[p] = 1'b1;
        end else begin
          store_stall[p] = 1'b1;
        end
      end
      // Only a store that may go ahead now asks for another bank or keeps
      // its own, so that a bank is not passed among ports that wait their turn.
      decide_blocked[p] = store_try[p] && !candidate_valid[p] && (room_plenty[p] || oldest[p]);
      decide_wanting[p] = store_try[p] && (room_plenty[p] || oldest[p]);

      completing[p]        = last_beat[p] && (first_beat[p] ? allocate[p] : flight_storing[p]);
      complete_position[p] = first_beat[p] ? tag[p].index[2:0] : flight_position[p*3 +: 3];
      complete_slot[p]     = first_beat[p] ? candidate_slot[p*SLOT_W +: SLOT_W] : flight_slot[p*SLOT_W +: SLOT_W];

      discard[p] = first_beat[p] && !serial_block[p] && !stale[p] &&
                   (kind_duplicate[p] || group_duplicate[p] || kind_window[p] || kind_unsynced[p] || no_slot[p]);
      if (kind_duplicate[p] || group_duplicate[p] || sync_repeated[p]) begin
        reason[p] = REASON_DUPLICATE;
      end else if (kind_window[p]) begin
        reason[p] = REASON_WINDOW;
      end else if (kind_unsynced[p]) begin
        reason[p] = REASON_UNSYNCED;
      end else begin
        reason[p] = REASON_NO_SLOT;
      end
    end

    // A slide also waits while another port holds a first beat of its user
    // ahead of that port's decision stage, because that codeword may have
    // been taken first and may fill a leaving position. Of two slides that
    // wait on each other's ports, the lower port goes on.
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int q = 0; q < NUM_PORTS; q++) begin
        if (!order_other[q] && snapshot[p].synced && !kind_move[q] && first_beat[q] &&
            (same_user[p][q] || same_user[q][p]) && !held_waiting[q] && first_beat[p] && kind_move[p]) begin
          serial_block[p] = 1'b1;
        end
        if (first_beat[p] && kind_move[p] && snapshot[p].synced && order_wait[p][q] &&
            !((q > p) && first_beat[q] && kind_move[q] && (order_wait[q] != '0))) begin
          serial_block[p] = 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Release loop, one group per user led by its lowest port
  // ---------------------------------------------------------------------------

  logic [NUM_PORTS-1:0] leader;
  logic [NUM_PORTS-1:0] member [NUM_PORTS];
  logic [NUM_PORTS-1:0] may_read [NUM_PORTS];
  logic [NUM_PORTS-1:0] job_any;
  logic [NUM_LANES-1:0] target [NUM_PORTS];
  logic [NUM_PORTS-1:0] read_mask [NUM_PORTS];
  logic [NUM_PORTS-1:0] binding;
  logic [CONTEXT_W-1:0] group_context [NUM_PORTS];
  logic [RUNS-1:0]      group_length [NUM_PORTS];
  logic [2*WINDOW-1:0]  group_action [NUM_PORTS];
  logic [NUM_PORTS-1:0] group_drop;
  logic [WINDOW-1:0]    group_direct [NUM_PORTS];
  logic [WINDOW*SLOT_W-1:0] group_slot [NUM_PORTS];
  logic [WINDOW-1:0]    group_starts [NUM_PORTS];
  logic [WINDOW-1:0]    group_pending [NUM_PORTS];
  logic [WINDOW-1:0]    group_unsynced [NUM_PORTS];

  // membership and the conditions that decide a commit
  logic [WINDOW-1:0]    group_filled [NUM_PORTS];
  logic [NUM_PORTS-1:0] group_moving;
  logic [NUM_PORTS-1:0] head_ready;
  logic [NUM_PORTS-1:0] alloc_held;
  logic [NUM_PORTS-1:0] lane_open;
  logic [1:0]           chosen_slice [NUM_PORTS];
  logic [LANE_W-1:0]    chosen_lane [NUM_PORTS];
  logic [NUM_PORTS-1:0] chosen_valid;


  always_comb begin
    for (int g = 0; g < NUM_PORTS; g++) begin
      user_state_t s;
      s = snapshot[g];

      leader[g] = decide_valid[g] && (same_user[g] == '0);
      for (int r = 0; r < NUM_PORTS; r++) begin
        member[g][r] = leader[g] && ((r == g) || ((r > g) && same_user[r][g]));
      end

      // what the group could release in this cycle
      may_release[g] = 1'b0;
      for (int r = 0; r < NUM_PORTS; r++) begin
        if (member[g][r]) begin
          if ((last_beat[r] && !first_beat[r] && flight_storing[r]) ||
              (first_beat[r] && last_beat[r] && allocate[r]) ||
              (first_beat[r] && kind_move[r] && !serial_block[r] && !stale[r] && (s.synced || ((s.held | s.lost) != '0)))) begin
            may_release[g] = 1'b1;
          end
        end
      end
      // a head left ready by a relocation comes out with the next event
      if (leader[g] && s.synced && (((s.held & s.complete) | s.lost) & (WINDOW'(1) << s.expected[2:0])) != '0) begin
        may_release[g] = 1'b1;
      end

      // Positions that the run may reach when every codeword ending in this
      // cycle completes and every first beat is stored or marked lost, and
      // the copies that the release may read: those of the waiting codewords
      // it may reach, or of every waiting codeword when a relocation may
      // move the window.
      begin
        logic [WINDOW-1:0] filled;
        logic              moving;
        filled = (s.held & s.complete) | s.lost;
        moving = 1'b0;
        for (int r = 0; r < NUM_PORTS; r++) begin
          if (member[g][r] && last_beat[r]) begin
            filled[complete_position[r]] = 1'b1;
          end
          if (member[g][r] && first_beat[r] && !held_back[r]) begin
            filled[tag[r].index[2:0]] = 1'b1;
          end
          if (member[g][r] && first_beat[r] && kind_move[r] && !held_back[r]) begin
            moving = 1'b1;
          end
        end
        // The run reaches a waiting codeword of a copy exactly when it
        // reaches the first one from the start, so each copy needs only the
        // positions up to that one, which follow from registers.
        for (int c = 0; c < NUM_PORTS; c++) begin
          logic [WINDOW-1:0] waiting;
          for (int i = 0; i < WINDOW; i++) begin
            waiting[i] = s.held[i] && s.complete[i] && (s.copy[i*2 +: 2] == 2'(c));
          end
          may_read[g][c] = (waiting != '0) && (moving || reaches(filled, before_first(waiting, s.expected[2:0])));
        end
        group_filled[g] = filled;
        group_moving[g] = moving;
      end

    end
  end

  // A bound user releases to the emitter of its lane. Any other user may
  // bind in the slice that it is offered this cycle: the unbound groups
  // take the slices in order of load, the lowest group the least loaded.
  // Two groups that could release to one lane, bind in one slice or read
  // one pointer copy conflict, and the higher one waits a cycle as a whole,
  // as does a group whose emitter is full or whose slice has no free
  // context.
  logic [NUM_PORTS-1:0] clash [NUM_PORTS];
  logic [NUM_PORTS-1:0] claims;

  // lane, context room and emitter of each rank, ahead of the choice
  logic [LANE_W-1:0]     rank_lane [NUM_SLICES];
  logic [NUM_SLICES-1:0] rank_ready;
  logic [NUM_SLICES-1:0] rank_open;
  logic [LANE_W-1:0]     spare_lane [NUM_SLICES];
  logic [NUM_SLICES-1:0] spare_open;
  logic [NUM_PORTS-1:0]  emitter_open;
  logic [LANE_W-1:0]     free_lane;
  logic                  free_open;
  logic [NUM_PORTS-1:0]  go_claims;
  logic [NUM_PORTS-1:0]  join_candidate;

  // Lowest lane whose emitter could take a job in the last cycle. It is
  // registered to keep the search off the loop, and is open now only if
  // that emitter still takes a job.
  always_ff @(posedge clk) begin
    if (reset) begin
      free_lane <= '0;
    end else begin
      for (int l = NUM_LANES - 1; l >= 0; l--) begin
        if (emitter_ready[l]) begin
          free_lane <= LANE_W'(l);
        end
      end
    end
  end

  assign free_open = emitter_ready[free_lane];

  always_comb begin
    for (int k = 0; k < NUM_SLICES; k++) begin
      logic [1:0] slice;
      slice         = slice_rank[k*2 +: 2];
      rank_lane[k]  = slice_lane[slice*LANE_W +: LANE_W];
      rank_ready[k] = slice_ready[slice];
      rank_open[k]  = emitter_ready[rank_lane[k]];
      spare_lane[k] = rank_open[k] ? rank_lane[k] : free_lane;
      spare_open[k] = rank_open[k] || free_open;
    end
  end

  always_comb begin
    for (int g = 0; g < NUM_PORTS; g++) begin
      logic [1:0] order;
      order = 2'd0;
      for (int h = 0; h < g; h++) begin
        order = order + 2'(leader[h] && !snapshot[h].bound);
      end
      chosen_slice[g] = slice_rank[order*2 +: 2];
      // An unsynchronized user only frees slots and never binds, so its job
      // goes to any open emitter rather than wait behind a stalled lane.
      chosen_lane[g]  = snapshot[g].bound ? snapshot[g].lane :
                        (snapshot[g].synced ? rank_lane[order] : spare_lane[order]);
      chosen_valid[g] = snapshot[g].bound || rank_ready[order] || !snapshot[g].synced;
      emitter_open[g] = snapshot[g].bound ? emitter_ready[snapshot[g].lane] :
                        (snapshot[g].synced ? rank_open[order] : spare_open[order]);
    end
    // a lower group with a completion or a relocation claims its slice and
    // copies, so the jobs' sources are known before the releases are
    for (int g = 0; g < NUM_PORTS; g++) begin
      claims[g] = 1'b0;
      for (int r = 0; r < NUM_PORTS; r++) begin
        claims[g] = claims[g] || (member[g][r] && ((last_beat[r] && !first_beat[r] && flight_storing[r]) ||
                                                   (first_beat[r] && !serial_block[r] &&
                                                    ((last_beat[r] && (room_plenty[r] || oldest[r])) || kind_move[r]))));
      end
      if (leader[g] && snapshot[g].synced &&
          ((((snapshot[g].held & snapshot[g].complete) | snapshot[g].lost) & (WINDOW'(1) << snapshot[g].expected[2:0])) != '0)) begin
        claims[g] = 1'b1;
      end
    end
    // A full emitter still takes a job that continues its waiting job: the
    // same bound user and context, starting where that job ends, on
    // positions that it does not use.
    // A join needs a bound user, so its lane is the registered one.
    for (int g = 0; g < NUM_PORTS; g++) begin
      logic [LANE_W-1:0] l;
      l = snapshot[g].lane;
      join_candidate[g] = join_valid[l] && snapshot[g].bound &&
                          (join_user[l*USER_W +: USER_W] == decide_user[g]) &&
                          (join_context[l*CONTEXT_W +: CONTEXT_W] == snapshot[g].context_id) &&
                          (join_next[l*3 +: 3] == snapshot[g].expected[2:0]);
      lane_open[g] = emitter_open[g] ||
                     (join_candidate[g] && !group_moving[g] &&
                      ((join_mask[l*WINDOW +: WINDOW] == '0) ||
                       !reaches(group_filled[g], before_first(join_mask[l*WINDOW +: WINDOW], snapshot[g].expected[2:0]))));
    end
    // A lower group whose emitter is full, and which cannot join it, or whose
    // slice has no context, holds no lane, slice or copy. The join is taken
    // from registers alone, so that the test stays off the loop.
    for (int g = 0; g < NUM_PORTS; g++) begin
      go_claims[g] = claims[g] && chosen_valid[g] && (emitter_open[g] || join_candidate[g]);
    end
    for (int g = 0; g < NUM_PORTS; g++) begin
      for (int h = 0; h < NUM_PORTS; h++) begin
        clash[g][h] = (h < g) && go_claims[h] &&
                      ((chosen_lane[g] == chosen_lane[h]) ||
                       (!snapshot[g].bound && !snapshot[h].bound && (chosen_slice[g] == chosen_slice[h])) ||
                       ((may_read[g] & may_read[h]) != '0));
      end
    end
    for (int g = 0; g < NUM_PORTS; g++) begin
      group_ok[g] = leader[g] &&
                    !(may_release[g] && (!chosen_valid[g] || !lane_open[g] || (clash[g] != '0)));
    end
  end

  always_comb begin
    for (int r = 0; r < NUM_PORTS; r++) begin
      leader_of[r] = 2'(r);
      for (int g = NUM_PORTS - 1; g >= 0; g--) begin
        if (member[g][r]) begin
          leader_of[r] = 2'(g);
        end
      end
    end
  end

  // What a relocation of group g to the target of port r would leave
  // behind, taken from registers ahead of the choice of the relocation.
  // A slide targets index - 7, so its span is the distance less seven,
  // which is found from the distance without a second subtraction.
  logic [3:0]        move_leave_count [NUM_PORTS][NUM_PORTS];
  logic [WINDOW-1:0] move_leave_mask [NUM_PORTS][NUM_PORTS];
  logic [RUNS-1:0]   move_leave_length [NUM_PORTS][NUM_PORTS];

  always_comb begin
    for (int g = 0; g < NUM_PORTS; g++) begin
      for (int r = 0; r < NUM_PORTS; r++) begin
        logic [INDEX_W-1:0] distance;
        logic               near;
        distance = tag[r].index - snapshot[g].expected;
        near     = (distance >= INDEX_W'(WINDOW - 1)) && (distance < INDEX_W'(2 * WINDOW - 1));
        move_leave_count[g][r] = 4'd8;
        if ((r < g) || (!snapshot[g].synced && ((snapshot[g].held | snapshot[g].lost) == '0))) begin
          move_leave_count[g][r] = 4'd0;
        end else if (move_sync[r] && (distance[INDEX_W-1:3] == '0)) begin
          move_leave_count[g][r] = {1'b0, distance[2:0]};
        end else if (!move_sync[r] && near) begin
          move_leave_count[g][r] = {1'b0, distance[2:0] + 3'd1};
        end
        move_leave_mask[g][r]   = rotate_left(thermometer(move_leave_count[g][r]), snapshot[g].expected[2:0]);
        move_leave_length[g][r] = RUNS'(1) << move_leave_count[g][r];
      end
    end
  end

  // new state and job of each group
  always_comb begin
    for (int g = 0; g < NUM_PORTS; g++) begin
      user_state_t       s;
      logic [WINDOW-1:0] occupied;
      logic              empty;
      logic              move_valid;
      logic [INDEX_W-1:0] target_index;
      logic              target_sync;
      logic [WINDOW-1:0] complete_after;
      logic [WINDOW-1:0] written;
      logic [RUNS-1:0]   leave_length;
      logic [WINDOW-1:0] leave_mask;
      logic              move_apply;
      logic [WINDOW-1:0] leaving;
      logic [WINDOW-1:0] stored;
      logic [WINDOW-1:0] stored_first;
      logic [WINDOW-1:0] marked_lost;
      logic [2*WINDOW-1:0] copy_after;
      logic [WINDOW-1:0] held_after;
      logic [WINDOW-1:0] lost_after;
      logic [WINDOW-1:0] first_after;
      logic [WINDOW-1:0] ready;
      logic [WINDOW-1:0] run_open;
      logic [RUNS-1:0]   run_open_length;
      logic [INDEX_W-1:0] run_open_expected;
      logic [WINDOW-1:0] run_mask;
      logic [RUNS-1:0]   run_length;
      logic [INDEX_W-1:0] expected_after;
      logic [2:0]        start;
      logic [WINDOW-1:0] send;
      logic [WINDOW-1:0] lost_entry;
      logic [WINDOW-1:0] free;
      logic              send_first;
      logic              drop;

      s        = snapshot[g];
      occupied = s.held | s.lost;
      empty    = (occupied == '0);
      start    = s.expected[2:0];

      // relocation
      move_valid   = 1'b0;
      target_index = '0;
      target_sync  = 1'b0;
      leave_length = '0;
      leave_mask   = '0;
      for (int r = 0; r < NUM_PORTS; r++) begin
        if (member[g][r] && first_beat[r] && kind_move[r] && !serial_block[r] && !stale[r]) begin
          move_valid   = 1'b1;
          target_index = move_target[r];
          target_sync  = move_sync[r];
          leave_length = move_leave_length[g][r];
          leave_mask   = move_leave_mask[g][r];
        end
      end

      // stores and completions of this cycle
      stored          = '0;
      stored_first    = '0;
      marked_lost     = '0;
      complete_after  = s.complete;
      written         = s.complete;
      copy_after      = s.copy;
      group_direct[g] = '0;
      group_slot[g]   = '0;
      // Copies and slots are written per decoded position, because a
      // part-select written at a computed offset does not simulate the same
      // once synthesis has written the design back out as Verilog.
      for (int r = 0; r < NUM_PORTS; r++) begin
        if (member[g][r] && allocate[r]) begin
          stored[tag[r].index[2:0]]       = 1'b1;
          stored_first[tag[r].index[2:0]] = tag[r].psdu_first;
          for (int i = 0; i < WINDOW; i++) begin
            if (tag[r].index[2:0] == 3'(i)) begin
              copy_after[i*2 +: 2] = 2'(r);
            end
          end
        end
        if (member[g][r] && no_slot[r]) begin
          marked_lost[tag[r].index[2:0]] = 1'b1;
        end
        if (member[g][r] && last_beat[r] && !first_beat[r] && flight_storing[r]) begin
          written[flight_position[r*3 +: 3]] = 1'b1;
        end
        if (member[g][r] && completing[r]) begin
          complete_after[complete_position[r]]  = 1'b1;
          group_direct[g][complete_position[r]] = 1'b1;
          for (int i = 0; i < WINDOW; i++) begin
            if (complete_position[r] == 3'(i)) begin
              group_slot[g][i*SLOT_W +: SLOT_W] = complete_slot[r];
            end
          end
        end
      end

      // A relocation waits while a leaving position is still being written.
      // A codeword stored in this cycle takes a free position, so only the
      // last beats of codewords in flight can complete a held one.
      move_apply    = move_valid && ((leave_mask & s.held & ~written) == '0);
      alloc_held[g] = ((stored & s.held) != '0);
      leaving       = move_apply ? leave_mask : '0;

      held_after  = (s.held & ~leaving) | stored;
      lost_after  = (s.lost & ~leaving) | marked_lost;
      first_after = (s.first & ~leaving & ~stored) | stored_first;
      // The run is empty in a relocation cycle, so its readiness leaves
      // out the leaving positions and does not wait for the relocation.
      ready       = (complete_after & (s.held | stored)) | s.lost | marked_lost;

      // Run of present positions from the expected index. The start is a
      // register, so each position only ANDs the ready bits between them.
      // A relocation cycle releases the leaving positions alone. A ready
      // head always makes its group one that may release (a store at the
      // head is never refused for room), so the run does not wait for that
      // condition.
      head_ready[g] = s.synced && !move_valid && ready[start];
      run_open = '0;
      for (int i = 0; i < WINDOW; i++) begin
        logic all_ready;
        all_ready = s.synced && leader[g];
        for (int k = 0; k < WINDOW; k++) begin
          if (((3'(k) - start) <= (3'(i) - start)) && !ready[k]) begin
            all_ready = 1'b0;
          end
        end
        run_open[i] = all_ready;
      end
      // The run is one block from the start, so its length follows from
      // two neighbouring bits, and the advanced index is picked from sums
      // formed from the snapshot alone.
      run_open_length = '0;
      for (int k = 0; k <= WINDOW; k++) begin
        logic reaches;
        logic stops;
        reaches = (k == 0) ? 1'b1 : run_open[3'(start + 3'(k - 1))];
        stops   = (k == WINDOW) ? 1'b1 : !run_open[3'(start + 3'(k))];
        run_open_length[k] = reaches && stops;
      end
      run_open_expected = '0;
      for (int k = 0; k <= WINDOW; k++) begin
        if (run_open_length[k]) begin
          run_open_expected = run_open_expected | (s.expected + INDEX_W'(k));
        end
      end

      // The relocation is decided late, so it empties the run only after
      // the run is formed. An empty run leaves the expected index as it is.
      run_mask       = move_valid ? '0 : run_open;
      run_length     = move_valid ? RUNS'(1) : run_open_length;
      expected_after = move_valid ? s.expected : run_open_expected;

      new_state[g]            = s;
      new_state[g].expected   = move_apply ? target_index : expected_after;
      new_state[g].held       = held_after & ~run_mask;
      new_state[g].complete   = complete_after & ~leaving & ~run_mask;
      new_state[g].lost       = lost_after & ~run_mask;
      new_state[g].first      = first_after & ~run_mask;
      new_state[g].copy       = copy_after;
      new_state[g].synced     = s.synced || (move_apply && target_sync);
      group_moved[g]          = move_apply;
      group_run[g]            = run_length;

      // job of this cycle
      if (s.synced) begin
        send       = (leaving & s.held) | (run_mask & held_after);
        lost_entry = (leaving & ~s.held) | (run_mask & ~held_after);
        free       = '0;
        send_first = (((leaving & s.held & s.first) | (run_mask & held_after & first_after)) != '0);
      end else begin
        send       = '0;
        lost_entry = '0;
        free       = leaving & s.held;
        send_first = 1'b0;
      end

      // The job carries its positions before the drop decision, which is
      // late, and the emitter applies the drop as it emits.
      for (int i = 0; i < WINDOW; i++) begin
        group_action[g][i*2 +: 2] = (send[i] || free[i]) ? ACTION_SEND : (lost_entry[i] ? ACTION_LOST : ACTION_NONE);
      end

      binding[g]    = s.synced && !s.bound && send_first;
      drop          = !s.synced || (!s.bound && !send_first);
      group_drop[g] = drop;
      if (drop) begin
        free       = free | send;
        send       = '0;
        lost_entry = '0;
      end

      if (binding[g]) begin
        new_state[g].bound      = 1'b1;
        new_state[g].lane       = slice_lane[chosen_slice[g]*LANE_W +: LANE_W];
        new_state[g].context_id = slice_context[chosen_slice[g]*CONTEXT_W +: CONTEXT_W];
      end

      job_any[g]       = ((send | lost_entry | free) != '0);
      // a user that is not bound drops its job unless it binds now
      group_context[g] = s.bound ? s.context_id : slice_context[chosen_slice[g]*CONTEXT_W +: CONTEXT_W];
      group_length[g]  = move_apply ? leave_length : run_length;

      read_mask[g] = '0;
      for (int i = 0; i < WINDOW; i++) begin
        if ((send[i] || free[i]) && !group_direct[g][i]) begin
          read_mask[g][s.copy[i*2 +: 2]] = 1'b1;
        end
      end

      target[g] = '0;
      if (job_any[g]) begin
        target[g][chosen_lane[g]] = 1'b1;
      end

      group_starts[g]   = send & ((leaving & s.first) | (run_mask & first_after));
      group_pending[g]  = send | free;
      group_unsynced[g] = s.synced ? '0 : free;

      group_stores[g] = ((stored | marked_lost) != '0);
    end
  end

  // ---------------------------------------------------------------------------
  // Expiry of tentative windows
  // ---------------------------------------------------------------------------

  // A sweep visits the users in turn, SWEEP_CYCLES cycles each. A tentative
  // window whose user had no write-back since the end of the last visit is
  // emptied: its held codewords are freed through an emitter and counted as
  // UNSYNCED, and the user's state returns to its value after a core reset.
  // The sweep decides from registers alone and takes only a lane and pointer
  // copies that no decision beat can use in the cycle, so it neither waits
  // for the release loop nor loads it.
  localparam int SWEEP_CYCLES = 32;
  localparam int STEP_W       = $clog2(SWEEP_CYCLES);

  logic [STEP_W-1:0]    sweep_step;
  logic                 sweep_fresh;
  logic                 sweep_done;
  logic                 sweep_synced;
  logic [2:0]           sweep_start;
  logic [2*WINDOW-1:0]  sweep_position;
  logic [2*WINDOW-1:0]  sweep_copy;
  logic [WINDOW-1:0]    sweep_held;
  logic [WINDOW-1:0]    sweep_complete;
  logic [WINDOW-1:0]    sweep_lost;
  logic                 sweep_written;
  logic                 sweep_busy;
  logic                 sweep_due;
  logic [NUM_LANES-1:0] lane_claimed;
  logic [NUM_LANES-1:0] lane_spare;
  logic [NUM_LANES-1:0] sweep_lane;
  logic [NUM_PORTS-1:0] copy_claimed;
  logic [NUM_PORTS-1:0] sweep_reads;

  assign sweep_leave = (sweep_step == STEP_W'(SWEEP_CYCLES - 1));

  // The state is read a cycle ahead and stands while no write-back to the
  // user came in that cycle.
  always_ff @(posedge clk) begin
    sweep_synced   <= state[sweep_user].synced;
    sweep_start    <= state[sweep_user].expected[2:0];
    sweep_position <= state[sweep_user].position;
    sweep_copy     <= state[sweep_user].copy;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_user  <= '0;
      sweep_step  <= '0;
      sweep_fresh <= 1'b0;
      sweep_done  <= 1'b0;
    end else begin
      sweep_step  <= sweep_leave ? '0 : sweep_step + STEP_W'(1);
      sweep_fresh <= !sweep_leave && !sweep_written;
      sweep_done  <= !sweep_leave && (sweep_done || sweep_go);
      if (sweep_leave) begin
        sweep_user <= sweep_user + USER_W'(1);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      sweep_held[i]     = (sweep_position[i*2 +: 2] == 2'd1) || (sweep_position[i*2 +: 2] == 2'd2);
      sweep_complete[i] = (sweep_position[i*2 +: 2] == 2'd2);
      sweep_lost[i]     = (sweep_position[i*2 +: 2] == 2'd3);
    end

    // a beat of the user in a lookup or decision stage, or its write-back
    sweep_written = 1'b0;
    sweep_busy    = 1'b0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      sweep_written = sweep_written || (back_valid[p] && (back_user[p] == sweep_user));
      sweep_busy    = sweep_busy || (lookup_valid[p] && (lookup_user[p] == sweep_user)) ||
                      (decide_valid[p] && (decide_user[p] == sweep_user));
    end
    sweep_busy = sweep_busy || sweep_written;

    // A codeword still being received keeps the window.
    sweep_due = sweep_fresh && !sweep_done && !touched[sweep_user] && !sweep_synced &&
                ((sweep_held | sweep_lost) != '0) && ((sweep_held & ~sweep_complete) == '0);

    // Every lane that a decision beat may release to, and every pointer
    // copy that holds a complete codeword of its user, counts as claimed.
    lane_claimed = '0;
    copy_claimed = '0;
    for (int g = 0; g < NUM_PORTS; g++) begin
      if (decide_valid[g]) begin
        if (snapshot[g].bound) begin
          lane_claimed[snapshot[g].lane] = 1'b1;
        end else begin
          for (int k = 0; k < NUM_SLICES; k++) begin
            lane_claimed[rank_lane[k]] = 1'b1;
          end
          lane_claimed[free_lane] = 1'b1;
        end
        for (int i = 0; i < WINDOW; i++) begin
          if (snapshot[g].held[i] && snapshot[g].complete[i]) begin
            copy_claimed[snapshot[g].copy[i*2 +: 2]] = 1'b1;
          end
        end
      end
    end

    // An emitter that offers no join (its crowded flag, from registers) is
    // ready, which keeps the sweep off the emitters' ready outputs.
    lane_spare = ~join_valid & ~lane_claimed;
    sweep_lane = lane_spare & (~lane_spare + NUM_LANES'(1));

    sweep_reads = '0;
    for (int i = 0; i < WINDOW; i++) begin
      if (sweep_held[i]) begin
        sweep_reads[sweep_copy[i*2 +: 2]] = 1'b1;
      end
    end

    sweep_go = sweep_due && !sweep_busy &&
               ((sweep_held == '0) || ((lane_spare != '0) && ((sweep_reads & copy_claimed) == '0)));
  end

  // the reservation of the window goes with it
  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_freed    <= '0;
      sweep_reserved <= 1'b0;
    end else begin
      logic [WINDOW-1:0] occupied;
      occupied        = sweep_held | sweep_lost;
      sweep_freed    <= sweep_go ? sweep_held : '0;
      sweep_reserved <= sweep_go && !occupied[sweep_start] && (sweep_held != '0);
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // A release must come from the group whose job data the emitter takes.
  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int g = 0; g < NUM_PORTS; g++) begin
        assert (!(leader[g] && head_ready[g] && !may_release[g]))
          else $error("ready head of group %0d without a release", g);
        assert (!(leader[g] && alloc_held[g]))
          else $error("store of group %0d on a held position", g);
        assert (!(group_ok[g] && may_release[g] && job_any[g]) || claims[g])
          else $error("release of group %0d without its job", g);
        assert (!(sweep_go && ((sweep_reads & read_mask[g]) != '0) && group_ok[g]))
          else $error("sweep and group %0d read one pointer copy", g);
        assert (!(sweep_go && (sweep_held != '0) && ((sweep_lane & target[g]) != '0) && group_ok[g] && may_release[g]))
          else $error("sweep and group %0d give one lane a job", g);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Port results
  // ---------------------------------------------------------------------------

  logic [NUM_PORTS-1:0] sync_done;
  logic [NUM_PORTS-1:0] discard_now;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      logic event_stall;
      sync_done[p]       = sync_taken[p] && group_moved[leader_of[p]];
      event_stall        = first_beat[p] && (serial_block[p] || kind_move[p] || store_stall[p] || stale[p]);
      decide_advance[p]  = decide_valid[p] && (!event_beat[p] || (group_ok[leader_of[p]] && !event_stall));
      decide_allocate[p] = allocate[p] && group_ok[leader_of[p]];
      discard_now[p]     = discard[p];
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (reset || decide_advance[p]) begin
        sync_repeated[p] <= 1'b0;
      end else if (sync_done[p] && group_ok[leader_of[p]]) begin
        sync_repeated[p] <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Jobs, pointer reads and binding events
  // ---------------------------------------------------------------------------

  always_comb begin
    job_valid   = '0;
    job_user    = '0;
    job_context = '0;
    job_start   = '0;
    job_length  = '0;
    job_run     = '0;
    job_action  = '0;
    job_drop    = '0;
    job_direct  = '0;
    job_slot    = '0;
    job_copy    = '0;
    for (int t = 0; t < NUM_LANES; t++) begin
      for (int g = 0; g < NUM_PORTS; g++) begin
        if (group_ok[g] && may_release[g] && target[g][t]) begin
          job_valid[t] = 1'b1;
        end
      end
      // a sweep frees the held codewords of its whole window
      if (sweep_lane[t] && (sweep_held != '0)) begin
        job_valid[t]                       = job_valid[t] || sweep_go;
        job_user[t*USER_W +: USER_W]       = sweep_user;
        job_start[t*3 +: 3]                = sweep_start;
        job_length[t*RUNS +: RUNS]         = RUNS'(1) << WINDOW;
        job_run[t*RUNS +: RUNS]            = RUNS'(1);
        job_drop[t]                        = 1'b1;
        job_copy[t*2*WINDOW +: 2*WINDOW]   = sweep_copy;
        for (int i = 0; i < WINDOW; i++) begin
          job_action[t*2*WINDOW + i*2 +: 2] = sweep_held[i] ? ACTION_SEND : ACTION_NONE;
        end
      end
      // only the lowest group that claims a lane and can release gives it a job
      for (int g = NUM_PORTS - 1; g >= 0; g--) begin
        if (go_claims[g] && (chosen_lane[g] == LANE_W'(t))) begin
          job_user[t*USER_W +: USER_W]               = decide_user[g];
          job_context[t*CONTEXT_W +: CONTEXT_W]      = group_context[g];
          job_start[t*3 +: 3]                        = snapshot[g].expected[2:0];
          job_length[t*RUNS +: RUNS]                 = group_length[g];
          job_run[t*RUNS +: RUNS]                    = group_run[g];
          job_action[t*2*WINDOW +: 2*WINDOW]         = group_action[g];
          job_drop[t]                                = group_drop[g];
          job_direct[t*WINDOW +: WINDOW]             = group_direct[g];
          job_slot[t*WINDOW*SLOT_W +: WINDOW*SLOT_W] = group_slot[g];
          job_copy[t*2*WINDOW +: 2*WINDOW]           = snapshot[g].copy;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_enable <= '0;
    end else begin
      for (int c = 0; c < NUM_PORTS; c++) begin
        read_enable[c] <= sweep_go && sweep_reads[c];
        for (int g = 0; g < NUM_PORTS; g++) begin
          if (group_ok[g] && read_mask[g][c]) begin
            read_enable[c] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_PORTS; c++) begin
      if (sweep_go && sweep_reads[c]) begin
        read_address[c*USER_W +: USER_W] <= sweep_user;
      end
      for (int g = 0; g < NUM_PORTS; g++) begin
        if (group_ok[g] && read_mask[g][c]) begin
          read_address[c*USER_W +: USER_W] <= decide_user[g];
        end
      end
    end
  end

  always_comb begin
    for (int g = 0; g < NUM_PORTS; g++) begin
      bind_commit[g]                 = group_ok[g] && binding[g];
      bind_slice[g*2 +: 2]           = chosen_slice[g];
      start_valid[g]                 = group_ok[g] && (group_starts[g] != '0);
      start_user[g*USER_W +: USER_W] = decide_user[g];
      start_mask[g*WINDOW +: WINDOW] = group_starts[g];
    end
  end

  // ---------------------------------------------------------------------------
  // Changes of the counts, applied in the next cycle
  // ---------------------------------------------------------------------------

  // The positions are registered and counted in the next cycle, where
  // the counts are summed.
  logic [WINDOW-1:0] unsynced_mask [NUM_PORTS];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int g = 0; g < NUM_PORTS; g++) begin
        pending_mask[g]  <= '0;
        unsynced_mask[g] <= '0;
      end
    end else begin
      for (int g = 0; g < NUM_PORTS; g++) begin
        pending_mask[g]  <= group_ok[g] ? group_pending[g] : '0;
        unsynced_mask[g] <= group_ok[g] ? group_unsynced[g] : '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < NUM_PORTS; g++) begin
      back_reserve[g] <= reserve_now[g];
    end
  end

  // A head of a synchronized user that is still arriving is released at its
  // last beat, so its slot comes back like a released one. The flag is taken
  // from registers at every first beat, and the port's busy flag tells
  // whether that codeword took a slot.
  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (first_beat[p]) begin
        head_arriving[p] <= head_store[p];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Discard reports
  // ---------------------------------------------------------------------------

  // Codewords freed from a tentative window are counted later, one per cycle
  // on the lowest port that reports nothing else.
  logic [FREE_COUNT_W-1:0] unsynced_waiting;

  always_ff @(posedge clk) begin
    if (reset) begin
      discard_valid    <= '0;
      discard_reason   <= '0;
      unsynced_waiting <= '0;
    end else begin
      logic [FREE_COUNT_W-1:0] waiting_next;
      logic                    spent;
      waiting_next = unsynced_waiting;
      for (int g = 0; g < NUM_PORTS; g++) begin
        waiting_next = waiting_next + FREE_COUNT_W'(ones(unsynced_mask[g]));
      end
      waiting_next = waiting_next + FREE_COUNT_W'(ones(sweep_freed));
      spent = 1'b0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (discard_now[p] && decide_advance[p]) begin
          discard_valid[p]                       <= 1'b1;
          discard_reason[p*REASON_W +: REASON_W] <= reason[p];
        end else if (!spent && (unsynced_waiting != '0)) begin
          spent = 1'b1;
          discard_valid[p]                       <= 1'b1;
          discard_reason[p*REASON_W +: REASON_W] <= REASON_UNSYNCED;
        end else begin
          discard_valid[p]                       <= 1'b0;
        end
      end
      unsynced_waiting <= waiting_next - FREE_COUNT_W'(spent);
    end
  end

endmodule
