// ============================================================================
// top_egress_station.sv : spine egress station of a west slice
// ============================================================================

module top_egress_station #(
  parameter int WIDTH = 299
)
(
  input  logic             core_clk,
  input  logic             core_reset,
  input  logic             scan_enable,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  // held until out_ready takes it
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic reset;

  always_ff @(posedge core_clk) begin
    reset <= core_reset;
  end

  top_egress_queue #(
    .WIDTH   (WIDTH),
    .LATENCY (2)
  ) u_queue (
    .core_clk        (core_clk),
    .reset           (reset),
    .scan_enable     (scan_enable),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_data         (in_data),
    .head_valid      (out_valid),
    .head_data       (out_data),
    .head_valid_next (),
    .head_data_next  (),
    .head_release    (out_valid & out_ready)
  );

endmodule
