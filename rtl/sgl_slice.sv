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

  localparam int CTX_W       = $clog2(ACTIVE_CMDS);
  localparam int COUNT_W     = 16;
  localparam int CMD_USED_W  = CMD_TAG_LSB + TAG_W;

  localparam logic [CFG_ADDR_W-1:0] REG_STATUS    = 3'd0;
  localparam logic [CFG_ADDR_W-1:0] REG_DROP_CPL  = 3'd1;
  localparam logic [CFG_ADDR_W-1:0] REG_DROP_RSP  = 3'd2;
  localparam logic [CFG_ADDR_W-1:0] REG_CMD_DONE  = 3'd3;
  localparam logic [CFG_ADDR_W-1:0] REG_CMD_ERROR = 3'd4;

  // Scan chains are stitched in layout
  assign scan_out = '0;

  // ===========================================================================
  // Input registers
  // ===========================================================================

  // Reset
  // The reset pin is sampled like data, so this one register has no reset.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Command, completion and translation response
  // The submission queue identifier only routes the command to its slice.
  logic                       cmd_in_valid;
  logic [CMD_USED_W-1:0]      cmd_in_data;
  logic                       cpl_in_valid;
  logic [LOCAL_TAG_W-1:0]     cpl_in_tag;
  logic [CPL_W-1:0]           cpl_in_data;
  logic                       xlt_rsp_in_valid;
  logic [SLICE_XLT_RSP_W-1:0] xlt_rsp_in_data;
  logic [7:0]                 cmd_in_func;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cmd_in_valid     <= 1'b0;
      cmd_in_data      <= '0;
      cmd_in_func      <= '0;
      cpl_in_valid     <= 1'b0;
      cpl_in_tag       <= '0;
      cpl_in_data      <= '0;
      xlt_rsp_in_valid <= 1'b0;
      xlt_rsp_in_data  <= '0;
    end else begin
      cmd_in_valid     <= cmd_valid;
      cmd_in_data      <= cmd_data[CMD_USED_W-1:0];
      cmd_in_func      <= cmd_data[CMD_FUNC_LSB +: 8];
      cpl_in_valid     <= cpl_valid;
      cpl_in_tag       <= cpl_tag;
      cpl_in_data      <= cpl_data;
      xlt_rsp_in_valid <= xlt_rsp_valid;
      xlt_rsp_in_data  <= xlt_rsp_data;
    end
  end

  // Credits
  logic drd_credit_in;
  logic xlt_req_credit_in;
  logic dma_credit_in;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drd_credit_in     <= 1'b0;
      xlt_req_credit_in <= 1'b0;
      dma_credit_in     <= 1'b0;
    end else begin
      drd_credit_in     <= drd_credit;
      xlt_req_credit_in <= xlt_req_credit;
      dma_credit_in     <= dma_credit;
    end
  end

  // Register bus
  logic                  cfg_in_valid;
  logic                  cfg_in_write;
  logic [CFG_ADDR_W-1:0] cfg_in_addr;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_in_valid <= 1'b0;
      cfg_in_write <= 1'b0;
      cfg_in_addr  <= '0;
    end else begin
      cfg_in_valid <= cfg_valid;
      cfg_in_write <= cfg_write;
      cfg_in_addr  <= cfg_addr;
    end
  end

  // BIST bus
  logic                  bist_in_mode;
  logic                  bist_in_write;
  logic                  bist_in_read;
  logic [RAM_ADDR_W-1:0] bist_in_addr;
  logic                  bist_in_data;
  logic                  bist_in_clear;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bist_in_mode  <= 1'b0;
      bist_in_write <= 1'b0;
      bist_in_read  <= 1'b0;
      bist_in_addr  <= '0;
      bist_in_data  <= 1'b0;
      bist_in_clear <= 1'b0;
    end else begin
      bist_in_mode  <= bist_mode;
      bist_in_write <= bist_write;
      bist_in_read  <= bist_read;
      bist_in_addr  <= bist_addr;
      bist_in_data  <= bist_data;
      bist_in_clear <= bist_clear;
    end
  end

  // ===========================================================================
  // Front end
  // ===========================================================================

  logic [CTX_W-1:0]       alloc_ctx;

  // Fetch and decoder nets
  logic                   seg_valid;
  logic                   seg_ready;
  logic [CTX_W-1:0]       seg_ctx;
  logic [60:0]            seg_addr;
  logic [27:0]            seg_count;
  logic                   seg_last;
  logic                   drd_next_valid;
  logic [SLICE_DRD_W-1:0] drd_next_data;
  logic                   beat_write;
  logic [LOCAL_TAG_W-1:0] beat_tag;
  logic [2:0]             beat_index;
  logic                   inline_write;
  logic [LOCAL_TAG_W-1:0] inline_tag;
  logic [DESC_W-1:0]      inline_data;
  logic [ACTIVE_CMDS-1:0] block_ready;
  logic                   block_pop;
  logic [CTX_W-1:0]       block_pop_ctx;
  logic [CTX_W-1:0]       block_head_ctx;
  logic [LOCAL_TAG_W-1:0] block_head_tag;
  logic [LOCAL_TAG_W-1:0] info_tag;
  logic [3:0]             info_last_index;
  logic [1:0]             info_kind;
  logic                   info_final;
  logic                   info_empty;
  logic                   info_shift;
  logic                   info_lead;
  logic                   tag_free;
  logic [LOCAL_TAG_W-1:0] tag_free_tag;
  logic [ACTIVE_CMDS-1:0] ctx_closed;
  logic [ACTIVE_CMDS-1:0] fetch_active;
  logic [CTX_W-1:0]       func_ctx;
  logic [7:0]             func;
  logic                   drop_cpl;
  logic                   fetch_idle;
  logic                   decode_idle;

  // Command age order, from the context table
  logic [ACTIVE_CMDS-1:0][ACTIVE_CMDS-1:0] older;

  // Store read nets
  logic                   read_enable;
  logic [LOCAL_TAG_W-1:0] read_tag;
  logic [2:0]             read_pair;
  logic                   read_upper;
  logic                   read_shift;
  logic                   read_carry;
  logic [CTX_W-1:0]       read_carry_ctx;
  logic                   read_capture;
  logic                   read_from_skid;
  logic                   read_skid;
  logic [2*DESC_W-1:0]    read_data;
  logic [7:0]             store_bist_fail;

  // Piece bus, abort and done
  logic                   piece_valid;
  logic                   piece_ready;
  logic [CTX_W-1:0]       piece_ctx;
  logic [63:0]            piece_addr;
  logic [LENGTH_W-1:0]    piece_len;
  logic [OFFSET_W-1:0]    piece_offset;
  logic [7:0]             piece_func;
  logic                   piece_translate;
  logic                   piece_bucket;
  logic                   piece_last;
  logic                   piece_error;
  logic                   abort_valid;
  logic [CTX_W-1:0]       abort_ctx;
  logic                   done_valid;
  logic [CTX_W-1:0]       done_ctx;

  sgl_fetch u_fetch (
    .clk             (clk),
    .rst_n           (reset_n),
    .cmd_valid       (cmd_in_valid),
    .cmd_ctx         (alloc_ctx),
    .cmd_addr        (cmd_in_data[CMD_DESC_LSB + DESC_ADDR_LSB +: 64]),
    .cmd_len         (cmd_in_data[CMD_DESC_LSB + DESC_LEN_LSB +: DESC_LEN_W]),
    .cmd_type        (cmd_in_data[CMD_DESC_LSB + DESC_TYPE_LSB +: 4]),
    .cmd_subtype     (cmd_in_data[CMD_DESC_LSB + DESC_SUB_LSB +: 4]),
    .cmd_func        (cmd_in_func),
    .seg_valid       (seg_valid),
    .seg_ready       (seg_ready),
    .seg_ctx         (seg_ctx),
    .seg_addr        (seg_addr),
    .seg_count       (seg_count),
    .seg_last        (seg_last),
    .drd_valid       (drd_next_valid),
    .drd_data        (drd_next_data),
    .drd_credit      (drd_credit_in),
    .cpl_valid       (cpl_in_valid),
    .cpl_tag         (cpl_in_tag),
    .cpl_data        (cpl_in_data),
    .beat_write      (beat_write),
    .beat_tag        (beat_tag),
    .beat_index      (beat_index),
    .inline_write    (inline_write),
    .inline_tag      (inline_tag),
    .inline_data     (inline_data),
    .block_ready     (block_ready),
    .block_pop       (block_pop),
    .block_pop_ctx   (block_pop_ctx),
    .block_head_ctx  (block_head_ctx),
    .block_head_tag  (block_head_tag),
    .info_tag        (info_tag),
    .info_last_index (info_last_index),
    .info_kind       (info_kind),
    .info_final      (info_final),
    .info_empty      (info_empty),
    .info_shift      (info_shift),
    .info_lead       (info_lead),
    .tag_free        (tag_free),
    .tag_free_tag    (tag_free_tag),
    .ctx_closed      (ctx_closed),
    .done_valid      (done_valid),
    .done_ctx        (done_ctx),
    .func_ctx        (func_ctx),
    .func            (func),
    .fetch_active    (fetch_active),
    .drop_cpl        (drop_cpl),
    .fetch_idle      (fetch_idle)
  );

  sgl_desc_store u_desc_store (
    .clk            (clk),
    .rst_n          (reset_n),
    .test_mode      (test_mode),
    .beat_write     (beat_write),
    .beat_tag       (beat_tag),
    .beat_index     (beat_index),
    .beat_data      (cpl_in_data),
    .inline_write   (inline_write),
    .inline_tag     (inline_tag),
    .inline_data    (inline_data),
    .read_enable    (read_enable),
    .read_tag       (read_tag),
    .read_pair      (read_pair),
    .read_upper     (read_upper),
    .read_shift     (read_shift),
    .read_carry     (read_carry),
    .read_carry_ctx (read_carry_ctx),
    .read_capture   (read_capture),
    .read_from_skid (read_from_skid),
    .read_skid      (read_skid),
    .read_data      (read_data),
    .bist_mode      (bist_in_mode),
    .bist_write     (bist_in_write),
    .bist_read      (bist_in_read),
    .bist_addr      (bist_in_addr),
    .bist_data      (bist_in_data),
    .bist_clear     (bist_in_clear),
    .bist_fail      (store_bist_fail)
  );

  sgl_decode u_decode (
    .clk             (clk),
    .rst_n           (reset_n),
    .cmd_valid       (cmd_in_valid),
    .cmd_ctx         (alloc_ctx),
    .cmd_write       (cmd_in_data[CMD_WRITE_BIT]),
    .block_ready     (block_ready),
    .older           (older),
    .block_pop       (block_pop),
    .block_pop_ctx   (block_pop_ctx),
    .block_head_ctx  (block_head_ctx),
    .block_head_tag  (block_head_tag),
    .info_tag        (info_tag),
    .info_last_index (info_last_index),
    .info_kind       (info_kind),
    .info_final      (info_final),
    .info_empty      (info_empty),
    .info_shift      (info_shift),
    .info_lead       (info_lead),
    .tag_free        (tag_free),
    .tag_free_tag    (tag_free_tag),
    .read_enable     (read_enable),
    .read_tag        (read_tag),
    .read_pair       (read_pair),
    .read_upper      (read_upper),
    .read_shift      (read_shift),
    .read_carry      (read_carry),
    .read_carry_ctx  (read_carry_ctx),
    .read_capture    (read_capture),
    .read_from_skid  (read_from_skid),
    .read_skid       (read_skid),
    .read_data       (read_data),
    .seg_valid       (seg_valid),
    .seg_ready       (seg_ready),
    .seg_ctx         (seg_ctx),
    .seg_addr        (seg_addr),
    .seg_count       (seg_count),
    .seg_last        (seg_last),
    .ctx_closed      (ctx_closed),
    .fetch_active    (fetch_active),
    .func_ctx        (func_ctx),
    .func            (func),
    .piece_valid     (piece_valid),
    .piece_ready     (piece_ready),
    .piece_ctx       (piece_ctx),
    .piece_addr      (piece_addr),
    .piece_len       (piece_len),
    .piece_offset    (piece_offset),
    .piece_func      (piece_func),
    .piece_translate (piece_translate),
    .piece_bucket    (piece_bucket),
    .piece_last      (piece_last),
    .piece_error     (piece_error),
    .abort_valid     (abort_valid),
    .abort_ctx       (abort_ctx),
    .done_valid      (done_valid),
    .done_ctx        (done_ctx),
    .decode_idle     (decode_idle)
  );

  // ===========================================================================
  // Back end
  // ===========================================================================

  logic                                    credit_pulse;
  logic                                    ctx_reset_done;
  logic [CTX_W:0]                          active_ctx;
  logic                                    ctx_idle;
  logic                                    tags_idle;
  logic                                    release_idle;
  logic                                    xlt_req_next_valid;
  logic [SLICE_XLT_REQ_W-1:0]              xlt_req_next_data;
  logic                                    dma_next_valid;
  logic [SLICE_DMA_W-1:0]                  dma_next_data;
  logic                                    drop_rsp;
  logic                                    cmd_done;
  logic                                    cmd_error;
  logic [1:0]                              release_bist_fail;

  logic                                    tag_ready;
  logic                                    piece_issue;
  logic                                    piece_write;
  logic [SLOT_W-1:0]                       piece_slot;
  logic                                    rsp_hit;
  logic [SLOT_W-1:0]                       rsp_slot;
  logic [CTX_W-1:0]                        rsp_ctx;
  logic                                    rsp_fault;
  logic                                    rsp_final;
  logic [SLICE_DMA_W-1:0]                  rsp_segment;
  logic [ACTIVE_CMDS-1:0]                  head_ready;
  logic [ACTIVE_CMDS-1:0][SLOT_W-1:0]      head_slot;
  logic [ACTIVE_CMDS-1:0]                  release_grant;
  logic [TAG_W-1:0]                        release_tag;

  sgl_cmd_ctx u_cmd_ctx (
    .clk             (clk),
    .rst_n           (reset_n),
    .cmd_in_valid    (cmd_in_valid),
    .cmd_in_tag      (cmd_in_data[CMD_TAG_LSB +: TAG_W]),
    .alloc_ctx       (alloc_ctx),
    .credit_pulse    (credit_pulse),
    .ctx_reset_done  (ctx_reset_done),
    .active_ctx      (active_ctx),
    .ctx_idle        (ctx_idle),
    .piece_valid     (piece_valid),
    .piece_ready     (piece_ready),
    .piece_ctx       (piece_ctx),
    .piece_translate (piece_translate),
    .piece_last      (piece_last),
    .tag_ready       (tag_ready),
    .xlt_rsp_valid   (xlt_rsp_in_valid),
    .piece_issue     (piece_issue),
    .piece_write     (piece_write),
    .piece_slot      (piece_slot),
    .rsp_hit         (rsp_hit),
    .rsp_slot        (rsp_slot),
    .rsp_ctx         (rsp_ctx),
    .rsp_fault       (rsp_fault),
    .rsp_final       (rsp_final),
    .done_valid      (done_valid),
    .done_ctx        (done_ctx),
    .abort_valid     (abort_valid),
    .abort_ctx       (abort_ctx),
    .head_ready      (head_ready),
    .head_slot       (head_slot),
    .older           (older),
    .release_grant   (release_grant),
    .release_tag     (release_tag)
  );

  sgl_xlt_tags u_xlt_tags (
    .clk            (clk),
    .rst_n          (reset_n),
    .piece_issue    (piece_issue),
    .piece_slot     (piece_slot),
    .piece_ctx      (piece_ctx),
    .piece_addr     (piece_addr),
    .piece_len      (piece_len[PAGE_BITS:0]),
    .piece_offset   (piece_offset),
    .piece_func     (piece_func),
    .piece_last     (piece_last),
    .tag_ready      (tag_ready),
    .xlt_req_valid  (xlt_req_next_valid),
    .xlt_req_data   (xlt_req_next_data),
    .xlt_req_credit (xlt_req_credit_in),
    .xlt_rsp_valid  (xlt_rsp_in_valid),
    .xlt_rsp_data   (xlt_rsp_in_data),
    .rsp_hit        (rsp_hit),
    .rsp_slot       (rsp_slot),
    .rsp_ctx        (rsp_ctx),
    .rsp_fault      (rsp_fault),
    .rsp_final      (rsp_final),
    .rsp_segment    (rsp_segment),
    .drop_rsp       (drop_rsp),
    .tags_idle      (tags_idle)
  );

  sgl_release u_release (
    .clk           (clk),
    .rst_n         (reset_n),
    .test_mode     (test_mode),
    .head_ready    (head_ready),
    .head_slot     (head_slot),
    .older         (older),
    .release_grant (release_grant),
    .release_tag   (release_tag),
    .rsp_hit       (rsp_hit),
    .rsp_slot      (rsp_slot),
    .rsp_segment   (rsp_segment),
    .piece_write   (piece_write),
    .piece_slot    (piece_slot),
    .piece_len     (piece_len),
    .piece_offset  (piece_offset),
    .piece_bucket  (piece_bucket),
    .piece_last    (piece_last),
    .piece_error   (piece_error),
    .dma_valid     (dma_next_valid),
    .dma_data      (dma_next_data),
    .dma_credit    (dma_credit_in),
    .cmd_done      (cmd_done),
    .cmd_error     (cmd_error),
    .release_idle  (release_idle),
    .bist_mode     (bist_in_mode),
    .bist_write    (bist_in_write),
    .bist_read     (bist_in_read),
    .bist_addr     (bist_in_addr),
    .bist_data     (bist_in_data),
    .bist_clear    (bist_in_clear),
    .bist_fail     (release_bist_fail)
  );

  // ===========================================================================
  // Slice registers
  // ===========================================================================

  logic [COUNT_W-1:0] drop_cpl_count;
  logic [COUNT_W-1:0] drop_rsp_count;
  logic [COUNT_W-1:0] cmd_done_count;
  logic [COUNT_W-1:0] cmd_error_count;
  logic [3:0]         count_event;
  logic [3:0]         count_clear;
  logic [3:0][COUNT_W-1:0] count_next;

  assign count_event = {cmd_error, cmd_done, drop_rsp, drop_cpl};

  // A write clears a counter, and an event in the same cycle still counts
  always_comb begin
    logic [3:0][COUNT_W-1:0] count_now;

    count_now = {cmd_error_count, cmd_done_count, drop_rsp_count, drop_cpl_count};
    for (int i = 0; i < 4; i++) begin
      count_clear[i] = cfg_in_valid & cfg_in_write & (cfg_in_addr == CFG_ADDR_W'(i + 1));
      if (count_clear[i]) begin
        count_next[i] = COUNT_W'(count_event[i]);
      end else if (count_now[i] == '1) begin
        count_next[i] = count_now[i];
      end else begin
        count_next[i] = count_now[i] + COUNT_W'(count_event[i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drop_cpl_count  <= '0;
      drop_rsp_count  <= '0;
      cmd_done_count  <= '0;
      cmd_error_count <= '0;
    end else begin
      drop_cpl_count  <= count_next[0];
      drop_rsp_count  <= count_next[1];
      cmd_done_count  <= count_next[2];
      cmd_error_count <= count_next[3];
    end
  end

  // Read data, two cycles after the request at the slice port
  logic [CFG_DATA_W-1:0] read_value;

  always_comb begin
    read_value = '0;
    case (cfg_in_addr)
      REG_STATUS: begin
        read_value[0]    = idle;
        read_value[12:8] = active_ctx;
      end
      REG_DROP_CPL:  read_value[COUNT_W-1:0] = drop_cpl_count;
      REG_DROP_RSP:  read_value[COUNT_W-1:0] = drop_rsp_count;
      REG_CMD_DONE:  read_value[COUNT_W-1:0] = cmd_done_count;
      REG_CMD_ERROR: read_value[COUNT_W-1:0] = cmd_error_count;
      default:       read_value = '0;
    endcase
  end

  // ===========================================================================
  // Output registers
  // ===========================================================================

  logic front_idle;
  logic back_idle;

  assign front_idle = fetch_idle & decode_idle;
  assign back_idle  = ctx_idle & tags_idle & release_idle;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drd_valid     <= 1'b0;
      drd_data      <= '0;
      xlt_req_valid <= 1'b0;
      xlt_req_data  <= '0;
      dma_valid     <= 1'b0;
      dma_data      <= '0;
      cmd_credit    <= 1'b0;
    end else begin
      drd_valid     <= drd_next_valid;
      xlt_req_valid <= xlt_req_next_valid;
      dma_valid     <= dma_next_valid;
      cmd_credit    <= credit_pulse;
      if (drd_next_valid) begin
        drd_data <= drd_next_data;
      end
      if (xlt_req_next_valid) begin
        xlt_req_data <= xlt_req_next_data;
      end
      if (dma_next_valid) begin
        dma_data <= dma_next_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_rvalid <= 1'b0;
      cfg_rdata  <= '0;
      bist_fail  <= '0;
      rst_done   <= 1'b0;
      idle       <= 1'b0;
    end else begin
      cfg_rvalid <= cfg_in_valid & ~cfg_in_write;
      cfg_rdata  <= read_value;
      bist_fail  <= {release_bist_fail, store_bist_fail};
      rst_done   <= ctx_reset_done;
      idle       <= front_idle & back_idle & ~cmd_in_valid & ~cpl_in_valid & ~xlt_rsp_in_valid
                  & ~drd_valid & ~xlt_req_valid & ~dma_valid;
    end
  end

endmodule
