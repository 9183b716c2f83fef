// =============================================================================
// sgl_store_ram.sv      128 x 128 two-port store with BIST access
// =============================================================================

module sgl_store_ram
  import sgl_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  // Functional ports
  input  logic                  wr_en,
  input  logic [RAM_ADDR_W-1:0] wr_addr,
  input  logic [127:0]          wr_data,
  input  logic                  rd_en,
  input  logic [RAM_ADDR_W-1:0] rd_addr,
  output logic [127:0]          rd_data,

  // BIST access, registered by the caller
  input  logic                  bist_mode,
  input  logic                  bist_write,
  input  logic                  bist_read,
  input  logic [RAM_ADDR_W-1:0] bist_addr,
  input  logic                  bist_data,
  input  logic                  bist_clear,
  output logic [1:0]            bist_fail
);

  logic                  ram_wen;
  logic                  ram_ren;
  logic [RAM_ADDR_W-1:0] ram_waddr;
  logic [RAM_ADDR_W-1:0] ram_raddr;
  logic [127:0]          ram_wdata;
  logic                  wclk;
  logic                  rclk;
  logic                  check_pending;
  logic                  check_value;
  logic [127:0]          expected;
  logic [1:0]            mismatch;

  // Access select
  assign ram_wen   = bist_mode ? bist_write : wr_en;
  assign ram_ren   = bist_mode ? bist_read  : rd_en;
  assign ram_waddr = bist_mode ? bist_addr  : wr_addr;
  assign ram_raddr = bist_mode ? bist_addr  : rd_addr;
  assign ram_wdata = bist_mode ? {128{bist_data}} : wr_data;

  // The checks start at the first reset, since a gate-level run may start
  // from any state. The flag feeds no logic.
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      checks_armed <= 1'b1;
    end
  end

  // One word is never read and written in one cycle: the macro's read data
  // is then undefined
  always @(posedge clk) begin
    if (checks_armed && rst_n && ram_wen && ram_ren) begin
      assert (ram_waddr != ram_raddr)
        else $error("sgl_store_ram: read and write of word %0d in one cycle", ram_raddr);
    end
  end

  // Clock gates
  sgl_clock_gate u_wclk_gate (
    .clk       (clk),
    .enable    (ram_wen),
    .test_mode (test_mode),
    .gated_clk (wclk)
  );

  sgl_clock_gate u_rclk_gate (
    .clk       (clk),
    .enable    (ram_ren),
    .test_mode (test_mode),
    .gated_clk (rclk)
  );

  // Macros, low and high lanes
  fakeregfile_128x64 u_ram_lo (
    .rclk      (rclk),
    .wclk      (wclk),
    .ren_in    (ram_ren),
    .wen_in    (ram_wen),
    .raddr_in  (ram_raddr),
    .waddr_in  (ram_waddr),
    .wdata_in  (ram_wdata[63:0]),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (rd_data[63:0])
  );

  fakeregfile_128x64 u_ram_hi (
    .rclk      (rclk),
    .wclk      (wclk),
    .ren_in    (ram_ren),
    .wen_in    (ram_wen),
    .raddr_in  (ram_raddr),
    .waddr_in  (ram_waddr),
    .wdata_in  (ram_wdata[127:64]),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (rd_data[127:64])
  );

  // Local compare, one cycle after each BIST read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_pending <= 1'b0;
      check_value   <= 1'b0;
    end else begin
      check_pending <= bist_mode & bist_read;
      check_value   <= bist_data;
    end
  end

  assign expected    = {128{check_value}};
  assign mismatch[0] = |(rd_data[63:0] ^ expected[63:0]);
  assign mismatch[1] = |(rd_data[127:64] ^ expected[127:64]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= 2'b00;
    end else if (bist_clear) begin
      bist_fail <= 2'b00;
    end else if (check_pending) begin
      bist_fail <= bist_fail | mismatch;
    end
  end

endmodule
