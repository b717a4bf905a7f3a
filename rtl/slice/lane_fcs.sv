// ============================================================================
// lane_fcs.sv : running CRC-32 of the MPDU, 16 bytes a cycle
// ============================================================================

module lane_fcs
  import deagg_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_reset,

  // segments
  input  logic                   swap_next,
  input  logic                   hold_swap,
  input  logic                   in_valid,
  output logic                   in_taken,
  input  logic                   in_swap,
  input  logic [USER_W-1:0]      in_user,
  input  logic [DATA_W-1:0]      in_data,
  input  logic [4:0]             in_low,
  input  logic [4:0]             in_high,
  input  logic [15:0]            in_mask,
  input  logic                   in_segment,
  input  logic                   in_start,
  input  logic                   in_last,
  input  logic                   in_error,
  input  logic                   in_fcs_bad,
  input  logic                   in_end,
  input  logic                   in_delimiter_event,
  input  logic                   in_cut_event,

  // shadow context
  input  logic                   load_shadow,
  input  logic                   clear_shadow,
  input  logic [31:0]            load_data,
  output logic [31:0]            shadow_data,

  // segments with the CRC after them
  output logic                   out_swap_next,
  output logic                   out_valid,
  input  logic                   out_taken,
  output logic [USER_W-1:0]      out_user,
  output logic [DATA_W-1:0]      out_data,
  output logic [4:0]             out_low,
  output logic [4:0]             out_high,
  output logic                   out_segment,
  output logic                   out_last,
  output logic                   out_error,
  output logic                   out_fcs_bad,
  output logic                   out_end,
  output logic                   out_delimiter_event,
  output logic                   out_cut_event,
  output logic [31:0]            out_crc
);

  // ---------------------------------------------------------------------------
  // CRC-32 algebra, reflected, bit 0 of byte 0 first
  // ---------------------------------------------------------------------------

  // Bytes outside the segment are taken as zeros. Leading zeros are absorbed
  // by starting from the initial value moved back over them. Trailing zeros
  // are absorbed where the result is compared, with the residue moved forward
  // over them. No partial CRC is needed at either end.

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  function automatic logic [31:0] crc_zero_bits(input logic [31:0] state, input int count);
    for (int i = 0; i < count; i++) begin
      state = state[0] ? (state >> 1) ^ POLYNOMIAL : (state >> 1);
    end
    return state;
  endfunction

  typedef logic [31:0][DATA_W-1:0] data_masks_t;
  typedef logic [31:0][31:0]       state_masks_t;
  typedef logic [3:0][31:0]        start_table_t;

  function automatic data_masks_t data_masks();
    data_masks_t masks;
    logic [31:0] state;
    for (int i = 0; i < DATA_W; i++) begin
      state = crc_zero_bits(POLYNOMIAL, DATA_W - 1 - i);
      for (int j = 0; j < 32; j++) begin
        masks[j][i] = state[j];
      end
    end
    return masks;
  endfunction

  function automatic state_masks_t state_masks();
    state_masks_t masks;
    logic [31:0]  state;
    for (int k = 0; k < 32; k++) begin
      state = crc_zero_bits(32'(1) << k, DATA_W);
      for (int j = 0; j < 32; j++) begin
        masks[j][k] = state[j];
      end
    end
    return masks;
  endfunction

  function automatic start_table_t start_table();
    start_table_t table_values;
    for (int q = 0; q < 4; q++) begin
      table_values[q] = crc_zero_bits(32'hFFFFFFFF, DATA_W - 32 * q);
    end
    return table_values;
  endfunction

  localparam data_masks_t  DATA_MASKS  = data_masks();
  localparam state_masks_t STATE_MASKS = state_masks();
  localparam start_table_t STARTS      = start_table();

  // ---------------------------------------------------------------------------
  // Update
  // ---------------------------------------------------------------------------

  logic [31:0]        live;
  logic [31:0]        shadow;
  logic [31:0]        current;
  logic [DATA_W-1:0]  masked;
  logic [31:0]        data_part;
  logic [31:0]        state_part;
  logic [31:0]        next;
  logic               take;

  // The exchange is made as the segment that needs it enters, so that the
  // segment finds its CRC in the live register. A segment that needs an
  // exchange waits while the realignment still owes a word to the old user.
  assign take    = in_valid && (!out_valid || out_taken) && !(in_swap && hold_swap);
  assign current = live;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      masked[8*b +: 8] = in_mask[b] ? in_data[8*b +: 8] : 8'd0;
    end
    for (int j = 0; j < 32; j++) begin
      data_part[j]  = ^(masked & DATA_MASKS[j]);
      state_part[j] = ^(current & STATE_MASKS[j]);
    end
    next = (in_start ? STARTS[in_low[3:2]] : state_part) ^ data_part;
  end

  always_ff @(posedge core_clk) begin
    if (swap_next) begin
      live <= shadow;
    end else if (take && in_segment) begin
      live <= next;
    end
    if (load_shadow) begin
      shadow <= load_data;
    end else if (clear_shadow) begin
      shadow <= '0;
    end else if (swap_next) begin
      shadow <= (take && in_segment) ? next : live;
    end
  end

  assign shadow_data   = shadow;
  assign in_taken      = take;
  assign out_swap_next = take && in_swap;

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      out_valid <= 1'b0;
    end else if (take) begin
      out_valid <= 1'b1;
    end else if (out_taken) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (take) begin
      out_user            <= in_user;
      out_data            <= in_data;
      out_low             <= in_low;
      out_high            <= in_high;
      out_segment         <= in_segment;
      out_last            <= in_last;
      out_error           <= in_error;
      out_fcs_bad         <= in_fcs_bad;
      out_end             <= in_end;
      out_delimiter_event <= in_delimiter_event;
      out_cut_event       <= in_cut_event;
      out_crc             <= next;
    end
  end

endmodule
