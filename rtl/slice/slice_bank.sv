// ============================================================================
// slice_bank.sv : reorder bank with two read ports
// ============================================================================

module slice_bank
  import deagg_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          reset,
  input  logic                          scan_enable,

  // write, from the write station
  input  logic                          write_valid,
  input  logic [LOCAL_SLOT_W-1:0]       write_slot,
  input  logic [WORD_W-1:0]             write_word,
  input  logic [DATA_W-1:0]             write_data,
  input  logic [SIDEBAND_W-1:0]         write_sideband,

  // granted reads, from the request station
  input  logic [1:0]                    grant_valid,
  input  logic [2*LOCAL_SLOT_W-1:0]     grant_slot,
  input  logic [2*WORD_W-1:0]           grant_word,
  input  logic [2*LANE_W-1:0]           grant_lane,

  // read returns, to the return station
  output logic [1:0]                    return_valid,
  output logic [2*LANE_W-1:0]           return_lane,
  output logic [2*RETURN_W-1:0]         return_data
);

  localparam int READ_PORTS = 2;
  localparam int MACRO_W    = $clog2(MACROS_PER_BANK);
  localparam int ADDRESS_W  = LOCAL_SLOT_W + WORD_W - MACRO_W;

  // ---------------------------------------------------------------------------
  // Bank input register (edge 3)
  // ---------------------------------------------------------------------------

  logic                                       input_write_valid;
  logic [LOCAL_SLOT_W-1:0]                    input_write_slot;
  logic [WORD_W-1:0]                          input_write_word;
  logic [DATA_W-1:0]                          input_write_data;
  logic [SIDEBAND_W-1:0]                      input_write_sideband;
  logic [READ_PORTS-1:0]                      input_grant_valid;
  logic [READ_PORTS-1:0][LOCAL_SLOT_W-1:0]    input_grant_slot;
  logic [READ_PORTS-1:0][WORD_W-1:0]          input_grant_word;
  logic [READ_PORTS-1:0][LANE_W-1:0]          input_grant_lane;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      input_write_valid <= 1'b0;
      input_grant_valid <= '0;
    end else begin
      input_write_valid <= write_valid;
      input_grant_valid <= grant_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    input_write_slot     <= write_slot;
    input_write_word     <= write_word;
    input_write_data     <= write_data;
    input_write_sideband <= write_sideband;
    input_grant_slot     <= grant_slot;
    input_grant_word     <= grant_word;
    input_grant_lane     <= grant_lane;
  end

  // ---------------------------------------------------------------------------
  // Word placement: word w of slot s in macro (w + s) mod 4, address s*4 + w/4
  // ---------------------------------------------------------------------------

  logic [MACRO_W-1:0]                         write_macro;
  logic [ADDRESS_W-1:0]                       write_address;
  logic [READ_PORTS-1:0][MACRO_W-1:0]         read_macro;
  logic [READ_PORTS-1:0][ADDRESS_W-1:0]       read_address;

  always_comb begin
    write_macro   = input_write_word[MACRO_W-1:0] + input_write_slot[MACRO_W-1:0];
    write_address = {input_write_slot, input_write_word[WORD_W-1:MACRO_W]};
    for (int port = 0; port < READ_PORTS; port++) begin
      read_macro[port]   = input_grant_word[port][MACRO_W-1:0] + input_grant_slot[port][MACRO_W-1:0];
      read_address[port] = {input_grant_slot[port], input_grant_word[port][WORD_W-1:MACRO_W]};
    end
  end

  // ---------------------------------------------------------------------------
  // Macros (read at edge 4)
  // ---------------------------------------------------------------------------

  logic [MACROS_PER_BANK-1:0][DATA_W-1:0]     macro_read_data;

  for (genvar macro = 0; macro < MACROS_PER_BANK; macro++) begin : g_macro
    logic                  write_hit;
    logic [READ_PORTS-1:0] read_hit;
    logic                  enable;
    logic [ADDRESS_W-1:0]  address;

    always_comb begin
      write_hit = input_write_valid && write_macro == MACRO_W'(macro);
      for (int port = 0; port < READ_PORTS; port++) begin
        read_hit[port] = input_grant_valid[port] && read_macro[port] == MACRO_W'(macro);
      end
      enable = write_hit || (|read_hit);
    end

    // The sources are exclusive on every macro, so an AND-OR select serves.
    always_comb begin
      address = {ADDRESS_W{write_hit}} & write_address;
      for (int port = 0; port < READ_PORTS; port++) begin
        address = address | ({ADDRESS_W{read_hit[port]}} & read_address[port]);
      end
    end

    bank_memory u_memory (
      .clk          (core_clk),
      .enable       (enable),
      .write_enable (write_hit),
      .address      (address),
      .write_data   (input_write_data),
      .read_data    (macro_read_data[macro])
    );
  end

  // ---------------------------------------------------------------------------
  // Slot descriptors
  // ---------------------------------------------------------------------------

  logic [READ_PORTS-1:0]                      read_valid;
  logic [READ_PORTS-1:0][MACRO_W-1:0]         read_source;
  logic [READ_PORTS-1:0][LOCAL_SLOT_W-1:0]    read_slot;
  logic [READ_PORTS-1:0][LANE_W-1:0]          read_lane;
  logic [READ_PORTS-1:0][SIDEBAND_W-1:0]      read_sideband;

  // Written at edge 4 and read after it, so a read granted in the cycle of
  // the slot's last write still returns that write's descriptor.
  slice_descriptor_table #(
    .READ_PORTS (READ_PORTS)
  ) u_descriptor_table (
    .core_clk       (core_clk),
    .reset          (reset),
    .scan_enable    (scan_enable),
    .write_valid    (input_write_valid),
    .write_slot     (input_write_slot),
    .write_sideband (input_write_sideband),
    .read_slot      (read_slot),
    .read_sideband  (read_sideband)
  );

  // ---------------------------------------------------------------------------
  // Read tracking (edge 4)
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (reset) begin
      read_valid <= '0;
    end else begin
      read_valid <= input_grant_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    read_source <= read_macro;
    read_slot   <= input_grant_slot;
    read_lane   <= input_grant_lane;
  end

  // ---------------------------------------------------------------------------
  // Capture register (edge 5), after the one port select
  // ---------------------------------------------------------------------------

  logic [READ_PORTS-1:0]                      capture_valid;
  logic [READ_PORTS-1:0][LANE_W-1:0]          capture_lane;
  logic [READ_PORTS-1:0][RETURN_W-1:0]        capture_data;
  logic [READ_PORTS-1:0][RETURN_W-1:0]        output_data;
  logic [READ_PORTS-1:0][LANE_W-1:0]          output_lane;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      capture_valid <= '0;
    end else begin
      capture_valid <= read_valid;
    end
  end

  for (genvar port = 0; port < READ_PORTS; port++) begin : g_port
    logic capture_clk;
    logic output_clk;

    clock_gate u_capture_gate (
      .clk         (core_clk),
      .enable      (read_valid[port] || reset),
      .test_enable (scan_enable),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      capture_lane[port] <= read_lane[port];
      capture_data[port] <= {read_sideband[port], macro_read_data[read_source[port]]};
    end

    // -------------------------------------------------------------------------
    // Bank output register (edge 6)
    // -------------------------------------------------------------------------

    clock_gate u_output_gate (
      .clk         (core_clk),
      .enable      (capture_valid[port] || reset),
      .test_enable (scan_enable),
      .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
      output_lane[port] <= capture_lane[port];
      output_data[port] <= capture_data[port];
    end

    assign return_lane[port*LANE_W +: LANE_W]       = output_lane[port];
    assign return_data[port*RETURN_W +: RETURN_W]   = output_data[port];
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      return_valid <= '0;
    end else begin
      return_valid <= capture_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Grant rules kept by the request station
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!reset) begin
      for (int port = 0; port < READ_PORTS; port++) begin
        assert (!(input_write_valid && input_grant_valid[port] && write_macro == read_macro[port]))
          else $error("bank: read port %0d granted on the macro of the write", port);
      end
      assert (!(&input_grant_valid && read_macro[0] == read_macro[1]))
        else $error("bank: both read ports granted on one macro");
      assert (!(&input_grant_valid && input_grant_lane[0] == input_grant_lane[1]))
        else $error("bank: both read ports granted to one lane");
    end
  end

endmodule
