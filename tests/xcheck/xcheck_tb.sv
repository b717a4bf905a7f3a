// ============================================================================
// xcheck_tb.sv : control outputs from an unknown start through both resets
// ============================================================================

`timescale 1ns / 1ps

module xcheck_tb;
  import deagg_pkg::*;

  localparam real CORE_PERIOD = 0.851;
  localparam real APB_PERIOD  = 5.0;

  // Minimum reset lengths of the specification, in cycles of each clock
  localparam int CORE_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES  = 4;

  // Cycles after each reset falls from which its ports must be closed
  localparam int CORE_CLOSE_CYCLES      = 8;
  localparam int APB_CLOSE_CYCLES       = 2;
  localparam int INTERRUPT_CLOSE_CYCLES = 4;

  // Core cycles simulated after the core reset rises, and the longest wait
  // for apb_pready
  localparam int RUN_CYCLES      = 400;
  localparam int APB_WAIT_CYCLES = 64;

  logic core_clk = 1'b0;
  logic apb_clk  = 1'b0;
  logic core_reset_n;
  logic apb_reset_n;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(APB_PERIOD / 2)  apb_clk  = ~apb_clk;

  // ===========================================================================
  // Design
  // ===========================================================================

  logic [SCAN_CHAINS-1:0]   scan_out;
  logic [3:0]               completion_ready;
  logic [3:0]               egress_tvalid;
  logic [3:0]               egress_tlast;
  logic [EGRESS_DATA_W-1:0] egress_tdata [4];
  logic [EGRESS_KEEP_W-1:0] egress_tkeep [4];
  logic [EGRESS_USER_W-1:0] egress_tuser [4];
  logic                     apb_psel;
  logic                     apb_penable;
  logic                     apb_pwrite;
  logic [11:0]              apb_paddr;
  logic [31:0]              apb_prdata;
  logic                     apb_pready;
  logic                     apb_pslverr;
  logic                     interrupt;

  deagg_top u_dut (
    .core_clk          (core_clk),
    .core_reset_n      (core_reset_n),
    .apb_clk           (apb_clk),
    .apb_reset_n       (apb_reset_n),
    .test_mode         (1'b0),
    .scan_enable       (1'b0),
    .scan_in           ('0),
    .scan_out          (scan_out),
    .completion0_valid (1'b0),
    .completion0_ready (completion_ready[0]),
    .completion0_data  ('0),
    .completion0_tag   ('0),
    .completion1_valid (1'b0),
    .completion1_ready (completion_ready[1]),
    .completion1_data  ('0),
    .completion1_tag   ('0),
    .completion2_valid (1'b0),
    .completion2_ready (completion_ready[2]),
    .completion2_data  ('0),
    .completion2_tag   ('0),
    .completion3_valid (1'b0),
    .completion3_ready (completion_ready[3]),
    .completion3_data  ('0),
    .completion3_tag   ('0),
    .egress0_tvalid    (egress_tvalid[0]),
    .egress0_tready    (1'b1),
    .egress0_tdata     (egress_tdata[0]),
    .egress0_tkeep     (egress_tkeep[0]),
    .egress0_tlast     (egress_tlast[0]),
    .egress0_tuser     (egress_tuser[0]),
    .egress1_tvalid    (egress_tvalid[1]),
    .egress1_tready    (1'b1),
    .egress1_tdata     (egress_tdata[1]),
    .egress1_tkeep     (egress_tkeep[1]),
    .egress1_tlast     (egress_tlast[1]),
    .egress1_tuser     (egress_tuser[1]),
    .egress2_tvalid    (egress_tvalid[2]),
    .egress2_tready    (1'b1),
    .egress2_tdata     (egress_tdata[2]),
    .egress2_tkeep     (egress_tkeep[2]),
    .egress2_tlast     (egress_tlast[2]),
    .egress2_tuser     (egress_tuser[2]),
    .egress3_tvalid    (egress_tvalid[3]),
    .egress3_tready    (1'b1),
    .egress3_tdata     (egress_tdata[3]),
    .egress3_tkeep     (egress_tkeep[3]),
    .egress3_tlast     (egress_tlast[3]),
    .egress3_tuser     (egress_tuser[3]),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        ('0),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .interrupt         (interrupt)
  );

  // ===========================================================================
  // Unknown control outputs
  // ===========================================================================

  // Each output is checked on the falling edge of its clock once its reset
  // has closed the port; the first unknown value of each is reported.
  bit core_checked;
  bit apb_checked;
  bit interrupt_checked;
  int unknowns;
  bit reported [string];

  task automatic unknown(input string name, input logic value);
    if ($isunknown(value) && !reported.exists(name)) begin
      reported[name] = 1'b1;
      unknowns++;
      $display("XCHECK UNKNOWN %s at %0t ps", name, $time);
    end
  endtask

  always @(negedge core_clk) begin
    if (core_checked) begin
      for (int p = 0; p < 4; p++) begin
        unknown($sformatf("completion%0d_ready", p), completion_ready[p]);
        unknown($sformatf("egress%0d_tvalid", p), egress_tvalid[p]);
        unknown($sformatf("egress%0d_tlast", p), egress_tlast[p]);
      end
    end
  end

  always @(negedge apb_clk) begin
    if (apb_checked) begin
      unknown("apb_pready", apb_pready);
      unknown("apb_pslverr", apb_pslverr);
    end
    if (interrupt_checked) begin
      unknown("interrupt", interrupt);
    end
  end

  // ===========================================================================
  // Sequence
  // ===========================================================================

  string snapshot;

  initial begin
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    core_reset_n = 1'b0;
    apb_reset_n  = 1'b0;

    // Both resets fall together and each is released after its minimum length.
    fork
      begin
        repeat (CORE_CLOSE_CYCLES) @(posedge core_clk);
        core_checked = 1'b1;
      end
      begin
        repeat (APB_CLOSE_CYCLES) @(posedge apb_clk);
        apb_checked = 1'b1;
        repeat (INTERRUPT_CLOSE_CYCLES - APB_CLOSE_CYCLES) @(posedge apb_clk);
        interrupt_checked = 1'b1;
      end
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        #0.1 core_reset_n = 1'b1;
      end
      begin
        repeat (APB_RESET_CYCLES) @(posedge apb_clk);
        #0.1 apb_reset_n = 1'b1;
      end
    join

    // One read of STATUS once both sides accept accesses
    repeat (8) @(posedge apb_clk);
    apb_psel   <= 1'b1;
    apb_paddr  <= 12'h004;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    @(posedge apb_clk);
    for (int waited = 0; waited < APB_WAIT_CYCLES && apb_pready !== 1'b1; waited++) begin
      @(posedge apb_clk);
    end
    if (apb_pready === 1'b1) begin
      $display("XCHECK STATUS read %h, pslverr %b", apb_prdata, apb_pslverr);
    end else begin
      $display("XCHECK STATUS no response");
    end
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;

    repeat (RUN_CYCLES) @(posedge core_clk);

    // Every variable of the design, for the list of registers still unknown
    if ($value$plusargs("snapshot=%s", snapshot)) begin
      $dumpfile(snapshot);
      $dumpvars(0, u_dut);
      #0.01;
    end
    $display("XCHECK DONE %0d unknown control outputs", unknowns);
    $finish;
  end

endmodule
