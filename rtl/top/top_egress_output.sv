// ============================================================================
// top_egress_output.sv : east output station of one egress port
// ============================================================================

module top_egress_output
  import deagg_pkg::*;
#(
  parameter int LATENCY = 2
)
(
  input  logic                     core_clk,
  input  logic                     core_reset,
  input  logic                     scan_enable,

  // from the slice or its spine station
  input  logic                     in_valid,
  output logic                     in_ready,
  input  logic [EGRESS_DATA_W-1:0] in_data,
  input  logic [EGRESS_KEEP_W-1:0] in_keep,
  input  logic                     in_last,
  input  logic [EGRESS_USER_W-1:0] in_user,
  input  logic                     in_end,
  input  logic                     in_null,

  // egress port
  output logic                     tvalid,
  input  logic                     tready,
  output logic [EGRESS_DATA_W-1:0] tdata,
  output logic [EGRESS_KEEP_W-1:0] tkeep,
  output logic                     tlast,
  output logic [EGRESS_USER_W-1:0] tuser,

  // PSDU end accepted, to the re-sequencer
  output logic                     done_valid,
  output logic [USER_W-1:0]        done_user
);

  typedef struct packed {
    logic                     null_word;
    logic                     psdu_end;
    logic [EGRESS_USER_W-1:0] user;
    logic                     last;
    logic [EGRESS_KEEP_W-1:0] keep;
    logic [EGRESS_DATA_W-1:0] data;
  } word_t;

  localparam int WIDTH = $bits(word_t);

  logic  reset;
  word_t incoming;
  word_t head_word;
  word_t head_word_next;
  logic  head_valid;
  logic  head_valid_next;
  logic  head_release;

  always_ff @(posedge core_clk) begin
    reset <= core_reset;
  end

  assign incoming.null_word = in_null;
  assign incoming.psdu_end  = in_end;
  assign incoming.user      = in_user;
  assign incoming.last      = in_last;
  assign incoming.keep      = in_keep;
  assign incoming.data      = in_data;

  top_egress_queue #(
    .WIDTH   (WIDTH),
    .LATENCY (LATENCY)
  ) u_queue (
    .core_clk        (core_clk),
    .reset           (reset),
    .scan_enable     (scan_enable),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_data         (incoming),
    .head_valid      (head_valid),
    .head_data       (head_word),
    .head_valid_next (head_valid_next),
    .head_data_next  (head_word_next),
    .head_release    (head_release)
  );

  // ---------------------------------------------------------------------------
  // Port; a null word leaves the head without showing on the port
  // ---------------------------------------------------------------------------

  assign head_release = head_valid & (head_word.null_word | tready);

  always_ff @(posedge core_clk) begin
    if (reset) begin
      tvalid <= 1'b0;
    end else begin
      tvalid <= head_valid_next & ~head_word_next.null_word;
    end
  end

  // The head word has no reset, so tlast is gated to stay known while idle
  assign tdata = head_word.data;
  assign tkeep = head_word.keep;
  assign tlast = head_word.last & tvalid;
  assign tuser = head_word.user;

  // ---------------------------------------------------------------------------
  // Done report on the accepted end of a PSDU
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (reset) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= head_release & head_word.psdu_end;
    end
  end

  always_ff @(posedge core_clk) begin
    done_user <= head_word.user[USER_W-1:0];
  end

endmodule
