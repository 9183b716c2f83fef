// =============================================================================
// tb_back.sv            Unit bench of the back end
// =============================================================================

module tb_back;
  import sgl_pkg::*;

  localparam int CTX_W = $clog2(ACTIVE_CMDS);

  logic clk = 1'b0;
  logic rst_n;
  always #500ps clk = !clk;

  // ---------------------------------------------------------------------------
  // Back end, wired as in the slice
  // ---------------------------------------------------------------------------

  logic                                    cmd_in_valid;
  logic [TAG_W-1:0]                        cmd_in_tag;
  logic [CTX_W-1:0]                        alloc_ctx;
  logic                                    credit_pulse;
  logic                                    ctx_reset_done;
  logic [CTX_W:0]                          active_ctx;
  logic                                    ctx_idle;
  logic                                    piece_valid;
  logic                                    piece_ready;
  logic [CTX_W-1:0]                        piece_ctx;
  logic [63:0]                             piece_addr;
  logic [7:0]                              piece_func;
  logic [LENGTH_W-1:0]                     piece_len;
  logic [OFFSET_W-1:0]                     piece_offset;
  logic                                    piece_translate;
  logic                                    piece_bucket;
  logic                                    piece_last;
  logic                                    piece_error;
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
  logic                                    done_valid;
  logic [CTX_W-1:0]                        done_ctx;
  logic                                    abort_valid;
  logic [CTX_W-1:0]                        abort_ctx;
  logic [ACTIVE_CMDS-1:0]                  head_ready;
  logic [ACTIVE_CMDS-1:0][SLOT_W-1:0]      head_slot;
  logic [ACTIVE_CMDS-1:0][ACTIVE_CMDS-1:0] older;
  logic [ACTIVE_CMDS-1:0]                  release_grant;
  logic [TAG_W-1:0]                        release_tag;
  logic                                    xlt_req_valid;
  logic [SLICE_XLT_REQ_W-1:0]              xlt_req_data;
  logic                                    xlt_req_credit;
  logic                                    xlt_rsp_valid;
  logic [SLICE_XLT_RSP_W-1:0]              xlt_rsp_data;
  logic                                    dma_valid;
  logic [SLICE_DMA_W-1:0]                  dma_data;
  logic                                    dma_credit;
  logic                                    drop_rsp;
  logic                                    tags_idle;
  logic                                    cmd_done;
  logic                                    cmd_error;
  logic                                    release_idle;
  logic [1:0]                              bist_fail;

  sgl_cmd_ctx u_cmd_ctx (.*);

  sgl_xlt_tags u_xlt_tags (
    .piece_len (piece_len[PAGE_BITS:0]),
    .*
  );

  sgl_release u_release (
    .test_mode  (1'b0),
    .bist_mode  (1'b0),
    .bist_write (1'b0),
    .bist_read  (1'b0),
    .bist_addr  ('0),
    .bist_data  (1'b0),
    .bist_clear (1'b0),
    .*
  );

  // ---------------------------------------------------------------------------
  // Scoreboard
  // ---------------------------------------------------------------------------

  int errors = 0;
  int dma_count = 0;
  int done_count = 0;
  int error_count = 0;
  int drop_count = 0;
  int credits = 0;

  // Per command tag: next expected offset, fault offset, ended
  int unsigned expect_offset [256];
  int          fault_offset  [256];
  bit          tag_live      [256];
  logic [63:0] expect_addr   [bit [31:0]];

  function automatic logic [51:0] translate(logic [51:0] page);
    return page ^ 52'h5_A5A5_0000_1234;
  endfunction

  // ---------------------------------------------------------------------------
  // Decoder stub: commands of pieces in offset order, interleaved
  // ---------------------------------------------------------------------------

  typedef struct {
    logic [63:0]         addr;
    logic [LENGTH_W-1:0] len;
    logic [OFFSET_W-1:0] offset;
    bit                  translate;
    bit                  bucket;
    bit                  last;
  } piece_t;

  // A queue method on an array element picked by a variable index runs, in
  // the Verilator build, against an empty copy that then replaces the
  // element. Each context's queue therefore sits in an object reached by handle.
  class piece_list;
    piece_t items [$];
  endclass

  piece_list  pending [ACTIVE_CMDS];
  bit         aborted [ACTIVE_CMDS];
  bit         finished[ACTIVE_CMDS];
  bit         done_sent[ACTIVE_CMDS];
  logic [7:0] ctx_tag [ACTIVE_CMDS];
  int         fault_rate = 0;
  int         bucket_rate = 10;

  task automatic make_command(input logic [7:0] tag, input int pieces, input int ctx);
    logic [OFFSET_W-1:0] offset = 0;
    piece_list           list;
    list = pending[ctx];
    list.items.delete();
    for (int k = 0; k < pieces; k++) begin
      piece_t p;
      p.bucket    = ($urandom_range(99) < bucket_rate);
      p.translate = !p.bucket;
      p.addr      = p.bucket ? 64'h0 : {20'h0, tag, 4'(k), 20'($urandom), 12'($urandom_range(3) * 64)};
      p.len       = p.bucket ? LENGTH_W'($urandom_range(1, 9000)) : LENGTH_W'(4096 - p.addr[11:0]);
      p.offset    = offset;
      if (p.translate) begin
        expect_addr[{tag, offset}] = {translate(p.addr[63:12]), p.addr[11:0]};
      end
      p.last      = (k == pieces - 1);
      offset      = offset + OFFSET_W'(p.len);
      list.items.push_back(p);
    end
    aborted[ctx]   = 1'b0;
    finished[ctx]  = 1'b0;
    done_sent[ctx] = 1'b0;
    ctx_tag[ctx]   = tag;
    expect_offset[tag] = 0;
    fault_offset[tag]  = -1;
    tag_live[tag]      = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Translation unit: answers in any order after a few cycles
  // ---------------------------------------------------------------------------

  typedef struct {
    logic [4:0]  tag;
    logic [51:0] page;
    int          due;
  } xlt_t;

  xlt_t xlt_queue[$];
  int   cycle = 0;
  int   xlt_min = 1;
  int   xlt_max = 6;
  int   dma_delay = 3;
  bit   stale_now = 1'b0;

  // ---------------------------------------------------------------------------
  // Clocked stimulus and checks
  // ---------------------------------------------------------------------------

  int dma_credit_due[$];
  int xlt_credit_due[$];
  int first_dma = -1;
  int last_dma = -1;
  int rsp_cycle = -1;
  int latency = -1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      // DMA sink
      if (dma_valid) begin
        logic [7:0]          tag;
        logic [OFFSET_W-1:0] offset;
        tag    = dma_data[DMA_TAG_LSB +: TAG_W];
        offset = dma_data[DMA_OFFSET_LSB +: OFFSET_W];
        dma_count++;
        if (first_dma < 0) first_dma = cycle;
        last_dma = cycle;
        if (rsp_cycle >= 0 && latency < 0) latency = cycle - rsp_cycle;
        if (!tag_live[tag]) begin
          $display("ERROR request for tag %0d not in flight", tag);
          errors++;
        end else if (offset != expect_offset[tag]) begin
          $display("ERROR tag %0d offset %0d, expected %0d", tag, offset, expect_offset[tag]);
          errors++;
        end
        if (dma_data[DMA_ERROR_BIT]) begin
          if (!dma_data[DMA_LAST_BIT] || dma_data[DMA_LEN_LSB +: LENGTH_W] != 0 || fault_offset[tag] != int'(offset)) begin
            $display("ERROR bad error request tag %0d offset %0d", tag, offset);
            errors++;
          end
        end
        expect_offset[tag] = offset + dma_data[DMA_LEN_LSB +: LENGTH_W];
        if (dma_data[DMA_LAST_BIT]) tag_live[tag] = 1'b0;
        dma_credit_due.push_back(cycle + $urandom_range(0, dma_delay));
      end
      dma_credit <= (dma_credit_due.size() > 0 && dma_credit_due[0] <= cycle);
      if (dma_credit_due.size() > 0 && dma_credit_due[0] <= cycle) void'(dma_credit_due.pop_front());

      // Translation requests and credits
      if (xlt_req_valid) begin
        xlt_t x;
        x.tag  = xlt_req_data[XREQ_TAG_LSB +: 5];
        x.page = xlt_req_data[XREQ_PAGE_LSB +: XREQ_PAGE_W];
        x.due  = cycle + $urandom_range(xlt_min, xlt_max);
        xlt_queue.push_back(x);
        xlt_credit_due.push_back(cycle + 2);
      end
      xlt_req_credit <= (xlt_credit_due.size() > 0 && xlt_credit_due[0] <= cycle);
      if (xlt_credit_due.size() > 0 && xlt_credit_due[0] <= cycle) void'(xlt_credit_due.pop_front());

      // Responses, one a cycle, any that is due
      xlt_rsp_valid <= 1'b0;
      if (stale_now) begin
        xlt_rsp_valid <= 1'b1;
        xlt_rsp_data  <= '0;
        xlt_rsp_data[XRSP_TAG_LSB +: 5] <= 5'd31;
        stale_now = 1'b0;
      end else begin
        for (int i = 0; i < xlt_queue.size(); i++) begin
          if (xlt_queue[i].due <= cycle && (xlt_min == xlt_max || $urandom_range(1) == 1 || i == xlt_queue.size() - 1)) begin
            logic fault;
            fault = ($urandom_range(999) < fault_rate);
            xlt_rsp_valid <= 1'b1;
            xlt_rsp_data  <= '0;
            xlt_rsp_data[XRSP_PAGE_LSB +: XREQ_PAGE_W] <= translate(xlt_queue[i].page);
            xlt_rsp_data[XRSP_TAG_LSB +: 5]            <= xlt_queue[i].tag;
            xlt_rsp_data[SLICE_XRSP_STATUS_LSB +: 8]   <= fault ? 8'h05 : 8'h00;
            if (rsp_cycle < 0) rsp_cycle = cycle + 1;
            xlt_queue.delete(i);
            break;
          end
        end
      end

      // Counters and credits
      if (credit_pulse) credits++;
      if (cmd_done) done_count++;
      if (cmd_error) error_count++;
      if (drop_rsp) drop_count++;
      if (abort_valid) aborted[abort_ctx] = 1'b1;
    end
  end

  // Address and fault bookkeeping at the store write
  always @(posedge clk) begin
    if (rst_n && rsp_hit) begin
      logic [7:0] tag;
      tag = ctx_tag[rsp_ctx];
      if (rsp_fault && (fault_offset[tag] < 0 || int'(rsp_segment[DMA_OFFSET_LSB +: OFFSET_W]) < fault_offset[tag])) begin
        fault_offset[tag] = int'(rsp_segment[DMA_OFFSET_LSB +: OFFSET_W]);
      end
    end
    if (rst_n && dma_valid && !dma_data[DMA_BUCKET_BIT] && !dma_data[DMA_ERROR_BIT]) begin
      if (dma_data[63:0] !== expect_addr[{dma_data[DMA_TAG_LSB +: TAG_W], dma_data[DMA_OFFSET_LSB +: OFFSET_W]}]) begin
        $display("ERROR address %h for tag %0d offset %0d", dma_data[63:0],
                 dma_data[DMA_TAG_LSB +: TAG_W], dma_data[DMA_OFFSET_LSB +: OFFSET_W]);
        errors++;
      end
    end
  end

  // Cycle trace with +trace
  bit trace = 1'b0;
  initial trace = $test$plusargs("trace");

  always @(posedge clk) begin
    if (trace && rst_n && cycle < 120) begin
      $display("%0d cmd %b/%0d piece %b/%b ctx %0d tr %b issue %b write %b slot %0d | req %b rsp %b hit %b rslot %0d | ready %h grant %h | dma %b credit %0d",
               cycle, cmd_in_valid, alloc_ctx, piece_valid, piece_ready, piece_ctx, piece_translate,
               piece_issue, piece_write, piece_slot, xlt_req_valid, xlt_rsp_valid, rsp_hit, rsp_slot,
               head_ready, release_grant, dma_valid, u_release.credit_count);
    end
  end

  int trace_tag = -1;
  initial void'($value$plusargs("tracetag=%d", trace_tag));

  always @(posedge clk) begin
    if (rst_n && trace_tag >= 0) begin
      if (piece_valid && piece_ready && ctx_tag[piece_ctx] == 8'(trace_tag))
        $display("%0d piece ctx %0d off %0d tr %b last %b take %b slot %0d new %b tv %b tg %0d ti %0d",
                 cycle, piece_ctx, piece_offset, piece_translate, piece_last, u_cmd_ctx.take, piece_slot,
                 u_cmd_ctx.new_group, u_cmd_ctx.tail_valid[piece_ctx], u_cmd_ctx.tail_group[piece_ctx],
                 u_cmd_ctx.tail_index[piece_ctx]);
      if (rsp_hit && ctx_tag[rsp_ctx] == 8'(trace_tag))
        $display("%0d rsp slot %0d fault %b", cycle, rsp_slot, rsp_fault);
      for (int c = 0; c < ACTIVE_CMDS; c++)
        if (release_grant[c] && ctx_tag[c] == 8'(trace_tag))
          $display("%0d grant ctx %0d slot %0d hw %b nv %b ng %0d tg %0d", cycle, c, head_slot[c],
                   u_cmd_ctx.head_written[c], u_cmd_ctx.next_valid[c], u_cmd_ctx.next_group[c], u_cmd_ctx.tail_group[c]);
      if (dma_valid && dma_data[DMA_TAG_LSB +: 8] == 8'(trace_tag))
        $display("%0d dma off %0d len %0d last %b err %b", cycle, dma_data[DMA_OFFSET_LSB +: OFFSET_W],
                 dma_data[DMA_LEN_LSB +: LENGTH_W], dma_data[DMA_LAST_BIT], dma_data[DMA_ERROR_BIT]);
    end
  end

  // Pieces and done, driven between edges
  int next_ctx = 0;
  bit piece_taken = 1'b0;

  always @(posedge clk) begin
    piece_taken <= piece_valid & piece_ready;
  end

  always @(negedge clk) begin
    piece_list taken_list;
    if (rst_n) begin
      // hold the presented piece until it is taken
      if (piece_taken) begin
        if (piece_last) finished[piece_ctx] = 1'b1;
        taken_list = pending[piece_ctx];
        void'(taken_list.items.pop_front());
        piece_valid = 1'b0;
      end
      if (!piece_valid) begin
        for (int n = 0; n < ACTIVE_CMDS; n++) begin
          int c;
          c = (next_ctx + n) % ACTIVE_CMDS;
          if (pending[c].items.size() > 0 && !aborted[c] && !finished[c]) begin
            piece_valid     = 1'b1;
            piece_ctx       = CTX_W'(c);
            piece_addr      = pending[c].items[0].addr;
            piece_len       = pending[c].items[0].len;
            piece_offset    = pending[c].items[0].offset;
            piece_translate = pending[c].items[0].translate;
            piece_bucket    = pending[c].items[0].bucket;
            piece_last      = pending[c].items[0].last;
            piece_error     = 1'b0;
            next_ctx        = ($urandom_range(3) == 0) ? c + 1 : c;
            break;
          end
        end
      end
      done_valid = 1'b0;
      for (int c = 0; c < ACTIVE_CMDS; c++) begin
        if (!done_sent[c] && (finished[c] || aborted[c]) && !(piece_valid && piece_ctx == CTX_W'(c)) && ctx_tag[c] != 8'hff) begin
          done_valid     = 1'b1;
          done_ctx       = CTX_W'(c);
          done_sent[c]   = 1'b1;
          break;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequences
  // ---------------------------------------------------------------------------

  task automatic send_command(input logic [7:0] tag, input int pieces);
    int ctx;
    int waited = 0;
    while (credits == 0 && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    if (credits == 0) begin
      $display("ERROR no command credit for tag %0d after %0d cycles", tag, waited);
      $display("FAIL %0d errors", errors + 1);
      $fatal(1, "back unit test stalled");
    end
    @(negedge clk);
    ctx          = int'(alloc_ctx);
    cmd_in_valid = 1'b1;
    cmd_in_tag   = tag;
    credits--;
    @(negedge clk);
    cmd_in_valid = 1'b0;
    make_command(tag, pieces, ctx);
  endtask

  task automatic wait_idle(input int limit);
    int n = 0;
    while (!(ctx_idle && tags_idle && release_idle) && n < limit) begin
      @(posedge clk);
      n++;
    end
    if (n >= limit) begin
      $display("ERROR no idle after %0d cycles", limit);
      errors++;
    end
  endtask

  initial begin
    rst_n = 1'b0;
    cmd_in_valid = 1'b0;
    cmd_in_tag = '0;
    piece_valid = 1'b0;
    piece_ctx = '0;
    piece_addr = '0;
    piece_func = 8'h3;
    piece_len = '0;
    piece_offset = '0;
    piece_translate = 1'b0;
    piece_bucket = 1'b0;
    piece_last = 1'b0;
    piece_error = 1'b0;
    done_valid = 1'b0;
    done_ctx = '0;
    xlt_req_credit = 1'b0;
    xlt_rsp_valid = 1'b0;
    xlt_rsp_data = '0;
    dma_credit = 1'b0;
    for (int c = 0; c < ACTIVE_CMDS; c++) begin
      ctx_tag[c] = 8'hff;
      pending[c] = new();
    end
    repeat (10) @(posedge clk);
    rst_n = 1'b1;
    repeat (30) @(posedge clk);
    if (credits != ACTIVE_CMDS) begin
      $display("ERROR %0d credits after reset", credits);
      errors++;
    end

    // Latency of one piece, no contention
    rsp_cycle = -1;
    latency = -1;
    xlt_min = 1;
    xlt_max = 1;
    send_command(8'd1, 1);
    wait_idle(200);
    $display("latency response register to dma_valid: %0d cycles", latency);
    if (latency != 2) begin
      $display("ERROR latency %0d", latency);
      errors++;
    end

    // Throughput of one long command
    first_dma = -1;
    bucket_rate = 0;
    xlt_min = 2;
    xlt_max = 2;
    dma_count = 0;
    dma_delay = 0;
    send_command(8'd2, 120);
    wait_idle(2000);
    $display("one command: %0d requests in %0d cycles", dma_count, last_dma - first_dma + 1);
    if (dma_count != 120 || (last_dma - first_dma + 1) > 120) begin
      $display("ERROR throughput");
      errors++;
    end

    // Stale response
    dma_delay = 3;
    stale_now = 1'b1;
    repeat (5) @(posedge clk);
    if (drop_count != 1) begin
      $display("ERROR drop count %0d", drop_count);
      errors++;
    end

    // Random traffic with faults and buckets
    bucket_rate = 15;
    fault_rate = 20;
    xlt_max = 12;
    for (int i = 0; i < 400; i++) begin
      send_command(8'(10 + (i % 200)), $urandom_range(1, 40));
    end
    wait_idle(20000);
    repeat (4) @(posedge clk);

    $display("requests %0d, commands done %0d, with error %0d, credits %0d",
             dma_count, done_count, error_count, credits);
    if (credits != ACTIVE_CMDS) begin
      $display("ERROR %0d credits at the end", credits);
      errors++;
    end
    if (done_count != 402) begin
      $display("ERROR %0d commands done", done_count);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
      $fatal(1, "back unit test failed");
    end
    $finish;
  end

  // Watchdog
  always @(posedge clk) begin
    if (cycle > 400000) begin
      $display("ERROR watchdog at cycle %0d", cycle);
      $display("FAIL %0d errors", errors + 1);
      $fatal(1, "back unit test did not end");
    end
  end

endmodule
