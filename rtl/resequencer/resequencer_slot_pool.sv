// ============================================================================
// resequencer_slot_pool.sv : bank choice per port and slot free lists
// ============================================================================

module resequencer_slot_pool
  import deagg_pkg::*;
#(
  parameter int RETURNS = NUM_LANES + 1
)
(
  input  logic                          clk,
  input  logic                          reset,

  // ports
  input  logic [NUM_PORTS-1:0]          port_allocate,
  input  logic [NUM_PORTS-1:0]          port_blocked,
  input  logic [NUM_PORTS-1:0]          port_wanting,
  input  logic [NUM_PORTS-1:0]          port_busy,
  output logic [NUM_PORTS-1:0]          port_swapping,
  output logic [NUM_PORTS-1:0]          candidate_valid,
  output logic [NUM_PORTS*SLOT_W-1:0]   candidate_slot,

  // returned slots
  input  logic [RETURNS-1:0]            return_valid,
  input  logic [RETURNS*SLOT_W-1:0]     return_slot,

  output logic [FREE_COUNT_W-1:0]       free_total
);

  // ---------------------------------------------------------------------------
  // Bank held by each port
  // ---------------------------------------------------------------------------

  logic [BANK_W-1:0] port_bank [NUM_PORTS];
  logic [NUM_PORTS-1:0] blocked_last;
  logic [NUM_PORTS-1:0] wanting_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      blocked_last <= '0;
      wanting_last <= '0;
    end else begin
      blocked_last <= port_blocked;
      wanting_last <= port_wanting;
    end
  end

  // ---------------------------------------------------------------------------
  // Free lists
  // ---------------------------------------------------------------------------

  logic [NUM_BANKS-1:0]        bank_allocate;
  logic [SLOTS_PER_BANK-1:0]   bank_returned [NUM_BANKS];
  logic [NUM_BANKS-1:0]        bank_next_valid;
  logic [LOCAL_SLOT_W-1:0]     bank_next [NUM_BANKS];

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_allocate[b]       = 1'b0;
      bank_returned[b]       = '0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (port_allocate[p] && (port_bank[p] == BANK_W'(b))) begin
          bank_allocate[b] = 1'b1;
        end
      end
      for (int i = 0; i < RETURNS; i++) begin
        if (return_valid[i] && (return_slot[i*SLOT_W+LOCAL_SLOT_W +: BANK_W] == BANK_W'(b))) begin
          bank_returned[b]       = bank_returned[b] | (SLOTS_PER_BANK'(1) << return_slot[i*SLOT_W +: LOCAL_SLOT_W]);
        end
      end
    end
  end

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    resequencer_bank_slots u_bank_slots (
      .clk             (clk),
      .reset           (reset),
      .allocate        (bank_allocate[b]),
      .returned        (bank_returned[b]),
      .next_valid      (bank_next_valid[b]),
      .next_candidate  (bank_next[b])
    );
  end

  // Each port keeps its own copy of its bank's candidate, so that the
  // decision stage reads it straight from a register.
  logic [BANK_W-1:0] port_bank_next [NUM_PORTS];

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      candidate_valid[p]                 <= bank_next_valid[port_bank_next[p]];
      candidate_slot[p*SLOT_W +: SLOT_W] <= {port_bank_next[p], bank_next[port_bank_next[p]]};
    end
  end

  // ---------------------------------------------------------------------------
  // Bank change
  // ---------------------------------------------------------------------------

  // A port that waited a cycle on an empty bank takes the bank of the first
  // port with no codeword in flight, no store waiting and a free slot. That
  // port gives up any allocation in this cycle, so the exchange never splits
  // a codeword, and the bank cannot be passed on before it is used.
  logic                 swap_valid;
  logic [1:0]           swap_waiting;
  logic [1:0]           swap_giving;
  logic                 waiting_found;
  logic                 giving_found;

  always_comb begin
    waiting_found = 1'b0;
    swap_waiting  = 2'd0;
    for (int p = NUM_PORTS - 1; p >= 0; p--) begin
      if (blocked_last[p] && !candidate_valid[p]) begin
        waiting_found = 1'b1;
        swap_waiting  = 2'(p);
      end
    end
    giving_found = 1'b0;
    swap_giving  = 2'd0;
    for (int q = NUM_PORTS - 1; q >= 0; q--) begin
      if ((2'(q) != swap_waiting) && !port_busy[q] && !wanting_last[q] && candidate_valid[q]) begin
        giving_found = 1'b1;
        swap_giving  = 2'(q);
      end
    end
    swap_valid    = waiting_found && giving_found;
    port_swapping = '0;
    if (swap_valid) begin
      port_swapping[swap_waiting] = 1'b1;
      port_swapping[swap_giving]  = 1'b1;
    end
  end

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      port_bank_next[p] = port_bank[p];
      if (reset) begin
        port_bank_next[p] = BANK_W'(p);
      end else if (swap_valid && (2'(p) == swap_waiting)) begin
        port_bank_next[p] = port_bank[swap_giving];
      end else if (swap_valid && (2'(p) == swap_giving)) begin
        port_bank_next[p] = port_bank[swap_waiting];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      port_bank[p] <= port_bank_next[p];
    end
  end

  // ---------------------------------------------------------------------------
  // Free slot total
  // ---------------------------------------------------------------------------

  // the total is a status figure, so it follows the allocations a cycle late
  logic [4:0]           returned_total;
  logic [2:0]           allocated_total;
  logic [NUM_PORTS-1:0] allocated_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      allocated_last <= '0;
    end else begin
      allocated_last <= port_allocate;
    end
  end

  always_comb begin
    returned_total  = 5'd0;
    allocated_total = 3'd0;
    for (int i = 0; i < RETURNS; i++) begin
      returned_total = returned_total + 5'(return_valid[i]);
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      allocated_total = allocated_total + 3'(allocated_last[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      free_total <= FREE_COUNT_W'(NUM_SLOTS);
    end else begin
      free_total <= free_total + FREE_COUNT_W'(returned_total) - FREE_COUNT_W'(allocated_total);
    end
  end

endmodule
