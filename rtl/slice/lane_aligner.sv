// ============================================================================
// lane_aligner.sv : PSDU bit stream onto 128-bit words
// ============================================================================

module lane_aligner
  import deagg_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_reset,
  input  logic                   advance,

  // head of the word buffer
  input  logic                   head_valid,
  input  logic [DATA_W-1:0]      head_data,
  input  logic [7:0]             head_bits,
  input  logic [USER_W-1:0]      head_user,
  input  logic                   head_format,
  input  logic                   head_psdu_last,
  input  logic                   head_swap,
  input  logic                   head_reload,
  input  logic                   head_opening,
  input  logic                   head_lost,
  output logic                   head_pop,
  input  logic                   reload_done,

  // shadow context
  input  logic                   load_shadow,
  input  logic                   clear_shadow,
  input  logic [138:0]           load_data,
  output logic [138:0]           shadow_data,
  output logic                   shadow_open,

  // aligned words
  output logic                   swap_next,
  output logic                   item_valid,
  output logic                   item_swap,
  output logic [USER_W-1:0]      item_user,
  output logic                   item_seed,
  output logic [7:0]             item_bits,
  output logic                   item_end,
  output logic                   item_lost,
  output logic                   item_format,
  output logic [DATA_W-1:0]      item_data
);

  typedef struct packed {
    logic [DATA_W-1:0]  hold;
    logic [6:0]         fill;
    logic               format;
    logic               skip;
    logic               drop;
    logic               open;
  } stream_t;

  localparam stream_t CLOSED = '{hold: '0, fill: '0, format: 1'b0, skip: 1'b0, drop: 1'b0, open: 1'b0};

  // A PSDU starts 16 bits short of a word, so the first word out holds the
  // SERVICE field in bits 127:112. That word only seeds the descrambler.
  localparam logic [6:0] SERVICE_FILL = 7'd112;

  stream_t              live;
  stream_t              shadow;
  stream_t              current;
  stream_t              base;
  stream_t              next;
  logic                 started;
  logic                 reload_ready;
  logic                 flush_pending;
  logic [USER_W-1:0]    flush_user;
  logic                 swap_now;
  logic                 blocked;
  logic                 process_head;
  logic                 do_flush;
  logic                 opening;
  logic                 closing;
  logic                 active;
  logic                 psdu_end;
  logic [7:0]           total;
  logic [2*DATA_W-1:0]  window;
  logic                 emit;
  logic                 set_flush;

  logic                 out_valid;
  logic                 out_seed;
  logic [7:0]           out_bits;
  logic                 out_end;
  logic                 out_lost;
  logic [DATA_W-1:0]    out_data;

  // ---------------------------------------------------------------------------
  // Head selection
  // ---------------------------------------------------------------------------

  assign swap_now     = head_swap && !started;
  assign blocked      = swap_now && head_reload && !reload_ready;
  assign do_flush     = advance && flush_pending;
  assign process_head = advance && !flush_pending && head_valid && !blocked;
  assign current      = swap_now ? shadow : live;
  assign opening      = head_opening && !current.open;
  assign closing      = head_opening && current.open;

  always_comb begin
    base = current;
    if (opening) begin
      base.open   = 1'b1;
      base.drop   = 1'b0;
      base.skip   = 1'b1;
      base.format = head_format;
      base.fill   = SERVICE_FILL;
      base.hold   = '0;
    end
  end

  // The three possible fill levels are summed in parallel and chosen late
  always_comb begin
    logic [7:0] total_live;
    logic [7:0] total_shadow;
    logic [7:0] total_open;
    total_live   = {1'b0, live.fill} + head_bits;
    total_shadow = {1'b0, shadow.fill} + head_bits;
    total_open   = {1'b0, SERVICE_FILL} + head_bits;
    total        = opening ? total_open : swap_now ? total_shadow : total_live;
  end

  assign active   = base.open && !base.drop;
  assign psdu_end = head_psdu_last;
  assign emit     = total[7];
  assign window   = {{DATA_W{1'b0}}, base.hold} | ({{DATA_W{1'b0}}, head_data} << base.fill);

  // ---------------------------------------------------------------------------
  // Word and state
  // ---------------------------------------------------------------------------

  always_comb begin
    next      = base;
    out_valid = 1'b0;
    out_seed  = 1'b0;
    out_bits  = 8'd0;
    out_end   = 1'b0;
    out_lost  = 1'b0;
    out_data  = window[DATA_W-1:0];
    set_flush = 1'b0;
    if (do_flush) begin
      out_valid = 1'b1;
      out_bits  = {1'b0, live.fill};
      out_end   = 1'b1;
      out_data  = live.hold;
      next      = CLOSED;
    end else if (process_head) begin
      out_valid = 1'b1;
      if (head_lost) begin
        // flush what was received, then drop until the next PSDU
        if (current.open && !current.drop) begin
          out_bits  = current.skip ? 8'd0 : {1'b0, current.fill};
          out_data  = current.hold;
          out_lost  = 1'b1;
          out_end   = head_psdu_last;
          next      = CLOSED;
          next.open = !head_psdu_last;
          next.drop = !head_psdu_last;
        end else if (current.open && head_psdu_last) begin
          out_end = 1'b1;
          next    = CLOSED;
        end else begin
          next = current;
        end
      end else if (closing) begin
        // a new PSDU while the old one is open ends the old one first
        out_bits = (current.drop || current.skip) ? 8'd0 : {1'b0, current.fill};
        out_data = current.hold;
        out_end  = 1'b1;
        next     = CLOSED;
      end else if (active) begin
        if (emit) begin
          out_seed  = base.skip;
          out_bits  = base.skip ? 8'd0 : 8'd128;
          next.hold = window[2*DATA_W-1:DATA_W];
          next.fill = total[6:0];
          next.skip = 1'b0;
        end else begin
          next.hold = window[DATA_W-1:0];
          next.fill = total[6:0];
        end
        if (psdu_end) begin
          if (emit && total[6:0] != 7'd0) begin
            set_flush = 1'b1;
          end else if (emit) begin
            out_end = 1'b1;
            next    = CLOSED;
          end else begin
            out_bits = base.skip ? 8'd0 : total;
            out_end  = 1'b1;
            next     = CLOSED;
          end
        end
      end else if (base.open && psdu_end) begin
        out_end = 1'b1;
        next    = CLOSED;
      end
    end
  end

  assign head_pop  = process_head && !closing;
  assign swap_next = process_head && swap_now;

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      {live.fill, live.format, live.skip, live.drop, live.open}           <= '0;
      {shadow.fill, shadow.format, shadow.skip, shadow.drop, shadow.open} <= '0;
      started       <= 1'b0;
      flush_pending <= 1'b0;
      reload_ready  <= 1'b0;
    end else begin
      // A head that needs a reloaded shadow waits for its own reload
      if (reload_done) begin
        reload_ready <= 1'b1;
      end else if (process_head && swap_now && head_reload) begin
        reload_ready <= 1'b0;
      end
      if (do_flush || process_head) begin
        {live.fill, live.format, live.skip, live.drop, live.open} <= {next.fill, next.format, next.skip, next.drop, next.open};
      end
      if (load_shadow) begin
        {shadow.fill, shadow.format, shadow.skip, shadow.drop, shadow.open} <= load_data[10:0];
      end else if (clear_shadow) begin
        {shadow.fill, shadow.format, shadow.skip, shadow.drop, shadow.open} <= '0;
      end else if (process_head && swap_now) begin
        {shadow.fill, shadow.format, shadow.skip, shadow.drop, shadow.open} <= {live.fill, live.format, live.skip, live.drop, live.open};
      end
      if (process_head) begin
        started <= closing;
      end
      if (do_flush) begin
        flush_pending <= 1'b0;
      end else if (process_head) begin
        flush_pending <= set_flush;
      end
    end
  end

  // The hold is cleared when a PSDU opens, so it needs no reset
  always_ff @(posedge core_clk) begin
    if (do_flush || process_head) begin
      live.hold <= next.hold;
    end
    if (load_shadow) begin
      shadow.hold <= load_data[138:11];
    end else if (clear_shadow) begin
      shadow.hold <= '0;
    end else if (process_head && swap_now) begin
      shadow.hold <= live.hold;
    end
    if (process_head) begin
      flush_user <= head_user;
    end
  end

  assign shadow_data = shadow;
  assign shadow_open = shadow.open;

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      item_valid <= 1'b0;
    end else if (advance) begin
      item_valid <= out_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance) begin
      item_swap   <= swap_next;
      item_user   <= do_flush ? flush_user : head_user;
      item_seed   <= out_seed;
      item_bits   <= out_bits;
      item_end    <= out_end;
      item_lost   <= out_lost;
      item_format <= do_flush ? live.format : base.format;
      item_data   <= out_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!core_reset) begin
      assert (!((load_shadow || clear_shadow) && process_head && swap_now))
        else $error("shadow loaded during an exchange");
    end
  end

endmodule
