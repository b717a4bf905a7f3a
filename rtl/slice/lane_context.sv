// ============================================================================
// lane_context.sv : carry memory save and restore of the shadow
// ============================================================================

module lane_context
  import deagg_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_reset,

  // reload order from the request side
  input  logic                   reload_start,
  input  logic [CONTEXT_W-1:0]   evict_context,
  input  logic [CONTEXT_W-1:0]   load_context,
  output logic                   reload_busy,
  output logic                   reload_done,

  // shadow contents and loading
  input  logic                   shadow_open,
  input  logic [255:0]           shadow_half0,
  input  logic [255:0]           shadow_half1,
  output logic                   load_half0,
  output logic                   load_half1,
  output logic [255:0]           load_data,
  output logic                   clear_shadow,

  // carry memory port
  output logic                   carry_valid,
  input  logic                   carry_ready,
  output logic                   carry_write,
  output logic [5:0]             carry_address,
  output logic [255:0]           carry_write_data,
  input  logic                   carry_read_valid,
  input  logic [255:0]           carry_read_data
);

  typedef enum logic [2:0] {
    IDLE,
    WRITE0,
    WRITE1,
    READ0,
    READ1,
    WAIT
  } step_t;

  step_t                 step;
  step_t                 next_step;
  logic [CONTEXT_W-1:0]  evict_address;
  logic [CONTEXT_W-1:0]  load_address;
  logic [CONTEXTS-1:0]   saved_open;
  logic                  granted;
  logic                  second_read;
  logic                  upper_half;
  logic                  evicted;
  logic                  restored;
  logic                  clear_now;
  logic                  done_now;
  logic                  done_late;
  logic                  evicting;
  logic                  loading;

  assign granted = carry_valid && carry_ready;

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  // A context is read back only if this lane wrote it while its PSDU was open
  // and has not read it since, so neither a stale entry nor the memory after
  // reset is ever used. Otherwise the shadow starts from the closed state.
  // Writes and reads alternate (write 0, read 0, write 1, read 1): each half
  // of the shadow is written out before its read data can arrive.
  always_comb begin
    next_step = step;
    clear_now = 1'b0;
    done_now  = 1'b0;
    evicted   = 1'b0;
    restored  = 1'b0;
    case (step)
      IDLE: begin
        if (reload_start && shadow_open) begin
          next_step = WRITE0;
        end else if (reload_start && saved_open[load_context]) begin
          next_step = READ0;
        end else if (reload_start) begin
          clear_now = 1'b1;
          done_now  = 1'b1;
        end
      end
      WRITE0: begin
        if (granted) begin
          next_step = loading ? READ0 : WRITE1;
        end
      end
      READ0: begin
        if (granted) begin
          next_step = evicting ? WRITE1 : READ1;
        end
      end
      WRITE1: begin
        if (granted) begin
          evicted = 1'b1;
          if (loading) begin
            next_step = READ1;
          end else begin
            next_step = IDLE;
            clear_now = 1'b1;
            done_now  = 1'b1;
          end
        end
      end
      READ1: begin
        if (granted) begin
          next_step = WAIT;
          restored  = 1'b1;
        end
      end
      WAIT: begin
        if (carry_read_valid && second_read) begin
          next_step = IDLE;
        end
      end
      default: begin
        next_step = IDLE;
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (reload_start && step == IDLE) begin
      evicting <= shadow_open;
      loading  <= saved_open[load_context];
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      step         <= IDLE;
      saved_open   <= '0;
      second_read  <= 1'b0;
      carry_valid  <= 1'b0;
      carry_write  <= 1'b0;
      upper_half   <= 1'b0;
      clear_shadow <= 1'b0;
      done_late    <= 1'b0;
    end else begin
      // A clear and its done mark follow a cycle late, off the path from the
      // grant. The waiting word is held until the done mark anyway.
      clear_shadow <= clear_now;
      done_late    <= done_now;
      step         <= next_step;
      carry_valid <= next_step == WRITE0 || next_step == WRITE1 || next_step == READ0 || next_step == READ1;
      carry_write <= next_step == WRITE0 || next_step == WRITE1;
      upper_half  <= next_step == WRITE1 || next_step == READ1;
      if (evicted) begin
        saved_open[evict_address] <= 1'b1;
      end
      if (restored) begin
        saved_open[load_address] <= 1'b0;
      end
      if (carry_read_valid) begin
        second_read <= !second_read;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (reload_start && step == IDLE) begin
      evict_address <= evict_context;
      load_address  <= load_context;
    end
  end

  assign reload_busy = (step != IDLE);
  assign reload_done = done_late || (step == WAIT && carry_read_valid && second_read);

  // ---------------------------------------------------------------------------
  // Memory port
  // ---------------------------------------------------------------------------

  assign carry_address    = {carry_write ? evict_address : load_address, upper_half};
  assign carry_write_data = upper_half ? shadow_half1 : shadow_half0;

  // ---------------------------------------------------------------------------
  // Shadow loading
  // ---------------------------------------------------------------------------

  assign load_half0 = carry_read_valid && !second_read;
  assign load_half1 = carry_read_valid && second_read;
  assign load_data  = carry_read_data;

endmodule
