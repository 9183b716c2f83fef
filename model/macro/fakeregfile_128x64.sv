// =============================================================================
// fakeregfile_128x64.sv Behavioural model of the 128x64 register file
// =============================================================================

// Read fault that a testbench plants in every register file, so that memory
// BIST can be seen to fail. It stays off unless the bench arms it.
package fakeregfile_fault_pkg;
  bit       armed     = 1'b0;
  bit [6:0] address   = '0;
  int       bit_index = 0;
  bit       value     = 1'b1;
endpackage

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [0:127];

  // Masked write
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Clocked read; the output holds between reads. A read of the word that
  // is written on the same edge is undefined in the macro.
  always_ff @(posedge rclk) begin
    if (ren_in && wen_in && raddr_in == waddr_in) begin
      rdata_out <= 'x;
    end else if (ren_in) begin
      rdata_out <= mem[raddr_in];
      if (fakeregfile_fault_pkg::armed && raddr_in == fakeregfile_fault_pkg::address) begin
        rdata_out[fakeregfile_fault_pkg::bit_index] <= fakeregfile_fault_pkg::value;
      end
    end
  end

endmodule
