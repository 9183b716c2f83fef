// =============================================================================
// sgl_release.sv        Oldest-ready pick, segment store and DMA output
// =============================================================================

module sgl_release
  import sgl_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    test_mode,

  // Queue heads
  input  logic [ACTIVE_CMDS-1:0]                  head_ready,
  input  logic [ACTIVE_CMDS-1:0][SLOT_W-1:0]      head_slot,
  input  logic [ACTIVE_CMDS-1:0][ACTIVE_CMDS-1:0] older,
  output logic [ACTIVE_CMDS-1:0]                  release_grant,
  input  logic [TAG_W-1:0]                        release_tag,

  // Store write by a translation response
  input  logic                                    rsp_hit,
  input  logic [SLOT_W-1:0]                       rsp_slot,
  input  logic [SLICE_DMA_W-1:0]                  rsp_segment,

  // Store write by a piece without translation
  input  logic                                    piece_write,
  input  logic [SLOT_W-1:0]                       piece_slot,
  input  logic [LENGTH_W-1:0]                     piece_len,
  input  logic [OFFSET_W-1:0]                     piece_offset,
  input  logic                                    piece_bucket,
  input  logic                                    piece_last,
  input  logic                                    piece_error,

  // DMA segment request out, credited
  output logic                                    dma_valid,
  output logic [SLICE_DMA_W-1:0]                  dma_data,
  input  logic                                    dma_credit,

  // Status
  output logic                                    cmd_done,
  output logic                                    cmd_error,
  output logic                                    release_idle,

  // Memory BIST of the segment store
  input  logic                                    bist_mode,
  input  logic                                    bist_write,
  input  logic                                    bist_read,
  input  logic [RAM_ADDR_W-1:0]                   bist_addr,
  input  logic                                    bist_data,
  input  logic                                    bist_clear,
  output logic [1:0]                              bist_fail
);

  localparam int CREDIT_W = $clog2(DMA_BUFFER + 1);

  logic [ACTIVE_CMDS-1:0] eligible;
  logic                   read_en;
  logic [SLOT_W-1:0]      read_addr;
  logic [127:0]           read_data;
  logic                   write_en;
  logic [SLOT_W-1:0]      write_addr;
  logic [127:0]           write_data;
  logic [SLICE_DMA_W-1:0] piece_segment;
  logic [CREDIT_W-1:0]    credit_count;
  logic                   read_pending;
  logic [TAG_W-1:0]       tag_q;

  // ---------------------------------------------------------------------------
  // Oldest-ready pick, cycle 3
  // ---------------------------------------------------------------------------
  // older[c][j] is set when context j arrived before context c.

  // A credit in the input register is used in the same cycle
  assign eligible = head_ready & {ACTIVE_CMDS{(credit_count != '0) | dma_credit}};

  always_comb begin
    for (int c = 0; c < ACTIVE_CMDS; c++) begin
      release_grant[c] = eligible[c] & ((eligible & older[c]) == '0);
    end
  end

  // The pick selects among registered head slots, so the read address sees
  // only the grant and a 16-way AND-OR.
  always_comb begin
    read_addr = '0;
    for (int c = 0; c < ACTIVE_CMDS; c++) begin
      read_addr = read_addr | ({SLOT_W{release_grant[c]}} & head_slot[c]);
    end
  end

  assign read_en = release_grant != '0;

  // ---------------------------------------------------------------------------
  // Store write, cycle 2 of a response or the accept cycle of a piece
  // ---------------------------------------------------------------------------

  always_comb begin
    piece_segment = '0;
    piece_segment[DMA_LEN_LSB +: LENGTH_W]    = piece_len;
    piece_segment[DMA_OFFSET_LSB +: OFFSET_W] = piece_offset;
    piece_segment[DMA_LAST_BIT]               = piece_last;
    piece_segment[DMA_ERROR_BIT]              = piece_error;
    piece_segment[DMA_BUCKET_BIT]             = piece_bucket;
  end

  assign write_en   = rsp_hit | piece_write;
  assign write_addr = rsp_hit ? rsp_slot : piece_slot;
  assign write_data = {{(128 - SLICE_DMA_W){1'b0}}, rsp_hit ? rsp_segment : piece_segment};

  sgl_store_ram u_segment_store (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .wr_en      (write_en),
    .wr_addr    (write_addr),
    .wr_data    (write_data),
    .rd_en      (read_en),
    .rd_addr    (read_addr),
    .rd_data    (read_data),
    .bist_mode  (bist_mode),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail)
  );

  // ---------------------------------------------------------------------------
  // DMA output, cycle 4: read data straight to the slice output register
  // ---------------------------------------------------------------------------

  assign dma_valid = read_pending;

  always_comb begin
    dma_data = read_data[SLICE_DMA_W-1:0];
    dma_data[DMA_TAG_LSB +: TAG_W] = tag_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      tag_q        <= '0;
      credit_count <= CREDIT_W'(DMA_BUFFER);
      cmd_done     <= 1'b0;
      cmd_error    <= 1'b0;
    end else begin
      read_pending <= read_en;
      tag_q        <= release_tag;
      credit_count <= credit_count - CREDIT_W'(read_en) + CREDIT_W'(dma_credit);
      cmd_done     <= read_pending & read_data[DMA_LAST_BIT];
      cmd_error    <= read_pending & read_data[DMA_ERROR_BIT];
    end
  end

  assign release_idle = !read_pending;

endmodule
