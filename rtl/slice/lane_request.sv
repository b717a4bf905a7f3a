// ============================================================================
// lane_request.sv : entry intake, bank reads and context choice
// ============================================================================

module lane_request
  import deagg_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_reset,

  // lane queue
  input  logic                   entry_valid,
  output logic                   entry_ready,
  input  release_t               entry,

  // bank read requests
  output logic                   request_valid,
  output logic [SLOT_W-1:0]      request_slot,
  output logic [WORD_W-1:0]      request_word,
  input  logic                   request_credit,

  // word buffer
  output logic                   reserve_now,
  output logic                   reserve_valid,
  output logic                   reserve_swap,
  output logic                   reserve_reload,
  output logic                   reserve_first,
  output logic                   reserve_last,
  output logic [SLOT_W-1:0]      reserve_slot,
  output logic                   marker_valid,
  output logic                   marker_swap,
  output logic                   marker_reload,
  output logic [USER_W-1:0]      marker_user,
  output logic                   marker_psdu_last,
  input  logic                   buffer_space,
  input  logic                   outstanding_none,

  // context exchange
  input  logic                   swap_done,
  input  logic                   reload_busy,
  output logic                   reload_start,
  output logic [CONTEXT_W-1:0]   evict_context,
  output logic [CONTEXT_W-1:0]   load_context
);

  // ---------------------------------------------------------------------------
  // Entry intake, two entries so that ready comes from a register
  // ---------------------------------------------------------------------------

  logic       next_valid;
  release_t   next_entry;
  logic       spare_valid;
  release_t   spare_entry;
  logic       take;
  logic       refill;
  logic       accept;

  assign entry_ready = !spare_valid;
  assign accept      = entry_valid && !spare_valid;
  assign refill      = !next_valid || take;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      next_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else if (refill) begin
      next_valid  <= spare_valid || accept;
      spare_valid <= 1'b0;
    end else if (accept) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (refill) begin
      next_entry <= spare_valid ? spare_entry : entry;
    end else if (accept) begin
      spare_entry <= entry;
    end
  end

  // ---------------------------------------------------------------------------
  // Owners of the live and the shadow context
  // ---------------------------------------------------------------------------

  logic                  front_valid;
  logic [USER_W-1:0]     front_user;
  logic [CONTEXT_W-1:0]  front_context;
  logic                  shadow_valid;
  logic [USER_W-1:0]     shadow_user;
  logic [CONTEXT_W-1:0]  shadow_context;
  logic [4:0]            swaps_in_flight;

  logic                  same_user;
  logic                  shadow_hit;
  logic                  needs_swap;
  logic                  needs_reload;
  logic                  decision_ok;

  assign same_user    = !front_valid || next_entry.user == front_user;
  assign shadow_hit   = shadow_valid && next_entry.user == shadow_user;
  assign needs_swap   = !same_user;
  assign needs_reload = !same_user && !shadow_hit;

  // A reload rewrites the whole shadow, so it starts once every earlier
  // exchange is over. Its entry is taken at once, so that its reads overlap
  // that wait. No other exchange is taken while a reload waits.
  logic                  reload_pending;
  logic [CONTEXT_W-1:0]  pending_evict;
  logic [CONTEXT_W-1:0]  pending_load;

  assign decision_ok = !needs_swap || !reload_pending;

  // ---------------------------------------------------------------------------
  // Current entry
  // ---------------------------------------------------------------------------

  logic                  current_valid;
  logic                  current_lost;
  logic                  current_swap;
  logic                  current_reload;
  logic                  current_psdu_last;
  logic [USER_W-1:0]     current_user;
  logic [SLOT_W-1:0]     current_slot;
  logic [WORD_W-1:0]     current_beats_m1;
  logic [WORD_W-1:0]     current_word;
  logic [3:0]            station_credits;
  logic                  issue;
  logic                  push_marker;
  logic                  current_done;

  // A marker waits until every earlier read has returned, so that it cannot
  // overtake a word
  assign issue        = current_valid && !current_lost && station_credits != 4'd0 && buffer_space;
  assign push_marker  = current_valid && current_lost && outstanding_none && buffer_space;
  assign current_done = (issue && current_word == current_beats_m1) || push_marker;
  assign take         = next_valid && (!current_valid || current_done) && decision_ok;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      current_valid <= 1'b0;
    end else if (take) begin
      current_valid <= 1'b1;
    end else if (current_done) begin
      current_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (take) begin
      current_lost      <= next_entry.lost;
      current_swap      <= needs_swap;
      current_reload    <= needs_reload;
      current_psdu_last <= next_entry.psdu_last;
      current_user      <= next_entry.user;
      current_slot      <= next_entry.slot;
      current_beats_m1  <= next_entry.beats_m1;
      current_word      <= '0;
    end else if (issue) begin
      current_word <= current_word + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Context bookkeeping at take
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      front_valid     <= 1'b0;
      shadow_valid    <= 1'b0;
      swaps_in_flight <= '0;
    end else begin
      if (take) begin
        front_valid <= 1'b1;
        if (needs_swap) begin
          shadow_valid <= 1'b1;
        end
      end
      swaps_in_flight <= swaps_in_flight + 5'(take && needs_swap) - 5'(swap_done);
    end
  end

  // The context of a user can change after it was unbound, so it follows the entry
  always_ff @(posedge core_clk) begin
    if (take) begin
      front_user    <= next_entry.user;
      front_context <= next_entry.context_id;
      if (needs_swap) begin
        shadow_user    <= front_user;
        shadow_context <= front_context;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      reload_pending <= 1'b0;
    end else if (take && needs_reload) begin
      reload_pending <= 1'b1;
    end else if (reload_start) begin
      reload_pending <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (take && needs_reload) begin
      pending_evict <= shadow_context;
      pending_load  <= next_entry.context_id;
    end
  end

  // The waiting entry's own exchange is the one left in flight
  assign reload_start  = reload_pending && swaps_in_flight == 5'd1 && !reload_busy;
  assign evict_context = pending_evict;
  assign load_context  = pending_load;

  // ---------------------------------------------------------------------------
  // Request register and credits
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      station_credits <= 4'(STATION_QUEUE_DEPTH);
    end else begin
      station_credits <= station_credits + 4'(request_credit) - 4'(issue);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= issue;
    end
  end

  always_ff @(posedge core_clk) begin
    if (issue) begin
      request_slot <= current_slot;
      request_word <= current_word;
    end
  end

  // ---------------------------------------------------------------------------
  // Word buffer records, written with the request register
  // ---------------------------------------------------------------------------

  assign reserve_now   = issue || push_marker;
  assign reserve_valid = request_valid;
  assign reserve_slot  = request_slot;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      marker_valid <= 1'b0;
    end else begin
      marker_valid <= push_marker;
    end
  end

  always_ff @(posedge core_clk) begin
    if (issue) begin
      reserve_swap   <= current_swap && current_word == '0;
      reserve_reload <= current_reload && current_word == '0;
      reserve_first <= current_word == '0;
      reserve_last  <= current_word == current_beats_m1;
    end
    if (push_marker) begin
      marker_swap      <= current_swap;
      marker_reload    <= current_reload;
      marker_user      <= current_user;
      marker_psdu_last <= current_psdu_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!core_reset) begin
      assert (station_credits <= 4'(STATION_QUEUE_DEPTH))
        else $error("more request credits than station entries");
    end
  end

endmodule
