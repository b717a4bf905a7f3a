// ============================================================================
// top_request_station.sv : per-lane bank read request queue
// ============================================================================

module top_request_station
  import deagg_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       reset,

  // from the lane's slice output register
  input  logic                       request_valid,
  input  logic [SLOT_W-1:0]          request_slot,
  input  logic [WORD_W-1:0]          request_word,
  output logic                       request_credit,

  // head of the queue, to the arbiter
  output logic                       head_valid,
  output logic [NUM_BANKS-1:0]       head_bank,
  output logic [MACROS_PER_BANK-1:0] head_macro,
  output logic [LOCAL_SLOT_W-1:0]    head_slot,
  output logic [WORD_W-1:0]          head_word,
  input  logic                       grant
);

  // The head register is the first of the STATION_QUEUE_DEPTH entries, so the
  // queue behind it holds one fewer.
  localparam int DEPTH     = STATION_QUEUE_DEPTH - 1;
  localparam int COUNT_W   = $clog2(DEPTH + 1);
  localparam int POINTER_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  typedef struct packed {
    logic [SLOT_W-1:0] slot;
    logic [WORD_W-1:0] word;
  } request_t;

  request_t                   incoming;
  request_t                   queue [DEPTH];
  request_t                   queue_head;
  request_t                   next_head;
  logic     [COUNT_W-1:0]     count;
  logic     [POINTER_W-1:0]   read_pointer;
  logic     [POINTER_W-1:0]   write_pointer;
  logic                       head_free;
  logic                       pop;
  logic                       push;
  logic     [1:0]             macro_index;

  function automatic logic [POINTER_W-1:0] advance(input logic [POINTER_W-1:0] pointer);
    return (pointer == POINTER_W'(DEPTH - 1)) ? '0 : pointer + POINTER_W'(1);
  endfunction

  assign incoming.slot = request_slot;
  assign incoming.word = request_word;

  // ---------------------------------------------------------------------------
  // Queue control
  // ---------------------------------------------------------------------------

  // The grant comes late in the cycle, so it moves only the pointers and the
  // head register: an arriving request is written at the write pointer in any
  // case, and counts only when it does not go straight to the head.
  assign head_free = ~head_valid | grant;
  assign pop       = head_free & (count != '0);
  assign push      = request_valid & ~(head_free & (count == '0));
  assign next_head = (count != '0) ? queue_head : incoming;

  always_comb begin
    queue_head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_pointer == POINTER_W'(i)) begin
        queue_head = queue[i];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      count         <= '0;
      read_pointer  <= '0;
      write_pointer <= '0;
    end else begin
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
      if (pop) begin
        read_pointer <= advance(read_pointer);
      end
      if (push) begin
        write_pointer <= advance(write_pointer);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (request_valid && write_pointer == POINTER_W'(i)) begin
        queue[i] <= incoming;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Head register, decoded for the arbiter
  // ---------------------------------------------------------------------------

  assign macro_index = next_head.word[1:0] + next_head.slot[1:0];

  always_ff @(posedge core_clk) begin
    if (reset) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= (count != '0) | request_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (head_free) begin
      head_bank  <= NUM_BANKS'(1) << next_head.slot[SLOT_W-1 -: BANK_W];
      head_macro <= MACROS_PER_BANK'(1) << macro_index;
      head_slot  <= next_head.slot[LOCAL_SLOT_W-1:0];
      head_word  <= next_head.word;
    end
  end

  // ---------------------------------------------------------------------------
  // Credit, one pulse per dequeued request
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (reset) begin
      request_credit <= 1'b0;
    end else begin
      request_credit <= head_valid & grant;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset) begin
      assert (!(push && count == COUNT_W'(DEPTH) && !pop))
        else $error("request station overflow");
      assert (!(grant && !head_valid))
        else $error("grant without a request");
    end
  end

endmodule
