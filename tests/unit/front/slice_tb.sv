// =============================================================================
// slice_tb.sv           Slice registers, BIST bus and completion drops
// =============================================================================

module tb;
  import sgl_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic                       cmd_valid = 1'b0;
  logic [CMD_W-1:0]           cmd_data = '0;
  logic                       cmd_credit;
  logic                       drd_valid;
  logic [SLICE_DRD_W-1:0]     drd_data;
  logic                       cpl_valid = 1'b0;
  logic [CPL_W-1:0]           cpl_data = '0;
  logic [LOCAL_TAG_W-1:0]     cpl_tag = '0;
  logic                       xlt_req_valid;
  logic [SLICE_XLT_REQ_W-1:0] xlt_req_data;
  logic                       dma_valid;
  logic [SLICE_DMA_W-1:0]     dma_data;
  logic                       cfg_valid = 1'b0;
  logic                       cfg_write = 1'b0;
  logic [CFG_ADDR_W-1:0]      cfg_addr = '0;
  logic                       cfg_rvalid;
  logic [CFG_DATA_W-1:0]      cfg_rdata;
  logic                       bist_mode = 1'b0;
  logic                       bist_write = 1'b0;
  logic                       bist_read = 1'b0;
  logic [RAM_ADDR_W-1:0]      bist_addr = '0;
  logic                       bist_data = 1'b0;
  logic                       bist_clear = 1'b0;
  logic [SLICE_MACROS-1:0]    bist_fail;
  logic                       rst_done;
  logic                       idle;
  logic [7:0]                 scan_out;

  sgl_slice u_slice (
    .clk            (clk),
    .rst_n          (rst_n),
    .cmd_valid      (cmd_valid),
    .cmd_data       (cmd_data),
    .cmd_credit     (cmd_credit),
    .drd_valid      (drd_valid),
    .drd_data       (drd_data),
    .drd_credit     (1'b0),
    .cpl_valid      (cpl_valid),
    .cpl_data       (cpl_data),
    .cpl_tag        (cpl_tag),
    .xlt_req_valid  (xlt_req_valid),
    .xlt_req_data   (xlt_req_data),
    .xlt_req_credit (1'b0),
    .xlt_rsp_valid  (1'b0),
    .xlt_rsp_data   ('0),
    .dma_valid      (dma_valid),
    .dma_data       (dma_data),
    .dma_credit     (1'b0),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (32'hFFFF_FFFF),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rdata      (cfg_rdata),
    .bist_mode      (bist_mode),
    .bist_write     (bist_write),
    .bist_read      (bist_read),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail),
    .rst_done       (rst_done),
    .idle           (idle),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'hA5),
    .scan_out       (scan_out)
  );

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) cycle++;

  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // Register read: drives the request for one cycle and counts the cycles
  // until cfg_rvalid
  task automatic read_register(input logic [CFG_ADDR_W-1:0] address, output logic [31:0] value,
                               output int latency);
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_write = 1'b0;
    cfg_addr  = address;
    @(negedge clk);
    cfg_valid = 1'b0;
    latency   = 1;
    while (!cfg_rvalid && latency < 10) begin
      @(negedge clk);
      latency++;
    end
    value = cfg_rdata;
  endtask

  task automatic write_register(input logic [CFG_ADDR_W-1:0] address);
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_write = 1'b1;
    cfg_addr  = address;
    @(negedge clk);
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
  endtask

  task automatic stray_beats(int count);
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      cpl_valid = 1'b1;
      cpl_tag   = LOCAL_TAG_W'(i);
      cpl_data  = {8{32'hDEAD_0000 + 32'(i)}};
    end
    @(negedge clk);
    cpl_valid = 1'b0;
  endtask

  // One BIST pass: write a value to every word of every macro, read it back
  task automatic bist_pass(logic value);
    @(negedge clk);
    bist_mode = 1'b1;
    for (int a = 0; a < 128; a++) begin
      @(negedge clk);
      bist_write = 1'b1;
      bist_read  = 1'b0;
      bist_addr  = RAM_ADDR_W'(a);
      bist_data  = value;
    end
    for (int a = 0; a < 128; a++) begin
      @(negedge clk);
      bist_write = 1'b0;
      bist_read  = 1'b1;
      bist_addr  = RAM_ADDR_W'(a);
      bist_data  = value;
    end
    @(negedge clk);
    bist_read = 1'b0;
    repeat (6) @(negedge clk);
  endtask

  initial begin
    logic [31:0] value;
    int          latency;

    repeat (10) @(negedge clk);
    if (scan_out !== 8'h00) fail("scan_out is not tied low");
    if (rst_done !== 1'b0 || cfg_rvalid !== 1'b0 || drd_valid !== 1'b0) fail("outputs active in reset");
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // Read latency and an empty counter
    read_register(3'd1, value, latency);
    if (latency != 2) fail($sformatf("read latency %0d cycles, expected 2", latency));
    if (value[15:0] !== 16'd0) fail($sformatf("DROP_CPL %0d after reset", value));

    // Completion beats without a read outstanding are dropped and counted
    stray_beats(37);
    repeat (3) @(negedge clk);
    read_register(3'd1, value, latency);
    if (value !== 32'd37) fail($sformatf("DROP_CPL %0d, expected 37", value));
    if (drd_valid !== 1'b0) fail("descriptor read without a command");

    // A write clears; a beat in the cycle of the clear still counts
    fork
      write_register(3'd1);
      begin
        @(negedge clk);
        cpl_valid = 1'b1;
        @(negedge clk);
        cpl_valid = 1'b0;
      end
    join
    repeat (3) @(negedge clk);
    read_register(3'd1, value, latency);
    if (value !== 32'd1) fail($sformatf("DROP_CPL %0d after a clear with a beat, expected 1", value));

    // The counter stops at 0xFFFF
    write_register(3'd1);
    @(negedge clk);
    cpl_valid = 1'b1;
    repeat (65540) @(negedge clk);
    cpl_valid = 1'b0;
    repeat (3) @(negedge clk);
    read_register(3'd1, value, latency);
    if (value !== 32'h0000_FFFF) fail($sformatf("DROP_CPL %h, expected saturation at ffff", value));

    // Writes get no read response; unmapped addresses read zero
    write_register(3'd1);
    repeat (3) @(negedge clk);
    if (cfg_rvalid !== 1'b0) fail("response to a write");
    read_register(3'd7, value, latency);
    if (value !== 32'd0 || latency != 2) fail($sformatf("unmapped address reads %h", value));

    // BIST over the descriptor store: clean passes, then one forced bit
    @(negedge clk);
    bist_clear = 1'b1;
    @(negedge clk);
    bist_clear = 1'b0;
    bist_pass(1'b0);
    bist_pass(1'b1);
    if (bist_fail[7:0] !== 8'h00) fail($sformatf("BIST fails %b on good macros", bist_fail[7:0]));
    force u_slice.u_desc_store.g_bank[2].u_ram.u_ram_hi.rdata_out[17] = 1'b0;
    bist_pass(1'b1);
    release u_slice.u_desc_store.g_bank[2].u_ram.u_ram_hi.rdata_out[17];
    if (bist_fail[7:0] !== 8'b0010_0000) fail($sformatf("BIST fails %b, expected macro 5", bist_fail[7:0]));
    @(negedge clk);
    bist_clear = 1'b1;
    @(negedge clk);
    bist_clear = 1'b0;
    bist_mode  = 1'b0;
    repeat (4) @(negedge clk);
    if (bist_fail[7:0] !== 8'h00) fail("BIST fail bits not cleared");

    if (errors == 0) begin
      $display("PASS slice registers, drops and BIST bus");
    end else begin
      $display("FAIL %0d errors", errors);
      $fatal(1, "slice unit test failed");
    end
    $finish;
  end

endmodule
