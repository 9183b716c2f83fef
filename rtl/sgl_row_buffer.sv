// =============================================================================
// sgl_row_buffer.sv     Southbound request buffer at a slice's row
// =============================================================================

module sgl_row_buffer #(
  parameter int WIDTH = 124,
  parameter int PTR_W = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  // Slice side
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             credit,

  // Spine side
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  localparam int DEPTH = 1 << PTR_W;

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [PTR_W-1:0]            write_ptr;
  logic [PTR_W-1:0]            read_ptr;
  logic [PTR_W:0]              count;

  // Entries, each on its own gated clock. The gate also opens in reset so
  // that the synchronous reset reaches the entry.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    sgl_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (~rst_n | (write_valid & (write_ptr == PTR_W'(e)))),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= write_data;
      end
    end

    assign entry[e] = stored;
  end

  // Pointers and fill
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (write_valid) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count + {{PTR_W{1'b0}}, write_valid} - {{PTR_W{1'b0}}, pop};
    end
  end

  assign head_valid = (count != '0);
  assign head_data  = entry[read_ptr];

  // One credit back to the slice for each freed entry. The credit leaves in
  // the cycle of the pop, because every register in the credit loop costs
  // the slice a quarter of its rate with four entries.
  assign credit = pop;

endmodule
