// ============================================================================
// pointer_memory.sv : 64x64 two-port slot pointer store
// ============================================================================

// Read data is valid after the clock edge that takes read_enable. A read and
// a write of one address in the same cycle return the old word.
module pointer_memory (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [7:0]  write_byte_mask,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  logic [63:0] bit_mask;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      bit_mask[i*8 +: 8] = {8{write_byte_mask[i]}};
    end
  end

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (bit_mask)
  );

endmodule
