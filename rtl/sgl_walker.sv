// =============================================================================
// sgl_walker.sv         SGL walker top level
// =============================================================================

module sgl_walker
  import sgl_pkg::*;
(
  // Clocks and resets
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 ring_clk,
  input  logic                 ring_rst_n,

  // Command in
  input  logic                 cmd_valid,
  output logic                 cmd_ready,
  input  logic [CMD_W-1:0]     cmd_data,

  // Descriptor read out
  output logic                 drd_valid,
  input  logic                 drd_ready,
  output logic [DRD_W-1:0]     drd_data,

  // Completion in
  input  logic                 cpl_valid,
  output logic                 cpl_ready,
  input  logic [CPL_W-1:0]     cpl_data,
  input  logic [TAG_W-1:0]     cpl_tag,

  // Translation request out and response in
  output logic                 xlt_req_valid,
  input  logic                 xlt_req_ready,
  output logic [XLT_REQ_W-1:0] xlt_req_data,
  input  logic                 xlt_rsp_valid,
  output logic                 xlt_rsp_ready,
  input  logic [XLT_RSP_W-1:0] xlt_rsp_data,

  // DMA segment request out, credited
  output logic                 dma_valid,
  output logic [DMA_W-1:0]     dma_data,
  input  logic                 dma_credit,

  // Register ring on ring_clk
  input  logic                 ring_in_valid,
  input  logic [RING_W-1:0]    ring_in_data,
  output logic                 ring_out_valid,
  output logic [RING_W-1:0]    ring_out_data,

  // Test
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [7:0]           scan_in,
  output logic [7:0]           scan_out
);

endmodule
