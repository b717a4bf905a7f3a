// ============================================================================
// scan_driver.sv : scan pattern source and trace writer
// ============================================================================

module scan_driver #(
  parameter int CHAINS = 1
) (
  output logic              clock,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // Shift clock, 10 ns
  initial begin
    clock = 1'b0;
    forever #5 clock = ~clock;
  end

  // One 32-bit xorshift source per chain, each from its own seed
  logic [31:0] state [CHAINS];

  function automatic logic [31:0] next_state(input logic [31:0] value);
    logic [31:0] result;
    result = value ^ (value << 13);
    result = result ^ (result >> 17);
    result = result ^ (result << 5);
    return result;
  endfunction

  // Trace: one line per cycle, scan_in then scan_out, chain 0 rightmost.
  // Both are sampled just before the rising edge that shifts.
  int cycles;
  int trace;
  string trace_name;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan_driver: no +cycles=N");
    end
    if (!$value$plusargs("trace=%s", trace_name)) begin
      $fatal(1, "scan_driver: no +trace=FILE");
    end
    trace = $fopen(trace_name, "w");
    if (trace == 0) begin
      $fatal(1, "scan_driver: cannot write %s", trace_name);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9E3779B9 ^ (32'(chain + 1) * 32'h01000193);
      scan_in[chain] = 1'b0;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = next_state(state[chain]);
        scan_in[chain] = state[chain][0];
      end
      #4;
      $fwrite(trace, "%b %b\n", scan_in, scan_out);
    end

    $fclose(trace);
    $display("SCAN TRACE %0d cycles of %0d chains", cycles, CHAINS);
    $finish;
  end

endmodule
