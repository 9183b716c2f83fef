// =============================================================================
// xcheck_slice_tb.sv    Unknown control outputs of a slice after reset
// =============================================================================

`timescale 1ns/1ps

module xcheck_slice_tb;

  import sgl_pkg::*;

  localparam int RESET_CYCLES   = 16;
  localparam int TRAFFIC_CYCLES = 3000;
  localparam int CONTROLS       = 25;

  logic                       clk = 1'b0;
  logic                       rst_n = 1'b0;
  logic                       cmd_valid = 1'b0;
  logic [CMD_W-1:0]           cmd_data = '0;
  logic                       cmd_credit;
  logic                       drd_valid;
  logic [SLICE_DRD_W-1:0]     drd_data;
  logic                       drd_credit = 1'b0;
  logic                       cpl_valid = 1'b0;
  logic [CPL_W-1:0]           cpl_data = '0;
  logic [LOCAL_TAG_W-1:0]     cpl_tag = '0;
  logic                       xlt_req_valid;
  logic [SLICE_XLT_REQ_W-1:0] xlt_req_data;
  logic                       xlt_req_credit = 1'b0;
  logic                       xlt_rsp_valid = 1'b0;
  logic [SLICE_XLT_RSP_W-1:0] xlt_rsp_data = '0;
  logic                       dma_valid;
  logic [SLICE_DMA_W-1:0]     dma_data;
  logic                       dma_credit = 1'b0;
  logic                       cfg_valid = 1'b0;
  logic                       cfg_write = 1'b0;
  logic [CFG_ADDR_W-1:0]      cfg_addr = '0;
  logic [CFG_DATA_W-1:0]      cfg_wdata = '0;
  logic                       cfg_rvalid;
  logic [CFG_DATA_W-1:0]      cfg_rdata;
  logic [SLICE_MACROS-1:0]    bist_fail;
  logic                       rst_done;
  logic                       idle;
  logic [7:0]                 scan_out;

  sgl_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cmd_valid      (cmd_valid),
    .cmd_data       (cmd_data),
    .cmd_credit     (cmd_credit),
    .drd_valid      (drd_valid),
    .drd_data       (drd_data),
    .drd_credit     (drd_credit),
    .cpl_valid      (cpl_valid),
    .cpl_data       (cpl_data),
    .cpl_tag        (cpl_tag),
    .xlt_req_valid  (xlt_req_valid),
    .xlt_req_data   (xlt_req_data),
    .xlt_req_credit (xlt_req_credit),
    .xlt_rsp_valid  (xlt_rsp_valid),
    .xlt_rsp_data   (xlt_rsp_data),
    .dma_valid      (dma_valid),
    .dma_data       (dma_data),
    .dma_credit     (dma_credit),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rdata      (cfg_rdata),
    .bist_mode      (1'b0),
    .bist_write     (1'b0),
    .bist_read      (1'b0),
    .bist_addr      (7'd0),
    .bist_data      (1'b0),
    .bist_clear     (1'b0),
    .bist_fail      (bist_fail),
    .rst_done       (rst_done),
    .idle           (idle),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  always #0.5 clk = ~clk;

  // ===========================================================================
  // Stimulus source
  // ===========================================================================

  logic [63:0] seed = 64'h2545_F491_4F6C_DD1D;

  function automatic logic [63:0] draw();
    seed ^= seed << 13;
    seed ^= seed >> 7;
    seed ^= seed << 17;
    return seed;
  endfunction

  function automatic int below(int limit);
    return int'(draw() % 64'(limit));
  endfunction

  // ===========================================================================
  // Neighbours
  // ===========================================================================
  // Each southbound interface gets its credit back a few cycles after a
  // request. Reads are answered with data block descriptors, translations
  // with the page they asked for.

  int          cycle = -RESET_CYCLES;
  int          cmd_credits;
  int          credit_due [$];
  int          drd_credit_due [$];
  int          xlt_credit_due [$];
  int          dma_credit_due [$];
  logic [63:0] read_beats [$];
  logic [4:0]  read_tags [$];
  int          read_due [$];
  logic [64:0] responses [$];
  int          response_due [$];
  logic [7:0]  next_tag;

  function automatic logic [127:0] descriptor(logic [3:0] kind, logic [63:0] address, logic [31:0] length);
    logic [127:0] value;
    value = '0;
    value[DESC_ADDR_LSB +: 64]   = address;
    value[DESC_LEN_LSB +: 32]    = length;
    value[DESC_TYPE_LSB +: 4]    = kind;
    return value;
  endfunction

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      cycle <= cycle + 1;
    end else begin
      cycle <= -RESET_CYCLES;
    end
  end

  // Commands, sent only against credits
  always @(posedge clk) begin
    logic [127:0] inline;
    cmd_valid <= 1'b0;
    if (rst_n !== 1'b1) begin
      cmd_credits = 0;
      next_tag    = 8'd0;
    end else begin
      if (cmd_credit === 1'b1) begin
        cmd_credits++;
      end
      if (cmd_credits > 0 && cycle < TRAFFIC_CYCLES - 400 && below(4) == 0) begin
        if (below(2) == 0) begin
          inline = descriptor(SGL_DATA_BLOCK, {draw()} & 64'h0000_FFFF_FFFF_FFF0, 32'(1 + below(9000)));
        end else begin
          inline = descriptor(SGL_LAST_SEGMENT, 64'h8000_0000_0000_0000 | ({draw()} & 64'h0FFF_FFF0),
                              32'(16 * (1 + below(12))));
        end
        cmd_data                             <= '0;
        cmd_data[CMD_DESC_LSB +: 128]        <= inline;
        cmd_data[CMD_WRITE_BIT]              <= below(2) == 0;
        cmd_data[CMD_TAG_LSB +: TAG_W]       <= next_tag;
        cmd_data[CMD_FUNC_LSB +: 8]          <= 8'(below(256));
        cmd_valid                            <= 1'b1;
        next_tag++;
        cmd_credits--;
      end
    end
  end

  // Descriptor reads: credit back, then the beats in order
  always @(posedge clk) begin
    int beats;
    drd_credit <= 1'b0;
    cpl_valid  <= 1'b0;
    if (rst_n !== 1'b1) begin
      drd_credit_due.delete();
      read_beats.delete();
      read_tags.delete();
      read_due.delete();
    end else begin
      if (drd_valid === 1'b1) begin
        drd_credit_due.push_back(cycle + 2 + below(4));
        beats = (int'(drd_data[DRD_LEN_LSB +: 16]) + 31) / 32;
        for (int b = 0; b < beats; b++) begin
          read_beats.push_back(64'(b));
          read_tags.push_back(drd_data[DRD_TAG_LSB +: LOCAL_TAG_W]);
          read_due.push_back(cycle + 10 + below(20));
        end
      end
      if (drd_credit_due.size() > 0 && drd_credit_due[0] <= cycle) begin
        void'(drd_credit_due.pop_front());
        drd_credit <= 1'b1;
      end
      if (read_due.size() > 0 && read_due[0] <= cycle) begin
        void'(read_due.pop_front());
        void'(read_beats.pop_front());
        cpl_tag   <= read_tags.pop_front();
        cpl_data  <= {descriptor(SGL_DATA_BLOCK, {draw()} & 64'h0000_FFFF_FFFF_FFF0, 32'(1 + below(5000))),
                      descriptor(SGL_DATA_BLOCK, {draw()} & 64'h0000_FFFF_FFFF_FFF0, 32'(1 + below(5000)))};
        cpl_valid <= 1'b1;
      end
    end
  end

  // Translations: credit back, then a good response with the same page
  always @(posedge clk) begin
    logic [64:0] response;
    xlt_req_credit <= 1'b0;
    xlt_rsp_valid  <= 1'b0;
    if (rst_n !== 1'b1) begin
      xlt_credit_due.delete();
      responses.delete();
      response_due.delete();
    end else begin
      if (xlt_req_valid === 1'b1) begin
        xlt_credit_due.push_back(cycle + 2 + below(4));
        response = '0;
        response[XRSP_PAGE_LSB +: 52]               = xlt_req_data[XREQ_PAGE_LSB +: 52] ^ 52'h5A5A5;
        response[XRSP_TAG_LSB +: LOCAL_TAG_W]       = xlt_req_data[XREQ_TAG_LSB +: LOCAL_TAG_W];
        responses.push_back(response);
        response_due.push_back(cycle + 4 + below(30));
      end
      if (xlt_credit_due.size() > 0 && xlt_credit_due[0] <= cycle) begin
        void'(xlt_credit_due.pop_front());
        xlt_req_credit <= 1'b1;
      end
      if (response_due.size() > 0 && response_due[0] <= cycle) begin
        void'(response_due.pop_front());
        xlt_rsp_data  <= responses.pop_front();
        xlt_rsp_valid <= 1'b1;
      end
    end
  end

  // DMA credits and register reads
  always @(posedge clk) begin
    dma_credit <= 1'b0;
    cfg_valid  <= 1'b0;
    if (rst_n !== 1'b1) begin
      dma_credit_due.delete();
    end else begin
      if (dma_valid === 1'b1) begin
        dma_credit_due.push_back(cycle + 2 + below(6));
      end
      if (dma_credit_due.size() > 0 && dma_credit_due[0] <= cycle) begin
        void'(dma_credit_due.pop_front());
        dma_credit <= 1'b1;
      end
      if (below(50) == 0) begin
        cfg_valid <= 1'b1;
        cfg_write <= 1'b0;
        cfg_addr  <= CFG_ADDR_W'(below(5));
      end
    end
  end

  // ===========================================================================
  // Check
  // ===========================================================================
  // Cycle 0 is the first rising edge that samples rst_n high. From it on,
  // every control output must be 0 or 1 at every rising edge.

  logic [CONTROLS-1:0] controls;
  int                  errors = 0;
  int                  checked = 0;

  assign controls = {cmd_credit, drd_valid, xlt_req_valid, dma_valid, cfg_rvalid, rst_done, idle, bist_fail, scan_out};

  localparam string NAMES [CONTROLS] = '{
    "cmd_credit", "drd_valid", "xlt_req_valid", "dma_valid", "cfg_rvalid", "rst_done", "idle",
    "bist_fail[9]", "bist_fail[8]", "bist_fail[7]", "bist_fail[6]", "bist_fail[5]", "bist_fail[4]",
    "bist_fail[3]", "bist_fail[2]", "bist_fail[1]", "bist_fail[0]",
    "scan_out[7]", "scan_out[6]", "scan_out[5]", "scan_out[4]", "scan_out[3]", "scan_out[2]",
    "scan_out[1]", "scan_out[0]"
  };

  always @(posedge clk) begin
    if (rst_n === 1'b1 && cycle >= 0) begin
      checked++;
      for (int i = 0; i < CONTROLS; i++) begin
        if (controls[CONTROLS-1-i] !== 1'b0 && controls[CONTROLS-1-i] !== 1'b1) begin
          errors++;
          if (errors <= 20) begin
            $display("ERROR: cycle %0d: %s is %b", cycle, NAMES[i], controls[CONTROLS-1-i]);
          end
        end
      end
    end
  end

  // ===========================================================================
  // Run
  // ===========================================================================

  int requests [3];

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      requests[0] += int'(drd_valid === 1'b1);
      requests[1] += int'(xlt_req_valid === 1'b1);
      requests[2] += int'(dma_valid === 1'b1);
    end
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    wait (cycle == TRAFFIC_CYCLES);
    $display("xcheck: %0d cycles checked from the reset release, %0d descriptor reads, %0d translations, %0d DMA requests",
             checked, requests[0], requests[1], requests[2]);
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("XCHECK FAIL: %0d unknown control outputs", errors);
    end
    $finish;
  end

endmodule
