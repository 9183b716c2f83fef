// =============================================================================
// xcheck_walker_tb.sv   Unknown control outputs of the top after reset
// =============================================================================

`timescale 1ns/1ps

module xcheck_walker_tb;

  import sgl_pkg::*;

  localparam int RESET_CYCLES   = 80;
  localparam int TRAFFIC_CYCLES = 4000;
  localparam int CONTROLS       = 15;

  logic                 clk = 1'b0;
  logic                 ring_clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 ring_rst_n = 1'b0;
  logic                 cmd_valid = 1'b0;
  logic                 cmd_ready;
  logic [CMD_W-1:0]     cmd_data = '0;
  logic                 drd_valid;
  logic                 drd_ready = 1'b0;
  logic [DRD_W-1:0]     drd_data;
  logic                 cpl_valid = 1'b0;
  logic                 cpl_ready;
  logic [CPL_W-1:0]     cpl_data = '0;
  logic [TAG_W-1:0]     cpl_tag = '0;
  logic                 xlt_req_valid;
  logic                 xlt_req_ready = 1'b0;
  logic [XLT_REQ_W-1:0] xlt_req_data;
  logic                 xlt_rsp_valid = 1'b0;
  logic                 xlt_rsp_ready;
  logic [XLT_RSP_W-1:0] xlt_rsp_data = '0;
  logic                 dma_valid;
  logic [DMA_W-1:0]     dma_data;
  logic                 dma_credit = 1'b0;
  logic                 ring_in_valid = 1'b0;
  logic [RING_W-1:0]    ring_in_data = '0;
  logic                 ring_out_valid;
  logic [RING_W-1:0]    ring_out_data;
  logic [7:0]           scan_out;

  sgl_walker dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .drd_valid      (drd_valid),
    .drd_ready      (drd_ready),
    .drd_data       (drd_data),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (cpl_ready),
    .cpl_data       (cpl_data),
    .cpl_tag        (cpl_tag),
    .xlt_req_valid  (xlt_req_valid),
    .xlt_req_ready  (xlt_req_ready),
    .xlt_req_data   (xlt_req_data),
    .xlt_rsp_valid  (xlt_rsp_valid),
    .xlt_rsp_ready  (xlt_rsp_ready),
    .xlt_rsp_data   (xlt_rsp_data),
    .dma_valid      (dma_valid),
    .dma_data       (dma_data),
    .dma_credit     (dma_credit),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  always #0.5 clk = ~clk;

  initial begin
    #1.3;
    forever #2.5 ring_clk = ~ring_clk;
  end

  // ===========================================================================
  // Stimulus source
  // ===========================================================================

  logic [63:0] seed = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [63:0] draw();
    seed ^= seed << 13;
    seed ^= seed >> 7;
    seed ^= seed << 17;
    return seed;
  endfunction

  function automatic int below(int limit);
    return int'(draw() % 64'(limit));
  endfunction

  function automatic logic [127:0] descriptor(logic [3:0] kind, logic [63:0] address, logic [31:0] length);
    logic [127:0] value;
    value = '0;
    value[DESC_ADDR_LSB +: 64] = address;
    value[DESC_LEN_LSB +: 32]  = length;
    value[DESC_TYPE_LSB +: 4]  = kind;
    return value;
  endfunction

  // ===========================================================================
  // Neighbours
  // ===========================================================================
  // Commands go to every slice, reads are answered with data block
  // descriptors and translations with the page they asked for. The ring
  // reads the ID and a slice's status now and then.

  int          cycle = -RESET_CYCLES;
  int          dma_credit_due [$];
  logic [TAG_W-1:0] read_tags [$];
  int          read_due [$];
  logic [79:0] responses [$];
  int          response_due [$];
  logic [7:0]  next_tag;

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      cycle <= cycle + 1;
    end else begin
      cycle <= -RESET_CYCLES;
    end
  end

  // Commands, held until taken
  always @(posedge clk) begin
    logic [127:0] inline;
    if (rst_n !== 1'b1) begin
      cmd_valid <= 1'b0;
      next_tag   = 8'd0;
    end else begin
      if (cmd_valid && cmd_ready === 1'b1) begin
        cmd_valid <= 1'b0;
      end
      if ((!cmd_valid || cmd_ready === 1'b1) && cycle < TRAFFIC_CYCLES - 600 && below(3) == 0) begin
        if (below(2) == 0) begin
          inline = descriptor(SGL_DATA_BLOCK, {draw()} & 64'h0000_FFFF_FFFF_FFF0, 32'(1 + below(9000)));
        end else begin
          inline = descriptor(SGL_LAST_SEGMENT, 64'h8000_0000_0000_0000 | ({draw()} & 64'h0FFF_FFF0),
                              32'(16 * (1 + below(12))));
        end
        cmd_data                       <= '0;
        cmd_data[CMD_DESC_LSB +: 128]  <= inline;
        cmd_data[CMD_WRITE_BIT]        <= below(2) == 0;
        cmd_data[CMD_TAG_LSB +: TAG_W] <= next_tag;
        cmd_data[CMD_SQID_LSB +: 16]   <= 16'(below(65536));
        cmd_data[CMD_FUNC_LSB +: 8]    <= 8'(below(256));
        cmd_valid                      <= 1'b1;
        next_tag++;
      end
    end
  end

  // Descriptor reads, then their beats in order
  always @(posedge clk) begin
    int beats;
    cpl_valid <= 1'b0;
    if (rst_n !== 1'b1) begin
      drd_ready <= 1'b0;
      read_tags.delete();
      read_due.delete();
    end else begin
      if (drd_valid === 1'b1 && drd_ready) begin
        beats = (int'(drd_data[DRD_LEN_LSB +: 16]) + 31) / 32;
        for (int b = 0; b < beats; b++) begin
          read_tags.push_back(drd_data[DRD_TAG_LSB +: TAG_W]);
          read_due.push_back(cycle + 10 + below(20));
        end
      end
      drd_ready <= below(4) != 0;
      if (read_due.size() > 0 && read_due[0] <= cycle) begin
        void'(read_due.pop_front());
        cpl_tag   <= read_tags.pop_front();
        cpl_data  <= {descriptor(SGL_DATA_BLOCK, {draw()} & 64'h0000_FFFF_FFFF_FFF0, 32'(1 + below(5000))),
                      descriptor(SGL_DATA_BLOCK, {draw()} & 64'h0000_FFFF_FFFF_FFF0, 32'(1 + below(5000)))};
        cpl_valid <= 1'b1;
      end
    end
  end

  // Translations, answered in order
  always @(posedge clk) begin
    logic [79:0] response;
    xlt_rsp_valid <= 1'b0;
    if (rst_n !== 1'b1) begin
      xlt_req_ready <= 1'b0;
      responses.delete();
      response_due.delete();
    end else begin
      if (xlt_req_valid === 1'b1 && xlt_req_ready) begin
        response = '0;
        response[XRSP_PAGE_LSB +: 52]  = xlt_req_data[XREQ_PAGE_LSB +: 52] ^ 52'h5A5A5;
        response[XRSP_TAG_LSB +: TAG_W] = xlt_req_data[XREQ_TAG_LSB +: TAG_W];
        responses.push_back(response);
        response_due.push_back(cycle + 4 + below(30));
      end
      xlt_req_ready <= below(4) != 0;
      if (response_due.size() > 0 && response_due[0] <= cycle) begin
        void'(response_due.pop_front());
        xlt_rsp_data  <= responses.pop_front();
        xlt_rsp_valid <= 1'b1;
      end
    end
  end

  // DMA credits
  always @(posedge clk) begin
    dma_credit <= 1'b0;
    if (rst_n !== 1'b1) begin
      dma_credit_due.delete();
    end else begin
      if (dma_valid === 1'b1) begin
        dma_credit_due.push_back(cycle + 2 + below(8));
      end
      if (dma_credit_due.size() > 0 && dma_credit_due[0] <= cycle) begin
        void'(dma_credit_due.pop_front());
        dma_credit <= 1'b1;
      end
    end
  end

  // Ring reads of ID and slice STATUS
  int ring_cycle = 0;

  always @(posedge ring_clk) begin
    ring_in_valid <= 1'b0;
    if (ring_rst_n === 1'b1) begin
      ring_cycle++;
      if (ring_cycle % 60 == 20) begin
        ring_in_data                              <= '0;
        ring_in_data[RING_ADDR_LSB +: 16]         <= below(2) ? 16'h0000 : 16'(16'h0100 + 16'h20 * below(8));
        ring_in_data[RING_NODE_LSB +: RING_NODE_W] <= 5'h10;
        ring_in_valid                             <= 1'b1;
      end
    end
  end

  // ===========================================================================
  // Check
  // ===========================================================================
  // Cycle 0 is the first rising edge of clk that samples rst_n high. Both
  // resets are released together. From cycle 0 on, every control output
  // must be 0 or 1 at every rising edge of clk.

  logic [CONTROLS-1:0] controls;
  int                  errors = 0;
  int                  checked = 0;

  assign controls = {cmd_ready, drd_valid, cpl_ready, xlt_req_valid, xlt_rsp_ready, dma_valid, ring_out_valid,
                     scan_out};

  localparam string NAMES [CONTROLS] = '{
    "cmd_ready", "drd_valid", "cpl_ready", "xlt_req_valid", "xlt_rsp_ready", "dma_valid", "ring_out_valid",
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

  int requests [4];

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      requests[0] += int'(cmd_valid && cmd_ready === 1'b1);
      requests[1] += int'(drd_valid === 1'b1 && drd_ready);
      requests[2] += int'(xlt_req_valid === 1'b1 && xlt_req_ready);
      requests[3] += int'(dma_valid === 1'b1);
    end
  end

  int ring_answers = 0;

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1 && ring_out_data[RING_RESP_BIT] === 1'b1) begin
      ring_answers++;
    end
  end

  initial begin
    #(RESET_CYCLES * 1.0);
    @(negedge clk);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    wait (cycle == TRAFFIC_CYCLES);
    $display("xcheck: %0d cycles checked from the reset release, %0d commands, %0d descriptor reads, %0d translations, %0d DMA requests, %0d ring answers",
             checked, requests[0], requests[1], requests[2], requests[3], ring_answers);
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("XCHECK FAIL: %0d unknown control outputs", errors);
    end
    $finish;
  end

endmodule
