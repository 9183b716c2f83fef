// =============================================================================
// sgl_walker.sv         SGL walker top level
// =============================================================================

module sgl_walker
  import sgl_pkg::*;
#(
  parameter logic [RING_NODE_W-1:0] RING_NODE = 5'h10
) (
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


  // ---------------------------------------------------------------------------
  // Nets
  // ---------------------------------------------------------------------------

  logic [SLICES/2-1:0]                        slice_rst_n;
  logic [SLICES/2-1:0]                        row_rst_n;
  logic                                       foot_rst_n;

  logic [SLICES-1:0]                          slice_cmd_valid;
  logic [CMD_W-1:0]                           slice_cmd_data;
  logic [SLICES-1:0]                          slice_cmd_credit;
  logic [SLICES-1:0]                          slice_drd_valid;
  logic [SLICES-1:0][SLICE_DRD_W-1:0]         slice_drd_data;
  logic [SLICES-1:0]                          slice_drd_credit;
  logic [SLICES-1:0]                          slice_cpl_valid;
  logic [CPL_W-1:0]                           slice_cpl_data;
  logic [LOCAL_TAG_W-1:0]                     slice_cpl_tag;
  logic [SLICES-1:0]                          slice_xlt_req_valid;
  logic [SLICES-1:0][SLICE_XLT_REQ_W-1:0]     slice_xlt_req_data;
  logic [SLICES-1:0]                          slice_xlt_req_credit;
  logic [SLICES-1:0]                          slice_xlt_rsp_valid;
  logic [SLICE_XLT_RSP_W-1:0]                 slice_xlt_rsp_data;
  logic [SLICES-1:0]                          slice_dma_valid;
  logic [SLICES-1:0][SLICE_DMA_W-1:0]         slice_dma_data;
  logic [SLICES-1:0]                          slice_dma_credit;

  logic [SLICES-1:0]                          cfg_valid;
  logic                                       cfg_write;
  logic [CFG_ADDR_W-1:0]                      cfg_addr;
  logic [CFG_DATA_W-1:0]                      cfg_wdata;
  logic [SLICES-1:0]                          cfg_rvalid;
  logic [SLICES-1:0][CFG_DATA_W-1:0]          cfg_rdata;

  logic                                       bist_mode;
  logic                                       bist_write;
  logic                                       bist_read;
  logic [RAM_ADDR_W-1:0]                      bist_addr;
  logic                                       bist_data;
  logic                                       bist_clear;
  logic [SLICES-1:0][SLICE_MACROS-1:0]        bist_fail;
  logic                                       bist_start;
  logic                                       bist_busy;
  logic                                       bist_done;
  logic                                       bist_failed;
  logic [SLICES*SLICE_MACROS-1:0]             bist_fail_bits;
  logic                                       hold_commands;
  logic                                       command_busy;

  logic [SLICES-1:0]                          slice_rst_done;
  logic [SLICES-1:0]                          slice_idle;
  logic [SLICES:0][7:0]                       scan_chain;

  // ---------------------------------------------------------------------------
  // Core reset
  // ---------------------------------------------------------------------------

  sgl_reset_tree u_reset_tree (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .slice_rst_n (slice_rst_n),
    .row_rst_n   (row_rst_n),
    .foot_rst_n  (foot_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Northbound: commands, completions and translation responses
  // ---------------------------------------------------------------------------

  sgl_cpl_router u_cpl_router (
    .clk                 (clk),
    .rst_n               (foot_rst_n),
    .slice_rst_done      (slice_rst_done),
    .hold_commands       (hold_commands),
    .command_busy        (command_busy),
    .cmd_valid           (cmd_valid),
    .cmd_ready           (cmd_ready),
    .cmd_data            (cmd_data),
    .cpl_valid           (cpl_valid),
    .cpl_ready           (cpl_ready),
    .cpl_data            (cpl_data),
    .cpl_tag             (cpl_tag),
    .xlt_rsp_valid       (xlt_rsp_valid),
    .xlt_rsp_ready       (xlt_rsp_ready),
    .xlt_rsp_data        (xlt_rsp_data),
    .slice_cmd_valid     (slice_cmd_valid),
    .slice_cmd_data      (slice_cmd_data),
    .slice_cmd_credit    (slice_cmd_credit),
    .slice_cpl_valid     (slice_cpl_valid),
    .slice_cpl_data      (slice_cpl_data),
    .slice_cpl_tag       (slice_cpl_tag),
    .slice_xlt_rsp_valid (slice_xlt_rsp_valid),
    .slice_xlt_rsp_data  (slice_xlt_rsp_data)
  );

  // ---------------------------------------------------------------------------
  // Southbound: descriptor reads, translation requests and DMA requests
  // ---------------------------------------------------------------------------

  sgl_req_arb #(
    .IN_W    (SLICE_DRD_W),
    .OUT_W   (DRD_W),
    .TAG_POS (DRD_TAG_LSB + LOCAL_TAG_W),
    .PTR_W   (1)
  ) u_drd_arb (
    .clk          (clk),
    .row_rst_n    (row_rst_n),
    .foot_rst_n   (foot_rst_n),
    .test_mode    (test_mode),
    .slice_valid  (slice_drd_valid),
    .slice_data   (slice_drd_data),
    .slice_credit (slice_drd_credit),
    .out_valid    (drd_valid),
    .out_ready    (drd_ready),
    .out_data     (drd_data)
  );

  sgl_req_arb #(
    .IN_W    (SLICE_XLT_REQ_W),
    .OUT_W   (XLT_REQ_W),
    .TAG_POS (XREQ_TAG_LSB + LOCAL_TAG_W),
    .PTR_W   (2)
  ) u_xlt_arb (
    .clk          (clk),
    .row_rst_n    (row_rst_n),
    .foot_rst_n   (foot_rst_n),
    .test_mode    (test_mode),
    .slice_valid  (slice_xlt_req_valid),
    .slice_data   (slice_xlt_req_data),
    .slice_credit (slice_xlt_req_credit),
    .out_valid    (xlt_req_valid),
    .out_ready    (xlt_req_ready),
    .out_data     (xlt_req_data)
  );

  sgl_dma_merge u_dma_merge (
    .clk          (clk),
    .row_rst_n    (row_rst_n),
    .foot_rst_n   (foot_rst_n),
    .test_mode    (test_mode),
    .slice_valid  (slice_dma_valid),
    .slice_data   (slice_dma_data),
    .slice_credit (slice_dma_credit),
    .dma_valid    (dma_valid),
    .dma_data     (dma_data),
    .dma_credit   (dma_credit)
  );

  // ---------------------------------------------------------------------------
  // Register ring and memory BIST
  // ---------------------------------------------------------------------------

  sgl_ring_node #(
    .RING_NODE (RING_NODE)
  ) u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .clk            (clk),
    .rst_n          (foot_rst_n),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rdata      (cfg_rdata),
    .bist_start     (bist_start),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .bist_fail      (bist_failed),
    .bist_fail_bits (bist_fail_bits)
  );

  sgl_mbist u_mbist (
    .clk           (clk),
    .rst_n         (foot_rst_n),
    .start         (bist_start),
    .slice_idle    (slice_idle),
    .command_busy  (command_busy),
    .hold_commands (hold_commands),
    .busy          (bist_busy),
    .done          (bist_done),
    .fail          (bist_failed),
    .fail_bits     (bist_fail_bits),
    .bist_mode     (bist_mode),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_clear    (bist_clear),
    .slice_fail    (bist_fail)
  );

  // ---------------------------------------------------------------------------
  // Slices, row (k / 2) + 1, west for even k
  // ---------------------------------------------------------------------------

  // Scan chain i runs through slices 0 to 7; the top's own segment is
  // stitched in front of slice 0 in the layout
  assign scan_chain[0] = scan_in;
  assign scan_out      = scan_chain[SLICES];

  sgl_slice u_slice_0 (
    .clk            (clk),
    .rst_n          (slice_rst_n[0]),
    .cmd_valid      (slice_cmd_valid[0]),
    .cmd_data       (slice_cmd_data),
    .cmd_credit     (slice_cmd_credit[0]),
    .drd_valid      (slice_drd_valid[0]),
    .drd_data       (slice_drd_data[0]),
    .drd_credit     (slice_drd_credit[0]),
    .cpl_valid      (slice_cpl_valid[0]),
    .cpl_data       (slice_cpl_data),
    .cpl_tag        (slice_cpl_tag),
    .xlt_req_valid  (slice_xlt_req_valid[0]),
    .xlt_req_data   (slice_xlt_req_data[0]),
    .xlt_req_credit (slice_xlt_req_credit[0]),
    .xlt_rsp_valid  (slice_xlt_rsp_valid[0]),
    .xlt_rsp_data   (slice_xlt_rsp_data),
    .dma_valid      (slice_dma_valid[0]),
    .dma_data       (slice_dma_data[0]),
    .dma_credit     (slice_dma_credit[0]),
    .cfg_valid      (cfg_valid[0]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rvalid     (cfg_rvalid[0]),
    .cfg_rdata      (cfg_rdata[0]),
    .bist_mode      (bist_mode),
    .bist_write     (bist_write),
    .bist_read      (bist_read),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail[0]),
    .rst_done       (slice_rst_done[0]),
    .idle           (slice_idle[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_chain[0]),
    .scan_out       (scan_chain[1])
  );

  sgl_slice u_slice_1 (
    .clk            (clk),
    .rst_n          (slice_rst_n[0]),
    .cmd_valid      (slice_cmd_valid[1]),
    .cmd_data       (slice_cmd_data),
    .cmd_credit     (slice_cmd_credit[1]),
    .drd_valid      (slice_drd_valid[1]),
    .drd_data       (slice_drd_data[1]),
    .drd_credit     (slice_drd_credit[1]),
    .cpl_valid      (slice_cpl_valid[1]),
    .cpl_data       (slice_cpl_data),
    .cpl_tag        (slice_cpl_tag),
    .xlt_req_valid  (slice_xlt_req_valid[1]),
    .xlt_req_data   (slice_xlt_req_data[1]),
    .xlt_req_credit (slice_xlt_req_credit[1]),
    .xlt_rsp_valid  (slice_xlt_rsp_valid[1]),
    .xlt_rsp_data   (slice_xlt_rsp_data),
    .dma_valid      (slice_dma_valid[1]),
    .dma_data       (slice_dma_data[1]),
    .dma_credit     (slice_dma_credit[1]),
    .cfg_valid      (cfg_valid[1]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rvalid     (cfg_rvalid[1]),
    .cfg_rdata      (cfg_rdata[1]),
    .bist_mode      (bist_mode),
    .bist_write     (bist_write),
    .bist_read      (bist_read),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail[1]),
    .rst_done       (slice_rst_done[1]),
    .idle           (slice_idle[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_chain[1]),
    .scan_out       (scan_chain[2])
  );

  sgl_slice u_slice_2 (
    .clk            (clk),
    .rst_n          (slice_rst_n[1]),
    .cmd_valid      (slice_cmd_valid[2]),
    .cmd_data       (slice_cmd_data),
    .cmd_credit     (slice_cmd_credit[2]),
    .drd_valid      (slice_drd_valid[2]),
    .drd_data       (slice_drd_data[2]),
    .drd_credit     (slice_drd_credit[2]),
    .cpl_valid      (slice_cpl_valid[2]),
    .cpl_data       (slice_cpl_data),
    .cpl_tag        (slice_cpl_tag),
    .xlt_req_valid  (slice_xlt_req_valid[2]),
    .xlt_req_data   (slice_xlt_req_data[2]),
    .xlt_req_credit (slice_xlt_req_credit[2]),
    .xlt_rsp_valid  (slice_xlt_rsp_valid[2]),
    .xlt_rsp_data   (slice_xlt_rsp_data),
    .dma_valid      (slice_dma_valid[2]),
    .dma_data       (slice_dma_data[2]),
    .dma_credit     (slice_dma_credit[2]),
    .cfg_valid      (cfg_valid[2]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rvalid     (cfg_rvalid[2]),
    .cfg_rdata      (cfg_rdata[2]),
    .bist_mode      (bist_mode),
    .bist_write     (bist_write),
    .bist_read      (bist_read),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail[2]),
    .rst_done       (slice_rst_done[2]),
    .idle           (slice_idle[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_chain[2]),
    .scan_out       (scan_chain[3])
  );

  sgl_slice u_slice_3 (
    .clk            (clk),
    .rst_n          (slice_rst_n[1]),
    .cmd_valid      (slice_cmd_valid[3]),
    .cmd_data       (slice_cmd_data),
    .cmd_credit     (slice_cmd_credit[3]),
    .drd_valid      (slice_drd_valid[3]),
    .drd_data       (slice_drd_data[3]),
    .drd_credit     (slice_drd_credit[3]),
    .cpl_valid      (slice_cpl_valid[3]),
    .cpl_data       (slice_cpl_data),
    .cpl_tag        (slice_cpl_tag),
    .xlt_req_valid  (slice_xlt_req_valid[3]),
    .xlt_req_data   (slice_xlt_req_data[3]),
    .xlt_req_credit (slice_xlt_req_credit[3]),
    .xlt_rsp_valid  (slice_xlt_rsp_valid[3]),
    .xlt_rsp_data   (slice_xlt_rsp_data),
    .dma_valid      (slice_dma_valid[3]),
    .dma_data       (slice_dma_data[3]),
    .dma_credit     (slice_dma_credit[3]),
    .cfg_valid      (cfg_valid[3]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rvalid     (cfg_rvalid[3]),
    .cfg_rdata      (cfg_rdata[3]),
    .bist_mode      (bist_mode),
    .bist_write     (bist_write),
    .bist_read      (bist_read),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail[3]),
    .rst_done       (slice_rst_done[3]),
    .idle           (slice_idle[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_chain[3]),
    .scan_out       (scan_chain[4])
  );

  sgl_slice u_slice_4 (
    .clk            (clk),
    .rst_n          (slice_rst_n[2]),
    .cmd_valid      (slice_cmd_valid[4]),
    .cmd_data       (slice_cmd_data),
    .cmd_credit     (slice_cmd_credit[4]),
    .drd_valid      (slice_drd_valid[4]),
    .drd_data       (slice_drd_data[4]),
    .drd_credit     (slice_drd_credit[4]),
    .cpl_valid      (slice_cpl_valid[4]),
    .cpl_data       (slice_cpl_data),
    .cpl_tag        (slice_cpl_tag),
    .xlt_req_valid  (slice_xlt_req_valid[4]),
    .xlt_req_data   (slice_xlt_req_data[4]),
    .xlt_req_credit (slice_xlt_req_credit[4]),
    .xlt_rsp_valid  (slice_xlt_rsp_valid[4]),
    .xlt_rsp_data   (slice_xlt_rsp_data),
    .dma_valid      (slice_dma_valid[4]),
    .dma_data       (slice_dma_data[4]),
    .dma_credit     (slice_dma_credit[4]),
    .cfg_valid      (cfg_valid[4]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rvalid     (cfg_rvalid[4]),
    .cfg_rdata      (cfg_rdata[4]),
    .bist_mode      (bist_mode),
    .bist_write     (bist_write),
    .bist_read      (bist_read),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail[4]),
    .rst_done       (slice_rst_done[4]),
    .idle           (slice_idle[4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_chain[4]),
    .scan_out       (scan_chain[5])
  );

  sgl_slice u_slice_5 (
    .clk            (clk),
    .rst_n          (slice_rst_n[2]),
    .cmd_valid      (slice_cmd_valid[5]),
    .cmd_data       (slice_cmd_data),
    .cmd_credit     (slice_cmd_credit[5]),
    .drd_valid      (slice_drd_valid[5]),
    .drd_data       (slice_drd_data[5]),
    .drd_credit     (slice_drd_credit[5]),
    .cpl_valid      (slice_cpl_valid[5]),
    .cpl_data       (slice_cpl_data),
    .cpl_tag        (slice_cpl_tag),
    .xlt_req_valid  (slice_xlt_req_valid[5]),
    .xlt_req_data   (slice_xlt_req_data[5]),
    .xlt_req_credit (slice_xlt_req_credit[5]),
    .xlt_rsp_valid  (slice_xlt_rsp_valid[5]),
    .xlt_rsp_data   (slice_xlt_rsp_data),
    .dma_valid      (slice_dma_valid[5]),
    .dma_data       (slice_dma_data[5]),
    .dma_credit     (slice_dma_credit[5]),
    .cfg_valid      (cfg_valid[5]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rvalid     (cfg_rvalid[5]),
    .cfg_rdata      (cfg_rdata[5]),
    .bist_mode      (bist_mode),
    .bist_write     (bist_write),
    .bist_read      (bist_read),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail[5]),
    .rst_done       (slice_rst_done[5]),
    .idle           (slice_idle[5]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_chain[5]),
    .scan_out       (scan_chain[6])
  );

  sgl_slice u_slice_6 (
    .clk            (clk),
    .rst_n          (slice_rst_n[3]),
    .cmd_valid      (slice_cmd_valid[6]),
    .cmd_data       (slice_cmd_data),
    .cmd_credit     (slice_cmd_credit[6]),
    .drd_valid      (slice_drd_valid[6]),
    .drd_data       (slice_drd_data[6]),
    .drd_credit     (slice_drd_credit[6]),
    .cpl_valid      (slice_cpl_valid[6]),
    .cpl_data       (slice_cpl_data),
    .cpl_tag        (slice_cpl_tag),
    .xlt_req_valid  (slice_xlt_req_valid[6]),
    .xlt_req_data   (slice_xlt_req_data[6]),
    .xlt_req_credit (slice_xlt_req_credit[6]),
    .xlt_rsp_valid  (slice_xlt_rsp_valid[6]),
    .xlt_rsp_data   (slice_xlt_rsp_data),
    .dma_valid      (slice_dma_valid[6]),
    .dma_data       (slice_dma_data[6]),
    .dma_credit     (slice_dma_credit[6]),
    .cfg_valid      (cfg_valid[6]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rvalid     (cfg_rvalid[6]),
    .cfg_rdata      (cfg_rdata[6]),
    .bist_mode      (bist_mode),
    .bist_write     (bist_write),
    .bist_read      (bist_read),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail[6]),
    .rst_done       (slice_rst_done[6]),
    .idle           (slice_idle[6]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_chain[6]),
    .scan_out       (scan_chain[7])
  );

  sgl_slice u_slice_7 (
    .clk            (clk),
    .rst_n          (slice_rst_n[3]),
    .cmd_valid      (slice_cmd_valid[7]),
    .cmd_data       (slice_cmd_data),
    .cmd_credit     (slice_cmd_credit[7]),
    .drd_valid      (slice_drd_valid[7]),
    .drd_data       (slice_drd_data[7]),
    .drd_credit     (slice_drd_credit[7]),
    .cpl_valid      (slice_cpl_valid[7]),
    .cpl_data       (slice_cpl_data),
    .cpl_tag        (slice_cpl_tag),
    .xlt_req_valid  (slice_xlt_req_valid[7]),
    .xlt_req_data   (slice_xlt_req_data[7]),
    .xlt_req_credit (slice_xlt_req_credit[7]),
    .xlt_rsp_valid  (slice_xlt_rsp_valid[7]),
    .xlt_rsp_data   (slice_xlt_rsp_data),
    .dma_valid      (slice_dma_valid[7]),
    .dma_data       (slice_dma_data[7]),
    .dma_credit     (slice_dma_credit[7]),
    .cfg_valid      (cfg_valid[7]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rvalid     (cfg_rvalid[7]),
    .cfg_rdata      (cfg_rdata[7]),
    .bist_mode      (bist_mode),
    .bist_write     (bist_write),
    .bist_read      (bist_read),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail[7]),
    .rst_done       (slice_rst_done[7]),
    .idle           (slice_idle[7]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_chain[7]),
    .scan_out       (scan_chain[8])
  );

endmodule
