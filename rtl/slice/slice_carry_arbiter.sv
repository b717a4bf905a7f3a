// ============================================================================
// slice_carry_arbiter.sv : carry memory shared by the lanes
// ============================================================================

module slice_carry_arbiter
  import deagg_pkg::*;
#(
  parameter int LANES = LANES_PER_SLICE
) (
  input  logic                          core_clk,
  input  logic                          reset,
  input  logic                          scan_enable,

  input  logic [LANES-1:0]              carry_valid,
  output logic [LANES-1:0]              carry_ready,
  input  logic [LANES-1:0]              carry_write,
  input  logic [LANES-1:0][5:0]         carry_address,
  input  logic [LANES-1:0][255:0]       carry_write_data,
  output logic [LANES-1:0]              carry_read_valid,
  output logic [255:0]                  carry_read_data
);

  // ---------------------------------------------------------------------------
  // Round-robin grant
  // ---------------------------------------------------------------------------

  logic [LANES-1:0] turn_mask;
  logic [LANES-1:0] masked_request;
  logic [LANES-1:0] candidates;
  logic [LANES-1:0] grant;

  always_comb begin
    masked_request = carry_valid & turn_mask;
    candidates     = (masked_request != '0) ? masked_request : carry_valid;
    grant          = candidates & (~candidates + LANES'(1));
  end

  assign carry_ready = grant;

  // Next turn starts above the lane just served.
  always_ff @(posedge core_clk) begin
    if (reset) begin
      turn_mask <= '1;
    end else if (grant != '0) begin
      turn_mask <= ~(grant | (grant - LANES'(1)));
    end
  end

  // ---------------------------------------------------------------------------
  // Macro access at the edge after the grant
  // ---------------------------------------------------------------------------

  logic         memory_enable;
  logic         memory_write;
  logic [5:0]   memory_address;
  logic [255:0] memory_write_data;
  logic [255:0] memory_read_data;

  // Lane outputs pass one AND-OR level to the macro pins, which also gives
  // the hold margin that a direct register connection would lack.
  always_comb begin
    memory_enable     = grant != '0;
    memory_write      = (grant & carry_write) != '0;
    memory_address    = '0;
    memory_write_data = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      memory_address    = memory_address | ({6{grant[lane]}} & carry_address[lane]);
      memory_write_data = memory_write_data | ({256{grant[lane]}} & carry_write_data[lane]);
    end
  end

  carry_memory u_memory (
    .clk          (core_clk),
    .enable       (memory_enable),
    .write_enable (memory_write),
    .address      (memory_address),
    .write_data   (memory_write_data),
    .read_data    (memory_read_data)
  );

  // ---------------------------------------------------------------------------
  // Read data capture, two cycles after the grant
  // ---------------------------------------------------------------------------

  logic [LANES-1:0] read_pending;
  logic             capture_clk;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      read_pending     <= '0;
      carry_read_valid <= '0;
    end else begin
      read_pending     <= grant & ~carry_write;
      carry_read_valid <= read_pending;
    end
  end

  clock_gate u_capture_gate (
    .clk         (core_clk),
    .enable      ((read_pending != '0) || reset),
    .test_enable (scan_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    carry_read_data <= memory_read_data;
  end

endmodule
