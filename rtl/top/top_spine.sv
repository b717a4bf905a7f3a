// ============================================================================
// top_spine.sv : spine stations between re-sequencer and slices
// ============================================================================

module top_spine
  import deagg_pkg::*;
(
  input  logic                                   core_clk,
  input  logic                                   core_reset,
  input  logic                                   scan_enable,

  // re-sequencer side
  input  logic [NUM_BANKS-1:0]                   write_valid,
  input  logic [NUM_BANKS*LOCAL_SLOT_W-1:0]      write_slot,
  input  logic [NUM_BANKS*WORD_W-1:0]            write_word,
  input  logic [NUM_BANKS*DATA_W-1:0]            write_data,
  input  logic [NUM_BANKS*SIDEBAND_W-1:0]        write_sideband,
  input  logic [NUM_LANES-1:0]                   release_valid,
  input  logic [NUM_LANES*RELEASE_W-1:0]         release_entry,
  output logic [NUM_LANES-1:0]                   release_credit,
  output logic [NUM_LANES-1:0]                   free_valid,
  output logic [NUM_LANES*SLOT_W-1:0]            free_slot,

  // slice side, slice s in the s-th field of every bus
  output logic [NUM_BANKS-1:0]                   slice_write_valid,
  output logic [NUM_BANKS*LOCAL_SLOT_W-1:0]      slice_write_slot,
  output logic [NUM_BANKS*WORD_W-1:0]            slice_write_word,
  output logic [NUM_BANKS*DATA_W-1:0]            slice_write_data,
  output logic [NUM_BANKS*SIDEBAND_W-1:0]        slice_write_sideband,
  output logic [NUM_BANKS*2-1:0]                 slice_grant_valid,
  output logic [NUM_BANKS*2*LOCAL_SLOT_W-1:0]    slice_grant_slot,
  output logic [NUM_BANKS*2*WORD_W-1:0]          slice_grant_word,
  output logic [NUM_BANKS*2*LANE_W-1:0]          slice_grant_lane,
  input  logic [NUM_BANKS*2-1:0]                 slice_bank_return_valid,
  input  logic [NUM_BANKS*2*LANE_W-1:0]          slice_bank_return_lane,
  input  logic [NUM_BANKS*2*RETURN_W-1:0]        slice_bank_return_data,
  output logic [NUM_LANES-1:0]                   slice_release_valid,
  output logic [NUM_LANES*RELEASE_W-1:0]         slice_release_entry,
  input  logic [NUM_LANES-1:0]                   slice_release_credit,
  input  logic [NUM_LANES-1:0]                   slice_request_valid,
  input  logic [NUM_LANES*SLOT_W-1:0]            slice_request_slot,
  input  logic [NUM_LANES*WORD_W-1:0]            slice_request_word,
  output logic [NUM_LANES-1:0]                   slice_request_credit,
  output logic [NUM_LANES-1:0]                   slice_lane_return_valid,
  output logic [NUM_LANES*RETURN_W-1:0]          slice_lane_return_data,
  input  logic [NUM_LANES-1:0]                   slice_free_valid,
  input  logic [NUM_LANES*SLOT_W-1:0]            slice_free_slot
);

  logic reset;

  always_ff @(posedge core_clk) begin
    reset <= core_reset;
  end

  // ---------------------------------------------------------------------------
  // Write stations (W1)
  // ---------------------------------------------------------------------------

  logic [NUM_BANKS-1:0][MACROS_PER_BANK-1:0] write_macro;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      slice_write_valid <= '0;
      write_macro       <= '0;
    end else begin
      slice_write_valid <= write_valid;
      for (int b = 0; b < NUM_BANKS; b++) begin
        write_macro[b] <= {MACROS_PER_BANK{write_valid[b]}}
                        & (MACROS_PER_BANK'(1) << (write_word[b*WORD_W +: 2] + write_slot[b*LOCAL_SLOT_W +: 2]));
      end
    end
  end

  always_ff @(posedge core_clk) begin
    slice_write_slot     <= write_slot;
    slice_write_word     <= write_word;
    slice_write_data     <= write_data;
    slice_write_sideband <= write_sideband;
  end

  // ---------------------------------------------------------------------------
  // Release, credit and free stations
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (reset) begin
      slice_release_valid <= '0;
      release_credit      <= '0;
      free_valid          <= '0;
    end else begin
      slice_release_valid <= release_valid;
      release_credit      <= slice_release_credit;
      free_valid          <= slice_free_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    slice_release_entry <= release_entry;
    free_slot           <= slice_free_slot;
  end

  // ---------------------------------------------------------------------------
  // Request stations
  // ---------------------------------------------------------------------------

  logic [NUM_LANES-1:0]                       head_valid;
  logic [NUM_LANES-1:0][NUM_BANKS-1:0]        head_bank;
  logic [NUM_LANES-1:0][MACROS_PER_BANK-1:0]  head_macro;
  logic [NUM_LANES-1:0][LOCAL_SLOT_W-1:0]     head_slot;
  logic [NUM_LANES-1:0][WORD_W-1:0]           head_word;
  logic [NUM_LANES-1:0]                       lane_grant;

  for (genvar l = 0; l < NUM_LANES; l++) begin : g_request
    top_request_station u_station (
      .core_clk       (core_clk),
      .reset          (reset),
      .request_valid  (slice_request_valid[l]),
      .request_slot   (slice_request_slot[l*SLOT_W +: SLOT_W]),
      .request_word   (slice_request_word[l*WORD_W +: WORD_W]),
      .request_credit (slice_request_credit[l]),
      .head_valid     (head_valid[l]),
      .head_bank      (head_bank[l]),
      .head_macro     (head_macro[l]),
      .head_slot      (head_slot[l]),
      .head_word      (head_word[l]),
      .grant          (lane_grant[l])
    );
  end

  // ---------------------------------------------------------------------------
  // Central read arbiter, one per bank
  // ---------------------------------------------------------------------------

  logic [NUM_BANKS-1:0][1:0][NUM_LANES-1:0] port_lane;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    logic [NUM_LANES-1:0] bank_request;

    always_comb begin
      for (int l = 0; l < NUM_LANES; l++) begin
        bank_request[l] = head_valid[l] & head_bank[l][b];
      end
    end

    top_bank_arbiter u_arbiter (
      .core_clk    (core_clk),
      .reset       (reset),
      .request     (bank_request),
      .macro       (head_macro),
      .write_macro (write_macro[b]),
      .port_lane   (port_lane[b])
    );

    // grants straight to the slice's bank input register
    for (genvar k = 0; k < 2; k++) begin : g_port
      always_comb begin
        logic [LOCAL_SLOT_W-1:0] slot;
        logic [WORD_W-1:0]       word;
        logic [LANE_W-1:0]       lane;

        slot = '0;
        word = '0;
        lane = '0;
        for (int l = 0; l < NUM_LANES; l++) begin
          slot = slot | (head_slot[l] & {LOCAL_SLOT_W{port_lane[b][k][l]}});
          word = word | (head_word[l] & {WORD_W{port_lane[b][k][l]}});
          lane = lane | (LANE_W'(l) & {LANE_W{port_lane[b][k][l]}});
        end
        slice_grant_valid[b*2 + k]                           = |port_lane[b][k];
        slice_grant_slot[(b*2 + k)*LOCAL_SLOT_W +: LOCAL_SLOT_W] = slot;
        slice_grant_word[(b*2 + k)*WORD_W +: WORD_W]          = word;
        slice_grant_lane[(b*2 + k)*LANE_W +: LANE_W]          = lane;
      end
    end
  end

  always_comb begin
    lane_grant = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      lane_grant = lane_grant | port_lane[b][0] | port_lane[b][1];
    end
  end

  // ---------------------------------------------------------------------------
  // Return stations, one per lane
  // ---------------------------------------------------------------------------

  logic [2*NUM_BANKS-1:0][LANE_W-1:0]   bank_lane;
  logic [2*NUM_BANKS-1:0][RETURN_W-1:0] bank_data;

  assign bank_lane = slice_bank_return_lane;
  assign bank_data = slice_bank_return_data;

  for (genvar l = 0; l < NUM_LANES; l++) begin : g_return
    top_return_station #(
      .LANE (l)
    ) u_station (
      .core_clk     (core_clk),
      .reset        (reset),
      .scan_enable  (scan_enable),
      .bank_valid   (slice_bank_return_valid),
      .bank_lane    (bank_lane),
      .bank_data    (bank_data),
      .return_valid (slice_lane_return_valid[l]),
      .return_data  (slice_lane_return_data[l*RETURN_W +: RETURN_W])
    );
  end

endmodule
