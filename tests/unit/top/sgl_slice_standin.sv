// =============================================================================
// sgl_slice_standin.sv  Behavioural stand-in of the slice for top tests
// =============================================================================
// A command's inline descriptor gives the work the stand-in does for it:
// bits 11:0 DMA requests, 23:12 descriptor reads, 35:24 translation
// requests. Each request carries {slice, sequence} so that the testbench can
// check routing, tags and order. A translation response makes one DMA
// request with the bucket bit set, in the slice's own latency (response in
// the input register at cycle 1, output register at cycle 4).

module sgl_slice
  import sgl_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       cmd_valid,
  input  logic [CMD_W-1:0]           cmd_data,
  output logic                       cmd_credit,
  output logic                       drd_valid,
  output logic [SLICE_DRD_W-1:0]     drd_data,
  input  logic                       drd_credit,
  input  logic                       cpl_valid,
  input  logic [CPL_W-1:0]           cpl_data,
  input  logic [LOCAL_TAG_W-1:0]     cpl_tag,
  output logic                       xlt_req_valid,
  output logic [SLICE_XLT_REQ_W-1:0] xlt_req_data,
  input  logic                       xlt_req_credit,
  input  logic                       xlt_rsp_valid,
  input  logic [SLICE_XLT_RSP_W-1:0] xlt_rsp_data,
  output logic                       dma_valid,
  output logic [SLICE_DMA_W-1:0]     dma_data,
  input  logic                       dma_credit,
  input  logic                       cfg_valid,
  input  logic                       cfg_write,
  input  logic [CFG_ADDR_W-1:0]      cfg_addr,
  input  logic [CFG_DATA_W-1:0]      cfg_wdata,
  output logic                       cfg_rvalid,
  output logic [CFG_DATA_W-1:0]      cfg_rdata,
  input  logic                       bist_mode,
  input  logic                       bist_write,
  input  logic                       bist_read,
  input  logic [RAM_ADDR_W-1:0]      bist_addr,
  input  logic                       bist_data,
  input  logic                       bist_clear,
  output logic [SLICE_MACROS-1:0]    bist_fail,
  output logic                       rst_done,
  output logic                       idle,
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [7:0]                 scan_in,
  output logic [7:0]                 scan_out
);

  import tb_top_pkg::*;

  int id;
  string path;

  initial begin
    path = $sformatf("%m");
    id   = path.getc(path.len() - 1) - "0";
  end

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------

  logic                       reset_n;
  logic                       cmd_in_valid;
  logic [CMD_W-1:0]           cmd_in_data;
  logic                       cpl_in_valid;
  logic [CPL_W-1:0]           cpl_in_data;
  logic [LOCAL_TAG_W-1:0]     cpl_in_tag;
  logic                       rsp_in_valid;
  logic [SLICE_XLT_RSP_W-1:0] rsp_in_data;
  logic                       drd_credit_in;
  logic                       xlt_credit_in;
  logic                       dma_credit_in;
  logic                       cfg_in_valid;
  logic                       cfg_in_write;
  logic [CFG_ADDR_W-1:0]      cfg_in_addr;
  logic [CFG_DATA_W-1:0]      cfg_in_wdata;
  logic                       bist_in_mode;
  logic                       bist_in_write;
  logic                       bist_in_read;
  logic [RAM_ADDR_W-1:0]      bist_in_addr;
  logic                       bist_in_data;
  logic                       bist_in_clear;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cmd_in_valid  <= 0;
      cpl_in_valid  <= 0;
      rsp_in_valid  <= 0;
      drd_credit_in <= 0;
      xlt_credit_in <= 0;
      dma_credit_in <= 0;
      cfg_in_valid  <= 0;
      bist_in_mode  <= 0;
      bist_in_write <= 0;
      bist_in_read  <= 0;
      bist_in_clear <= 0;
    end else begin
      cmd_in_valid  <= cmd_valid;
      cmd_in_data   <= cmd_data;
      cpl_in_valid  <= cpl_valid;
      cpl_in_data   <= cpl_data;
      cpl_in_tag    <= cpl_tag;
      rsp_in_valid  <= xlt_rsp_valid;
      rsp_in_data   <= xlt_rsp_data;
      drd_credit_in <= drd_credit;
      xlt_credit_in <= xlt_req_credit;
      dma_credit_in <= dma_credit;
      cfg_in_valid  <= cfg_valid;
      cfg_in_write  <= cfg_write;
      cfg_in_addr   <= cfg_addr;
      cfg_in_wdata  <= cfg_wdata;
      bist_in_mode  <= bist_mode;
      bist_in_write <= bist_write;
      bist_in_read  <= bist_read;
      bist_in_addr  <= bist_addr;
      bist_in_data  <= bist_data;
      bist_in_clear <= bist_clear;
    end
  end

  // ---------------------------------------------------------------------------
  // Reset done and context credits
  // ---------------------------------------------------------------------------

  int cycle;
  int pending_credits;
  logic credit_next;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cycle <= -1;
    end else if (cycle < 1000) begin
      cycle <= cycle + 1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n && cycle == -1) begin
      reset_release[id] = $time;
    end
  end

  // ---------------------------------------------------------------------------
  // Jobs
  // ---------------------------------------------------------------------------

  typedef struct {
    bit       valid;
    int       dma_left;
    int       drd_left;
    int       xlt_left;
    bit [7:0] tag;
    bit [7:0] func;
  } job_t;

  job_t jobs [16];
  int   dma_seq;
  int   drd_seq;
  int   xlt_seq;
  int   drd_count;
  int   xlt_count;
  int   dma_count;
  logic [SLICE_DMA_W-1:0] rsp_stage2;
  logic                   rsp_stage2_valid;
  logic [SLICE_DMA_W-1:0] rsp_stage3;
  logic                   rsp_stage3_valid;
  logic [SLICE_DMA_W-1:0] rsp_queue [$];
  logic [CFG_DATA_W-1:0]  registers [5];

  function automatic int active_jobs();
    int n = 0;
    for (int j = 0; j < 16; j++) begin
      if (jobs[j].valid) n++;
    end
    return n;
  endfunction

  always_ff @(posedge clk) begin
    int  avail;
    int  pick;
    int  slot;
    logic [SLICE_DMA_W-1:0] rsp_segment;

    if (!reset_n) begin
      for (int j = 0; j < 16; j++) jobs[j].valid = 0;
      pending_credits = 0;
      dma_seq = 0;
      drd_seq = 0;
      xlt_seq = 0;
      drd_count = DRD_BUFFER;
      xlt_count = XLT_BUFFER;
      dma_count = DMA_BUFFER;
      rsp_queue.delete();
      rsp_stage2_valid <= 0;
      rsp_stage3_valid <= 0;
      cmd_credit <= 0;
      drd_valid <= 0;
      xlt_req_valid <= 0;
      dma_valid <= 0;
      cfg_rvalid <= 0;
      rst_done <= 0;
      idle <= 0;
      for (int r = 0; r < 5; r++) registers[r] = 0;
    end else begin
      // Commands
      if (cmd_in_valid) begin
        commands_seen[id]++;
        if (cmd_in_data[CMD_SQID_LSB +: 3] != 3'(id)) begin
          fail($sformatf("slice %0d took a command for sqid %0d", id, cmd_in_data[CMD_SQID_LSB +: 16]));
        end
        slot = -1;
        for (int j = 0; j < 16; j++) begin
          if (!jobs[j].valid && slot < 0) slot = j;
        end
        if (slot < 0) begin
          fail($sformatf("slice %0d got a command with all 16 contexts busy", id));
        end else begin
          jobs[slot].valid    = 1;
          jobs[slot].dma_left = int'(cmd_in_data[11:0]);
          jobs[slot].drd_left = int'(cmd_in_data[23:12]);
          jobs[slot].xlt_left = int'(cmd_in_data[35:24]);
          jobs[slot].tag      = cmd_in_data[CMD_TAG_LSB +: 8];
          jobs[slot].func     = cmd_in_data[CMD_FUNC_LSB +: 8];
        end
      end
      if (bist_in_mode && (cmd_in_valid || active_jobs() != 0)) begin
        fail($sformatf("slice %0d has work while BIST owns its macros", id));
      end

      // Completions and responses
      if (cpl_in_valid) begin
        completions_seen[id]++;
        if (cpl_in_data[7:5] != 3'(id) || cpl_in_data[4:0] != cpl_in_tag) begin
          fail($sformatf("slice %0d got completion data %h with tag %h", id, cpl_in_data[15:0], cpl_in_tag));
        end
      end
      if (rsp_in_valid) begin
        responses_seen[id]++;
        if (rsp_in_data[7:5] != 3'(id) || rsp_in_data[4:0] != rsp_in_data[56:52]) begin
          fail($sformatf("slice %0d got response %h", id, rsp_in_data));
        end
      end

      // Response to DMA, two more stages and the output register
      rsp_segment = '0;
      rsp_segment[15:0]  = rsp_in_data[15:0];
      rsp_segment[18:16] = 3'(id);
      rsp_segment[DMA_BUCKET_BIT] = 1'b1;
      rsp_stage2_valid <= rsp_in_valid;
      rsp_stage2       <= rsp_segment;
      rsp_stage3_valid <= rsp_stage2_valid;
      rsp_stage3       <= rsp_stage2;

      // Credits from the row buffers
      if (drd_credit_in) drd_count++;
      if (xlt_credit_in) xlt_count++;
      if (dma_credit_in) dma_count++;

      // DMA requests, response segments first
      if (rsp_stage3_valid) rsp_queue.push_back(rsp_stage3);
      dma_valid <= 0;
      if (dma_count > 0 && rsp_queue.size() != 0) begin
        dma_valid <= 1;
        dma_data  <= rsp_queue.pop_front();
        dma_count--;
      end else if (dma_count > 0) begin
        pick = -1;
        for (int j = 0; j < 16; j++) begin
          if (jobs[j].valid && jobs[j].dma_left > 0 && pick < 0) pick = j;
        end
        if (pick >= 0) begin
          dma_valid <= 1;
          dma_data  <= '0;
          dma_data[15:0]  <= 16'(dma_seq);
          dma_data[18:16] <= 3'(id);
          dma_data[DMA_TAG_LSB +: 8] <= jobs[pick].tag;
          dma_data[DMA_LAST_BIT] <= (jobs[pick].dma_left == 1);
          dma_seq++;
          jobs[pick].dma_left--;
          dma_count--;
        end
      end

      // Descriptor reads
      drd_valid <= 0;
      if (drd_count > 0) begin
        pick = -1;
        for (int j = 0; j < 16; j++) begin
          if (jobs[j].valid && jobs[j].drd_left > 0 && pick < 0) pick = j;
        end
        if (pick >= 0) begin
          drd_valid <= 1;
          drd_data  <= '0;
          drd_data[15:0]  <= 16'(drd_seq);
          drd_data[18:16] <= 3'(id);
          drd_data[27:20] <= jobs[pick].tag;
          drd_data[DRD_LEN_LSB +: 16] <= 16'd16;
          drd_data[DRD_TAG_LSB +: 5]  <= 5'(drd_seq);
          drd_data[SLICE_DRD_FUNC_LSB +: 8] <= jobs[pick].func;
          drd_seq++;
          jobs[pick].drd_left--;
          drd_count--;
        end
      end

      // Translation requests
      xlt_req_valid <= 0;
      if (xlt_count > 0) begin
        pick = -1;
        for (int j = 0; j < 16; j++) begin
          if (jobs[j].valid && jobs[j].xlt_left > 0 && pick < 0) pick = j;
        end
        if (pick >= 0) begin
          xlt_req_valid <= 1;
          xlt_req_data  <= '0;
          xlt_req_data[15:0]  <= 16'(xlt_seq);
          xlt_req_data[18:16] <= 3'(id);
          xlt_req_data[27:20] <= jobs[pick].tag;
          xlt_req_data[XREQ_FUNC_LSB +: 8] <= jobs[pick].func;
          xlt_req_data[XREQ_TAG_LSB +: 5]  <= 5'(xlt_seq);
          xlt_seq++;
          jobs[pick].xlt_left--;
          xlt_count--;
        end
      end

      // Finished jobs free their contexts
      for (int j = 0; j < 16; j++) begin
        if (jobs[j].valid && jobs[j].dma_left == 0 && jobs[j].drd_left == 0 && jobs[j].xlt_left == 0) begin
          jobs[j].valid = 0;
          pending_credits++;
        end
      end

      // Context credits: sixteen in cycles 5 to 20, then one per freed context
      if (cycle == 4) pending_credits += 16;
      cmd_credit <= 0;
      if (cycle >= 4 && pending_credits > 0) begin
        cmd_credit <= 1;
        pending_credits--;
      end

      // Registers, reads answered one cycle after the input register
      cfg_rvalid <= cfg_in_valid & ~cfg_in_write;
      if (cfg_in_valid && cfg_in_write) registers[cfg_in_addr] = cfg_in_wdata;
      cfg_rdata <= registers[cfg_in_addr] ^ (32'(id) << 28);

      rst_done <= (cycle >= 0);
      idle     <= (active_jobs() == 0) && !cmd_in_valid && rsp_queue.size() == 0
                  && !rsp_stage2_valid && !rsp_stage3_valid && !rsp_in_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Macros for BIST, ten of them as in the slice
  // ---------------------------------------------------------------------------

  logic [4:0][1:0] store_fail;

  for (genvar s = 0; s < 5; s++) begin : g_store
    logic [127:0] unused_read;
    sgl_store_ram u_store (
      .clk        (clk),
      .rst_n      (reset_n),
      .test_mode  (test_mode),
      .wr_en      (1'b0),
      .wr_addr    ('0),
      .wr_data    ('0),
      .rd_en      (1'b0),
      .rd_addr    ('0),
      .rd_data    (unused_read),
      .bist_mode  (bist_in_mode),
      .bist_write (bist_in_write),
      .bist_read  (bist_in_read),
      .bist_addr  (bist_in_addr),
      .bist_data  (bist_in_data),
      .bist_clear (bist_in_clear),
      .bist_fail  (store_fail[s])
    );
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bist_fail <= '0;
    end else begin
      bist_fail <= store_fail;
    end
  end

  // Scan stand-in: order-sensitive so that the chain order is visible
  assign scan_out = {scan_in[6:0], scan_in[7]} ^ 8'(id + 1);

endmodule
