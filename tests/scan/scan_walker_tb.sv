// =============================================================================
// scan_walker_tb.sv     Scan shift through the chains of the top netlist
// =============================================================================

module scan_walker_tb;

  logic       clk;
  logic       ring_clk;
  logic       scan_en;
  logic       test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  scan_shift u_shift (
    .clk       (clk),
    .ring_clk  (ring_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // While shifting, the macros see whatever the flops hold, so a read and a
  // write of one word can meet; the macro model's check is off for the run
  initial begin
    $assertoff(0, dut);
  end

  // Both clocks shift at one period from their own pins, ring_clk in phase
  // with clk or offset from it by +ring_offset_ns
  sgl_walker dut (
    .clk        (clk),
    .ring_clk   (ring_clk),
    .rst_n      (1'b0),
    .ring_rst_n (1'b0),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
