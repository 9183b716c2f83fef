// =============================================================================
// scan_shift.sv         Shift driver and checker for the scan chains
// =============================================================================

module scan_shift #(
  parameter int CHAINS  = 8,
  parameter int PATTERN = 256
) (
  output logic              clk,
  output logic              ring_clk,
  output logic              scan_en,
  output logic              test_mode,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int    length [CHAINS];
  bit    invert [CHAINS];
  bit    stream [CHAINS][$];
  int    errors;
  int    cycles;
  real   period_ns;
  real   ring_offset_ns;
  real   clk_delay_ns;
  real   ring_delay_ns;
  bit    x_start;
  logic  expected;
  logic  seen;
  int    value;
  bit    [31:0] state;

  initial begin
    clk       = 1'b0;
    ring_clk  = 1'b0;
    scan_en   = 1'b1;
    test_mode = 1'b1;
    scan_in   = '0;
    errors    = 0;

    // Chain lengths and inversion from the netlist's structure
    if (!$value$plusargs("shift_period_ns=%f", period_ns)) begin
      period_ns = 10.0;
    end
    if (!$value$plusargs("ring_offset_ns=%f", ring_offset_ns)) begin
      ring_offset_ns = 0.0;
    end
    if (ring_offset_ns <= -period_ns / 4.0 || ring_offset_ns >= period_ns / 4.0) begin
      $display("SCAN FAIL: ring_clk offset %.1f ns is not within a quarter period", ring_offset_ns);
      $finish;
    end
    clk_delay_ns  = (ring_offset_ns < 0.0) ? -ring_offset_ns : 0.0;
    ring_delay_ns = (ring_offset_ns > 0.0) ? ring_offset_ns : 0.0;
    x_start = $test$plusargs("x_start");
    cycles  = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", i), length[i]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", i), value)) begin
        $display("SCAN FAIL: no length or inversion given for chain %0d", i);
        $finish;
      end
      invert[i] = value[0];
      if (length[i] < 1) begin
        $display("SCAN FAIL: chain %0d has length %0d", i, length[i]);
        $finish;
      end
      cycles = (length[i] + PATTERN > cycles) ? length[i] + PATTERN : cycles;
    end

    // One pseudo-random stream per chain, so that a chain fed from another
    // chain's input, or shifted by one cycle, shows
    for (int i = 0; i < CHAINS; i++) begin
      state = 32'h9E3779B9 ^ (i * 32'h01000193);
      stream[i].push_back(1'b0);
      for (int k = 1; k <= cycles; k++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        stream[i].push_back(state[7]);
      end
    end

    // Clocks, each rising half a period into a cycle plus its own delay
    fork
      begin
        #(period_ns / 2.0 + clk_delay_ns);
        forever begin
          clk = 1'b1;
          #(period_ns / 2.0);
          clk = 1'b0;
          #(period_ns / 2.0);
        end
      end
      begin
        #(period_ns / 2.0 + ring_delay_ns);
        forever begin
          ring_clk = 1'b1;
          #(period_ns / 2.0);
          ring_clk = 1'b0;
          #(period_ns / 2.0);
        end
      end
    join_none

    // Bit k enters before edge k and leaves after edge k + length - 1. The
    // outputs are read a quarter period after the later of the two edges.
    for (int k = 1; k <= cycles; k++) begin
      for (int i = 0; i < CHAINS; i++) begin
        scan_in[i] = stream[i][k];
      end
      #(period_ns * 0.75 + clk_delay_ns + ring_delay_ns);
      for (int i = 0; i < CHAINS; i++) begin
        seen = scan_out[i];
        if (k >= length[i]) begin
          expected = stream[i][k - length[i] + 1] ^ invert[i];
          if (seen !== expected) begin
            errors++;
            if (errors <= 20) begin
              $display("ERROR: chain %0d after %0d shifts: scan_out %b, expected %b", i, k, seen, expected);
            end
          end
        end else if (x_start && seen !== 1'bx) begin
          errors++;
          if (errors <= 20) begin
            $display("ERROR: chain %0d gives %b after %0d shifts, before its %0d flops are filled", i, seen, k,
                     length[i]);
          end
        end
      end
      #(period_ns / 4.0 - clk_delay_ns - ring_delay_ns);
    end

    for (int i = 0; i < CHAINS; i++) begin
      $display("chain %0d: %0d flops, %s, %0d bits checked", i, length[i], invert[i] ? "inverting" : "not inverting",
               cycles - length[i] + 1);
    end
    if (errors == 0) begin
      $display("SCAN PASS: %0d chains, %0d shift cycles at %.1f ns, ring_clk offset %.1f ns", CHAINS, cycles, period_ns,
               ring_offset_ns);
    end else begin
      $error("SCAN FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
