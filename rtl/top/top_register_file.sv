// ============================================================================
// top_register_file.sv : core-domain status, interrupt and event counters
// ============================================================================

module top_register_file
  import deagg_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          core_reset,
  input  logic                          core_reset_n_async,

  // command from the APB slave, held while request is high
  input  logic                          request,
  input  logic                          request_write,
  input  logic [4:0]                    request_address,
  input  logic [3:0]                    request_data,

  // response, held while acknowledge is high
  output logic                          acknowledge,
  output logic [31:0]                   response_data,
  output logic                          core_running,
  output logic                          interrupt_level,

  // events
  input  logic [NUM_PORTS-1:0]          discard_valid,
  input  logic [NUM_PORTS*REASON_W-1:0] discard_reason,
  input  logic [FREE_COUNT_W-1:0]       free_slot_count,
  input  logic [NUM_SLICES*EVENT_W-1:0] slice_event
);

  localparam int DISCARD_COUNTERS = 4;
  localparam int SLICE_COUNTERS   = NUM_SLICES * EVENT_W;
  localparam int COUNTERS         = DISCARD_COUNTERS + SLICE_COUNTERS;

  localparam logic [4:0] ADDRESS_STATUS     = 5'd1;
  localparam logic [4:0] ADDRESS_IRQ_STATUS = 5'd2;
  localparam logic [4:0] ADDRESS_IRQ_ENABLE = 5'd3;
  localparam logic [4:0] ADDRESS_COUNTERS   = 5'd4;

  logic reset;

  always_ff @(posedge core_clk) begin
    reset <= core_reset;
  end

  always_ff @(posedge core_clk) begin
    core_running <= ~reset;
  end

  // ---------------------------------------------------------------------------
  // Event stations
  // ---------------------------------------------------------------------------

  logic [NUM_PORTS-1:0]          discard_valid_q;
  logic [NUM_PORTS*REASON_W-1:0] discard_reason_q;
  logic [NUM_SLICES*EVENT_W-1:0] slice_event_q;
  logic [FREE_COUNT_W-1:0]       free_slot_count_q;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      discard_valid_q   <= '0;
      slice_event_q     <= '0;
      free_slot_count_q <= '0;
    end else begin
      discard_valid_q   <= discard_valid;
      slice_event_q     <= slice_event;
      free_slot_count_q <= free_slot_count;
    end
  end

  always_ff @(posedge core_clk) begin
    discard_reason_q <= discard_reason;
  end

  // discards of one reason in one cycle, up to four
  logic [DISCARD_COUNTERS-1:0][2:0] discard_increment;
  logic [SLICE_COUNTERS-1:0]        slice_increment;
  logic [3:0]                       interrupt_set;
  logic [EVENT_W-1:0]               any_event;

  always_comb begin
    any_event = '0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      any_event = any_event | slice_event_q[s*EVENT_W +: EVENT_W];
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      discard_increment <= '0;
      slice_increment   <= '0;
      interrupt_set     <= '0;
    end else begin
      for (int r = 0; r < DISCARD_COUNTERS; r++) begin
        logic [2:0] total;
        total = '0;
        for (int p = 0; p < NUM_PORTS; p++) begin
          total = total + 3'(discard_valid_q[p] && discard_reason_q[p*REASON_W +: REASON_W] == REASON_W'(r));
        end
        discard_increment[r] <= total;
      end
      slice_increment <= slice_event_q;
      interrupt_set   <= {any_event[EVENT_PSDU_CUT], any_event[EVENT_DELIMITER],
                          any_event[EVENT_FCS_ERROR], |discard_valid_q};
    end
  end

  // ---------------------------------------------------------------------------
  // Command handshake
  // ---------------------------------------------------------------------------

  logic [COUNTERS-1:0][31:0] count;
  logic [COUNTERS-1:0]       count_settled;
  logic [31:0]               count_selected;
  logic                      settled_selected;
  logic                      request_sync;
  logic                      request_seen;
  logic                      start;
  logic                      execute;
  logic                      respond;
  logic                      command_write;
  logic [4:0]                command_address;
  logic [3:0]                command_data;
  logic                      command_counter;
  logic                      read_wait;

  synchronizer u_request_sync (
    .clk      (core_clk),
    .reset_n  (core_reset_n_async),
    .data_in  (request),
    .data_out (request_sync)
  );

  // request_seen resets to one, so that a request raised before or during a
  // core reset is never executed: only a rising edge after the reset starts one.
  assign start = request_sync & ~request_seen;

  always_comb begin
    count_selected   = '0;
    settled_selected = 1'b1;
    for (int c = 0; c < COUNTERS; c++) begin
      if (command_address == ADDRESS_COUNTERS + 5'(c)) begin
        count_selected   = count[c];
        settled_selected = count_settled[c];
      end
    end
  end

  // A counter is read only while no carry is on its way, which holds the read
  // back for at most two cycles.
  assign command_counter = command_address >= ADDRESS_COUNTERS;
  assign read_wait       = ~command_write & command_counter & ~settled_selected;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      request_seen <= 1'b1;
      execute      <= 1'b0;
      respond      <= 1'b0;
      acknowledge  <= 1'b0;
    end else begin
      request_seen <= request_sync;
      execute      <= start | (execute & read_wait);
      respond      <= execute & ~read_wait;
      if (respond) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (start) begin
      command_write   <= request_write;
      command_address <= request_address;
      command_data    <= request_data;
    end
  end

  logic                write_command;
  logic [COUNTERS-1:0] counter_clear;
  logic [3:0]          interrupt_clear;
  logic                enable_write;

  assign write_command   = execute & command_write;
  assign interrupt_clear = command_data & {4{write_command && command_address == ADDRESS_IRQ_STATUS}};
  assign enable_write    = write_command && command_address == ADDRESS_IRQ_ENABLE;

  always_comb begin
    for (int c = 0; c < COUNTERS; c++) begin
      counter_clear[c] = write_command && command_address == ADDRESS_COUNTERS + 5'(c);
    end
  end

  // ---------------------------------------------------------------------------
  // Interrupt status and enable
  // ---------------------------------------------------------------------------

  logic [3:0] interrupt_status;
  logic [3:0] interrupt_enable;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      interrupt_status <= '0;
      interrupt_enable <= '0;
      interrupt_level  <= 1'b0;
    end else begin
      interrupt_status <= (interrupt_status & ~interrupt_clear) | interrupt_set;
      if (enable_write) begin
        interrupt_enable <= command_data;
      end
      interrupt_level <= |(interrupt_status & interrupt_enable);
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  for (genvar r = 0; r < DISCARD_COUNTERS; r++) begin : g_discard
    top_event_counter #(
      .INCREMENT_W (3)
    ) u_counter (
      .core_clk   (core_clk),
      .reset      (reset),
      .clear      (counter_clear[r]),
      .increment  (discard_increment[r]),
      .count      (count[r]),
      .settled    (count_settled[r])
    );
  end

  for (genvar e = 0; e < SLICE_COUNTERS; e++) begin : g_slice
    top_event_counter #(
      .INCREMENT_W (1)
    ) u_counter (
      .core_clk   (core_clk),
      .reset      (reset),
      .clear      (counter_clear[DISCARD_COUNTERS + e]),
      .increment  (slice_increment[e]),
      .count      (count[DISCARD_COUNTERS + e]),
      .settled    (count_settled[DISCARD_COUNTERS + e])
    );
  end

  // ---------------------------------------------------------------------------
  // Read
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (execute && !read_wait) begin
      case (command_address)
        ADDRESS_STATUS:     response_data <= 32'(free_slot_count_q);
        ADDRESS_IRQ_STATUS: response_data <= 32'(interrupt_status);
        ADDRESS_IRQ_ENABLE: response_data <= 32'(interrupt_enable);
        default:            response_data <= count_selected;
      endcase
    end
  end

endmodule
