// =============================================================================
// sgl_slice.sv          Walker slice, hardened partition
// =============================================================================

module sgl_slice
  import sgl_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // Command in, one credit for each freed context
  input  logic                       cmd_valid,
  input  logic [CMD_W-1:0]           cmd_data,
  output logic                       cmd_credit,

  // Descriptor read out, credited by the row buffer
  output logic                       drd_valid,
  output logic [SLICE_DRD_W-1:0]     drd_data,
  input  logic                       drd_credit,

  // Completion in
  input  logic                       cpl_valid,
  input  logic [CPL_W-1:0]           cpl_data,
  input  logic [LOCAL_TAG_W-1:0]     cpl_tag,

  // Translation request out, credited by the row buffer
  output logic                       xlt_req_valid,
  output logic [SLICE_XLT_REQ_W-1:0] xlt_req_data,
  input  logic                       xlt_req_credit,

  // Translation response in
  input  logic                       xlt_rsp_valid,
  input  logic [SLICE_XLT_RSP_W-1:0] xlt_rsp_data,

  // DMA segment request out, credited by the row buffer
  output logic                       dma_valid,
  output logic [SLICE_DMA_W-1:0]     dma_data,
  input  logic                       dma_credit,

  // Register bus
  input  logic                       cfg_valid,
  input  logic                       cfg_write,
  input  logic [CFG_ADDR_W-1:0]      cfg_addr,
  input  logic [CFG_DATA_W-1:0]      cfg_wdata,
  output logic                       cfg_rvalid,
  output logic [CFG_DATA_W-1:0]      cfg_rdata,

  // Memory BIST
  input  logic                       bist_mode,
  input  logic                       bist_write,
  input  logic                       bist_read,
  input  logic [RAM_ADDR_W-1:0]      bist_addr,
  input  logic                       bist_data,
  input  logic                       bist_clear,
  output logic [SLICE_MACROS-1:0]    bist_fail,

  // Status to the top
  output logic                       rst_done,
  output logic                       idle,

  // Test
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [7:0]                 scan_in,
  output logic [7:0]                 scan_out
);

endmodule
