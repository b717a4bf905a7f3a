// ============================================================================
// slice_descriptor_table.sv : slot descriptors of one bank
// ============================================================================

module slice_descriptor_table
  import deagg_pkg::*;
#(
  parameter int READ_PORTS = 2
) (
  input  logic                                        core_clk,
  input  logic                                        reset,
  input  logic                                        scan_enable,

  input  logic                                        write_valid,
  input  logic [LOCAL_SLOT_W-1:0]                     write_slot,
  input  logic [SIDEBAND_W-1:0]                       write_sideband,

  input  logic [READ_PORTS-1:0][LOCAL_SLOT_W-1:0]     read_slot,
  output logic [READ_PORTS-1:0][SIDEBAND_W-1:0]       read_sideband
);

  logic [SIDEBAND_W-1:0] entry [SLOTS_PER_BANK];

  // ---------------------------------------------------------------------------
  // Entries, one clock gate each
  // ---------------------------------------------------------------------------

  for (genvar slot = 0; slot < SLOTS_PER_BANK; slot++) begin : g_entry
    logic                  entry_write;
    logic                  entry_clk;
    logic [SIDEBAND_W-1:0] value;

    assign entry_write = write_valid && write_slot == LOCAL_SLOT_W'(slot);

    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (entry_write || reset),
      .test_enable (scan_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= write_sideband;
    end

    assign entry[slot] = value;
  end

  // ---------------------------------------------------------------------------
  // Read ports
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int port = 0; port < READ_PORTS; port++) begin
      read_sideband[port] = entry[read_slot[port]];
    end
  end

endmodule
