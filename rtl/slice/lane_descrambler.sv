// ============================================================================
// lane_descrambler.sv : HE and EHT descrambler, 128 bits a cycle
// ============================================================================

module lane_descrambler
  import deagg_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_reset,
  input  logic                   advance,
  input  logic                   swap_next,

  // aligned words
  input  logic                   in_valid,
  input  logic                   in_swap,
  input  logic [USER_W-1:0]      in_user,
  input  logic                   in_seed,
  input  logic [7:0]             in_bits,
  input  logic                   in_end,
  input  logic                   in_lost,
  input  logic                   in_format,
  input  logic [DATA_W-1:0]      in_data,

  // shadow context
  input  logic                   load_shadow,
  input  logic                   clear_shadow,
  input  logic [10:0]            load_data,
  output logic [10:0]            shadow_data,

  // descrambled words
  output logic                   out_valid,
  output logic                   out_swap,
  output logic [USER_W-1:0]      out_user,
  output logic [7:0]             out_bits,
  output logic                   out_end,
  output logic                   out_lost,
  output logic [DATA_W-1:0]      out_data
);

  // ---------------------------------------------------------------------------
  // Generator algebra
  // ---------------------------------------------------------------------------

  // Each scrambler bit is a mask over the first K bits of a run. Those are
  // the K bits before a word for the word and the next state, or the first K
  // received bits of a PSDU for the seed. The generators are
  // s[n] = s[n-7] ^ s[n-4] (HE) and s[n] = s[n-11] ^ s[n-9] (EHT).

  localparam int SYMBOLS = DATA_W + 11;

  typedef logic [SYMBOLS-1:0][10:0] symbols_t;
  typedef logic [DATA_W-1:0][10:0]  word_masks_t;
  typedef logic [10:0][10:0]        state_masks_t;

  function automatic symbols_t symbols(input logic eht);
    symbols_t result;
    int       k;
    k = eht ? 11 : 7;
    for (int m = 0; m < SYMBOLS; m++) begin
      if (m < k) begin
        result[m] = 11'(1) << m;
      end else if (eht) begin
        result[m] = result[m-11] ^ result[m-9];
      end else begin
        result[m] = result[m-7] ^ result[m-4];
      end
    end
    return result;
  endfunction

  function automatic word_masks_t word_masks(input logic eht);
    symbols_t    run;
    word_masks_t masks;
    run = symbols(eht);
    for (int i = 0; i < DATA_W; i++) begin
      masks[i] = run[(eht ? 11 : 7) + i];
    end
    return masks;
  endfunction

  // State after the word, or at bit 16 of a PSDU from its first K bits, which
  // equal the scrambler bits because the SERVICE field is sent as zeros
  function automatic state_masks_t state_masks(input logic eht, input int start);
    symbols_t     run;
    state_masks_t masks;
    int           k;
    run = symbols(eht);
    k   = eht ? 11 : 7;
    for (int j = 0; j < 11; j++) begin
      masks[j] = (j < k) ? run[start - k + j] : 11'd0;
    end
    return masks;
  endfunction

  localparam word_masks_t  HE_WORD  = word_masks(1'b0);
  localparam word_masks_t  EHT_WORD = word_masks(1'b1);
  localparam state_masks_t HE_NEXT  = state_masks(1'b0, DATA_W + 7);
  localparam state_masks_t EHT_NEXT = state_masks(1'b1, DATA_W + 11);
  localparam state_masks_t HE_SEED  = state_masks(1'b0, 16);
  localparam state_masks_t EHT_SEED = state_masks(1'b1, 16);

  // ---------------------------------------------------------------------------
  // Descrambling
  // ---------------------------------------------------------------------------

  logic [10:0]        live;
  logic [10:0]        shadow;
  logic [10:0]        current;
  logic [10:0]        seed_bits;
  logic [10:0]        next;
  logic [DATA_W-1:0]  sequence_bits;
  logic               take;

  // The exchange is made as the word that needs it enters, so that the word
  // finds its state in the live register
  assign take      = advance && in_valid;
  assign current   = live;
  assign seed_bits = in_data[DATA_W-16 +: 11];

  always_comb begin
    for (int i = 0; i < DATA_W; i++) begin
      sequence_bits[i] = in_format ? ^(current & EHT_WORD[i]) : ^(current & HE_WORD[i]);
    end
  end

  always_comb begin
    next = current;
    if (in_seed) begin
      for (int j = 0; j < 11; j++) begin
        next[j] = in_format ? ^(seed_bits & EHT_SEED[j]) : ^(seed_bits & HE_SEED[j]);
      end
    end else if (in_bits != 8'd0) begin
      for (int j = 0; j < 11; j++) begin
        next[j] = in_format ? ^(current & EHT_NEXT[j]) : ^(current & HE_NEXT[j]);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      live   <= '0;
      shadow <= '0;
    end else begin
      if (advance && swap_next) begin
        live <= shadow;
      end else if (take) begin
        live <= next;
      end
      if (load_shadow) begin
        shadow <= load_data;
      end else if (clear_shadow) begin
        shadow <= '0;
      end else if (advance && swap_next) begin
        shadow <= take ? next : live;
      end
    end
  end

  assign shadow_data = shadow;

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance) begin
      out_swap <= in_valid && in_swap;
      out_user <= in_user;
      out_bits <= in_bits;
      out_end  <= in_end;
      out_lost <= in_lost;
      out_data <= in_data ^ sequence_bits;
    end
  end

endmodule
