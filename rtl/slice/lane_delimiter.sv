// ============================================================================
// lane_delimiter.sv : A-MPDU delimiter checks at four word positions
// ============================================================================

module lane_delimiter
  import deagg_pkg::*;
(
  // descrambled word
  input  logic [7:0]             in_bits,
  input  logic [DATA_W-1:0]      in_data,

  // delimiter candidates
  output logic [4:0]             out_bytes,
  output logic [3:0]             out_start,
  output logic [3:0]             out_bad,
  output logic [3:0]             out_fits,
  output logic [3:0]             out_short,
  output logic [3:0][4:0]        out_high,
  output logic [3:0][13:0]       out_remaining
);

  // ---------------------------------------------------------------------------
  // CRC-8 of the delimiter, x^8 + x^2 + x + 1, as masks over D[15:0] and 1
  // ---------------------------------------------------------------------------

  typedef logic [7:0][16:0] crc8_masks_t;

  function automatic crc8_masks_t crc8_masks();
    crc8_masks_t register_bits;
    logic [16:0] feedback;
    for (int k = 0; k < 8; k++) begin
      register_bits[k] = 17'(1) << 16;
    end
    for (int i = 0; i < 16; i++) begin
      feedback = register_bits[7] ^ (17'(1) << i);
      for (int k = 7; k > 0; k--) begin
        register_bits[k] = register_bits[k-1];
      end
      register_bits[0] = feedback;
      register_bits[1] = register_bits[1] ^ feedback;
      register_bits[2] = register_bits[2] ^ feedback;
    end
    return register_bits;
  endfunction

  localparam crc8_masks_t CRC8      = crc8_masks();
  localparam logic [7:0]  SIGNATURE = 8'h4E;

  // ---------------------------------------------------------------------------
  // Candidates at bytes 0, 4, 8 and 12
  // ---------------------------------------------------------------------------

  // Only the last word of a stream is short, and an MPDU that runs past it is
  // cut, so the remaining length assumes a full word.
  always_comb begin
    out_bytes = in_bits[7:3];
    for (int c = 0; c < 4; c++) begin
      logic [31:0] delimiter;
      logic [7:0]  register_bits;
      logic [7:0]  expected;
      logic        valid;
      logic        in_range;
      logic [13:0] length;
      logic [4:0]  room;
      delimiter = in_data[32*c +: 32];
      for (int k = 0; k < 8; k++) begin
        register_bits[k] = ^({1'b1, delimiter[15:0]} & CRC8[k]);
      end
      for (int k = 0; k < 8; k++) begin
        expected[k] = !register_bits[7-k];
      end
      valid               = delimiter[23:16] == expected && delimiter[31:24] == SIGNATURE;
      in_range            = 5'(4 * c + 4) <= out_bytes;
      length              = delimiter[15:2];
      room                = out_bytes - 5'(4 * c + 4);
      out_start[c]        = in_range && valid && length != 14'd0;
      out_bad[c]          = in_range && !valid;
      out_fits[c]         = length[13:5] == 9'd0 && length[4:0] <= room;
      out_short[c]        = length < 14'd4;
      out_high[c]         = length[4:0] + 5'(4 * c + 4);
      out_remaining[c]    = length - 14'(12 - 4 * c);
    end
  end

endmodule
