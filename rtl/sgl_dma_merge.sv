// =============================================================================
// sgl_dma_merge.sv      Round-robin merge of the credited DMA port
// =============================================================================

module sgl_dma_merge
  import sgl_pkg::*;
(
  input  logic                               clk,
  input  logic [SLICES/2-1:0]                row_rst_n,
  input  logic                               foot_rst_n,
  input  logic                               test_mode,

  // Slices
  input  logic [SLICES-1:0]                  slice_valid,
  input  logic [SLICES-1:0][SLICE_DMA_W-1:0] slice_data,
  output logic [SLICES-1:0]                  slice_credit,

  // Port
  output logic                               dma_valid,
  output logic [DMA_W-1:0]                   dma_data,
  input  logic                               dma_credit
);

  localparam int PTR_W    = 2;
  localparam int SPARES   = 3;
  localparam int CREDIT_W = 6;

  logic [SLICES-1:0]                  head_valid;
  logic [SLICES-1:0][SLICE_DMA_W-1:0] head_data;
  logic [SLICES-1:0]                  pop;

  logic                               stop;
  logic                               arrive_valid;
  logic [SLICE_DMA_W-1:0]             arrive_data;

  logic                               credit_return;
  logic [CREDIT_W-1:0]                credit_count;
  logic [CREDIT_W-1:0]                credit_next;
  logic                               can_send;

  logic                               port_valid;
  logic [SLICE_DMA_W-1:0]             port_data;
  logic [SPARES-1:0][SLICE_DMA_W-1:0] spare;
  logic [1:0]                         spare_count;
  logic [1:0]                         spare_read;
  logic [1:0]                         spare_write;
  logic                               spare_held;
  logic                               port_valid_next;
  logic                               spare_push;
  logic                               spare_pop;
  logic [1:0]                         spare_count_next;

  // ---------------------------------------------------------------------------
  // Row buffers
  // ---------------------------------------------------------------------------

  for (genvar k = 0; k < SLICES; k++) begin : g_row
    sgl_row_buffer #(
      .WIDTH (SLICE_DMA_W),
      .PTR_W (PTR_W)
    ) u_buffer (
      .clk         (clk),
      .rst_n       (row_rst_n[k/2]),
      .test_mode   (test_mode),
      .write_valid (slice_valid[k]),
      .write_data  (slice_data[k]),
      .credit      (slice_credit[k]),
      .head_valid  (head_valid[k]),
      .head_data   (head_data[k]),
      .pop         (pop[k])
    );
  end

  // ---------------------------------------------------------------------------
  // Spine
  // ---------------------------------------------------------------------------

  sgl_spine_merge #(
    .WIDTH (SLICE_DMA_W)
  ) u_spine (
    .clk          (clk),
    .row_rst_n    (row_rst_n),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .pop          (pop),
    .stop         (stop),
    .arrive_valid (arrive_valid),
    .arrive_data  (arrive_data)
  );

  // ---------------------------------------------------------------------------
  // Outside credits
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!foot_rst_n) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= dma_credit;
    end
  end

  // A request goes out in a cycle only with a credit left for it
  assign credit_next = credit_count + {{(CREDIT_W-1){1'b0}}, credit_return} - {{(CREDIT_W-1){1'b0}}, port_valid};
  assign can_send    = (credit_next != '0);

  always_ff @(posedge clk) begin
    if (!foot_rst_n) begin
      credit_count <= CREDIT_W'(DMA_CREDITS);
    end else begin
      credit_count <= credit_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Port register and spare entries at the foot
  // ---------------------------------------------------------------------------

  // The port register sends in every cycle that it is valid, so only the
  // spares hold requests. Stop is raised with one spare taken, leaving two
  // for the requests already on the spine.
  assign spare_held       = (spare_count != 2'd0);
  assign port_valid_next  = can_send & (spare_held | arrive_valid);
  assign spare_pop        = can_send & spare_held;
  assign spare_push       = arrive_valid & (spare_held | ~can_send);
  assign spare_count_next = spare_count + {1'b0, spare_push} - {1'b0, spare_pop};

  always_ff @(posedge clk) begin
    if (!foot_rst_n) begin
      port_valid <= 1'b0;
      port_data  <= '0;
    end else begin
      port_valid <= port_valid_next;
      if (port_valid_next) begin
        port_data <= spare_held ? spare[spare_read] : arrive_data;
      end
    end
  end

  for (genvar e = 0; e < SPARES; e++) begin : g_spare
    logic                   spare_clk;
    logic [SLICE_DMA_W-1:0] stored;

    sgl_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (~foot_rst_n | (arrive_valid & (spare_write == 2'(e)))),
      .test_mode (test_mode),
      .gated_clk (spare_clk)
    );

    always_ff @(posedge spare_clk) begin
      if (!foot_rst_n) begin
        stored <= '0;
      end else begin
        stored <= arrive_data;
      end
    end

    assign spare[e] = stored;
  end

  always_ff @(posedge clk) begin
    if (!foot_rst_n) begin
      spare_count <= '0;
      spare_read  <= '0;
      spare_write <= '0;
      stop        <= 1'b0;
    end else begin
      spare_count <= spare_count_next;
      if (spare_pop) begin
        spare_read <= (spare_read == 2'd2) ? 2'd0 : spare_read + 2'd1;
      end
      if (spare_push) begin
        spare_write <= (spare_write == 2'd2) ? 2'd0 : spare_write + 2'd1;
      end
      stop <= (spare_count_next != 2'd0);
    end
  end

  assign dma_valid = port_valid;
  assign dma_data  = {{(DMA_W-SLICE_DMA_W){1'b0}}, port_data};

endmodule
