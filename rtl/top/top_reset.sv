// ============================================================================
// top_reset.sv : reset synchronizers and core reset distribution
// ============================================================================

module top_reset
  import deagg_pkg::*;
#(
  parameter int LEAVES = 8
)
(
  input  logic              core_clk,
  input  logic              core_reset_n,
  input  logic              apb_clk,
  input  logic              apb_reset_n,
  input  logic              test_mode,

  // asynchronous resets of the synchronizer cells
  output logic              core_reset_n_async,
  output logic              apb_reset_n_async,

  // synchronous, active-high resets
  output logic              apb_reset,
  output logic [LEAVES-1:0] core_reset
);

  logic core_reset_n_sync;
  logic apb_reset_n_sync;

  // ---------------------------------------------------------------------------
  // Release synchronizers
  // ---------------------------------------------------------------------------

  reset_synchronizer u_core_reset_sync (
    .clk         (core_clk),
    .reset_n_in  (core_reset_n),
    .reset_n_out (core_reset_n_sync)
  );

  reset_synchronizer u_apb_reset_sync (
    .clk         (apb_clk),
    .reset_n_in  (apb_reset_n),
    .reset_n_out (apb_reset_n_sync)
  );

  // In test mode the synchronizer cells take the reset pins directly, so that
  // the tester controls them, and every synchronous reset is held inactive.
  assign core_reset_n_async = test_mode ? core_reset_n : core_reset_n_sync;
  assign apb_reset_n_async  = test_mode ? apb_reset_n  : apb_reset_n_sync;
  assign apb_reset          = ~apb_reset_n_sync & ~test_mode;

  // ---------------------------------------------------------------------------
  // Core distribution tree
  // ---------------------------------------------------------------------------

  logic              root;
  logic [1:0]        branch;
  logic [LEAVES-1:0] leaf;

  always_ff @(posedge core_clk) begin
    root <= ~core_reset_n_sync & ~test_mode;
  end

  always_ff @(posedge core_clk) begin
    branch <= {2{root}};
  end

  // even leaves hang on branch 0, odd leaves on branch 1
  always_ff @(posedge core_clk) begin
    for (int i = 0; i < LEAVES; i++) begin
      leaf[i] <= branch[i % 2];
    end
  end

  assign core_reset = leaf & {LEAVES{~test_mode}};

endmodule
