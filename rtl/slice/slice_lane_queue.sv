// ============================================================================
// slice_lane_queue.sv : release queue of one parser lane
// ============================================================================

module slice_lane_queue
  import deagg_pkg::*;
(
  input  logic      core_clk,
  input  logic      reset,
  input  logic      scan_enable,

  // releases from the re-sequencer, and their credits
  input  logic      release_valid,
  input  release_t  release_entry,
  output logic      release_credit,

  // head entry to the lane
  output logic      entry_valid,
  input  logic      entry_ready,
  output release_t  entry
);

  localparam int POINTER_W = $clog2(LANE_QUEUE_DEPTH);
  localparam int COUNT_W   = $clog2(LANE_QUEUE_DEPTH + 1);

  // ---------------------------------------------------------------------------
  // Release input register
  // ---------------------------------------------------------------------------

  logic     push;
  release_t push_entry;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      push <= 1'b0;
    end else begin
      push <= release_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    push_entry <= release_entry;
  end

  // ---------------------------------------------------------------------------
  // Pointers and fill count
  // ---------------------------------------------------------------------------

  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0]   count;
  logic                 pop;

  assign entry_valid = count != '0;
  assign pop         = entry_valid && entry_ready;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + POINTER_W'(1);
      end
      if (pop) begin
        read_pointer <= read_pointer + POINTER_W'(1);
      end
      if (push && !pop) begin
        count <= count + COUNT_W'(1);
      end else if (pop && !push) begin
        count <= count - COUNT_W'(1);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Storage, one clock gate per entry
  // ---------------------------------------------------------------------------

  release_t storage [LANE_QUEUE_DEPTH];

  for (genvar index = 0; index < LANE_QUEUE_DEPTH; index++) begin : g_storage
    logic     storage_clk;
    release_t value;

    clock_gate u_gate (
      .clk         (core_clk),
      .enable      ((push && write_pointer == POINTER_W'(index)) || reset),
      .test_enable (scan_enable),
      .gated_clk   (storage_clk)
    );

    always_ff @(posedge storage_clk) begin
      value <= push_entry;
    end

    assign storage[index] = value;
  end

  assign entry = storage[read_pointer];

  // ---------------------------------------------------------------------------
  // Release credit output register
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (reset) begin
      release_credit <= 1'b0;
    end else begin
      release_credit <= pop;
    end
  end

  // The sender holds one credit per free entry, so a push never finds the
  // queue full, even when an entry leaves in the same cycle.
  always_ff @(posedge core_clk) begin
    if (!reset) begin
      assert (!(push && count == COUNT_W'(LANE_QUEUE_DEPTH)))
        else $error("lane queue: release without credit");
    end
  end

endmodule
