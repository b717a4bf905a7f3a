// ============================================================================
// lane_egress_queue.sv : two-word egress output queue
// ============================================================================

module lane_egress_queue
  import deagg_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_reset,

  // words from the realignment
  output logic                        push_space,
  input  logic                        push_valid,
  input  logic [EGRESS_DATA_W-1:0]    push_data,
  input  logic [EGRESS_KEEP_W-1:0]    push_keep,
  input  logic                        push_last,
  input  logic [EGRESS_USER_W-1:0]    push_user,
  input  logic                        push_end,
  input  logic                        push_null,

  // egress port of the lane
  output logic                        egress_valid,
  input  logic                        egress_ready,
  output logic [EGRESS_DATA_W-1:0]    egress_data,
  output logic [EGRESS_KEEP_W-1:0]    egress_keep,
  output logic                        egress_last,
  output logic [EGRESS_USER_W-1:0]    egress_user,
  output logic                        egress_end,
  output logic                        egress_null
);

  localparam int WORD_BITS = EGRESS_DATA_W + EGRESS_KEEP_W + EGRESS_USER_W + 3;

  // Two entries used as a ring. The ready input moves only the read pointer
  // and the valid bits, because it comes late from the slice arbiter.
  logic [WORD_BITS-1:0]  incoming;
  logic [WORD_BITS-1:0]  word [2];
  logic [1:0]            word_valid;
  logic                  read_pointer;
  logic                  write_pointer;
  logic                  pop;

  assign incoming   = {push_data, push_keep, push_last, push_user, push_end, push_null};
  assign pop        = word_valid[read_pointer] && egress_ready;
  assign push_space = !(&word_valid);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      word_valid    <= '0;
      read_pointer  <= 1'b0;
      write_pointer <= 1'b0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (push_valid && write_pointer == 1'(i)) begin
          word_valid[i] <= 1'b1;
        end else if (pop && read_pointer == 1'(i)) begin
          word_valid[i] <= 1'b0;
        end
      end
      if (push_valid) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < 2; i++) begin
      if (push_valid && write_pointer == 1'(i)) begin
        word[i] <= incoming;
      end
    end
  end

  assign egress_valid = word_valid[read_pointer];
  assign {egress_data, egress_keep, egress_last, egress_user, egress_end, egress_null} = word[read_pointer];

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!core_reset) begin
      assert (!(push_valid && word_valid[write_pointer]))
        else $error("egress word pushed into a full queue");
    end
  end

endmodule
