// ============================================================================
// deagg_top.sv : de-aggregator top level, spine and register file
// ============================================================================

module deagg_top
  import deagg_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_reset_n,
  input  logic                     apb_clk,
  input  logic                     apb_reset_n,
  input  logic                     test_mode,
  input  logic                     scan_enable,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out,

  // west edge, decoder completions
  input  logic                     completion0_valid,
  output logic                     completion0_ready,
  input  logic [DATA_W-1:0]        completion0_data,
  input  logic [TAG_W-1:0]         completion0_tag,
  input  logic                     completion1_valid,
  output logic                     completion1_ready,
  input  logic [DATA_W-1:0]        completion1_data,
  input  logic [TAG_W-1:0]         completion1_tag,
  input  logic                     completion2_valid,
  output logic                     completion2_ready,
  input  logic [DATA_W-1:0]        completion2_data,
  input  logic [TAG_W-1:0]         completion2_tag,
  input  logic                     completion3_valid,
  output logic                     completion3_ready,
  input  logic [DATA_W-1:0]        completion3_data,
  input  logic [TAG_W-1:0]         completion3_tag,

  // east edge, egress streams
  output logic                     egress0_tvalid,
  input  logic                     egress0_tready,
  output logic [EGRESS_DATA_W-1:0] egress0_tdata,
  output logic [EGRESS_KEEP_W-1:0] egress0_tkeep,
  output logic                     egress0_tlast,
  output logic [EGRESS_USER_W-1:0] egress0_tuser,
  output logic                     egress1_tvalid,
  input  logic                     egress1_tready,
  output logic [EGRESS_DATA_W-1:0] egress1_tdata,
  output logic [EGRESS_KEEP_W-1:0] egress1_tkeep,
  output logic                     egress1_tlast,
  output logic [EGRESS_USER_W-1:0] egress1_tuser,
  output logic                     egress2_tvalid,
  input  logic                     egress2_tready,
  output logic [EGRESS_DATA_W-1:0] egress2_tdata,
  output logic [EGRESS_KEEP_W-1:0] egress2_tkeep,
  output logic                     egress2_tlast,
  output logic [EGRESS_USER_W-1:0] egress2_tuser,
  output logic                     egress3_tvalid,
  input  logic                     egress3_tready,
  output logic [EGRESS_DATA_W-1:0] egress3_tdata,
  output logic [EGRESS_KEEP_W-1:0] egress3_tkeep,
  output logic                     egress3_tlast,
  output logic [EGRESS_USER_W-1:0] egress3_tuser,

  // south edge, register access
  input  logic                     apb_psel,
  input  logic                     apb_penable,
  input  logic                     apb_pwrite,
  input  logic [11:0]              apb_paddr,
  input  logic [31:0]              apb_pwdata,
  output logic [31:0]              apb_prdata,
  output logic                     apb_pready,
  output logic                     apb_pslverr,
  output logic                     interrupt
);

endmodule
