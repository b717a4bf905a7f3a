// ============================================================================
// deagg_parser_lane.sv : lane stand-in for the slice unit testbench
// ============================================================================

module deagg_parser_lane
  import deagg_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      core_reset,
  input  logic                      scan_enable,

  input  logic                      entry_valid,
  output logic                      entry_ready,
  input  release_t                  entry,

  output logic                      request_valid,
  output logic [SLOT_W-1:0]         request_slot,
  output logic [WORD_W-1:0]         request_word,
  input  logic                      request_credit,

  input  logic                      return_valid,
  input  logic [RETURN_W-1:0]       return_data,

  output logic                      free_valid,
  output logic [SLOT_W-1:0]         free_slot,

  output logic                      carry_valid,
  input  logic                      carry_ready,
  output logic                      carry_write,
  output logic [5:0]                carry_address,
  output logic [255:0]              carry_write_data,
  input  logic                      carry_read_valid,
  input  logic [255:0]              carry_read_data,

  output logic                      egress_valid,
  input  logic                      egress_ready,
  output logic [EGRESS_DATA_W-1:0]  egress_data,
  output logic [EGRESS_KEEP_W-1:0]  egress_keep,
  output logic                      egress_last,
  output logic [EGRESS_USER_W-1:0]  egress_user,
  output logic                      egress_end,
  output logic                      egress_null,

  output logic [EVENT_W-1:0]        lane_event
);

  typedef enum logic [1:0] {IDLE, CARRY, READ, DRAIN} state_t;

  typedef struct packed {
    logic [EGRESS_DATA_W-1:0] data;
    logic [EGRESS_KEEP_W-1:0] keep;
    logic                     last;
    logic [EGRESS_USER_W-1:0] user;
    logic                     end_mark;
    logic                     null_word;
  } word_t;

  state_t      state;
  release_t    current;
  int          cycle;
  int          entries;
  int          credits;
  int          next_word;
  int          returned;
  int          carry_step;
  int          carry_wait;
  int          reads_granted;
  int          reads_returned;
  int          read_due [$];
  logic [255:0] read_expect [$];
  int          request_cycle [$];
  word_t       words [$];

  // figures read by the testbench
  int          latency_min;
  int          latency_max;
  int          carry_wait_max;
  int          carry_reads;
  int          egress_words;

  // checks start once the testbench has reset the slice
  logic checks_on;

  assign checks_on = slice_unit_tb.checks_on;

  function automatic logic [255:0] carry_pattern(release_t value, int half, int count);
    return {8{value.context_id, 1'(half), value.user, value.slot, 12'(count)}};
  endfunction

  assign entry_ready = state == IDLE;

  always_comb begin
    carry_address = {current.context_id, 1'(carry_step % 2)};
    carry_write   = carry_step < 2;
    carry_write_data = carry_pattern(current, carry_step % 2, entries);
  end

  always_ff @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (core_reset) begin
      state          <= IDLE;
      credits        <= STATION_QUEUE_DEPTH;
      request_valid  <= 1'b0;
      free_valid     <= 1'b0;
      carry_valid    <= 1'b0;
      egress_valid   <= 1'b0;
      lane_event     <= '0;
      entries        <= 0;
      latency_min    <= 1000;
      latency_max    <= 0;
      carry_wait_max <= 0;
      carry_reads    <= 0;
      egress_words   <= 0;
      reads_granted  <= 0;
      reads_returned <= 0;
      read_due.delete();
      read_expect.delete();
      request_cycle.delete();
      words.delete();
    end else begin
      lane_event    <= '0;
      free_valid    <= 1'b0;
      request_valid <= 1'b0;

      // credits
      if (request_credit) begin
        credits <= credits + 1;
      end

      // carry read data, two cycles after the grant
      if (carry_read_valid) begin
        if (read_due.size() == 0 || read_due[0] != cycle) begin
          if (checks_on) begin
            $error("lane: carry read data at cycle %0d not expected", cycle);
          end
        end else begin
          if (checks_on && carry_read_data != read_expect[0]) begin
            $error("lane: carry read data wrong");
          end
          void'(read_due.pop_front());
          void'(read_expect.pop_front());
          reads_returned <= reads_returned + 1;
          carry_reads    <= carry_reads + 1;
        end
      end
      if (read_due.size() != 0 && read_due[0] < cycle) begin
        if (checks_on) begin
          $error("lane: carry read data missing");
        end
        void'(read_due.pop_front());
        void'(read_expect.pop_front());
      end

      // returns
      if (return_valid) begin
        automatic int latency = (request_cycle.size() != 0) ? cycle - request_cycle.pop_front() : 8;
        automatic word_t word;
        if (checks_on && state != DRAIN && state != READ) begin
          $error("lane: return while idle");
        end
        if (latency < latency_min) begin
          latency_min <= latency;
        end
        if (latency > latency_max) begin
          latency_max <= latency;
        end
        word.data      = {16'(entries), 8'(current.slot), 4'(returned), 84'(0), return_data};
        word.keep      = 32'hFFFF_FFFF >> returned;
        word.last      = returned == current.beats_m1;
        word.user      = {2'b00, current.user};
        word.end_mark  = returned == current.beats_m1 && current.psdu_last;
        word.null_word = 1'b0;
        words.push_back(word);
        returned <= returned + 1;
        if (returned == current.beats_m1) begin
          free_valid <= 1'b1;
          free_slot  <= current.slot;
          state      <= IDLE;
          entries    <= entries + 1;
        end
      end

      case (state)
        IDLE: begin
          if (entry_valid) begin
            current       <= entry;
            lane_event    <= entry.user[EVENT_W-1:0];
            state         <= CARRY;
            carry_step    <= 0;
            carry_wait    <= 0;
            carry_valid   <= 1'b1;
            reads_granted <= 0;
            reads_returned <= 0;
          end
        end

        CARRY: begin
          if (carry_valid && carry_ready) begin
            if (!carry_write) begin
              read_due.push_back(cycle + 2);
              read_expect.push_back(carry_pattern(current, carry_step % 2, entries));
            end
            if (carry_wait > carry_wait_max) begin
              carry_wait_max <= carry_wait;
            end
            carry_wait <= 0;
            carry_step <= carry_step + 1;
            if (carry_step == 3) begin
              carry_valid <= 1'b0;
            end
          end else if (carry_valid) begin
            carry_wait <= carry_wait + 1;
          end
          if (!carry_valid && read_due.size() == 0) begin
            if (current.lost) begin
              automatic word_t word;
              word.data      = '0;
              word.keep      = '0;
              word.last      = 1'b0;
              word.user      = {2'b00, current.user};
              word.end_mark  = current.psdu_last;
              word.null_word = 1'b1;
              words.push_back(word);
              state   <= IDLE;
              entries <= entries + 1;
            end else begin
              state     <= READ;
              next_word <= 0;
              returned  <= 0;
            end
          end
        end

        READ: begin
          if (credits + (request_credit ? 1 : 0) > 0) begin
            request_valid <= 1'b1;
            request_slot  <= current.slot;
            request_word  <= WORD_W'(next_word);
            request_cycle.push_back(cycle + 1);
            credits <= credits - 1 + (request_credit ? 1 : 0);
            next_word <= next_word + 1;
            if (next_word == current.beats_m1) begin
              state <= DRAIN;
            end
          end
        end

        default: begin
        end
      endcase

      // egress words
      if (!egress_valid || egress_ready) begin
        if (egress_valid) begin
          egress_words <= egress_words + 1;
        end
        if (words.size() != 0) begin
          automatic word_t word = words.pop_front();
          egress_valid <= 1'b1;
          egress_data  <= word.data;
          egress_keep  <= word.keep;
          egress_last  <= word.last;
          egress_user  <= word.user;
          egress_end   <= word.end_mark;
          egress_null  <= word.null_word;
        end else begin
          egress_valid <= 1'b0;
        end
      end
    end
  end

endmodule
