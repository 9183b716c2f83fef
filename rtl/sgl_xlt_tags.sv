// =============================================================================
// sgl_xlt_tags.sv       Translation tags, requests and response lookup
// =============================================================================

module sgl_xlt_tags
  import sgl_pkg::*;
#(
  localparam int CTX_W = $clog2(ACTIVE_CMDS)
) (
  input  logic                       clk,
  input  logic                       rst_n,

  // Accepted pieces that need a translation
  input  logic                       piece_issue,
  input  logic [SLOT_W-1:0]          piece_slot,
  input  logic [CTX_W-1:0]           piece_ctx,
  input  logic [63:0]                piece_addr,
  input  logic [PAGE_BITS:0]         piece_len,
  input  logic [OFFSET_W-1:0]        piece_offset,
  input  logic [7:0]                 piece_func,
  input  logic                       piece_last,
  output logic                       tag_ready,

  // Translation request out, credited
  output logic                       xlt_req_valid,
  output logic [SLICE_XLT_REQ_W-1:0] xlt_req_data,
  input  logic                       xlt_req_credit,

  // Translation response in
  input  logic                       xlt_rsp_valid,
  input  logic [SLICE_XLT_RSP_W-1:0] xlt_rsp_data,

  // Response lookup
  output logic                       rsp_hit,
  output logic [SLOT_W-1:0]          rsp_slot,
  output logic [CTX_W-1:0]           rsp_ctx,
  output logic                       rsp_fault,
  output logic                       rsp_final,
  output logic [SLICE_DMA_W-1:0]     rsp_segment,

  // Status
  output logic                       drop_rsp,
  output logic                       tags_idle
);

  localparam int CREDIT_W = $clog2(XLT_BUFFER + 1);
  localparam int PIECE_W  = PAGE_BITS + 1;

  // ---------------------------------------------------------------------------
  // Tag table
  // ---------------------------------------------------------------------------

  logic [XLT_TAGS-1:0]    tag_busy;
  logic [SLOT_W-1:0]      entry_slot        [XLT_TAGS];
  logic [CTX_W-1:0]       entry_ctx         [XLT_TAGS];
  logic [PAGE_BITS-1:0]   entry_page_offset [XLT_TAGS];
  logic [PIECE_W-1:0]     entry_len         [XLT_TAGS];
  logic [OFFSET_W-1:0]    entry_offset      [XLT_TAGS];
  logic [XLT_TAGS-1:0]    entry_last;

  logic [LOCAL_TAG_W-1:0] tag_cand;
  logic                   tag_avail;
  logic [CREDIT_W-1:0]    credit_count;

  logic [LOCAL_TAG_W-1:0] rsp_tag;
  logic [7:0]             rsp_status;
  logic [XREQ_PAGE_W-1:0] rsp_page;
  logic [XLT_TAGS-1:0]    busy_next;
  logic [LOCAL_TAG_W-1:0] cand_next;
  logic                   avail_next;

  // ---------------------------------------------------------------------------
  // Request
  // ---------------------------------------------------------------------------

  assign tag_ready     = tag_avail & ((credit_count != '0) | xlt_req_credit);
  assign xlt_req_valid = piece_issue;

  always_comb begin
    xlt_req_data = '0;
    xlt_req_data[XREQ_PAGE_LSB +: XREQ_PAGE_W] = piece_addr[63:PAGE_BITS];
    xlt_req_data[XREQ_FUNC_LSB +: 8]           = piece_func;
    xlt_req_data[XREQ_TAG_LSB +: LOCAL_TAG_W]  = tag_cand;
  end

  // ---------------------------------------------------------------------------
  // Response lookup, cycle 2 of the release path
  // ---------------------------------------------------------------------------

  assign rsp_page   = xlt_rsp_data[XRSP_PAGE_LSB +: XREQ_PAGE_W];
  assign rsp_tag    = xlt_rsp_data[XRSP_TAG_LSB +: LOCAL_TAG_W];
  assign rsp_status = xlt_rsp_data[SLICE_XRSP_STATUS_LSB +: 8];

  assign rsp_hit   = xlt_rsp_valid & tag_busy[rsp_tag];
  assign rsp_slot  = entry_slot[rsp_tag];
  assign rsp_ctx   = entry_ctx[rsp_tag];
  assign rsp_fault = rsp_status != 8'h00;
  assign rsp_final = entry_last[rsp_tag] | rsp_fault;

  // A fault turns the segment into the zero-length error request
  always_comb begin
    rsp_segment = '0;
    if (!rsp_fault) begin
      rsp_segment[DMA_ADDR_LSB +: 64]      = {rsp_page, entry_page_offset[rsp_tag]};
      rsp_segment[DMA_LEN_LSB +: PIECE_W]  = entry_len[rsp_tag];
    end
    rsp_segment[DMA_OFFSET_LSB +: OFFSET_W] = entry_offset[rsp_tag];
    rsp_segment[DMA_LAST_BIT]               = rsp_final;
    rsp_segment[DMA_ERROR_BIT]              = rsp_fault;
  end

  // ---------------------------------------------------------------------------
  // Free tag candidate from the next busy bits
  // ---------------------------------------------------------------------------

  always_comb begin
    busy_next = tag_busy;
    if (rsp_hit) begin
      busy_next[rsp_tag] = 1'b0;
    end
    if (piece_issue) begin
      busy_next[tag_cand] = 1'b1;
    end
  end

  always_comb begin
    cand_next  = '0;
    avail_next = 1'b0;
    for (int t = XLT_TAGS - 1; t >= 0; t--) begin
      if (!busy_next[t]) begin
        cand_next  = LOCAL_TAG_W'(t);
        avail_next = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_busy     <= '0;
      tag_cand     <= '0;
      tag_avail    <= 1'b1;
      credit_count <= CREDIT_W'(XLT_BUFFER);
      drop_rsp     <= 1'b0;
    end else begin
      tag_busy     <= busy_next;
      tag_cand     <= cand_next;
      tag_avail    <= avail_next;
      credit_count <= credit_count - CREDIT_W'(piece_issue) + CREDIT_W'(xlt_req_credit);
      drop_rsp     <= xlt_rsp_valid & !tag_busy[rsp_tag];
    end
  end

  // Entry load at issue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int t = 0; t < XLT_TAGS; t++) begin
        entry_slot[t]        <= '0;
        entry_ctx[t]         <= '0;
        entry_page_offset[t] <= '0;
        entry_len[t]         <= '0;
        entry_offset[t]      <= '0;
      end
      entry_last <= '0;
    end else if (piece_issue) begin
      entry_slot[tag_cand]        <= piece_slot;
      entry_ctx[tag_cand]         <= piece_ctx;
      entry_page_offset[tag_cand] <= piece_addr[PAGE_BITS-1:0];
      entry_len[tag_cand]         <= piece_len;
      entry_offset[tag_cand]      <= piece_offset;
      entry_last[tag_cand]        <= piece_last;
    end
  end

  assign tags_idle = tag_busy == '0;

endmodule
