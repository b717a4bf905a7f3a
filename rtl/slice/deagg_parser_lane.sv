// ============================================================================
// deagg_parser_lane.sv : PSDU parser lane, one word per cycle
// ============================================================================

module deagg_parser_lane
  import deagg_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      core_reset,
  input  logic                      scan_enable,

  // codewords from the lane queue
  input  logic                      entry_valid,
  output logic                      entry_ready,
  input  release_t                  entry,

  // bank read requests (lane request register)
  output logic                      request_valid,
  output logic [SLOT_W-1:0]         request_slot,
  output logic [WORD_W-1:0]         request_word,
  input  logic                      request_credit,

  // bank read returns (slice input register)
  input  logic                      return_valid,
  input  logic [RETURN_W-1:0]       return_data,

  // slot freed after its last word has returned
  output logic                      free_valid,
  output logic [SLOT_W-1:0]         free_slot,

  // carry memory access, granted by the slice
  output logic                      carry_valid,
  input  logic                      carry_ready,
  output logic                      carry_write,
  output logic [5:0]                carry_address,
  output logic [255:0]              carry_write_data,
  input  logic                      carry_read_valid,
  input  logic [255:0]              carry_read_data,

  // egress words
  output logic                      egress_valid,
  input  logic                      egress_ready,
  output logic [EGRESS_DATA_W-1:0]  egress_data,
  output logic [EGRESS_KEEP_W-1:0]  egress_keep,
  output logic                      egress_last,
  output logic [EGRESS_USER_W-1:0]  egress_user,
  output logic                      egress_end,
  output logic                      egress_null,

  output logic [EVENT_W-1:0]        lane_event
);

  // ---------------------------------------------------------------------------
  // Carry entry layout (half 0; half 1 holds the pending egress bytes)
  // ---------------------------------------------------------------------------

  localparam int ALIGNER_LOW     = 0;      // 139 bits: open, drop, skip, format, fill, hold
  localparam int DESCRAMBLER_LOW = 139;    // 11 bits: scrambler state
  localparam int WALKER_LOW      = 150;    // 19 bits: walk state, remaining length
  localparam int FCS_LOW         = 169;    // 32 bits: running CRC
  localparam int COUNT_LOW       = 201;    // 6 bits: pending egress byte count
  localparam int HALF0_USED      = 207;

  // ---------------------------------------------------------------------------
  // Requests, word buffer and context store
  // ---------------------------------------------------------------------------

  logic                   reserve_now;
  logic                   reserve_valid;
  logic                   reserve_swap;
  logic                   reserve_reload;
  logic                   reserve_first;
  logic                   reserve_last;
  logic [SLOT_W-1:0]      reserve_slot;
  logic                   marker_valid;
  logic                   marker_swap;
  logic                   marker_reload;
  logic [USER_W-1:0]      marker_user;
  logic                   marker_psdu_last;
  logic                   buffer_space;
  logic                   outstanding_none;
  logic                   swap_done;
  logic                   reload_busy;
  logic                   reload_done;
  logic                   reload_start;
  logic [CONTEXT_W-1:0]   evict_context;
  logic [CONTEXT_W-1:0]   load_context;

  logic                   head_valid;
  logic [DATA_W-1:0]      head_data;
  logic [7:0]             head_bits;
  logic [USER_W-1:0]      head_user;
  logic                   head_format;
  logic                   head_psdu_last;
  logic                   head_swap;
  logic                   head_reload;
  logic                   head_opening;
  logic                   head_lost;
  logic                   head_pop;

  logic                   load_half0;
  logic                   load_half1;
  logic [255:0]           load_data;
  logic                   clear_shadow;
  logic [255:0]           shadow_half0;
  logic [255:0]           shadow_half1;
  logic                   shadow_open;

  lane_request u_request (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .entry_valid      (entry_valid),
    .entry_ready      (entry_ready),
    .entry            (entry),
    .request_valid    (request_valid),
    .request_slot     (request_slot),
    .request_word     (request_word),
    .request_credit   (request_credit),
    .reserve_now      (reserve_now),
    .reserve_valid    (reserve_valid),
    .reserve_swap     (reserve_swap),
    .reserve_reload   (reserve_reload),
    .reserve_first    (reserve_first),
    .reserve_last     (reserve_last),
    .reserve_slot     (reserve_slot),
    .marker_valid     (marker_valid),
    .marker_swap      (marker_swap),
    .marker_reload    (marker_reload),
    .marker_user      (marker_user),
    .marker_psdu_last (marker_psdu_last),
    .buffer_space     (buffer_space),
    .outstanding_none (outstanding_none),
    .swap_done        (swap_done),
    .reload_busy      (reload_busy),
    .reload_start     (reload_start),
    .evict_context    (evict_context),
    .load_context     (load_context)
  );

  lane_word_buffer u_buffer (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .reserve_now      (reserve_now),
    .reserve_valid    (reserve_valid),
    .reserve_swap     (reserve_swap),
    .reserve_reload   (reserve_reload),
    .reserve_first    (reserve_first),
    .reserve_last     (reserve_last),
    .reserve_slot     (reserve_slot),
    .marker_valid     (marker_valid),
    .marker_swap      (marker_swap),
    .marker_reload    (marker_reload),
    .marker_user      (marker_user),
    .marker_psdu_last (marker_psdu_last),
    .return_valid     (return_valid),
    .return_data      (return_data),
    .head_valid       (head_valid),
    .head_data        (head_data),
    .head_bits        (head_bits),
    .head_user        (head_user),
    .head_format      (head_format),
    .head_psdu_last   (head_psdu_last),
    .head_swap        (head_swap),
    .head_reload      (head_reload),
    .head_opening     (head_opening),
    .head_lost        (head_lost),
    .head_pop         (head_pop),
    .space            (buffer_space),
    .outstanding_none (outstanding_none),
    .free_valid       (free_valid),
    .free_slot        (free_slot)
  );

  lane_context u_context (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .reload_start     (reload_start),
    .evict_context    (evict_context),
    .load_context     (load_context),
    .reload_busy      (reload_busy),
    .reload_done      (reload_done),
    .shadow_open      (shadow_open),
    .shadow_half0     (shadow_half0),
    .shadow_half1     (shadow_half1),
    .load_half0       (load_half0),
    .load_half1       (load_half1),
    .load_data        (load_data),
    .clear_shadow     (clear_shadow),
    .carry_valid      (carry_valid),
    .carry_ready      (carry_ready),
    .carry_write      (carry_write),
    .carry_address    (carry_address),
    .carry_write_data (carry_write_data),
    .carry_read_valid (carry_read_valid),
    .carry_read_data  (carry_read_data)
  );

  // ---------------------------------------------------------------------------
  // Bit stream: alignment, descrambling, delimiters
  // ---------------------------------------------------------------------------

  logic                   upstream_ready;

  logic                   aligned_swap_next;
  logic                   aligned_valid;
  logic                   aligned_swap;
  logic [USER_W-1:0]      aligned_user;
  logic                   aligned_seed;
  logic [7:0]             aligned_bits;
  logic                   aligned_end;
  logic                   aligned_lost;
  logic                   aligned_format;
  logic [DATA_W-1:0]      aligned_data;
  logic [138:0]           aligner_shadow;

  logic                   plain_valid;
  logic                   plain_swap;
  logic [USER_W-1:0]      plain_user;
  logic [7:0]             plain_bits;
  logic                   plain_end;
  logic                   plain_lost;
  logic [DATA_W-1:0]      plain_data;
  logic [10:0]            descrambler_shadow;

  logic [4:0]             checked_bytes;
  logic [3:0]             checked_start;
  logic [3:0]             checked_bad;
  logic [3:0]             checked_fits;
  logic [3:0]             checked_short;
  logic [3:0][4:0]        checked_high;
  logic [3:0][13:0]       checked_remaining;

  lane_aligner u_aligner (
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .advance        (upstream_ready),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_bits      (head_bits),
    .head_user      (head_user),
    .head_format    (head_format),
    .head_psdu_last (head_psdu_last),
    .head_swap      (head_swap),
    .head_reload    (head_reload),
    .head_opening   (head_opening),
    .head_lost      (head_lost),
    .head_pop       (head_pop),
    .reload_done    (reload_done),
    .load_shadow    (load_half0),
    .clear_shadow   (clear_shadow),
    .load_data      (load_data[ALIGNER_LOW +: 139]),
    .shadow_data    (aligner_shadow),
    .shadow_open    (shadow_open),
    .swap_next      (aligned_swap_next),
    .item_valid     (aligned_valid),
    .item_swap      (aligned_swap),
    .item_user      (aligned_user),
    .item_seed      (aligned_seed),
    .item_bits      (aligned_bits),
    .item_end       (aligned_end),
    .item_lost      (aligned_lost),
    .item_format    (aligned_format),
    .item_data      (aligned_data)
  );

  lane_descrambler u_descrambler (
    .core_clk     (core_clk),
    .core_reset   (core_reset),
    .advance      (upstream_ready),
    .swap_next    (aligned_swap_next),
    .in_valid     (aligned_valid),
    .in_swap      (aligned_swap),
    .in_user      (aligned_user),
    .in_seed      (aligned_seed),
    .in_bits      (aligned_bits),
    .in_end       (aligned_end),
    .in_lost      (aligned_lost),
    .in_format    (aligned_format),
    .in_data      (aligned_data),
    .load_shadow  (load_half0),
    .clear_shadow (clear_shadow),
    .load_data    (load_data[DESCRAMBLER_LOW +: 11]),
    .shadow_data  (descrambler_shadow),
    .out_valid    (plain_valid),
    .out_swap     (plain_swap),
    .out_user     (plain_user),
    .out_bits     (plain_bits),
    .out_end      (plain_end),
    .out_lost     (plain_lost),
    .out_data     (plain_data)
  );

  lane_delimiter u_delimiter (
    .in_bits       (plain_bits),
    .in_data       (plain_data),
    .out_bytes     (checked_bytes),
    .out_start     (checked_start),
    .out_bad       (checked_bad),
    .out_fits      (checked_fits),
    .out_short     (checked_short),
    .out_high      (checked_high),
    .out_remaining (checked_remaining)
  );

  // ---------------------------------------------------------------------------
  // MPDU walk, FCS and realignment
  // ---------------------------------------------------------------------------

  logic                   walk_swap_next;
  logic                   walk_valid;
  logic                   walk_taken;
  logic                   walk_swap;
  logic [USER_W-1:0]      walk_user;
  logic [DATA_W-1:0]      walk_data;
  logic [4:0]             walk_low;
  logic [4:0]             walk_high;
  logic [15:0]            walk_mask;
  logic                   walk_segment;
  logic                   walk_start;
  logic                   walk_last;
  logic                   walk_error;
  logic                   walk_fcs_bad;
  logic                   walk_end;
  logic                   walk_delimiter_event;
  logic                   walk_cut_event;
  logic [18:0]            walker_shadow;

  logic                   sum_swap_next;
  logic                   hold_swap;
  logic                   sum_valid;
  logic                   sum_taken;
  logic [USER_W-1:0]      sum_user;
  logic [DATA_W-1:0]      sum_data;
  logic [4:0]             sum_low;
  logic [4:0]             sum_high;
  logic                   sum_segment;
  logic                   sum_last;
  logic                   sum_error;
  logic                   sum_fcs_bad;
  logic                   sum_end;
  logic                   sum_delimiter_event;
  logic                   sum_cut_event;
  logic [31:0]            sum_crc;
  logic [31:0]            fcs_shadow;

  logic [5:0]             realign_shadow_count;
  logic [255:0]           realign_shadow_bytes;

  logic                        push_space;
  logic                        push_valid;
  logic [EGRESS_DATA_W-1:0]    push_data;
  logic [EGRESS_KEEP_W-1:0]    push_keep;
  logic                        push_last;
  logic [EGRESS_USER_W-1:0]    push_user;
  logic                        push_end;
  logic                        push_null;

  lane_walker u_walker (
    .core_clk           (core_clk),
    .core_reset         (core_reset),
    .upstream_ready     (upstream_ready),
    .in_valid           (plain_valid),
    .in_swap            (plain_swap),
    .in_user            (plain_user),
    .in_bytes           (checked_bytes),
    .in_end             (plain_end),
    .in_lost            (plain_lost),
    .in_data            (plain_data),
    .in_start           (checked_start),
    .in_bad             (checked_bad),
    .in_fits            (checked_fits),
    .in_short           (checked_short),
    .in_high            (checked_high),
    .in_remaining       (checked_remaining),
    .load_shadow        (load_half0),
    .clear_shadow       (clear_shadow),
    .load_data          (load_data[WALKER_LOW +: 19]),
    .shadow_data        (walker_shadow),
    .swap_next          (walk_swap_next),
    .op_valid           (walk_valid),
    .op_taken           (walk_taken),
    .op_swap            (walk_swap),
    .op_user            (walk_user),
    .op_data            (walk_data),
    .op_low             (walk_low),
    .op_high            (walk_high),
    .op_mask            (walk_mask),
    .op_segment         (walk_segment),
    .op_start           (walk_start),
    .op_last            (walk_last),
    .op_error           (walk_error),
    .op_fcs_bad         (walk_fcs_bad),
    .op_end             (walk_end),
    .op_delimiter_event (walk_delimiter_event),
    .op_cut_event       (walk_cut_event)
  );

  lane_fcs u_fcs (
    .core_clk            (core_clk),
    .core_reset          (core_reset),
    .swap_next           (walk_swap_next),
    .hold_swap           (hold_swap),
    .in_valid            (walk_valid),
    .in_taken            (walk_taken),
    .in_swap             (walk_swap),
    .in_user             (walk_user),
    .in_data             (walk_data),
    .in_low              (walk_low),
    .in_high             (walk_high),
    .in_mask             (walk_mask),
    .in_segment          (walk_segment),
    .in_start            (walk_start),
    .in_last             (walk_last),
    .in_error            (walk_error),
    .in_fcs_bad          (walk_fcs_bad),
    .in_end              (walk_end),
    .in_delimiter_event  (walk_delimiter_event),
    .in_cut_event        (walk_cut_event),
    .load_shadow         (load_half0),
    .clear_shadow        (clear_shadow),
    .load_data           (load_data[FCS_LOW +: 32]),
    .shadow_data         (fcs_shadow),
    .out_swap_next       (sum_swap_next),
    .out_valid           (sum_valid),
    .out_taken           (sum_taken),
    .out_user            (sum_user),
    .out_data            (sum_data),
    .out_low             (sum_low),
    .out_high            (sum_high),
    .out_segment         (sum_segment),
    .out_last            (sum_last),
    .out_error           (sum_error),
    .out_fcs_bad         (sum_fcs_bad),
    .out_end             (sum_end),
    .out_delimiter_event (sum_delimiter_event),
    .out_cut_event       (sum_cut_event),
    .out_crc             (sum_crc)
  );

  lane_realign u_realign (
    .core_clk           (core_clk),
    .core_reset         (core_reset),
    .swap_next          (sum_swap_next),
    .hold_swap          (hold_swap),
    .in_valid           (sum_valid),
    .in_taken           (sum_taken),
    .in_user            (sum_user),
    .in_data            (sum_data),
    .in_low             (sum_low),
    .in_high            (sum_high),
    .in_segment         (sum_segment),
    .in_last            (sum_last),
    .in_error           (sum_error),
    .in_fcs_bad         (sum_fcs_bad),
    .in_end             (sum_end),
    .in_delimiter_event (sum_delimiter_event),
    .in_cut_event       (sum_cut_event),
    .in_crc             (sum_crc),
    .load_count         (load_half0),
    .load_bytes         (load_half1),
    .clear_shadow       (clear_shadow),
    .load_count_data    (load_data[COUNT_LOW +: 6]),
    .load_bytes_data    (load_data),
    .shadow_count       (realign_shadow_count),
    .shadow_bytes       (realign_shadow_bytes),
    .swap_done          (swap_done),
    .push_space         (push_space),
    .push_valid         (push_valid),
    .push_data          (push_data),
    .push_keep          (push_keep),
    .push_last          (push_last),
    .push_user          (push_user),
    .push_end           (push_end),
    .push_null          (push_null),
    .lane_event         (lane_event)
  );

  lane_egress_queue u_egress (
    .core_clk     (core_clk),
    .core_reset   (core_reset),
    .push_space   (push_space),
    .push_valid   (push_valid),
    .push_data    (push_data),
    .push_keep    (push_keep),
    .push_last    (push_last),
    .push_user    (push_user),
    .push_end     (push_end),
    .push_null    (push_null),
    .egress_valid (egress_valid),
    .egress_ready (egress_ready),
    .egress_data  (egress_data),
    .egress_keep  (egress_keep),
    .egress_last  (egress_last),
    .egress_user  (egress_user),
    .egress_end   (egress_end),
    .egress_null  (egress_null)
  );

  // ---------------------------------------------------------------------------
  // Shadow contents for the carry memory
  // ---------------------------------------------------------------------------

  assign shadow_half0 = {{(256 - HALF0_USED){1'b0}}, realign_shadow_count, fcs_shadow,
                         walker_shadow, descrambler_shadow, aligner_shadow};
  assign shadow_half1 = realign_shadow_bytes;

endmodule
