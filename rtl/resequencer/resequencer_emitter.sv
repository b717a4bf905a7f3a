// ============================================================================
// resequencer_emitter.sv : one release job, one codeword per cycle
// ============================================================================

module resequencer_emitter
  import deagg_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,

  // job from the release loop, in window positions
  input  logic                        job_load,
  input  logic [USER_W-1:0]           job_user,
  input  logic [LANE_W-1:0]           job_lane,
  input  logic [CONTEXT_W-1:0]        job_context,
  input  logic [2:0]                  job_start,
  input  logic [3:0]                  job_count,
  input  logic [2*WINDOW-1:0]         job_action,
  input  logic [WINDOW-1:0]           job_direct,
  input  logic [WINDOW*SLOT_W-1:0]    job_slot,
  input  logic [2*WINDOW-1:0]         job_copy,
  input  logic                        job_read,
  output logic                        ready,
  output logic                        busy,

  // pointer copies, valid two cycles after the load
  input  logic [NUM_PORTS*64-1:0]     pointer_data,

  // codewords in index order
  output logic                        item_valid,
  output logic                        item_lost,
  output logic                        item_free,
  output logic [SLOT_W-1:0]           item_slot,
  output logic [USER_W-1:0]           item_user,
  output logic [LANE_W-1:0]           item_lane,
  output logic [CONTEXT_W-1:0]        item_context,
  input  logic                        item_accept
);

  localparam logic [1:0] ACTION_NONE = 2'd0;
  localparam logic [1:0] ACTION_LOST = 2'd2;
  localparam logic [1:0] ACTION_FREE = 2'd3;

  // ---------------------------------------------------------------------------
  // Job and current position
  // ---------------------------------------------------------------------------

  // The current window position is kept one-hot, and its action is kept in
  // registers of its own, so that readiness follows from registers alone.
  logic [2*WINDOW-1:0]  action;
  logic [WINDOW-1:0]    direct;
  logic [SLOT_W-1:0]    slot [WINDOW];
  logic [2*WINDOW-1:0]  copy;
  logic [WINDOW-1:0]    current;
  logic [3:0]           remaining;
  logic                 last;
  logic [1:0]           phase;
  logic [1:0]           current_action;
  logic                 current_direct;

  logic                 can_emit;
  logic                 advance;
  logic [WINDOW-1:0]    following;
  logic [1:0]           following_action;
  logic                 following_direct;

  assign following = {current[WINDOW-2:0], current[WINDOW-1]};

  always_comb begin
    following_action = '0;
    following_direct = 1'b0;
    item_slot        = '0;
    for (int i = 0; i < WINDOW; i++) begin
      if (following[i]) begin
        following_action = following_action | action[i*2 +: 2];
        following_direct = following_direct | direct[i];
      end
      if (current[i]) begin
        item_slot = item_slot | slot[i];
      end
    end
  end

  assign can_emit = busy && ((current_action == ACTION_NONE) || (current_action == ACTION_LOST) || current_direct || (phase == 2'd0));
  assign advance  = can_emit && ((current_action == ACTION_NONE) || item_accept);
  assign ready    = !busy || (advance && last);

  assign item_valid = can_emit && (current_action != ACTION_NONE);
  assign item_lost  = (current_action == ACTION_LOST);
  assign item_free  = (current_action == ACTION_FREE);

  always_ff @(posedge clk) begin
    if (reset) begin
      busy      <= 1'b0;
      remaining <= 4'd0;
      last      <= 1'b0;
      phase     <= 2'd0;
    end else if (job_load) begin
      busy      <= 1'b1;
      remaining <= job_count;
      last      <= (job_count == 4'd1);
      phase     <= job_read ? 2'd2 : 2'd0;
    end else begin
      if (phase != 2'd0) begin
        phase <= phase - 2'd1;
      end
      if (advance) begin
        busy      <= !last;
        remaining <= remaining - 4'd1;
        last      <= (remaining == 4'd2);
      end
    end
  end

  // The wide registers take whatever is offered while the emitter is ready,
  // so that only the control bits wait for the late load decision.
  always_ff @(posedge clk) begin
    if (ready) begin
      item_user      <= job_user;
      item_lane      <= job_lane;
      item_context   <= job_context;
      action         <= job_action;
      direct         <= job_direct;
      copy           <= job_copy;
      current        <= WINDOW'(1) << job_start;
      current_action <= job_action[job_start*2 +: 2];
      current_direct <= job_direct[job_start];
      for (int i = 0; i < WINDOW; i++) begin
        slot[i] <= job_slot[i*SLOT_W +: SLOT_W];
      end
    end else begin
      if (advance) begin
        current        <= following;
        current_action <= following_action;
        current_direct <= following_direct;
      end
      if (phase == 2'd1) begin
        for (int i = 0; i < WINDOW; i++) begin
          if (!direct[i]) begin
            slot[i] <= pointer_data[copy[i*2 +: 2]*64 + i*8 +: 8];
          end
        end
      end
    end
  end

endmodule
