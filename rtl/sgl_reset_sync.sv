// =============================================================================
// sgl_reset_sync.sv     Reset synchronizer with test bypass
// =============================================================================

module sgl_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic stage_1;
  logic stage_2;

  // Every flop has a synchronous reset, so the raw reset is sampled like data
  always_ff @(posedge clk) begin
    stage_1 <= async_rst_n;
    stage_2 <= stage_1;
  end

  // Shift and capture take the reset straight from its pin
  assign sync_rst_n = test_mode ? async_rst_n : stage_2;

endmodule
