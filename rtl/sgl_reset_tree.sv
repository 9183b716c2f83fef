// =============================================================================
// sgl_reset_tree.sv     Core reset synchronizer and row distribution
// =============================================================================

module sgl_reset_tree
  import sgl_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  output logic [SLICES/2-1:0]   slice_rst_n,
  output logic [SLICES/2-1:0]   row_rst_n,
  output logic                  foot_rst_n
);

  localparam int ROWS = SLICES / 2;

  logic sync_rst_n;
  logic foot_drive_n;

  // Synchronizer at the foot
  sgl_reset_sync u_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (sync_rst_n)
  );

  // One register to every row and to the foot. These copy the reset level
  // itself, so that an unknown level reaches every part in simulation.
  always_ff @(posedge clk) begin
    slice_rst_n  <= {ROWS{sync_rst_n}};
    foot_drive_n <= sync_rst_n;
  end

  // The slice registers its rst_n once more, so the top's logic takes one
  // more register too and every part of the core leaves reset on one edge
  always_ff @(posedge clk) begin
    row_rst_n  <= slice_rst_n;
    foot_rst_n <= foot_drive_n;
  end

endmodule
