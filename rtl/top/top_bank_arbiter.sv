// ============================================================================
// top_bank_arbiter.sv : two read grants per bank and cycle
// ============================================================================

module top_bank_arbiter
  import deagg_pkg::*;
(
  input  logic                                           core_clk,
  input  logic                                           reset,

  // lane heads that address this bank
  input  logic [NUM_LANES-1:0]                           request,
  input  logic [NUM_LANES-1:0][MACROS_PER_BANK-1:0]      macro,

  // macro of the write in the write station register, zero if none
  input  logic [MACROS_PER_BANK-1:0]                     write_macro,

  // one-hot lane of each read port, zero when the port is idle
  output logic [1:0][NUM_LANES-1:0]                      port_lane
);

  localparam int M = MACROS_PER_BANK;
  localparam int L = NUM_LANES;

  function automatic logic [L-1:0] lowest_one(input logic [L-1:0] vector);
    logic [L-1:0] below;
    below[0] = 1'b0;
    for (int i = 1; i < L; i++) begin
      below[i] = below[i - 1] | vector[i - 1];
    end
    return vector & ~below;
  endfunction

  function automatic logic [2*M-1:0] lowest_choice(input logic [2*M-1:0] vector);
    logic [2*M-1:0] below;
    below[0] = 1'b0;
    for (int i = 1; i < 2 * M; i++) begin
      below[i] = below[i - 1] | vector[i - 1];
    end
    return vector & ~below;
  endfunction

  // ---------------------------------------------------------------------------
  // Per macro: one lane, round robin
  // ---------------------------------------------------------------------------

  // masks hold the positions above the last winner, so bit 0 is never set
  logic [M-1:0][L-1:1] lane_mask;
  logic [M-1:0][L-1:0] winner;
  logic [M-1:0]        present;

  always_comb begin
    for (int m = 0; m < M; m++) begin
      logic [L-1:0] candidate;
      logic [L-1:0] candidate_masked;

      for (int l = 0; l < L; l++) begin
        candidate[l] = request[l] & macro[l][m] & ~write_macro[m];
      end
      present[m]       = |candidate;
      candidate_masked = candidate & {lane_mask[m], 1'b0};
      winner[m]        = lowest_one((|candidate_masked) ? candidate_masked : candidate);
    end
  end

  // ---------------------------------------------------------------------------
  // Per bank: two macros, round robin
  // ---------------------------------------------------------------------------

  // The first read port takes the first present macro at or above the mask,
  // else the first present one; the second port the next after that.
  logic [M-1:1]   macro_mask;
  logic [2*M-1:0] choice_first;
  logic [2*M-1:0] choice_second;
  logic [2*M-1:0] pick_first;
  logic [2*M-1:0] pick_second;
  logic [M-1:0]   macro_first;
  logic [M-1:0]   macro_second;

  assign choice_first  = {present, present & {macro_mask, 1'b0}};
  assign pick_first    = lowest_choice(choice_first);
  assign macro_first   = pick_first[0 +: M] | pick_first[M +: M];

  assign choice_second = {present & ~macro_first, present & ~macro_first & {macro_mask, 1'b0}};
  assign pick_second   = lowest_choice(choice_second);
  assign macro_second  = pick_second[0 +: M] | pick_second[M +: M];

  always_comb begin
    port_lane[0] = '0;
    port_lane[1] = '0;
    for (int m = 0; m < M; m++) begin
      port_lane[0] = port_lane[0] | (winner[m] & {L{macro_first[m]}});
      port_lane[1] = port_lane[1] | (winner[m] & {L{macro_second[m]}});
    end
  end

  // ---------------------------------------------------------------------------
  // Round-robin masks: the next search starts above the last winner
  // ---------------------------------------------------------------------------

  logic [M-1:0] macro_last;

  assign macro_last = (|macro_second) ? macro_second : macro_first;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      lane_mask  <= '0;
      macro_mask <= '0;
    end else begin
      for (int m = 0; m < M; m++) begin
        if (macro_first[m] || macro_second[m]) begin
          for (int l = 1; l < L; l++) begin
            lane_mask[m][l] <= |(winner[m] & ((L'(1) << l) - L'(1)));
          end
        end
      end
      if (|macro_first) begin
        for (int m = 1; m < M; m++) begin
          macro_mask[m] <= |(macro_last & ((M'(1) << m) - M'(1)));
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset) begin
      assert (!(|(macro_first & macro_second)))
        else $error("two reads on one macro");
      assert (!(|((macro_first | macro_second) & write_macro)))
        else $error("read on the written macro");
      assert (!(|(port_lane[0] & port_lane[1])))
        else $error("two grants to one lane");
    end
  end

endmodule
