// =============================================================================
// tb_top.sv             Unit testbench of the walker top with stand-in slices
// =============================================================================

`timescale 1ps/1ps

module tb;

  import sgl_pkg::*;
  import tb_top_pkg::*;

  // ---------------------------------------------------------------------------
  // Clocks and ports
  // ---------------------------------------------------------------------------

  logic                 clk = 1'b0;
  logic                 ring_clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 ring_rst_n = 1'b0;
  logic                 cmd_valid = 1'b0;
  logic                 cmd_ready;
  logic [CMD_W-1:0]     cmd_data = '0;
  logic                 drd_valid;
  logic                 drd_ready = 1'b0;
  logic [DRD_W-1:0]     drd_data;
  logic                 cpl_valid = 1'b0;
  logic                 cpl_ready;
  logic [CPL_W-1:0]     cpl_data = '0;
  logic [TAG_W-1:0]     cpl_tag = '0;
  logic                 xlt_req_valid;
  logic                 xlt_req_ready = 1'b0;
  logic [XLT_REQ_W-1:0] xlt_req_data;
  logic                 xlt_rsp_valid = 1'b0;
  logic                 xlt_rsp_ready;
  logic [XLT_RSP_W-1:0] xlt_rsp_data = '0;
  logic                 dma_valid;
  logic [DMA_W-1:0]     dma_data;
  logic                 dma_credit = 1'b0;
  logic                 ring_in_valid = 1'b0;
  logic [RING_W-1:0]    ring_in_data = '0;
  logic                 ring_out_valid;
  logic [RING_W-1:0]    ring_out_data;
  logic                 scan_en = 1'b0;
  logic                 test_mode = 1'b0;
  logic [7:0]           scan_in = '0;
  logic [7:0]           scan_out;

  always #500 clk = ~clk;

  initial begin
    #1730;
    forever #2500 ring_clk = ~ring_clk;
  end

  sgl_walker dut (.*);

  longint cycle;
  longint ring_cycle;

  always @(posedge clk) cycle++;

  int passes;
  int misses;

  task automatic check(string name, bit ok);
    if (ok) begin
      passes++;
      $display("PASS %s", name);
    end else begin
      misses++;
      fail(name);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Environment settings
  // ---------------------------------------------------------------------------

  int drd_ready_pct  = 100;
  int xlt_ready_pct  = 100;
  int credit_delay   = 3;
  int credit_jitter  = 0;
  bit traffic_on     = 0;

  always @(negedge clk) begin
    drd_ready     <= ($urandom_range(99) < drd_ready_pct);
    xlt_req_ready <= ($urandom_range(99) < xlt_ready_pct);
  end

  // ---------------------------------------------------------------------------
  // DMA credits returned by the outside after a delay
  // ---------------------------------------------------------------------------

  longint credit_due [$];
  longint last_due;
  int     dma_outstanding;

  always @(posedge clk) begin
    if (dma_valid) begin
      longint due;
      due = cycle + credit_delay + $urandom_range(credit_jitter);
      if (due < last_due) due = last_due;
      last_due = due;
      credit_due.push_back(due);
      dma_outstanding++;
      if (dma_outstanding > DMA_CREDITS) begin
        fail($sformatf("DMA requests outstanding %0d exceed the credits", dma_outstanding));
      end
    end
    if (dma_credit) dma_outstanding--;
  end

  always @(negedge clk) begin
    dma_credit <= 1'b0;
    if (credit_due.size() != 0 && credit_due[0] <= cycle) begin
      dma_credit <= 1'b1;
      void'(credit_due.pop_front());
    end
  end

  // ---------------------------------------------------------------------------
  // Scoreboard
  // ---------------------------------------------------------------------------

  int want_dma  [256];
  int want_drd  [256];
  int want_xlt  [256];
  int got_dma   [256];
  int got_drd   [256];
  int got_xlt   [256];
  int tag_slice [256];
  int next_seq  [3][8];
  int markers   [8];
  int sent_cpl  [8];
  int sent_rsp  [8];
  int dma_per_slice [8];
  longint rsp_time [256];
  int latency   [8];

  task automatic clear_scoreboard();
    for (int t = 0; t < 256; t++) begin
      want_dma[t] = 0;
      want_drd[t] = 0;
      want_xlt[t] = 0;
      got_dma[t]  = 0;
      got_drd[t]  = 0;
      got_xlt[t]  = 0;
    end
    for (int k = 0; k < 8; k++) begin
      for (int j = 0; j < 3; j++) next_seq[j][k] = 0;
      markers[k]          = 0;
      sent_cpl[k]         = 0;
      sent_rsp[k]         = 0;
      commands_seen[k]    = 0;
      completions_seen[k] = 0;
      responses_seen[k]   = 0;
    end
    credit_due.delete();
    dma_outstanding = 0;
    last_due        = 0;
  endtask

  function automatic bit scoreboard_done();
    for (int t = 0; t < 256; t++) begin
      if (got_dma[t] != want_dma[t] || got_drd[t] != want_drd[t] || got_xlt[t] != want_xlt[t]) return 0;
    end
    for (int k = 0; k < 8; k++) begin
      if (markers[k] != sent_rsp[k]) return 0;
    end
    return 1;
  endfunction

  function automatic void check_seq(int kind, int slice, int seq, string what);
    if (seq != (next_seq[kind][slice] & 16'hFFFF)) begin
      fail($sformatf("%s of slice %0d out of order: %0d, expected %0d", what, slice, seq, next_seq[kind][slice]));
    end
    next_seq[kind][slice]++;
  endfunction

  // Port monitors
  logic                 drd_held;
  logic [DRD_W-1:0]     drd_last;
  logic                 xlt_held;
  logic [XLT_REQ_W-1:0] xlt_last;

  always @(posedge clk) begin
    int slice;
    int seq;
    int tag;

    if (drd_held && (!drd_valid || drd_data != drd_last)) begin
      fail("drd_ data changed or valid dropped before ready");
    end
    drd_held = drd_valid & ~drd_ready;
    drd_last = drd_data;
    if (drd_valid && drd_ready) begin
      slice = int'(drd_data[18:16]);
      seq   = int'(drd_data[15:0]);
      tag   = int'(drd_data[27:20]);
      if (drd_data[DRD_TAG_LSB +: 8] != {3'(slice), 5'(seq)}) begin
        fail($sformatf("drd_ tag %h for slice %0d sequence %0d", drd_data[DRD_TAG_LSB +: 8], slice, seq));
      end
      if (drd_data[DRD_FUNC_LSB +: 8] != 8'(tag ^ 8'h5A)) begin
        fail($sformatf("drd_ function %h for tag %0d", drd_data[DRD_FUNC_LSB +: 8], tag));
      end
      if (tag_slice[tag] != slice) fail($sformatf("drd_ of tag %0d from slice %0d", tag, slice));
      check_seq(0, slice, seq, "drd_");
      got_drd[tag]++;
    end

    if (xlt_held && (!xlt_req_valid || xlt_req_data != xlt_last)) begin
      fail("xlt_req_ data changed or valid dropped before ready");
    end
    xlt_held = xlt_req_valid & ~xlt_req_ready;
    xlt_last = xlt_req_data;
    if (xlt_req_valid && xlt_req_ready) begin
      slice = int'(xlt_req_data[18:16]);
      seq   = int'(xlt_req_data[15:0]);
      tag   = int'(xlt_req_data[27:20]);
      if (xlt_req_data[XREQ_TAG_LSB +: 8] != {3'(slice), 5'(seq)} || xlt_req_data[71:68] != 4'h0) begin
        fail($sformatf("xlt_req_ tag or reserved bits %h", xlt_req_data[71:60]));
      end
      if (xlt_req_data[XREQ_FUNC_LSB +: 8] != 8'(tag ^ 8'h5A)) begin
        fail($sformatf("xlt_req_ function %h for tag %0d", xlt_req_data[XREQ_FUNC_LSB +: 8], tag));
      end
      if (tag_slice[tag] != slice) fail($sformatf("xlt_req_ of tag %0d from slice %0d", tag, slice));
      check_seq(1, slice, seq, "xlt_req_");
      got_xlt[tag]++;
    end

    if (dma_valid) begin
      slice = int'(dma_data[18:16]);
      if (dma_data[129:124] != 6'h00) fail("dma_ reserved bits set");
      if (dma_data[DMA_BUCKET_BIT]) begin
        markers[slice]++;
        tag = int'(dma_data[7:0]);
        if (tag[7:5] != 3'(slice)) fail($sformatf("response segment of tag %h came from slice %0d", tag, slice));
        latency[slice] = int'(cycle - rsp_time[tag]);
      end else begin
        seq = int'(dma_data[15:0]);
        tag = int'(dma_data[DMA_TAG_LSB +: 8]);
        if (tag_slice[tag] != slice) fail($sformatf("dma_ of tag %0d from slice %0d", tag, slice));
        check_seq(2, slice, seq, "dma_");
        got_dma[tag]++;
        dma_per_slice[slice]++;
      end
    end

    if (xlt_rsp_valid && xlt_rsp_ready) begin
      rsp_time[xlt_rsp_data[XRSP_TAG_LSB +: 8]] = cycle;
    end
  end

  // ---------------------------------------------------------------------------
  // Drivers
  // ---------------------------------------------------------------------------

  task automatic send_command(int sqid, int tag, int dma_n, int drd_n, int xlt_n);
    logic [CMD_W-1:0] command;
    command = '0;
    command[11:0]                  = 12'(dma_n);
    command[23:12]                 = 12'(drd_n);
    command[35:24]                 = 12'(xlt_n);
    command[CMD_TAG_LSB +: 8]      = 8'(tag);
    command[CMD_SQID_LSB +: 16]    = 16'(sqid);
    command[CMD_FUNC_LSB +: 8]     = 8'(tag ^ 8'h5A);
    want_dma[tag]  += dma_n;
    want_drd[tag]  += drd_n;
    want_xlt[tag]  += xlt_n;
    tag_slice[tag]  = sqid % 8;
    @(negedge clk);
    cmd_valid <= 1'b1;
    cmd_data  <= command;
    @(posedge clk);
    while (!cmd_ready) @(posedge clk);
    @(negedge clk);
    cmd_valid <= 1'b0;
  endtask

  task automatic send_completion(int tag);
    @(negedge clk);
    cpl_valid <= 1'b1;
    cpl_tag   <= 8'(tag);
    cpl_data  <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, 24'($urandom), 8'(tag)};
    sent_cpl[tag / 32]++;
    @(posedge clk);
    if (!cpl_ready && rst_n) fail("cpl_ready low in operation");
    @(negedge clk);
    cpl_valid <= 1'b0;
  endtask

  task automatic send_response(int tag);
    @(negedge clk);
    xlt_rsp_valid <= 1'b1;
    xlt_rsp_data  <= '0;
    xlt_rsp_data[XRSP_PAGE_LSB +: 16] <= 16'(tag);
    xlt_rsp_data[XRSP_TAG_LSB +: 8]   <= 8'(tag);
    xlt_rsp_data[79:68]               <= 12'hABC;
    sent_rsp[tag / 32]++;
    @(posedge clk);
    if (!xlt_rsp_ready && rst_n) fail("xlt_rsp_ready low in operation");
    @(negedge clk);
    xlt_rsp_valid <= 1'b0;
  endtask

  task automatic wait_drained(int limit, string name);
    int waited = 0;
    while (!scoreboard_done() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    check(name, scoreboard_done());
    if (!scoreboard_done()) begin
      for (int t = 0; t < 256; t++) begin
        if (got_dma[t] != want_dma[t] || got_drd[t] != want_drd[t] || got_xlt[t] != want_xlt[t]) begin
          $display("  tag %0d slice %0d dma %0d/%0d drd %0d/%0d xlt %0d/%0d", t, tag_slice[t],
                   got_dma[t], want_dma[t], got_drd[t], want_drd[t], got_xlt[t], want_xlt[t]);
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Ring
  // ---------------------------------------------------------------------------

  logic [RING_W-1:0] ring_seen [$];
  longint            ring_seen_at [$];
  longint            ring_in_at;

  // Ring cycle n ends at the n-th rising edge of ring_clk
  always @(posedge ring_clk) begin
    ring_cycle++;
    if (ring_out_valid) begin
      ring_seen.push_back(ring_out_data);
      ring_seen_at.push_back(ring_cycle);
    end
    if (ring_in_valid) ring_in_at = ring_cycle;
  end

  function automatic logic [RING_W-1:0] packet(bit response, bit write, bit error, int node, int address, int data);
    return {response, write, error, 5'(node), 16'(address), 32'(data)};
  endfunction

  task automatic ring_send(logic [RING_W-1:0] packet_data);
    @(negedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_data  <= packet_data;
    @(negedge ring_clk);
    ring_in_valid <= 1'b0;
  endtask

  // Waits for the response to node 0x10 at the address; cycles is counted
  // from the last request on ring_in and is -1 on a time-out
  task automatic ring_wait(int address, output logic [31:0] data, output bit error, output int cycles);
    longint start;
    start  = ring_in_at;
    cycles = -1;
    while (ring_cycle - start < 200) begin
      @(posedge ring_clk);
      #1;
      for (int i = 0; i < ring_seen.size(); i++) begin
        if (ring_seen[i][RING_RESP_BIT] && ring_seen[i][RING_NODE_LSB +: 5] == 5'h10
            && ring_seen[i][RING_ADDR_LSB +: 16] == 16'(address)) begin
          data   = ring_seen[i][31:0];
          error  = ring_seen[i][RING_ERROR_BIT];
          cycles = int'(ring_seen_at[i] - start);
          ring_seen.delete(i);
          ring_seen_at.delete(i);
          return;
        end
      end
    end
  endtask

  task automatic ring_access(bit write, int address, int wdata, output logic [31:0] data, output bit error,
                             output int cycles);
    ring_seen.delete();
    ring_seen_at.delete();
    ring_send(packet(0, write, 0, 5'h10, address, wdata));
    ring_wait(address, data, error, cycles);
    if (cycles < 0) fail($sformatf("ring access to %h timed out", address));
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  longint seen_high_edge;
  int     ready_edge;
  longint credit_edge;

  task automatic core_reset(int low_cycles);
    @(negedge clk);
    rst_n <= 1'b0;
    repeat (low_cycles) @(negedge clk);
    clear_scoreboard();
    rst_n <= 1'b1;
  endtask

  // Edge 0 is the first rising edge that samples rst_n high. A register is
  // said to rise at edge n when it reads high just after that edge.
  int pins_edge;
  int internal_edge;
  int top_edge;
  int done_edge;

  task automatic measure_reset(string name);
    bit quiet;
    int edge_number;
    pins_edge     = -1;
    internal_edge = -1;
    top_edge      = -1;
    done_edge     = -1;
    ready_edge    = -1;
    quiet         = 1;
    edge_number   = 0;
    @(posedge clk);
    while (ready_edge < 0 && edge_number < 100) begin
      #1;
      if (pins_edge < 0 && dut.slice_rst_n == 4'hF) pins_edge = edge_number;
      if (internal_edge < 0 && dut.u_slice_0.reset_n && dut.u_slice_7.reset_n) internal_edge = edge_number;
      if (top_edge < 0 && dut.foot_rst_n && dut.row_rst_n == 4'hF) top_edge = edge_number;
      if (done_edge < 0 && dut.slice_rst_done == 8'hFF) done_edge = edge_number;
      if (cmd_ready) ready_edge = edge_number;
      if (!cmd_ready && (cpl_ready || xlt_rsp_ready || drd_valid || xlt_req_valid || dma_valid)) quiet = 0;
      @(posedge clk);
      edge_number++;
    end
    check({name, ": ports stay quiet until reset done"}, quiet);
    check({name, ": no output unknown once the ports are ready"},
          !$isunknown({cmd_ready, cpl_ready, xlt_rsp_ready, drd_valid, drd_data, xlt_req_valid, xlt_req_data,
                       dma_valid, dma_data, ring_out_valid, ring_out_data}));
    check({name, ": cpl_ready and xlt_rsp_ready rise with cmd_ready"}, cpl_ready && xlt_rsp_ready);
    check({name, ": slices and the top leave reset on one edge"}, internal_edge == top_edge);
    $display("INFO %s: slice rst_n pins at edge %0d, slice and top logic released at edge %0d, rst_done at edge %0d, ports ready at edge %0d",
             name, pins_edge, internal_edge, done_edge, ready_edge);
    check({name, ": reset counts 2, 3, 5, 6"}, pins_edge == 2 && internal_edge == 3 && done_edge == 5 && ready_edge == 6);
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  task automatic test_first_commands(string name);
    // The first cycle with cmd_ready high
    @(negedge clk);
    fork
      send_command(3, 200, 5, 1, 1);
    join
    send_command(7, 201, 5, 1, 1);
    wait_drained(400, {name, ": commands to slices 3 and 7 in the first ready cycle complete"});
  endtask

  // More commands for one slice than it has contexts: the rest wait for credits
  task automatic test_credits(string name);
    for (int c = 0; c < 40; c++) begin
      send_command(8 * c + 2, 150 + c, 30, 1, 2);
    end
    wait_drained(20000, {name, ": 40 long commands to one slice never overrun its 16 contexts"});
  endtask

  // Back-to-back commands are taken one per cycle while their slices hold credits
  task automatic test_command_rate(string name);
    int     taken;
    logic [CMD_W-1:0] command;
    taken = 0;
    @(negedge clk);
    for (int c = 0; c < 32; c++) begin
      command = '0;
      command[11:0]               = 12'd2;
      command[CMD_TAG_LSB +: 8]   = 8'(220 + c);
      command[CMD_SQID_LSB +: 16] = 16'(c);
      command[CMD_FUNC_LSB +: 8]  = 8'((220 + c) ^ 8'h5A);
      want_dma[220 + c] += 2;
      tag_slice[220 + c] = c % 8;
      cmd_valid <= 1'b1;
      cmd_data  <= command;
      @(posedge clk);
      taken++;
      while (!cmd_ready) begin
        @(posedge clk);
        taken++;
      end
      @(negedge clk);
    end
    cmd_valid <= 1'b0;
    $display("INFO %s: 32 commands taken in %0d cycles", name, taken);
    check({name, ": 32 back-to-back commands taken in 32 cycles"}, taken == 32);
    wait_drained(2000, {name, ": they complete"});
  endtask

  task automatic random_traffic(int commands, string name);
    int tag = 0;
    traffic_on = 1;
    fork
      begin
        for (int c = 0; c < commands; c++) begin
          send_command($urandom_range(65535), tag, $urandom_range(12), $urandom_range(3), $urandom_range(6));
          tag++;
          repeat ($urandom_range(3)) @(negedge clk);
        end
      end
      begin
        for (int c = 0; c < commands; c++) begin
          send_completion($urandom_range(255));
          repeat ($urandom_range(2)) @(negedge clk);
        end
      end
      begin
        for (int c = 0; c < commands; c++) begin
          send_response($urandom_range(255));
          repeat ($urandom_range(4)) @(negedge clk);
        end
      end
    join
    wait_drained(20000, {name, ": every request reached its port once, in order"});
    begin
      bit ok = 1;
      for (int k = 0; k < 8; k++) begin
        if (completions_seen[k] != sent_cpl[k] || responses_seen[k] != sent_rsp[k]) ok = 0;
      end
      check({name, ": completions and responses reached the slice named by the tag"}, ok);
    end
    traffic_on = 0;
  endtask

  task automatic measure_stream(int slices_mask, int dma_n, string name, int minimum, bit fairness);
    int window_start;
    int counts [8];
    int total;
    int tag = 100;
    for (int k = 0; k < 8; k++) dma_per_slice[k] = 0;
    for (int k = 0; k < 8; k++) begin
      if (slices_mask[k]) begin
        send_command(k, tag, dma_n, 0, 0);
        tag++;
      end
    end
    repeat (300) @(posedge clk);
    for (int k = 0; k < 8; k++) counts[k] = dma_per_slice[k];
    repeat (1000) @(posedge clk);
    total = 0;
    for (int k = 0; k < 8; k++) begin
      counts[k] = dma_per_slice[k] - counts[k];
      total += counts[k];
    end
    $display("FIGURE %s %0d", name, total);
    check($sformatf("%s: %0d DMA requests per 1000 cycles, at least %0d", name, total, minimum), total >= minimum);
    if (fairness) begin
      bit fair = 1;
      for (int k = 0; k < 8; k++) begin
        $display("INFO %s: slice %0d sent %0d", name, k, counts[k]);
        if (counts[k] < 115 || counts[k] > 135) fair = 0;
      end
      check({name, ": each slice gets 115 to 135 of 1000 slots"}, fair);
    end
    wait_drained(20000, {name, ": stream drained"});
  endtask

  task automatic measure_latency(string name);
    bit ok = 1;
    for (int k = 0; k < 8; k++) begin
      latency[k] = -1;
      send_response(k * 32 + 5);
      repeat (20) @(posedge clk);
      $display("INFO %s: slice %0d response to DMA request %0d cycles", name, k, latency[k]);
      if (latency[k] != ((k >= 4) ? 8 : 7)) ok = 0;
    end
    check({name, ": 8 cycles for rows 3 and 4, 7 for rows 1 and 2"}, ok);
  endtask

  task automatic test_ring(string name);
    logic [31:0] data;
    bit          error;
    int          cycles;
    bit          ok;

    ring_access(0, 16'h0000, 0, data, error, cycles);
    check({name, ": ID reads 0x53474C01"}, data == 32'h5347_4C01 && !error);
    $display("INFO %s: ID read over the ring in %0d ring cycles", name, cycles);

    ok = 1;
    for (int k = 0; k < 8; k++) begin
      for (int a = 0; a < 5; a++) begin
        ring_access(1, 16'h0100 + 16'h20 * k + 4 * a, 32'h0100_0000 * k + a + 32'h1234_0000, data, error, cycles);
        if (error) ok = 0;
      end
    end
    for (int k = 0; k < 8; k++) begin
      for (int a = 0; a < 5; a++) begin
        ring_access(0, 16'h0100 + 16'h20 * k + 4 * a, 0, data, error, cycles);
        if (error || data != ((32'h0100_0000 * k + a + 32'h1234_0000) ^ (32'(k) << 28))) ok = 0;
      end
    end
    check({name, ": slice registers written and read back through the cfg_ bus of the right slice"}, ok);
    $display("INFO %s: slice register read over the ring in %0d ring cycles", name, cycles);

    ok = 1;
    for (int i = 0; i < 7; i++) begin
      int unmapped [7] = '{16'h0002, 16'h0014, 16'h0020, 16'h0114, 16'h0118, 16'h0200, 16'hFFFC};
      ring_access(0, unmapped[i], 0, data, error, cycles);
      if (!error || data != 0) ok = 0;
    end
    check({name, ": unmapped reads answer with error and zero data"}, ok);

    // Other packets pass unchanged one ring cycle later
    ring_seen.delete();
    ring_seen_at.delete();
    begin
      longint sent_at;
      @(negedge ring_clk);
      ring_in_valid <= 1'b1;
      ring_in_data  <= packet(0, 1, 0, 3, 16'h0040, 32'hCAFE_F00D);
      @(negedge ring_clk);
      sent_at = ring_in_at;
      ring_in_data  <= packet(1, 0, 0, 5'h10, 16'h0000, 32'h1111_2222);
      @(negedge ring_clk);
      ring_in_valid <= 1'b0;
      repeat (3) @(posedge ring_clk);
      #1;
      check({name, ": other packets forwarded unchanged one cycle later"},
            ring_seen.size() == 2 && ring_seen[0] == packet(0, 1, 0, 3, 16'h0040, 32'hCAFE_F00D)
            && ring_seen[1] == packet(1, 0, 0, 5'h10, 16'h0000, 32'h1111_2222)
            && ring_seen_at[0] == sent_at + 1 && ring_seen_at[1] == sent_at + 2);
    end

    // A second request while one is open is refused at once
    ring_seen.delete();
    ring_seen_at.delete();
    begin
      longint sent_at;
      logic [31:0] first_data;
      bit          first_error;
      @(negedge ring_clk);
      ring_in_valid <= 1'b1;
      ring_in_data  <= packet(0, 0, 0, 5'h10, 16'h0164, 0);
      @(negedge ring_clk);
      ring_in_data  <= packet(0, 0, 0, 5'h10, 16'h0000, 0);
      @(negedge ring_clk);
      ring_in_valid <= 1'b0;
      ring_wait(16'h0000, data, error, cycles);
      ring_wait(16'h0164, first_data, first_error, cycles);
      check({name, ": a request while busy is refused with error in its own slot, the open one completes"},
            error && data == 0 && !first_error && first_data == ((32'h0300_0000 + 1 + 32'h1234_0000) ^ (32'd3 << 28)));
    end
  endtask

  task automatic test_ring_resets(string name);
    logic [31:0] data;
    bit          error;
    int          cycles;
    bit          ok;
    bit          saw_error;

    // Core reset at every point of a slice read: a good answer carries good data
    ok = 1;
    saw_error = 0;
    for (int delay = 0; delay < 40; delay += 3) begin
      ring_seen.delete();
      ring_seen_at.delete();
      fork
        ring_send(packet(0, 0, 0, 5'h10, 16'h01A8, 0));
        begin
          repeat (delay) @(negedge clk);
          rst_n <= 1'b0;
          repeat (8) @(negedge clk);
          rst_n <= 1'b1;
        end
      join
      ring_wait(16'h01A8, data, error, cycles);
      if (cycles < 0) ok = 0;
      if (!error && data != ((32'h0500_0000 + 2 + 32'h1234_0000) ^ (32'd5 << 28))) ok = 0;
      if (error && data != 0) ok = 0;
      if (error) saw_error = 1;
      repeat (60) @(posedge clk);
      // Registers are cleared by the reset, so write them again
      ring_access(1, 16'h01A8, 32'h0500_0000 + 2 + 32'h1234_0000, data, error, cycles);
    end
    check({name, ": ring read overlapping a core reset never returns reset data as good"}, ok && saw_error);

    // A reset held through the whole access always fails it
    ring_seen.delete();
    ring_seen_at.delete();
    fork
      ring_send(packet(0, 0, 0, 5'h10, 16'h0000, 0));
      begin
        @(negedge clk);
        rst_n <= 1'b0;
        repeat (60) @(negedge clk);
        rst_n <= 1'b1;
      end
    join
    ring_wait(16'h0000, data, error, cycles);
    check({name, ": an access inside a core reset answers with error"}, cycles >= 0 && error && data == 0);

    // Access in the first ring cycle after the core reset ends, and once settled
    repeat (20) @(posedge clk);
    @(negedge clk);
    rst_n <= 1'b0;
    repeat (10) @(negedge clk);
    rst_n <= 1'b1;
    wait (dut.foot_rst_n);
    ring_access(0, 16'h0000, 0, data, error, cycles);
    $display("INFO %s: access right after core reset: error %0d data %h", name, error, data);
    check({name, ": access right after a core reset answers, with error or with good data"},
          cycles >= 0 && ((error && data == 0) || (!error && data == 32'h5347_4C01)));
    repeat (20) @(posedge ring_clk);
    ring_access(0, 16'h0000, 0, data, error, cycles);
    check({name, ": access after the core reset has settled is good"}, !error && data == 32'h5347_4C01);

    // Ring reset during an access, with other packets arriving throughout:
    // nothing is forwarded and the core side finishes its handshake alone
    repeat (20) @(posedge ring_clk);
    ring_access(1, 16'h0184, 32'h0400_0000 + 1 + 32'h1234_0000, data, error, cycles);
    ring_seen.delete();
    ring_seen_at.delete();
    ring_send(packet(0, 0, 0, 5'h10, 16'h0184, 0));
    @(negedge ring_clk);
    ring_rst_n    <= 1'b0;
    ring_in_valid <= 1'b1;
    ring_in_data  <= packet(0, 1, 0, 7, 16'h0010, 32'h0BAD_0BAD);
    repeat (8) @(negedge ring_clk);
    ring_rst_n    <= 1'b1;
    wait (dut.u_ring_node.ring_reset_n);
    @(negedge ring_clk);
    ring_in_valid <= 1'b0;
    check({name, ": the access open at the ring reset gets no response"}, 1);
    for (int i = 0; i < ring_seen.size(); i++) begin
      if (ring_seen[i][RING_NODE_LSB +: 5] == 5'h10) fail("a response came out across a ring reset");
    end

    // Request in the first cycle the ring side is out of reset
    ring_seen.delete();
    ring_seen_at.delete();
    ring_in_valid <= 1'b1;
    ring_in_data  <= packet(0, 0, 0, 5'h10, 16'h0000, 0);
    @(negedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_wait(16'h0000, data, error, cycles);
    check({name, ": request in the first ring cycle after a ring reset is served"},
          cycles >= 0 && !error && data == 32'h5347_4C01);
    $display("INFO %s: first request after a ring reset answered in %0d ring cycles", name, cycles);

    // The core side is free again
    ring_access(0, 16'h0184, 0, data, error, cycles);
    check({name, ": slice read after the ring reset is good"},
          !error && data == ((32'h0400_0000 + 1 + 32'h1234_0000) ^ (32'd4 << 28)));
  endtask

  // The output register loaded at an edge that sees the ring side in reset
  // must be empty
  logic ring_reset_quiet = 1'b1;
  always @(posedge ring_clk) begin
    logic in_reset;
    in_reset = !dut.u_ring_node.ring_reset_n;
    #1;
    if (in_reset && ring_out_valid) ring_reset_quiet = 1'b0;
  end

  // BIST duration, and cmd_ready low from the cycle after the start pulse
  longint bist_start_at;
  longint bist_end;
  int     bist_march;
  bit     bist_ready_ok = 1;
  bit     bist_was_busy;

  always @(posedge clk) begin
    if (dut.bist_start) bist_start_at = cycle;
    if (dut.u_mbist.state == 3'd3) bist_march++;
    if (dut.bist_start) bist_march = 0;
    if (bist_was_busy && !dut.u_mbist.busy) bist_end = cycle;
    if (dut.u_mbist.busy && cycle > bist_start_at + 1 && cmd_ready) bist_ready_ok = 0;
    bist_was_busy = dut.u_mbist.busy;
  end

  task automatic test_bist(string name);
    logic [31:0] data;
    bit          error;
    int          cycles;
    longint      start_cycle;
    longint      end_cycle;
    int          polls;

    ring_access(1, 16'h0004, 1, data, error, cycles);
    wait (!dut.u_mbist.busy);
    @(posedge clk);
    #1;
    check({name, ": commands refused from the cycle after BIST is started until it ends"}, bist_ready_ok);
    $display("INFO %s: start register write to done in %0d cycles, of which %0d in the March sequence",
             name, bist_end - bist_start_at, bist_march);
    ring_access(0, 16'h0004, 0, data, error, cycles);
    check({name, ": BIST_CTRL shows done and no fail"}, !error && data[10:8] == 3'b010);
    ring_access(0, 16'h0008, 0, data, error, cycles);
    check({name, ": BIST_FAIL0 clear"}, !error && data == 0);

    // A stuck bit in macro 7 of slice 5 after the ones are written
    ring_access(1, 16'h0004, 1, data, error, cycles);
    wait (dut.u_mbist.state == 3'd3);
    repeat (400) @(posedge clk);
    dut.u_slice_5.g_store[3].u_store.u_ram_hi.mem[42][17] = 1'b0;
    wait (!dut.u_mbist.busy);
    ring_access(0, 16'h0004, 0, data, error, cycles);
    check({name, ": BIST_CTRL shows done and fail"}, !error && data[10:8] == 3'b110);
    ring_access(0, 16'h000C, 0, data, error, cycles);
    check({name, ": BIST_FAIL1 bit 25 (slice 5 macro 7)"}, !error && data == 32'h0200_0000);
    ring_access(0, 16'h0008, 0, data, error, cycles);
    polls = (data == 0);
    ring_access(0, 16'h0010, 0, data, error, cycles);
    check({name, ": no other fail bits"}, polls == 1 && data == 0);
  endtask

  // BIST asked for in the cycle after a command is accepted
  task automatic test_bist_behind_command(string name);
    logic [31:0] data;
    bit          error;
    int          cycles;
    // Let the ring side acknowledge the core reset first
    repeat (20) @(posedge ring_clk);
    fork
      ring_access(1, 16'h0004, 1, data, error, cycles);
      begin
        @(posedge dut.u_ring_node.request_seen);
        @(negedge clk);
        cmd_valid <= 1'b1;
        cmd_data  <= '0;
        cmd_data[11:0]               <= 12'd40;
        cmd_data[CMD_TAG_LSB +: 8]   <= 8'd77;
        cmd_data[CMD_SQID_LSB +: 16] <= 16'd7;
        cmd_data[CMD_FUNC_LSB +: 8]  <= 8'(77 ^ 8'h5A);
        want_dma[77]  += 40;
        tag_slice[77]  = 7;
        @(posedge clk);
        check({name, ": command accepted the cycle before BIST starts"}, cmd_ready && !dut.bist_start);
        @(negedge clk);
        cmd_valid <= 1'b0;
      end
    join
    wait (!dut.u_mbist.busy);
    wait_drained(100, {name, ": the command completed"});
    ring_access(0, 16'h0004, 0, data, error, cycles);
    check({name, ": BIST passed after the command"}, !error && data[10:8] == 3'b010);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    logic [7:0] expected_scan;

    clear_scoreboard();
    repeat (3) @(negedge ring_clk);
    ring_rst_n <= 1'b1;
    repeat (10) @(negedge clk);
    rst_n <= 1'b1;
    measure_reset("reset at power-up");
    test_first_commands("power-up");

    random_traffic(200, "random traffic");
    test_credits("command credits");
    test_command_rate("command rate");

    drd_ready_pct = 60;
    xlt_ready_pct = 50;
    credit_delay  = 2;
    credit_jitter = 30;
    random_traffic(200, "traffic with back-pressure");
    drd_ready_pct = 100;
    xlt_ready_pct = 100;
    credit_delay  = 3;
    credit_jitter = 0;

    measure_stream(8'h01, 2000, "slice_seg_per_kcycle slice 0", 950, 0);
    measure_stream(8'h80, 2000, "slice_seg_per_kcycle slice 7", 950, 0);
    measure_stream(8'hFF, 400, "dma_seg_per_kcycle", 950, 1);
    measure_latency("xlt_dma_latency");

    // Core reset in mid-traffic, then commands in the first ready cycle
    fork
      random_traffic(60, "traffic cut by reset");
      begin
        repeat (150) @(posedge clk);
        core_reset(10);
      end
    join_any
    disable fork;
    // A traffic thread may have added expectations after the reset's clear
    clear_scoreboard();
    cmd_valid     <= 1'b0;
    cpl_valid     <= 1'b0;
    xlt_rsp_valid <= 1'b0;
    measure_reset("reset in mid-traffic");
    test_first_commands("after mid-traffic reset");

    test_ring("ring");
    test_ring_resets("ring resets");
    check("ring: nothing forwarded during a ring reset", ring_reset_quiet);

    test_bist("bist");
    core_reset(10);
    measure_reset("reset after BIST");
    test_bist_behind_command("bist behind a command");

    // Scan chain order through the slices
    scan_in = 8'hA5;
    #1;
    expected_scan = 8'hA5;
    for (int k = 0; k < 8; k++) expected_scan = {expected_scan[6:0], expected_scan[7]} ^ 8'(k + 1);
    check("scan chain passes slices 0 to 7 in order", scan_out == expected_scan);

    $display("%0d passed, %0d failed", passes, errors);
    if (errors != 0) $error("top unit test failed with %0d errors", errors);
    $finish;
  end

  initial begin
    #50ms;
    $error("time-out");
    $finish;
  end

endmodule
