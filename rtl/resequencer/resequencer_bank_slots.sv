// ============================================================================
// resequencer_bank_slots.sv : free slots of one bank
// ============================================================================

module resequencer_bank_slots
  import deagg_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,

  input  logic                      allocate,
  input  logic [SLOTS_PER_BANK-1:0] returned,

  output logic                      next_valid,
  output logic [LOCAL_SLOT_W-1:0]   next_candidate
);

  localparam int CLASSES = 4;
  localparam int PER_CLASS = SLOTS_PER_BANK / CLASSES;

  // ---------------------------------------------------------------------------
  // Pick within a class, then the first class from a start class
  // ---------------------------------------------------------------------------

  // Successive slots rotate over slot mod 4, so that the first words of
  // successive codewords start in different macros of the bank.
  function automatic logic [LOCAL_SLOT_W:0] pick(input logic [SLOTS_PER_BANK-1:0] map, input logic [1:0] start);
    logic [CLASSES-1:0] class_found;
    logic [3:0]         class_index [CLASSES];
    logic [LOCAL_SLOT_W:0] result;
    logic [1:0]         class_number;
    result = '0;
    for (int c = 0; c < CLASSES; c++) begin
      class_found[c] = 1'b0;
      class_index[c] = 4'd0;
      for (int i = PER_CLASS - 1; i >= 0; i--) begin
        if (map[i * CLASSES + c]) begin
          class_found[c] = 1'b1;
          class_index[c] = 4'(i);
        end
      end
    end
    for (int k = CLASSES - 1; k >= 0; k--) begin
      class_number = start + 2'(k);
      if (class_found[class_number]) begin
        result = {1'b1, class_index[class_number], class_number};
      end
    end
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Free map and candidate
  // ---------------------------------------------------------------------------

  logic                      candidate_valid;
  logic [LOCAL_SLOT_W-1:0]   candidate;
  logic [SLOTS_PER_BANK-1:0] free_map;
  logic [SLOTS_PER_BANK-1:0] candidate_mask;
  logic [LOCAL_SLOT_W:0]     pick_keep;
  logic [LOCAL_SLOT_W:0]     pick_after;
  logic [1:0]                start_class;

  assign candidate_mask = candidate_valid ? (SLOTS_PER_BANK'(1) << candidate) : '0;
  assign pick_keep      = pick(free_map, start_class);
  assign pick_after     = pick(free_map & ~candidate_mask, candidate[1:0] + 2'd1);

  assign next_valid     = !reset && (allocate ? pick_after[LOCAL_SLOT_W] : pick_keep[LOCAL_SLOT_W]);
  assign next_candidate = allocate ? pick_after[LOCAL_SLOT_W-1:0] : pick_keep[LOCAL_SLOT_W-1:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      free_map    <= '1;
      start_class <= 2'd0;
    end else begin
      free_map <= (free_map & ~(allocate ? candidate_mask : '0)) | returned;
      if (allocate) begin
        start_class <= candidate[1:0] + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    candidate_valid <= next_valid;
    candidate       <= next_candidate;
  end

endmodule
