// ============================================================================
// top_apb_slave.sv : APB3 slave and request handshake, apb_clk domain
// ============================================================================

module top_apb_slave (
  input  logic        apb_clk,
  input  logic        apb_reset,
  input  logic        apb_reset_n_async,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        interrupt,

  // handshake with the core-domain register file
  output logic        request,
  output logic        request_write,
  output logic [4:0]  request_address,
  output logic [3:0]  request_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        core_running,
  input  logic        interrupt_level
);

  localparam logic [31:0] IDENTIFIER = 32'h4445_4147;
  localparam int          WORDS      = 24;

  logic acknowledge_sync;
  logic running_sync;
  logic interrupt_sync;

  // ---------------------------------------------------------------------------
  // Synchronizers from the core domain
  // ---------------------------------------------------------------------------

  synchronizer u_acknowledge_sync (
    .clk      (apb_clk),
    .reset_n  (apb_reset_n_async),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  synchronizer u_running_sync (
    .clk      (apb_clk),
    .reset_n  (apb_reset_n_async),
    .data_in  (core_running),
    .data_out (running_sync)
  );

  synchronizer u_interrupt_sync (
    .clk      (apb_clk),
    .reset_n  (apb_reset_n_async),
    .data_in  (interrupt_level),
    .data_out (interrupt_sync)
  );

  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      interrupt <= 1'b0;
    end else begin
      interrupt <= interrupt_sync;
    end
  end

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------

  logic [9:0] word_address;
  logic       address_valid;
  logic       address_identifier;

  assign word_address       = apb_paddr[11:2];
  assign address_valid      = (apb_paddr[1:0] == 2'b00) && (word_address < 10'(WORDS));
  assign address_identifier = word_address == 10'd0;

  // ---------------------------------------------------------------------------
  // Transfer control
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RESPOND
  } state_t;

  state_t     state;
  logic [1:0] settle;

  // The synchronizer outputs show their reset value for two cycles after the
  // reset, so no transfer starts before settle is full.
  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      state       <= IDLE;
      settle      <= '0;
      request     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      settle     <= {settle[0], 1'b1};
      apb_pready <= 1'b0;
      case (state)
        IDLE: begin
          if (apb_psel && settle[1] && !acknowledge_sync) begin
            if (!address_valid) begin
              state       <= RESPOND;
              apb_pready  <= 1'b1;
              apb_pslverr <= 1'b1;
              apb_prdata  <= '0;
            end else if (address_identifier) begin
              state       <= RESPOND;
              apb_pready  <= 1'b1;
              apb_pslverr <= 1'b0;
              apb_prdata  <= apb_pwrite ? '0 : IDENTIFIER;
            end else if (!running_sync) begin
              state       <= RESPOND;
              apb_pready  <= 1'b1;
              apb_pslverr <= 1'b1;
              apb_prdata  <= '0;
            end else begin
              state   <= WAIT;
              request <= 1'b1;
            end
          end
        end
        WAIT: begin
          if (acknowledge_sync) begin
            state       <= RESPOND;
            request     <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b0;
            apb_prdata  <= request_write ? '0 : response_data;
          end else if (!running_sync) begin
            state       <= RESPOND;
            request     <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata  <= '0;
          end
        end
        default: begin
          // the response stands until the master is in its access phase
          if (apb_penable) begin
            state       <= IDLE;
            apb_pslverr <= 1'b0;
            apb_prdata  <= '0;
          end else begin
            apb_pready  <= 1'b1;
          end
        end
      endcase
    end
  end

  // command registers, held while request is high
  always_ff @(posedge apb_clk) begin
    if (state == IDLE) begin
      request_write   <= apb_pwrite;
      request_address <= word_address[4:0];
      request_data    <= apb_pwdata[3:0];
    end
  end

endmodule
