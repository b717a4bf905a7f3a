// ============================================================================
// lane_realign.sv : MPDU bytes onto 256-bit egress words
// ============================================================================

module lane_realign
  import deagg_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_reset,

  // segments with their CRC
  input  logic                        swap_next,
  output logic                        hold_swap,
  input  logic                        in_valid,
  output logic                        in_taken,
  input  logic [USER_W-1:0]           in_user,
  input  logic [DATA_W-1:0]           in_data,
  input  logic [4:0]                  in_low,
  input  logic [4:0]                  in_high,
  input  logic                        in_segment,
  input  logic                        in_last,
  input  logic                        in_error,
  input  logic                        in_fcs_bad,
  input  logic                        in_end,
  input  logic                        in_delimiter_event,
  input  logic                        in_cut_event,
  input  logic [31:0]                 in_crc,

  // shadow context
  input  logic                        load_count,
  input  logic                        load_bytes,
  input  logic                        clear_shadow,
  input  logic [5:0]                  load_count_data,
  input  logic [255:0]                load_bytes_data,
  output logic [5:0]                  shadow_count,
  output logic [255:0]                shadow_bytes,
  output logic                        swap_done,

  // egress words
  input  logic                        push_space,
  output logic                        push_valid,
  output logic [EGRESS_DATA_W-1:0]    push_data,
  output logic [EGRESS_KEEP_W-1:0]    push_keep,
  output logic                        push_last,
  output logic [EGRESS_USER_W-1:0]    push_user,
  output logic                        push_end,
  output logic                        push_null,

  output logic [EVENT_W-1:0]          lane_event
);

  // ---------------------------------------------------------------------------
  // FCS check values for each end byte
  // ---------------------------------------------------------------------------

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;
  localparam logic [31:0] RESIDUE    = 32'hDEBB20E3;

  typedef logic [31:0][31:0] check_table_t;

  // Index: the end byte of the last segment (1 to 16)
  function automatic check_table_t check_table();
    check_table_t table_values;
    logic [31:0]  state;
    table_values = '0;
    for (int b = 1; b <= 16; b++) begin
      state = RESIDUE;
      for (int i = 0; i < 8 * (16 - b); i++) begin
        state = state[0] ? (state >> 1) ^ POLYNOMIAL : (state >> 1);
      end
      table_values[b] = state;
    end
    return table_values;
  endfunction

  localparam check_table_t CHECKS = check_table();

  function automatic logic [EGRESS_KEEP_W-1:0] keep_of(input logic [5:0] count);
    logic [EGRESS_KEEP_W-1:0] keep;
    for (int b = 0; b < EGRESS_KEEP_W; b++) begin
      keep[b] = 6'(b) < count;
    end
    return keep;
  endfunction

  function automatic logic [EGRESS_DATA_W-1:0] bytes_of(input logic [EGRESS_KEEP_W-1:0] keep);
    logic [EGRESS_DATA_W-1:0] mask;
    for (int b = 0; b < EGRESS_KEEP_W; b++) begin
      mask[8*b +: 8] = {8{keep[b]}};
    end
    return mask;
  endfunction

  // ---------------------------------------------------------------------------
  // Placement of the segment after the pending bytes
  // ---------------------------------------------------------------------------

  logic [255:0]               live_bytes;
  logic [5:0]                 live_count;
  logic [4:0]                 length;
  logic [5:0]                 total;
  logic [3:0]                 shift;
  logic [255:0]               rotated;
  logic [255:0]               merged;
  logic                       over;
  logic                       fcs_ok;
  logic                       take;
  logic                       flush_now;
  logic [DATA_W-1:0]          turned;
  logic [255:0]               after_bytes;
  logic [5:0]                 after_count;
  logic                       flush_pending;
  logic                       flush_error;
  logic                       flush_fcs;
  logic                       flush_end;
  logic [USER_W-1:0]          flush_user;
  logic [EGRESS_KEEP_W-1:0]   total_keep;
  logic [EGRESS_KEEP_W-1:0]   count_keep;

  assign take      = in_valid && push_space && !flush_pending;
  assign flush_now = flush_pending && push_space;
  assign in_taken  = take;
  assign swap_done = swap_next;

  // The exchange is made as the segment that needs it enters, so that the
  // segment finds its bytes in the live registers. Such a segment is held
  // back while a last segment waits here, so that no word is owed to the
  // old user when the exchange is made.
  assign hold_swap = flush_pending || (in_valid && in_last);
  assign length    = in_segment ? in_high - in_low : 5'd0;
  assign total     = live_count + {1'b0, length};
  assign shift     = live_count[3:0] - in_low[3:0];
  assign over      = total > 6'd32;

  // Data byte k lands at (count + k - low) mod 32. That placement repeats
  // every 16 bytes, so the word is turned by shift mod 16 and doubled.
  always_comb begin
    logic [2*DATA_W-1:0] doubled;
    doubled = {in_data, in_data};
    turned  = doubled[DATA_W - 8 * shift +: DATA_W];
    rotated = {turned, turned};
  end

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      merged[8*b +: 8] = (6'(b) < live_count) ? live_bytes[8*b +: 8] : rotated[8*b +: 8];
    end
  end

  assign fcs_ok     = !in_fcs_bad && in_crc == CHECKS[in_high];
  assign total_keep = keep_of(total);
  assign count_keep = keep_of(live_count);

  // ---------------------------------------------------------------------------
  // Egress word
  // ---------------------------------------------------------------------------

  always_comb begin
    push_valid = 1'b0;
    push_data  = merged;
    push_keep  = '1;
    push_last  = 1'b0;
    push_user  = {2'b00, in_user};
    push_end   = 1'b0;
    push_null  = 1'b0;
    if (flush_now) begin
      push_valid = 1'b1;
      push_data  = live_bytes & bytes_of(count_keep);
      push_keep  = count_keep;
      push_last  = 1'b1;
      push_user  = {flush_error, flush_fcs, flush_user};
      push_end   = flush_end;
    end else if (take) begin
      if (over) begin
        push_valid = 1'b1;
      end else if (in_last) begin
        push_valid = 1'b1;
        push_data  = merged & bytes_of(total_keep);
        push_keep  = total_keep;
        push_last  = 1'b1;
        push_user  = {in_error, fcs_ok, in_user};
        push_end   = in_end;
      end else if (in_end) begin
        push_valid = 1'b1;
        push_data  = '0;
        push_keep  = '0;
        push_end   = 1'b1;
        push_null  = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  always_comb begin
    after_bytes = live_bytes;
    after_count = live_count;
    if (flush_now) begin
      after_count = '0;
    end else if (take) begin
      if (over) begin
        after_bytes = rotated;
        after_count = total - 6'd32;
      end else if (in_last) begin
        after_count = '0;
      end else begin
        after_bytes = merged;
        after_count = total;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      live_count    <= '0;
      shadow_count  <= '0;
      flush_pending <= 1'b0;
    end else begin
      live_count <= swap_next ? shadow_count : after_count;
      if (load_count) begin
        shadow_count <= load_count_data;
      end else if (clear_shadow) begin
        shadow_count <= '0;
      end else if (swap_next) begin
        shadow_count <= after_count;
      end
      if (flush_now) begin
        flush_pending <= 1'b0;
      end else if (take && over && in_last) begin
        flush_pending <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    live_bytes <= swap_next ? shadow_bytes : after_bytes;
    if (load_bytes) begin
      shadow_bytes <= load_bytes_data;
    end else if (swap_next) begin
      shadow_bytes <= after_bytes;
    end
    if (take && over && in_last) begin
      flush_error <= in_error;
      flush_fcs   <= fcs_ok;
      flush_end   <= in_end;
      flush_user  <= in_user;
    end
  end

  // ---------------------------------------------------------------------------
  // Events
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      lane_event <= '0;
    end else begin
      lane_event[EVENT_MPDU]      <= push_valid && push_last;
      lane_event[EVENT_FCS_ERROR] <= push_valid && push_last && !push_user[6];
      lane_event[EVENT_DELIMITER] <= take && in_delimiter_event;
      lane_event[EVENT_PSDU_CUT]  <= take && in_cut_event;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!core_reset) begin
      assert (!(take && over && in_end && !in_last))
        else $error("stream ended inside an MPDU without a last segment");
      assert (!(swap_next && (flush_pending || (take && over && in_last))))
        else $error("exchange while a word is owed to the old user");
    end
  end

endmodule
