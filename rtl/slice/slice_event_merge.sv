// ============================================================================
// slice_event_merge.sv : lane event pulses onto the slice events
// ============================================================================

module slice_event_merge
  import deagg_pkg::*;
#(
  parameter int LANES = LANES_PER_SLICE
) (
  input  logic                          core_clk,
  input  logic                          reset,

  input  logic [LANES-1:0][EVENT_W-1:0] lane_event,
  output logic [EVENT_W-1:0]            slice_event
);

  // Events of one kind that meet in a cycle leave one per cycle from a
  // backlog count, because slice_event carries one pulse per kind and cycle.
  localparam int BACKLOG_W = 8;
  localparam int ARRIVAL_W = $clog2(LANES + 1);
  localparam int SUM_W     = BACKLOG_W + 1;

  logic [EVENT_W-1:0][BACKLOG_W-1:0] backlog;
  logic [EVENT_W-1:0][BACKLOG_W-1:0] backlog_next;
  logic [EVENT_W-1:0][ARRIVAL_W-1:0] arrivals;
  logic [EVENT_W-1:0]                busy;

  // The sums for every arrival count start from the register alone, so the
  // lane events only steer the final select.
  always_comb begin
    for (int kind = 0; kind < EVENT_W; kind++) begin
      arrivals[kind] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        arrivals[kind] = arrivals[kind] + ARRIVAL_W'(lane_event[lane][kind]);
      end
      busy[kind]         = backlog[kind] != '0 || arrivals[kind] != '0;
      backlog_next[kind] = '0;
      for (int count = 0; count <= LANES; count++) begin
        if (busy[kind] && arrivals[kind] == ARRIVAL_W'(count)) begin
          backlog_next[kind] = backlog[kind] + BACKLOG_W'(count) - BACKLOG_W'(1);
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      slice_event <= '0;
      backlog     <= '0;
    end else begin
      slice_event <= busy;
      backlog     <= backlog_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset) begin
      for (int kind = 0; kind < EVENT_W; kind++) begin
        assert (SUM_W'(backlog[kind]) + SUM_W'(arrivals[kind]) <= SUM_W'(1 << BACKLOG_W))
          else $error("events: backlog of kind %0d overflows", kind);
      end
    end
  end

endmodule
