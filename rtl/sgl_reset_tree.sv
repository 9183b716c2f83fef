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

  // One register to every row and to the foot
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      slice_rst_n  <= '0;
      foot_drive_n <= 1'b0;
    end else begin
      slice_rst_n  <= '1;
      foot_drive_n <= 1'b1;
    end
  end

  // The slice registers its rst_n once more, so the top's logic takes one
  // more register too and every part of the core leaves reset on one edge
  always_ff @(posedge clk) begin
    for (int r = 0; r < ROWS; r++) begin
      if (!slice_rst_n[r]) begin
        row_rst_n[r] <= 1'b0;
      end else begin
        row_rst_n[r] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!foot_drive_n) begin
      foot_rst_n <= 1'b0;
    end else begin
      foot_rst_n <= 1'b1;
    end
  end

endmodule
