// ============================================================================
// lane_walker.sv : A-MPDU walk, one MPDU segment a cycle
// ============================================================================

module lane_walker
  import deagg_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_reset,
  output logic                   upstream_ready,

  // words with their delimiter candidates
  input  logic                   in_valid,
  input  logic                   in_swap,
  input  logic [USER_W-1:0]      in_user,
  input  logic [4:0]             in_bytes,
  input  logic                   in_end,
  input  logic                   in_lost,
  input  logic [DATA_W-1:0]      in_data,
  input  logic [3:0]             in_start,
  input  logic [3:0]             in_bad,
  input  logic [3:0]             in_fits,
  input  logic [3:0]             in_short,
  input  logic [3:0][4:0]        in_high,
  input  logic [3:0][13:0]       in_remaining,

  // shadow context
  input  logic                   load_shadow,
  input  logic                   clear_shadow,
  input  logic [18:0]            load_data,
  output logic [18:0]            shadow_data,

  // segments
  output logic                   swap_next,
  output logic                   op_valid,
  input  logic                   op_taken,
  output logic                   op_swap,
  output logic [USER_W-1:0]      op_user,
  output logic [DATA_W-1:0]      op_data,
  output logic [4:0]             op_low,
  output logic [4:0]             op_high,
  output logic [15:0]            op_mask,
  output logic                   op_segment,
  output logic                   op_start,
  output logic                   op_last,
  output logic                   op_error,
  output logic                   op_fcs_bad,
  output logic                   op_end,
  output logic                   op_delimiter_event,
  output logic                   op_cut_event
);

  typedef struct packed {
    logic               swap;
    logic [USER_W-1:0]  user;
    logic [4:0]         bytes;
    logic               end_mark;
    logic               lost;
    logic [DATA_W-1:0]  data;
    logic [3:0]         start;
    logic [3:0]         bad;
    logic [3:0]         fits;
    logic [3:0]         short_length;
    logic [3:0][4:0]    high;
    logic [3:0][13:0]   remaining;
  } word_t;

  typedef struct packed {
    logic [13:0]  remaining;
    logic         searching;
    logic         error;
    logic         short_length;
    logic         fresh;
    logic         in_mpdu;
  } walk_t;

  // ---------------------------------------------------------------------------
  // Input queue of two words
  // ---------------------------------------------------------------------------

  // The walk reads the head register, and the stall toward the descrambler
  // comes from a register.

  word_t  upstream;
  word_t  word;
  word_t  second;
  logic   word_valid;
  logic   second_valid;
  logic   step;
  logic   consume;
  logic   refill;

  assign upstream = '{swap: in_swap, user: in_user, bytes: in_bytes, end_mark: in_end, lost: in_lost,
                      data: in_data, start: in_start, bad: in_bad, fits: in_fits,
                      short_length: in_short, high: in_high, remaining: in_remaining};

  assign upstream_ready = !second_valid;
  assign refill         = !word_valid || (step && consume);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      word_valid   <= 1'b0;
      second_valid <= 1'b0;
    end else if (refill) begin
      word_valid   <= second_valid || (upstream_ready && in_valid);
      second_valid <= 1'b0;
    end else if (upstream_ready && in_valid) begin
      second_valid <= 1'b1;
    end
  end

  // The second entry is loaded whenever it is free. Its valid bit tells
  // whether the word went there or straight to the head.
  always_ff @(posedge core_clk) begin
    if (refill) begin
      word <= second_valid ? second : upstream;
    end
    if (upstream_ready) begin
      second <= upstream;
    end
  end

  // ---------------------------------------------------------------------------
  // Walk
  // ---------------------------------------------------------------------------

  // A word that holds the end of one MPDU and the start of the next takes
  // one cycle for each, and quad is where the next cycle resumes.
  walk_t         live;
  walk_t         shadow;
  walk_t         current;
  walk_t         next;
  logic [1:0]    quad;
  logic [3:0]    position;
  logic          continuing;
  logic          swap_now;

  logic          ends_here;
  logic [3:0]    candidate;
  logic [3:0]    starts;
  logic [3:0]    below_start;
  logic          has_start;
  logic          bad_skipped;
  logic [1:0]    chosen;
  logic [4:0]    low;
  logic [4:0]    high;
  logic          ends_normally;
  logic          segment;
  logic          fresh_before;
  logic          mpdu_error;
  logic          mpdu_short;
  logic          delimiter_event;
  logic [4:0]    next_position;
  logic          more;
  logic          stream_stop;
  logic          cut;
  logic [15:0]   byte_mask;

  assign position  = {quad, 2'b00};
  assign step      = word_valid && (!op_valid || op_taken);
  assign swap_now  = word.swap && !continuing;
  assign current   = swap_now ? shadow : live;
  assign swap_next = step && swap_now;

  // An MPDU that goes on from an earlier word resumes at byte 0. Such a word
  // is full or empty, except the last word of a stream, which cuts the MPDU.
  assign ends_here = current.remaining[13:5] == 9'd0 && current.remaining[4:0] <= word.bytes;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      candidate[c] = {1'b0, position} <= 5'(4 * c);
    end
    starts      = word.start & candidate;
    has_start   = |starts;
    below_start = {!(|starts[2:0]), !(|starts[1:0]), !starts[0], 1'b1} & ~starts;
    bad_skipped = |(word.bad & candidate & below_start);
    chosen      = starts[0] ? 2'd0 : starts[1] ? 2'd1 : starts[2] ? 2'd2 : 2'd3;
  end

  always_comb begin
    next            = current;
    low             = word.bytes;
    high            = word.bytes;
    ends_normally   = 1'b0;
    fresh_before    = 1'b0;
    mpdu_error      = current.error;
    mpdu_short      = current.short_length;
    delimiter_event = 1'b0;
    if (current.in_mpdu) begin
      // MPDU going on
      low            = 5'd0;
      high           = ends_here ? current.remaining[4:0] : word.bytes;
      ends_normally  = ends_here;
      fresh_before   = current.fresh;
      next.in_mpdu   = !ends_here;
      next.remaining = word.bytes[4] ? current.remaining - 14'd16 : current.remaining;
    end else begin
      // delimiter search up to the first MPDU start
      delimiter_event = bad_skipped && !current.searching;
      next.searching  = current.searching || bad_skipped;
      if (has_start) begin
        low               = 5'(4 * chosen + 4);
        high              = word.fits[chosen] ? word.high[chosen] : word.bytes;
        ends_normally     = word.fits[chosen];
        fresh_before      = 1'b1;
        mpdu_error        = current.searching || bad_skipped;
        mpdu_short        = word.short_length[chosen];
        next.in_mpdu      = !word.fits[chosen];
        next.remaining    = word.remaining[chosen];
        next.searching    = 1'b0;
        next.error        = mpdu_error;
        next.short_length = mpdu_short;
      end
    end
    segment       = high > low;
    next.fresh    = fresh_before && !segment;
    next_position = (high + 5'd3) & 5'b11100;
    more          = ends_normally && (next_position + 5'd4 <= word.bytes);
    consume       = !more;
    stream_stop   = consume && (word.end_mark || word.lost);
    cut           = stream_stop && next.in_mpdu && !next.fresh;
    if (stream_stop) begin
      next = '0;
    end
  end

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      byte_mask[b] = 5'(b) >= low && 5'(b) < high;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      live       <= '0;
      shadow     <= '0;
      quad       <= '0;
      continuing <= 1'b0;
    end else begin
      if (step) begin
        live       <= next;
        quad       <= consume ? 2'd0 : next_position[3:2];
        continuing <= !consume;
      end
      if (load_shadow) begin
        shadow <= walk_t'(load_data);
      end else if (clear_shadow) begin
        shadow <= '0;
      end else if (step && swap_now) begin
        shadow <= live;
      end
    end
  end

  assign shadow_data = shadow;

  // ---------------------------------------------------------------------------
  // Segment register
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      op_valid <= 1'b0;
    end else if (step) begin
      op_valid <= 1'b1;
    end else if (op_taken) begin
      op_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (step) begin
      op_swap            <= swap_now;
      op_user            <= word.user;
      op_data            <= word.data;
      op_low             <= low;
      op_high            <= high;
      op_mask            <= byte_mask;
      op_segment         <= segment;
      op_start           <= segment && fresh_before;
      op_last            <= ends_normally || cut;
      op_error           <= mpdu_error || cut;
      op_fcs_bad         <= mpdu_short || cut;
      op_end             <= consume && word.end_mark;
      op_delimiter_event <= delimiter_event;
      op_cut_event       <= consume && word.lost;
    end
  end

endmodule
