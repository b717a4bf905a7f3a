// ============================================================================
// resequencer_binding.sv : lane binding, carry contexts and PSDU counts
// ============================================================================

module resequencer_binding
  import deagg_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,

  // candidate lane and context of each slice, slices by load
  output logic [NUM_SLICES-1:0]             slice_ready,
  output logic [NUM_SLICES*LANE_W-1:0]      slice_lane,
  output logic [NUM_SLICES*CONTEXT_W-1:0]   slice_context,
  output logic [NUM_SLICES*2-1:0]           slice_rank,
  input  logic [NUM_PORTS-1:0]              bind_commit,
  input  logic [NUM_PORTS*2-1:0]            bind_slice,

  // PSDU starts released and ends reported
  input  logic [NUM_PORTS-1:0]              start_valid,
  input  logic [NUM_PORTS*USER_W-1:0]       start_user,
  input  logic [NUM_PORTS*WINDOW-1:0]       start_mask,
  input  logic [NUM_SLICES-1:0]             done_valid,
  input  logic [NUM_SLICES*USER_W-1:0]      done_user,

  // unbinding
  input  logic [NUM_USERS-1:0]              state_bound,
  input  logic [NUM_USERS*LANE_W-1:0]       state_lane,
  input  logic [NUM_USERS*CONTEXT_W-1:0]    state_context,
  input  logic [NUM_LANES-1:0]              lane_idle,
  input  logic [3*NUM_PORTS-1:0]            stage_valid,
  input  logic [3*NUM_PORTS*USER_W-1:0]     stage_user,
  output logic                              unbind_valid,
  output logic [USER_W-1:0]                 unbind_user
);

  localparam int OUTSTANDING_W = 6;
  localparam int COUNT_W       = $clog2(CONTEXTS + 1);

  // ---------------------------------------------------------------------------
  // Contexts and bound users per slice and lane
  // ---------------------------------------------------------------------------

  logic [CONTEXTS-1:0]  context_free [NUM_SLICES];
  logic [COUNT_W-1:0]   slice_users [NUM_SLICES];
  logic [COUNT_W-1:0]   lane_users [NUM_LANES];
  logic [NUM_SLICES-1:0] candidate_valid;
  logic [CONTEXT_W-1:0] candidate_context [NUM_SLICES];
  logic [LANE_W-1:0]    candidate_lane [NUM_SLICES];
  logic [1:0]           rank [NUM_SLICES];

  function automatic logic [CONTEXT_W:0] lowest(input logic [CONTEXTS-1:0] map);
    logic [CONTEXT_W:0] result;
    result = '0;
    for (int i = CONTEXTS - 1; i >= 0; i--) begin
      if (map[i]) begin
        result = {1'b1, CONTEXT_W'(i)};
      end
    end
    return result;
  endfunction

  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      slice_ready[s]                          = candidate_valid[s];
      slice_lane[s*LANE_W +: LANE_W]          = candidate_lane[s];
      slice_context[s*CONTEXT_W +: CONTEXT_W] = candidate_context[s];
      slice_rank[s*2 +: 2]                    = rank[s];
    end
  end

  // ---------------------------------------------------------------------------
  // Unbind scan
  // ---------------------------------------------------------------------------

  logic [OUTSTANDING_W-1:0]    outstanding [NUM_USERS];
  logic [NUM_PORTS-1:0]        started_valid;
  logic [NUM_PORTS*USER_W-1:0] started_user;
  logic [NUM_PORTS*WINDOW-1:0] started_mask;
  logic [3:0]                  started_count [NUM_PORTS];
  logic [USER_W-1:0]        scan_user;
  logic [LANE_W-1:0]        scan_lane;
  logic [1:0]               scan_slice;
  logic [CONTEXT_W-1:0]     scan_context;
  logic                     scan_busy;

  always_comb begin
    scan_lane    = state_lane[scan_user*LANE_W +: LANE_W];
    scan_context = state_context[scan_user*CONTEXT_W +: CONTEXT_W];
    scan_slice   = 2'(scan_lane / LANE_W'(LANES_PER_SLICE));
    scan_busy    = 1'b0;
    for (int i = 0; i < 3 * NUM_PORTS; i++) begin
      if (stage_valid[i] && (stage_user[i*USER_W +: USER_W] == scan_user)) begin
        scan_busy = 1'b1;
      end
    end
    for (int g = 0; g < NUM_PORTS; g++) begin
      if (started_valid[g] && (started_user[g*USER_W +: USER_W] == scan_user)) begin
        scan_busy = 1'b1;
      end
    end
    unbind_valid = state_bound[scan_user] && (outstanding[scan_user] == '0) && lane_idle[scan_lane] && !scan_busy;
    unbind_user  = scan_user;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      scan_user <= '0;
    end else begin
      scan_user <= scan_user + USER_W'(1);
    end
  end

  // ---------------------------------------------------------------------------
  // Slice bookkeeping
  // ---------------------------------------------------------------------------

  // Lane and slice counts follow the binds of the last cycle.
  logic [NUM_PORTS-1:0]  bound_last;
  logic [LANE_W-1:0]     bound_last_lane [NUM_PORTS];
  logic                  unbound_last;
  logic [LANE_W-1:0]     unbound_last_lane;

  always_ff @(posedge clk) begin
    if (reset) begin
      bound_last   <= '0;
      unbound_last <= 1'b0;
    end else begin
      bound_last   <= bind_commit;
      unbound_last <= unbind_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < NUM_PORTS; g++) begin
      bound_last_lane[g] <= candidate_lane[bind_slice[g*2 +: 2]];
    end
    unbound_last_lane <= scan_lane;
  end

  // slices bound in this cycle, and slice counts after the last cycle
  logic [NUM_SLICES-1:0] taken;
  logic [COUNT_W-1:0]    slice_next [NUM_SLICES];

  always_comb begin
    taken = '0;
    for (int g = 0; g < NUM_PORTS; g++) begin
      if (bind_commit[g]) begin
        taken[bind_slice[g*2 +: 2]] = 1'b1;
      end
    end
    for (int s = 0; s < NUM_SLICES; s++) begin
      logic [2:0] added;
      added = '0;
      for (int g = 0; g < NUM_PORTS; g++) begin
        added = added + 3'(bound_last[g] && ((bound_last_lane[g] / LANE_W'(LANES_PER_SLICE)) == LANE_W'(s)));
      end
      slice_next[s] = slice_users[s] + COUNT_W'(added) -
                      COUNT_W'(unbound_last && ((unbound_last_lane / LANE_W'(LANES_PER_SLICE)) == LANE_W'(s)));
    end
  end

  // Slices in order of bound users with this cycle's binds counted, the
  // lower index on a tie. The binds come late in the cycle, so the order is
  // formed from the registers for every set of slices that can be bound,
  // and the binds only select one (rank_after).
  logic [NUM_SLICES-1:0] ahead_level [NUM_SLICES];
  logic [NUM_SLICES-1:0] ahead_other [NUM_SLICES];
  logic [NUM_SLICES-1:0] ahead_own [NUM_SLICES];
  logic [1:0]            rank_after [2**NUM_SLICES][NUM_SLICES];

  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int t = 0; t < NUM_SLICES; t++) begin
        logic [COUNT_W:0] own;
        logic [COUNT_W:0] other;
        own   = {1'b0, slice_next[s]};
        other = {1'b0, slice_next[t]};
        // t ahead of s with both or neither bound, t alone, s alone
        ahead_level[s][t] = (t < s) ? (other <= own) : (other < own);
        ahead_other[s][t] = (t < s) ? (other + 1'b1 <= own) : (other + 1'b1 < own);
        ahead_own[s][t]   = (t < s) ? (other <= own + 1'b1) : (other < own + 1'b1);
      end
    end
    for (int c = 0; c < 2**NUM_SLICES; c++) begin
      for (int k = 0; k < NUM_SLICES; k++) begin
        rank_after[c][k] = '0;
      end
      for (int s = 0; s < NUM_SLICES; s++) begin
        logic [1:0] position;
        position = '0;
        for (int t = 0; t < NUM_SLICES; t++) begin
          if (t != s) begin
            if (c[t] == c[s]) begin
              position = position + 2'(ahead_level[s][t]);
            end else if (c[t]) begin
              position = position + 2'(ahead_other[s][t]);
            end else begin
              position = position + 2'(ahead_own[s][t]);
            end
          end
        end
        rank_after[c][position] = 2'(s);
      end
    end
  end

  // The slices of each set of binds follow from bind_slice, which is known
  // early, so the late binds select the order directly.
  logic [1:0] rank_by_binds [2**NUM_PORTS][NUM_SLICES];

  always_comb begin
    for (int c = 0; c < 2**NUM_PORTS; c++) begin
      logic [NUM_SLICES-1:0] slices;
      slices = '0;
      for (int g = 0; g < NUM_PORTS; g++) begin
        if (c[g]) begin
          slices[bind_slice[g*2 +: 2]] = 1'b1;
        end
      end
      for (int k = 0; k < NUM_SLICES; k++) begin
        rank_by_binds[c][k] = rank_after[slices][k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        context_free[s]      <= '1;
        slice_users[s]       <= '0;
        candidate_valid[s]   <= 1'b0;
        candidate_context[s] <= '0;
        candidate_lane[s]    <= LANE_W'(s * LANES_PER_SLICE);
        rank[s]              <= 2'(s);
      end
      for (int l = 0; l < NUM_LANES; l++) begin
        lane_users[l] <= '0;
      end
    end else begin
      logic [CONTEXTS-1:0]   free_next [NUM_SLICES];
      logic [COUNT_W-1:0]    lane_next [NUM_LANES];
      logic [CONTEXT_W:0]    pick;

      for (int s = 0; s < NUM_SLICES; s++) begin
        free_next[s] = context_free[s];
      end
      for (int l = 0; l < NUM_LANES; l++) begin
        lane_next[l] = lane_users[l];
      end

      for (int g = 0; g < NUM_PORTS; g++) begin
        if (bind_commit[g]) begin
          free_next[bind_slice[g*2 +: 2]][candidate_context[bind_slice[g*2 +: 2]]] = 1'b0;
        end
      end
      if (unbind_valid) begin
        free_next[scan_slice][scan_context] = 1'b1;
      end

      // counts move by the binds and the unbind of the last cycle
      for (int l = 0; l < NUM_LANES; l++) begin
        logic [2:0] added;
        added = '0;
        for (int g = 0; g < NUM_PORTS; g++) begin
          added = added + 3'(bound_last[g] && (bound_last_lane[g] == LANE_W'(l)));
        end
        lane_next[l] = lane_users[l] + COUNT_W'(added) - COUNT_W'(unbound_last && (unbound_last_lane == LANE_W'(l)));
      end
      for (int s = 0; s < NUM_SLICES; s++) begin
        context_free[s] <= free_next[s];
        slice_users[s]  <= slice_next[s];
        if (taken[s]) begin
          pick = lowest(context_free[s] & ~(CONTEXTS'(1) << candidate_context[s]));
        end else begin
          pick = lowest(context_free[s]);
        end
        candidate_valid[s]   <= pick[CONTEXT_W];
        candidate_context[s] <= pick[CONTEXT_W-1:0];
        // Fewer bound users first, the lowest lane on a tie. The counts
        // include the binds of the last cycle, and a lane taken in this
        // cycle passes the choice to the next lane of the slice.
        if (taken[s]) begin
          candidate_lane[s] <= (candidate_lane[s] == LANE_W'(s * LANES_PER_SLICE + LANES_PER_SLICE - 1)) ?
                               LANE_W'(s * LANES_PER_SLICE) : candidate_lane[s] + LANE_W'(1);
        end else begin
          logic [LANE_W-1:0]  fewest;
          logic [COUNT_W-1:0] least;
          fewest = LANE_W'(s * LANES_PER_SLICE);
          least  = lane_next[s * LANES_PER_SLICE];
          for (int k = 1; k < LANES_PER_SLICE; k++) begin
            if (lane_next[s * LANES_PER_SLICE + k] < least) begin
              fewest = LANE_W'(s * LANES_PER_SLICE + k);
              least  = lane_next[s * LANES_PER_SLICE + k];
            end
          end
          candidate_lane[s] <= fewest;
        end
      end
      for (int l = 0; l < NUM_LANES; l++) begin
        lane_users[l] <= lane_next[l];
      end

      for (int k = 0; k < NUM_SLICES; k++) begin
        rank[k] <= rank_by_binds[bind_commit][k];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // PSDUs outstanding per user
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      started_valid <= '0;
    end else begin
      started_valid <= start_valid;
    end
  end

  always_ff @(posedge clk) begin
    started_user  <= start_user;
    started_mask  <= start_mask;
  end

  // one start per user and cycle
  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int g = 0; g < NUM_PORTS; g++) begin
        for (int h = 0; h < g; h++) begin
          assert (!(started_valid[g] && started_valid[h] &&
                    (started_user[g*USER_W +: USER_W] == started_user[h*USER_W +: USER_W])))
            else $error("PSDU starts of one user from two groups");
        end
      end
    end
  end

  // PSDU starts counted from the released positions
  always_comb begin
    for (int g = 0; g < NUM_PORTS; g++) begin
      started_count[g] = '0;
      for (int i = 0; i < WINDOW; i++) begin
        started_count[g] = started_count[g] + 4'(started_mask[g*WINDOW + i]);
      end
    end
  end

  // PSDU ends are decoded by user a cycle ahead of the count. A later
  // decrement only delays an unbind.
  logic [2:0] ended [NUM_USERS];

  always_ff @(posedge clk) begin
    for (int u = 0; u < NUM_USERS; u++) begin
      logic [2:0] count;
      count = '0;
      for (int s = 0; s < NUM_SLICES; s++) begin
        count = count + 3'(done_valid[s] && (done_user[s*USER_W +: USER_W] == USER_W'(u)));
      end
      if (reset) begin
        ended[u] <= '0;
      end else begin
        ended[u] <= count;
      end
    end
  end

  // The groups of one cycle name different users, so at most one start
  // count matches a user and the counts are merged without an adder.
  always_ff @(posedge clk) begin
    for (int u = 0; u < NUM_USERS; u++) begin
      if (reset) begin
        outstanding[u] <= '0;
      end else begin
        logic [OUTSTANDING_W:0] added;
        logic [OUTSTANDING_W:0] removed;
        logic [3:0]             starts;
        starts  = '0;
        for (int g = 0; g < NUM_PORTS; g++) begin
          if (started_valid[g] && (started_user[g*USER_W +: USER_W] == USER_W'(u))) begin
            starts = starts | started_count[g];
          end
        end
        added   = {1'b0, outstanding[u]} + (OUTSTANDING_W + 1)'(starts);
        removed = (OUTSTANDING_W + 1)'(ended[u]);
        if (removed > added) begin
          outstanding[u] <= '0;
        end else if ((added - removed) > (OUTSTANDING_W + 1)'((1 << OUTSTANDING_W) - 1)) begin
          outstanding[u] <= '1;
        end else begin
          outstanding[u] <= OUTSTANDING_W'(added - removed);
        end
      end
    end
  end

endmodule
