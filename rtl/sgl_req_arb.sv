// =============================================================================
// sgl_req_arb.sv        Round-robin merge of a valid/ready request port
// =============================================================================

module sgl_req_arb
  import sgl_pkg::*;
#(
  parameter int IN_W    = SLICE_DRD_W,
  parameter int OUT_W   = DRD_W,
  parameter int TAG_POS = DRD_TAG_LSB + LOCAL_TAG_W,
  parameter int PTR_W   = 1
) (
  input  logic                        clk,
  input  logic [SLICES/2-1:0]         row_rst_n,
  input  logic                        foot_rst_n,
  input  logic                        test_mode,

  // Slices
  input  logic [SLICES-1:0]           slice_valid,
  input  logic [SLICES-1:0][IN_W-1:0] slice_data,
  output logic [SLICES-1:0]           slice_credit,

  // Port
  output logic                        out_valid,
  input  logic                        out_ready,
  output logic [OUT_W-1:0]            out_data
);

  localparam int CHAIN_W = IN_W + SLICE_W;
  localparam int SPARES  = 3;

  logic [SLICES-1:0]              head_valid;
  logic [SLICES-1:0][IN_W-1:0]    buffer_head;
  logic [SLICES-1:0][CHAIN_W-1:0] head_data;
  logic [SLICES-1:0]              pop;

  logic                           stop;
  logic                           arrive_valid;
  logic [CHAIN_W-1:0]             arrive_data;

  logic                           port_valid;
  logic                           port_clk;
  logic [CHAIN_W-1:0]             port_data;
  logic [SPARES-1:0][CHAIN_W-1:0] spare;
  logic [1:0]                     spare_count;
  logic [1:0]                     spare_read;
  logic [1:0]                     spare_write;
  logic                           spare_held;
  logic                           port_free;
  logic                           port_valid_next;
  logic                           spare_push;
  logic                           spare_pop;
  logic [1:0]                     spare_count_next;

  // ---------------------------------------------------------------------------
  // Row buffers
  // ---------------------------------------------------------------------------

  for (genvar k = 0; k < SLICES; k++) begin : g_row
    sgl_row_buffer #(
      .WIDTH (IN_W),
      .PTR_W (PTR_W)
    ) u_buffer (
      .clk         (clk),
      .rst_n       (row_rst_n[k/2]),
      .test_mode   (test_mode),
      .write_valid (slice_valid[k]),
      .write_data  (slice_data[k]),
      .credit      (slice_credit[k]),
      .head_valid  (head_valid[k]),
      .head_data   (buffer_head[k]),
      .pop         (pop[k])
    );

    // Slice number into tag bits 7:5
    if (TAG_POS == IN_W) begin : g_tag_top
      assign head_data[k] = {SLICE_W'(k), buffer_head[k]};
    end else begin : g_tag_inside
      assign head_data[k] = {buffer_head[k][IN_W-1:TAG_POS], SLICE_W'(k), buffer_head[k][TAG_POS-1:0]};
    end
  end

  // ---------------------------------------------------------------------------
  // Spine
  // ---------------------------------------------------------------------------

  sgl_spine_merge #(
    .WIDTH (CHAIN_W)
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
  // Port register and spare entries at the foot
  // ---------------------------------------------------------------------------

  // The spine has up to two requests on their way when it sees stop, so
  // stop is raised with two of the four places at the foot taken
  assign spare_held       = (spare_count != 2'd0);
  assign port_free        = ~port_valid | out_ready;
  assign port_valid_next  = port_free ? (spare_held | arrive_valid) : 1'b1;
  assign spare_pop        = port_free & spare_held;
  assign spare_push       = arrive_valid & ~(port_free & ~spare_held);
  assign spare_count_next = spare_count + {1'b0, spare_push} - {1'b0, spare_pop};

  always_ff @(posedge clk) begin
    if (!foot_rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= port_valid_next;
    end
  end

  // The port's ready reaches the data through one clock gate rather than
  // the select of every data bit
  sgl_clock_gate u_port_clock_gate (
    .clk       (clk),
    .enable    (~foot_rst_n | port_free),
    .test_mode (test_mode),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (!foot_rst_n) begin
      port_data <= '0;
    end else begin
      port_data <= spare_held ? spare[spare_read] : arrive_data;
    end
  end

  // An arriving request is written at the write slot in any case and kept
  // only if pushed, so the port's ready reaches no data enable
  for (genvar e = 0; e < SPARES; e++) begin : g_spare
    logic               spare_clk;
    logic [CHAIN_W-1:0] stored;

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
      stop <= ({1'b0, spare_count_next} + {2'b00, port_valid_next}) >= 3'd2;
    end
  end

  assign out_valid = port_valid;

  if (OUT_W > CHAIN_W) begin : g_pad
    assign out_data = {{(OUT_W-CHAIN_W){1'b0}}, port_data};
  end else begin : g_exact
    assign out_data = port_data;
  end

endmodule
