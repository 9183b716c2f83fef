// =============================================================================
// sgl_walker_tb.sv      Self-checking top-level testbench
// =============================================================================

`timescale 1ns/1ps

module sgl_walker_tb;

  import sgl_pkg::*;
  import sgl_ref_pkg::*;
  import sgl_tb_pkg::*;

  localparam bit [4:0] RING_NODE     = 5'h10;
  localparam int       RESET_CYCLES  = 20;
  localparam int       RESET_GRACE   = 8;
  localparam int       RING_GRACE    = 4;
  localparam int       RETAIN_CYCLES = 4000;
  localparam bit [4:0] FILLER_NODE   = 5'h0B;

  // ===========================================================================
  // Ports
  // ===========================================================================

  real                  period_ns      = 1.0;
  logic                 clk            = 1'b0;
  logic                 ring_clk       = 1'b0;
  logic                 rst_n          = 1'b0;
  logic                 ring_rst_n     = 1'b0;

  logic                 cmd_valid      = 1'b0;
  logic                 cmd_ready;
  logic [CMD_W-1:0]     cmd_data       = '0;
  logic                 drd_valid;
  logic                 drd_ready      = 1'b0;
  logic [DRD_W-1:0]     drd_data;
  logic                 cpl_valid      = 1'b0;
  logic                 cpl_ready;
  logic [CPL_W-1:0]     cpl_data       = '0;
  logic [TAG_W-1:0]     cpl_tag        = '0;
  logic                 xlt_req_valid;
  logic                 xlt_req_ready  = 1'b0;
  logic [XLT_REQ_W-1:0] xlt_req_data;
  logic                 xlt_rsp_valid  = 1'b0;
  logic                 xlt_rsp_ready;
  logic [XLT_RSP_W-1:0] xlt_rsp_data   = '0;
  logic                 dma_valid;
  logic [DMA_W-1:0]     dma_data;
  logic                 dma_credit     = 1'b0;
  logic                 ring_in_valid  = 1'b0;
  logic [RING_W-1:0]    ring_in_data   = '0;
  logic                 ring_out_valid;
  logic [RING_W-1:0]    ring_out_data;
  logic                 scan_en        = 1'b0;
  logic                 test_mode      = 1'b0;
  logic [7:0]           scan_in        = '0;
  logic [7:0]           scan_out;

  sgl_walker dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .drd_valid      (drd_valid),
    .drd_ready      (drd_ready),
    .drd_data       (drd_data),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (cpl_ready),
    .cpl_data       (cpl_data),
    .cpl_tag        (cpl_tag),
    .xlt_req_valid  (xlt_req_valid),
    .xlt_req_ready  (xlt_req_ready),
    .xlt_req_data   (xlt_req_data),
    .xlt_rsp_valid  (xlt_rsp_valid),
    .xlt_rsp_ready  (xlt_rsp_ready),
    .xlt_rsp_data   (xlt_rsp_data),
    .dma_valid      (dma_valid),
    .dma_data       (dma_data),
    .dma_credit     (dma_credit),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Bench state
  // ===========================================================================

  string           test_name = "workload";
  int unsigned     seed      = 1;
  sgl_random       random;
  sgl_tb_builder   builder;
  longint          cycle      = 0;
  longint          ring_cycle = 0;
  int              errors     = 0;
  longint          watchdog_cycles = 200000;

  // Core reset
  int              reset_hold      = RESET_CYCLES;
  int              reset_age       = 0;
  int              resets          = 0;
  bit              powered         = 1'b0;
  bit              core_up         = 1'b0;
  bit              cpl_ready_up    = 1'b0;
  bit              rsp_ready_up    = 1'b0;
  longint          ready_cycle     = 0;
  longint          release_cycle   = 0;
  real             reset_fall_time = -1.0;
  longint          fall_ring_cycle  = -1;
  longint          edge3_ring_cycle = -1;

  // Ring reset
  int              ring_reset_hold = 10;
  int              ring_reset_age  = 0;

  // Last tags seen per slice
  bit [7:0]        last_fetch [SLICES];
  bit [7:0]        last_xlt   [SLICES];

  // Commands
  sgl_tb_command   command_queue [$];
  sgl_tb_command   presented;
  bit              presenting = 1'b0;
  sgl_tb_command   live [bit [7:0]];
  sgl_tb_command   retired [$];
  bit              tag_busy [256];
  int              next_tag        = 0;
  int              live_per_slice [SLICES];
  int              slice_limit     = 1000;
  bit              command_enable  = 1'b1;
  longint          accepted_count  = 0;
  longint          ended_count     = 0;
  int              done_count  [SLICES];
  int              error_count [SLICES];
  sgl_tb_command   accepted_after_reset [$];
  sgl_tb_command   power_first;
  sgl_tb_command   power_second;
  int              traffic_processes = 0;
  bit              supply_run        = 1'b0;
  int              traffic_epoch     = 0;
  int              slice_pointer     = 0;
  longint          accept_log [$];

  // Descriptor reads and completions
  sgl_tb_read      reads [$];
  bit              fetch_busy [256];
  sgl_tb_read      cpl_current;
  bit [7:0]        stale_beats [$];
  bit [7:0]        stale_fetch_tags [$];
  int              cpl_latency_min = 4;
  int              cpl_latency_max = 40;
  bit              cpl_shuffle     = 1'b1;
  int              cpl_gap_percent = 10;
  int              drd_ready_percent = 90;
  longint          cpl_offered     = 0;
  longint          cpl_accepted    = 0;
  bit              count_pieces    = 1'b0;
  longint          cpl_pieces      = 0;
  longint          read_count      = 0;
  bit              lead_seen [256];

  // Translations
  sgl_tb_translation translations [$];
  bit              xlt_busy [256];
  sgl_tb_translation rsp_current;
  bit [7:0]        stale_responses [$];
  bit [7:0]        stale_xlt_tags [$];
  int              xlt_latency_min  = 2;
  int              xlt_latency_max  = 12;
  int              xlt_miss_percent = 10;
  int              xlt_miss_min     = 60;
  int              xlt_miss_max     = 300;
  bit              rsp_shuffle      = 1'b1;
  int              rsp_gap_percent  = 10;
  int              xlt_ready_percent = 90;
  longint          rsp_cycle [bit [51:0]];
  longint          xlt_count        = 0;
  longint          xlt_per_slice [SLICES];
  bit              log_releases     = 1'b0;
  sgl_tb_command   release_log [SLICES][$];
  longint          rsp_count        = 0;

  // DMA
  int              dma_credits      = DMA_CREDITS;
  longint          credit_due [$];
  int              dma_return_min   = 1;
  int              dma_return_max   = 8;
  int              dma_credit_percent = 80;
  bit              dma_credit_stop  = 1'b0;
  longint          dma_count        = 0;
  bit              measure_latency  = 1'b0;
  longint          last_request_cycle = 0;
  longint          gaps_between     = 0;
  longint          gaps_within      = 0;
  int              latency_max      = 0;
  int              latency_samples  = 0;

  // Ring
  typedef struct {
    longint     cycle;
    real        time_ns;
    bit [55:0]  data;
  } ring_event_t;

  bit [55:0]       ring_send [$];
  ring_event_t     ring_sent [$];
  ring_event_t     ring_seen [$];
  int              ring_fill_percent = 0;
  longint          ring_fill_from    = 0;
  longint          filler_count      = 0;
  ring_event_t     filler_sent [$];
  ring_event_t     filler_seen [$];

  // ===========================================================================
  // Reporting
  // ===========================================================================

  function automatic void fail(string text);
    errors++;
    if (errors <= 40) begin
      $display("ERROR: cycle %0d: %s", cycle, text);
    end
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  // ===========================================================================
  // Clocks
  // ===========================================================================

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    if (period_ns <= 0.0) begin
      period_ns = 1.0;
    end
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  initial begin
    #1.3;
    forever begin
      #2.5 ring_clk = ~ring_clk;
    end
  end

  always @(posedge clk) begin
    if ($test$plusargs("trace") && cycle % 500 == 0) begin
      note($sformatf("trace: reads %0d translations %0d responses %0d requests %0d beats %0d live %0d queue %0d",
                     read_count, xlt_count, rsp_count, dma_count, cpl_accepted, live.size(), command_queue.size()));
    end
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles) begin
      $display("ERROR: watchdog at cycle %0d in test %s", cycle, test_name);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ===========================================================================
  // Core reset and port checks
  // ===========================================================================
  // The bench drops everything outstanding when it releases the reset, as the
  // neighbours of the block do in the same reset.

  function automatic void drop_everything();
    foreach (live[t]) begin
      tag_busy[t] = 1'b0;
    end
    live.delete();
    retired.delete();
    foreach (reads[i]) begin
      stale_fetch_tags.push_back(reads[i].tag);
    end
    foreach (translations[i]) begin
      stale_xlt_tags.push_back(translations[i].tag);
    end
    reads.delete();
    translations.delete();
    cpl_current = null;
    rsp_current = null;
    for (int i = 0; i < 256; i++) begin
      fetch_busy[i] = 1'b0;
      xlt_busy[i]   = 1'b0;
    end
    for (int k = 0; k < SLICES; k++) begin
      live_per_slice[k] = 0;
      xlt_per_slice[k]  = 0;
      done_count[k]     = 0;
      error_count[k]    = 0;
    end
    dma_credits = DMA_CREDITS;
    credit_due.delete();
    accepted_after_reset.delete();
  endfunction

  // Ring cycles counted at the fall of rst_n and at edge 3 of its release
  always @(negedge rst_n) begin
    fall_ring_cycle = ring_cycle;
  end

  always @(posedge rst_n) begin
    #(4.0 * period_ns);
    edge3_ring_cycle = ring_cycle;
  end

  always @(posedge clk) begin : core_reset_control
    if (reset_hold > 0) begin
      if (rst_n) begin
        reset_fall_time = $realtime;
      end
      rst_n      <= 1'b0;
      reset_hold <= reset_hold - 1;
    end else if (!rst_n) begin
      rst_n           <= 1'b1;
      release_cycle    = cycle + 1;
      powered          = 1'b1;
      resets++;
      drop_everything();
    end

    if (!rst_n) begin
      reset_age    <= reset_age + 1;
      core_up      <= 1'b0;
      cpl_ready_up <= 1'b0;
      rsp_ready_up <= 1'b0;
      if (reset_age >= RESET_GRACE) begin
        if (cmd_ready !== 1'b0 || cpl_ready !== 1'b0 || xlt_rsp_ready !== 1'b0) begin
          fail($sformatf("ready in core reset: cmd %b cpl %b rsp %b", cmd_ready, cpl_ready, xlt_rsp_ready));
        end
        if (drd_valid !== 1'b0 || xlt_req_valid !== 1'b0 || dma_valid !== 1'b0) begin
          fail($sformatf("valid out in core reset: drd %b xlt %b dma %b", drd_valid, xlt_req_valid, dma_valid));
        end
      end
    end else begin
      reset_age <= 0;
      if (!core_up) begin
        if (drd_valid !== 1'b0 || xlt_req_valid !== 1'b0 || dma_valid !== 1'b0) begin
          fail($sformatf("valid out before reset done: drd %b xlt %b dma %b", drd_valid, xlt_req_valid, dma_valid));
        end
        if (cmd_ready === 1'b1) begin
          core_up     <= 1'b1;
          ready_cycle  = cycle;
          note($sformatf("cmd_ready high %0d cycles after the reset release", cycle - release_cycle + 1));
        end else if (cmd_ready !== 1'b0) begin
          fail($sformatf("cmd_ready unknown after reset: %b", cmd_ready));
        end
      end else begin
        if ($isunknown({cmd_ready, drd_valid, xlt_req_valid, dma_valid, cpl_ready, xlt_rsp_ready})) begin
          fail("control output unknown after reset done");
        end
      end

      // Completion and response readies stay high once up
      if (cpl_ready === 1'b1) begin
        cpl_ready_up <= 1'b1;
      end else if (cpl_ready_up) begin
        fail("cpl_ready fell after reset done");
      end
      if (xlt_rsp_ready === 1'b1) begin
        rsp_ready_up <= 1'b1;
      end else if (rsp_ready_up) begin
        fail("xlt_rsp_ready fell after reset done");
      end
    end
  end

  // ===========================================================================
  // Command port
  // ===========================================================================

  function automatic bit take_tag(sgl_tb_command command);
    for (int i = 0; i < 256; i++) begin
      int candidate;
      candidate = (next_tag + i) % 256;
      if (!tag_busy[candidate]) begin
        tag_busy[candidate] = 1'b1;
        next_tag = candidate + 1;
        command.set_tag(8'(candidate));
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // The flag, not the handle, says whether a command is on the port. With line
  // coverage on, the simulator dropped a null test of the handle from the
  // condition below and presented a second command over the first.
  always @(posedge clk) begin : command_agent
    if (presenting && cmd_valid && cmd_ready === 1'b1) begin
      presented.accepted     = 1'b1;
      presented.accept_cycle = cycle;
      live[presented.tag]    = presented;
      live_per_slice[presented.slice]++;
      accepted_count++;
      accept_log.push_back(cycle);
      if (rst_n) begin
        accepted_after_reset.push_back(presented);
      end
      presented  = null;
      presenting = 1'b0;
    end

    if (presenting && !rst_n && reset_age < RESET_GRACE) begin
      command_queue.push_front(presented);
      presented  = null;
      presenting = 1'b0;
    end

    if (!presenting && command_enable && command_queue.size() != 0 &&
        (rst_n || reset_age >= RESET_GRACE) &&
        live_per_slice[command_queue[0].slice] < slice_limit) begin
      if (command_queue[0].has_tag || take_tag(command_queue[0])) begin
        presented  = command_queue.pop_front();
        presenting = 1'b1;
      end
    end

    if (presenting) begin
      cmd_valid <= 1'b1;
      cmd_data  <= presented.bits;
    end else begin
      cmd_valid <= 1'b0;
    end
  end

  // ===========================================================================
  // Descriptor reads and completions
  // ===========================================================================

  function automatic sgl_tb_command read_owner(int slice, bit [63:0] address, longint unsigned bytes);
    foreach (live[t]) begin
      if (live[t].slice == slice && live[t].owns_read(address, bytes)) begin
        return live[t];
      end
    end
    foreach (retired[i]) begin
      if (retired[i].slice == slice && retired[i].owns_read(address, bytes)) begin
        return retired[i];
      end
    end
    return null;
  endfunction

  function automatic void take_read(bit [DRD_W-1:0] data);
    sgl_tb_read    read;
    sgl_tb_command owner;
    bit [63:0]     address;
    bit [15:0]     length;
    bit [7:0]      tag;
    bit [7:0]      function_number;

    address         = data[DRD_ADDR_LSB +: 64];
    length          = data[DRD_LEN_LSB +: 16];
    tag             = data[DRD_TAG_LSB +: 8];
    function_number = data[DRD_FUNC_LSB +: 8];
    read_count++;

    if (address[3:0] != 4'h0 || length < 16 || length > 256 || length[3:0] != 4'h0) begin
      fail($sformatf("descriptor read malformed: address %016h length %0d", address, length));
    end
    if ({52'h0, address[11:0]} + length > 64'h1000) begin
      fail($sformatf("descriptor read crosses a 4 KiB page: address %016h length %0d", address, length));
    end
    if (fetch_busy[tag]) begin
      fail($sformatf("fetch tag %02h reused while outstanding", tag));
    end

    owner = read_owner(int'(tag[7:5]), address, length);
    if (owner == null) begin
      fail($sformatf("descriptor read outside the segments of slice %0d's commands: address %016h length %0d tag %02h",
                     tag[7:5], address, length, tag));
    end else begin
      if (owner.function_number != function_number) begin
        fail($sformatf("descriptor read function %02h, command %0d has %02h", function_number, owner.id, owner.function_number));
      end
      for (int i = 0; i < length / 16; i++) begin
        if (owner.words_read.exists(address[63:4] + i)) begin
          fail($sformatf("descriptor at %016h read twice for command %0d", address + 16 * i, owner.id));
        end
        owner.words_read[address[63:4] + i] = 1'b1;
      end
      owner.reads++;
      foreach (owner.regions[i]) begin
        if (owner.regions[i].address[3] && address == (owner.regions[i].address & ~64'hF)) begin
          lead_seen[tag] = 1'b1;
        end
      end
    end

    read             = new();
    read.tag         = tag;
    read.address     = address;
    read.count       = (length < 16) ? 1 : length / 16;
    read.beat        = 0;
    read.owner       = owner;
    read.ready_cycle = cycle + random.range(cpl_latency_min, cpl_latency_max);
    read.held        = (owner != null && address >= owner.hold_reads_from);
    reads.push_back(read);
    fetch_busy[tag] = 1'b1;
    if ($test$plusargs("log")) begin
      note($sformatf("read tag %02h address %016h length %0d owner %0d", tag, address, length,
                     owner == null ? -1 : owner.id));
    end
  endfunction

  function automatic sgl_tb_read pick_read();
    int candidates [$];
    int pick;
    foreach (reads[i]) begin
      if (!reads[i].held && reads[i].ready_cycle <= cycle) begin
        candidates.push_back(i);
        if (!cpl_shuffle) begin
          break;
        end
      end
    end
    if (candidates.size() == 0) begin
      return null;
    end
    pick = int'(random.range(0, candidates.size() - 1));
    pick = candidates[pick];
    return reads[pick];
  endfunction

  function automatic void finish_read(sgl_tb_read read);
    foreach (reads[i]) begin
      if (reads[i] == read) begin
        reads.delete(i);
        break;
      end
    end
    fetch_busy[read.tag] = 1'b0;
  endfunction

  // DMA requests that one descriptor of an aligned segment asks for
  function automatic int word_pieces(sgl_tb_command owner, bit [DESC_W-1:0] descriptor);
    bit [63:0] address;
    bit [63:0] length;
    address = descriptor[DESC_ADDR_LSB +: 64];
    length  = 64'(descriptor[DESC_LEN_LSB +: DESC_LEN_W]);
    if (descriptor[DESC_TYPE_LSB +: 4] == SGL_DATA_BLOCK && length != 0) begin
      return int'(((64'(address[11:0]) + length - 1) >> 12) + 1);
    end
    if (descriptor[DESC_TYPE_LSB +: 4] == SGL_BIT_BUCKET && length != 0 && !owner.write) begin
      return 1;
    end
    return 0;
  endfunction

  // Pieces of the descriptor that starts in the 16-byte word at the address,
  // which in a segment at 8 mod 16 starts 8 bytes into the word
  function automatic int word_start_pieces(sgl_tb_command owner, bit [63:0] address);
    bit [63:0] start;
    foreach (owner.regions[i]) begin
      start = address + (owner.regions[i].address & 64'h8);
      if (start >= owner.regions[i].address && start < owner.regions[i].address + owner.regions[i].bytes) begin
        return word_pieces(owner, builder.host.read(start));
      end
    end
    return 0;
  endfunction

  // A valid waiting for ready holds itself and its data
  logic                 drd_waiting     = 1'b0;
  logic [DRD_W-1:0]     drd_waiting_data;
  logic                 xlt_waiting     = 1'b0;
  logic [XLT_REQ_W-1:0] xlt_waiting_data;

  always @(posedge clk) begin : hold_checks
    if (rst_n && drd_waiting && (drd_valid !== 1'b1 || drd_data !== drd_waiting_data)) begin
      fail($sformatf("descriptor read dropped or changed while waiting for ready: %h then %b %h",
                     drd_waiting_data, drd_valid, drd_data));
    end
    if (rst_n && xlt_waiting && (xlt_req_valid !== 1'b1 || xlt_req_data !== xlt_waiting_data)) begin
      fail($sformatf("translation request dropped or changed while waiting for ready: %h then %b %h",
                     xlt_waiting_data, xlt_req_valid, xlt_req_data));
    end
    drd_waiting      <= rst_n && drd_valid === 1'b1 && !drd_ready;
    drd_waiting_data <= drd_data;
    xlt_waiting      <= rst_n && xlt_req_valid === 1'b1 && !xlt_req_ready;
    xlt_waiting_data <= xlt_req_data;
  end

  // Outputs are judged from the first reset release on, since the state
  // before the power-up reset is arbitrary.
  always @(posedge clk) begin : fetch_agent
    if (powered && drd_valid === 1'b1 && drd_ready) begin
      if ($isunknown(drd_data)) begin
        fail($sformatf("descriptor read data unknown: %h", drd_data));
      end
      take_read(drd_data);
    end
    drd_ready <= random.chance(drd_ready_percent);
  end

  always @(posedge clk) begin : last_tags
    if (powered && drd_valid === 1'b1 && drd_ready) begin
      last_fetch[drd_data[DRD_TAG_LSB + 5 +: 3]] <= drd_data[DRD_TAG_LSB +: 8];
    end
    if (powered && xlt_req_valid === 1'b1 && xlt_req_ready) begin
      last_xlt[xlt_req_data[XREQ_TAG_LSB + 5 +: 3]] <= xlt_req_data[XREQ_TAG_LSB +: 8];
    end
  end

  always @(posedge clk) begin : completion_agent
    bit [CPL_W-1:0] beat;
    bit             holding;

    if (cpl_valid) begin
      cpl_offered++;
    end
    if (cpl_valid && cpl_ready === 1'b1) begin
      cpl_accepted++;
      if ($test$plusargs("log")) begin
        note($sformatf("beat tag %02h %s stale queue %0d valid %b", cpl_tag, cpl_current == null ? "stale" : "current", stale_beats.size(), cpl_valid));
      end
      if (cpl_current != null) begin
        if (count_pieces && cpl_current.owner != null) begin
          cpl_pieces += word_start_pieces(cpl_current.owner, cpl_current.address + 32 * cpl_current.beat);
          if (2 * cpl_current.beat + 1 < cpl_current.count) begin
            cpl_pieces += word_start_pieces(cpl_current.owner, cpl_current.address + 32 * cpl_current.beat + 16);
          end
        end
        cpl_current.beat++;
        if (2 * cpl_current.beat >= cpl_current.count) begin
          finish_read(cpl_current);
        end
        cpl_current = null;
      end else if (stale_beats.size() != 0) begin
        void'(stale_beats.pop_front());
      end
    end
    holding = cpl_valid && cpl_ready !== 1'b1;

    // Only stale beats wait at the port through a reset
    if (!rst_n && (reset_age < RESET_GRACE || stale_beats.size() == 0)) begin
      cpl_current  = null;
      cpl_valid   <= 1'b0;
    end else if (!rst_n) begin
      cpl_current  = null;
      cpl_valid   <= 1'b1;
      cpl_tag     <= stale_beats[0];
      cpl_data    <= '0;
    end else if (!holding) begin
      cpl_valid <= 1'b0;
      if (stale_beats.size() != 0) begin
        cpl_valid <= 1'b1;
        cpl_tag   <= stale_beats[0];
        cpl_data  <= {random.next(), random.next(), random.next(), random.next()};
      end else if (!random.chance(cpl_gap_percent)) begin
        cpl_current = pick_read();
        if (cpl_current != null) begin
          beat[127:0] = builder.host.read(cpl_current.address + 32 * cpl_current.beat);
          if (2 * cpl_current.beat + 1 < cpl_current.count) begin
            beat[255:128] = builder.host.read(cpl_current.address + 32 * cpl_current.beat + 16);
          end else begin
            beat[255:128] = {random.next(), random.next()};
          end
          cpl_valid <= 1'b1;
          cpl_tag   <= cpl_current.tag;
          cpl_data  <= beat;
        end
      end
    end
  end

  // ===========================================================================
  // Translation unit
  // ===========================================================================

  function automatic sgl_tb_command translation_owner(int slice, bit [7:0] function_number, bit [51:0] page);
    bit [59:0] key;
    key = {function_number, page};
    foreach (live[t]) begin
      if (live[t].slice == slice && live[t].translations_left.exists(key) && live[t].translations_left[key] > 0) begin
        return live[t];
      end
    end
    foreach (retired[i]) begin
      if (retired[i].slice == slice && retired[i].translations_left.exists(key) && retired[i].translations_left[key] > 0) begin
        return retired[i];
      end
    end
    return null;
  endfunction

  function automatic void take_translation(bit [XLT_REQ_W-1:0] data);
    sgl_tb_translation translation;
    sgl_tb_command     owner;
    bit [51:0]         page;
    bit [7:0]          function_number;
    bit [7:0]          tag;

    page            = data[XREQ_PAGE_LSB +: XREQ_PAGE_W];
    function_number = data[XREQ_FUNC_LSB +: 8];
    tag             = data[XREQ_TAG_LSB +: 8];
    xlt_count++;
    xlt_per_slice[tag[7:5]]++;

    if (data[71:68] != 4'h0) begin
      fail($sformatf("translation request reserved bits %h", data[71:68]));
    end
    if (xlt_busy[tag]) begin
      fail($sformatf("translation tag %02h reused while outstanding", tag));
    end

    owner = translation_owner(int'(tag[7:5]), function_number, page);
    if (owner == null) begin
      fail($sformatf("translation request matches no piece: slice %0d function %02h page %013h tag %02h",
                     tag[7:5], function_number, page, tag));
    end else begin
      owner.translations_left[{function_number, page}]--;
      owner.translation_requests++;
      if (owner.first_translation_cycle < 0) begin
        owner.first_translation_cycle = cycle;
      end
    end

    translation                 = new();
    translation.tag             = tag;
    translation.function_number = function_number;
    translation.page            = page;
    translation.owner           = owner;
    translation.held            = owner != null && (owner.hold_all_pages || owner.hold_pages.exists(page));
    if (random.chance(xlt_miss_percent)) begin
      translation.ready_cycle = cycle + random.range(xlt_miss_min, xlt_miss_max);
    end else begin
      translation.ready_cycle = cycle + random.range(xlt_latency_min, xlt_latency_max);
    end
    translations.push_back(translation);
    xlt_busy[tag] = 1'b1;
    if ($test$plusargs("log")) begin
      note($sformatf("xlt request tag %02h function %02h page %013h owner %0d ready %0d", tag, function_number, page,
                     owner == null ? -1 : owner.id, translation.ready_cycle));
    end
  endfunction

  function automatic sgl_tb_translation pick_translation();
    int candidates [$];
    int pick;
    foreach (translations[i]) begin
      if (!translations[i].held && translations[i].ready_cycle <= cycle) begin
        candidates.push_back(i);
        if (!rsp_shuffle) begin
          break;
        end
      end
    end
    if (candidates.size() == 0) begin
      return null;
    end
    pick = int'(random.range(0, candidates.size() - 1));
    pick = candidates[pick];
    return translations[pick];
  endfunction

  function automatic void finish_translation(sgl_tb_translation translation);
    foreach (translations[i]) begin
      if (translations[i] == translation) begin
        translations.delete(i);
        break;
      end
    end
    xlt_busy[translation.tag] = 1'b0;
  endfunction

  always @(posedge clk) begin : translation_agent
    bit [7:0] status;
    bit       holding;

    if (powered && xlt_req_valid === 1'b1 && xlt_req_ready) begin
      if ($isunknown(xlt_req_data)) begin
        fail($sformatf("translation request data unknown: %h", xlt_req_data));
      end
      take_translation(xlt_req_data);
    end
    xlt_req_ready <= random.chance(xlt_ready_percent);

    if (xlt_rsp_valid && xlt_rsp_ready === 1'b1) begin
      rsp_count++;
      if (rsp_current != null) begin
        if ($test$plusargs("log")) begin
          note($sformatf("xlt response tag %02h data %h", rsp_current.tag, xlt_rsp_data));
        end
        rsp_cycle[builder.map.page(rsp_current.function_number, rsp_current.page)] = cycle;
        finish_translation(rsp_current);
        rsp_current = null;
      end else if (stale_responses.size() != 0) begin
        void'(stale_responses.pop_front());
      end
    end
    holding = xlt_rsp_valid && xlt_rsp_ready !== 1'b1;

    if (!rst_n && (reset_age < RESET_GRACE || stale_responses.size() == 0)) begin
      rsp_current    = null;
      xlt_rsp_valid <= 1'b0;
    end else if (!rst_n) begin
      rsp_current    = null;
      xlt_rsp_valid <= 1'b1;
      xlt_rsp_data  <= {12'h0, 8'h00, stale_responses[0], 52'h0};
    end else if (!holding) begin
      xlt_rsp_valid <= 1'b0;
      if (stale_responses.size() != 0) begin
        xlt_rsp_valid <= 1'b1;
        xlt_rsp_data  <= {12'hA5C, 8'h00, stale_responses[0], 52'(random.next())};
      end else if (!random.chance(rsp_gap_percent)) begin
        rsp_current = pick_translation();
        if (rsp_current != null) begin
          status = builder.map.status(rsp_current.function_number, rsp_current.page);
          xlt_rsp_valid <= 1'b1;
          xlt_rsp_data  <= {12'(random.next()), status, rsp_current.tag,
                            status != 8'h00 ? 52'(random.next())
                                            : builder.map.page(rsp_current.function_number, rsp_current.page)};
        end
      end
    end
  end

  // ===========================================================================
  // DMA engine and scoreboard
  // ===========================================================================

  // A command that ends without error has read every 16-byte word that
  // holds one of its segments
  function automatic void check_segment_words(sgl_tb_command command);
    bit [59:0] word;
    bit [59:0] last;
    if (command.prediction.error) begin
      return;
    end
    foreach (command.prediction.segments[i]) begin
      word = command.prediction.segments[i].address[63:4];
      last = 60'((command.prediction.segments[i].address + command.prediction.segments[i].bytes - 1) >> 4);
      while (word <= last) begin
        if (!command.words_read.exists(word)) begin
          fail($sformatf("command %0d (%s) ended without reading the word at %016h of its segment at %016h",
                         command.id, command.name, {word, 4'h0}, command.prediction.segments[i].address));
          break;
        end
        word++;
      end
    end
  endfunction

  function automatic void end_command(sgl_tb_command command);
    check_segment_words(command);
    command.ended     = 1'b1;
    command.end_cycle = cycle;
    live.delete(command.tag);
    tag_busy[command.tag] = 1'b0;
    live_per_slice[command.slice]--;
    retired.push_back(command);
    done_count[command.slice]++;
    if (command.prediction.error) begin
      error_count[command.slice]++;
    end
    ended_count++;
    while (retired.size() != 0 && retired[0].end_cycle + RETAIN_CYCLES < cycle) begin
      void'(retired.pop_front());
    end
  endfunction

  function automatic void take_request(bit [DMA_W-1:0] data);
    sgl_request_t  request;
    sgl_request_t  expected;
    sgl_tb_command command;
    int            latency;

    request = sgl_unpack_request(data);
    dma_count++;
    if (data[129:124] != 6'h0) begin
      fail($sformatf("DMA request reserved bits %b", data[129:124]));
    end
    if (!live.exists(request.tag)) begin
      fail($sformatf("DMA request for a command not in flight: %s", sgl_request_text(request)));
      return;
    end
    command = live[request.tag];
    if (command.next == 0) begin
      gaps_between += cycle - last_request_cycle - 1;
    end else begin
      gaps_within += cycle - last_request_cycle - 1;
    end
    last_request_cycle = cycle;
    if (command.next >= command.prediction.requests.size()) begin
      fail($sformatf("DMA request past the command's last (command %0d %s): %s",
                     command.id, command.name, sgl_request_text(request)));
      return;
    end
    expected = command.prediction.requests[command.next];
    if (request != expected) begin
      fail($sformatf("DMA request %0d of command %0d (%s, slice %0d)\n         seen     %s\n         expected %s",
                     command.next, command.id, command.name, command.slice,
                     sgl_request_text(request), sgl_request_text(expected)));
    end
    command.next++;
    if (log_releases && command.name != "credit filler") begin
      release_log[command.slice].push_back(command);
    end

    if (measure_latency && !request.bucket && !request.error) begin
      if (rsp_cycle.exists(request.address[63:12])) begin
        latency = int'(cycle - rsp_cycle[request.address[63:12]]);
        latency_samples++;
        if (latency > latency_max) begin
          latency_max = latency;
        end
      end else begin
        fail("latency run: DMA request without a response");
      end
    end

    if (request.last) begin
      if (command.next != command.prediction.requests.size()) begin
        fail($sformatf("command %0d ended early after %0d of %0d requests",
                       command.id, command.next, command.prediction.requests.size()));
      end
      end_command(command);
    end
  endfunction

  always @(posedge clk) begin : dma_agent
    if (powered && dma_valid === 1'b1) begin
      if (dma_credits == 0) begin
        fail("DMA request sent without a credit");
      end else begin
        dma_credits--;
      end
      credit_due.push_back(cycle + random.range(dma_return_min, dma_return_max));
      if ($isunknown(dma_data)) begin
        fail($sformatf("DMA request data unknown: %h", dma_data));
      end
      take_request(dma_data);
    end
    if (dma_credit) begin
      dma_credits++;
    end

    if (rst_n && !dma_credit_stop && credit_due.size() != 0 && credit_due[0] <= cycle &&
        random.chance(dma_credit_percent)) begin
      void'(credit_due.pop_front());
      dma_credit <= 1'b1;
    end else begin
      dma_credit <= 1'b0;
    end
  end

  // ===========================================================================
  // Register ring
  // ===========================================================================

  always @(posedge ring_clk) begin : ring_agent
    ring_cycle <= ring_cycle + 1;

    if (ring_reset_hold > 0) begin
      ring_rst_n      <= 1'b0;
      ring_reset_hold <= ring_reset_hold - 1;
    end else begin
      ring_rst_n <= 1'b1;
    end

    if (!ring_rst_n) begin
      ring_reset_age <= ring_reset_age + 1;
      if (ring_reset_age >= RING_GRACE && ring_out_valid !== 1'b0) begin
        fail("ring_out_valid in ring reset");
      end
    end else begin
      ring_reset_age <= 0;
    end

    if (ring_out_valid === 1'b1) begin
      ring_seen.push_back('{ring_cycle, $realtime, ring_out_data});
      if (ring_out_data[RING_NODE_LSB +: RING_NODE_W] == FILLER_NODE && !ring_out_data[RING_RESP_BIT]) begin
        filler_seen.push_back('{ring_cycle, $realtime, ring_out_data});
      end
    end else if (ring_out_valid !== 1'b0 && ring_rst_n && ring_reset_age == 0 && ring_cycle > 20) begin
      fail("ring_out_valid unknown");
    end

    if (ring_send.size() != 0) begin
      ring_in_valid <= 1'b1;
      ring_in_data  <= ring_send[0];
      ring_sent.push_back('{ring_cycle, $realtime, ring_send[0]});
      void'(ring_send.pop_front());
    end else if (ring_fill_percent != 0 && ring_cycle >= ring_fill_from && random.chance(ring_fill_percent)) begin
      bit [55:0] filler;
      filler = ring_packet(random.chance(50), 16'(filler_count), 32'(random.next()), FILLER_NODE);
      filler_count++;
      ring_in_valid <= 1'b1;
      ring_in_data  <= filler;
      ring_sent.push_back('{ring_cycle, $realtime, filler});
      filler_sent.push_back('{ring_cycle, $realtime, filler});
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data  <= '0;
    end
  end

  function automatic bit [55:0] ring_packet(bit write, bit [15:0] address, bit [31:0] data, bit [4:0] node = RING_NODE);
    bit [55:0] packet;
    packet = '0;
    packet[RING_DATA_LSB +: 32]          = data;
    packet[RING_ADDR_LSB +: 16]          = address;
    packet[RING_NODE_LSB +: RING_NODE_W] = node;
    packet[RING_WRITE_BIT]               = write;
    return packet;
  endfunction

  // An access waits for the response with its node and address
  task automatic ring_access(input  bit        write,
                             input  bit [15:0] address,
                             input  bit [31:0] data,
                             output bit        answered,
                             output bit        error,
                             output bit [31:0] read_data,
                             input  int        timeout = 200);
    int first;
    first     = ring_seen.size();
    answered  = 1'b0;
    error     = 1'b0;
    read_data = '0;
    ring_send.push_back(ring_packet(write, address, data));
    repeat (timeout) begin
      @(posedge ring_clk);
      #0.1;
      for (int i = first; i < ring_seen.size(); i++) begin
        if (ring_seen[i].data[RING_RESP_BIT] &&
            ring_seen[i].data[RING_NODE_LSB +: RING_NODE_W] == RING_NODE &&
            ring_seen[i].data[RING_ADDR_LSB +: 16] == address) begin
          answered  = 1'b1;
          error     = ring_seen[i].data[RING_ERROR_BIT];
          read_data = ring_seen[i].data[RING_DATA_LSB +: 32];
          break;
        end
      end
      if (answered) begin
        break;
      end
    end
  endtask

  task automatic ring_read_expect(bit [15:0] address, bit [31:0] expected, string what);
    bit        answered;
    bit        error;
    bit [31:0] data;
    ring_access(1'b0, address, 32'h0, answered, error, data);
    if (!answered) begin
      fail($sformatf("ring read of %s (%04h) not answered", what, address));
    end else if (error) begin
      fail($sformatf("ring read of %s (%04h) answered with error", what, address));
    end else if (data !== expected) begin
      fail($sformatf("ring read of %s (%04h) gave %08h, expected %08h", what, address, data, expected));
    end
  endtask

  task automatic ring_read(bit [15:0] address, output bit [31:0] data, input string what);
    bit answered;
    bit error;
    ring_access(1'b0, address, 32'h0, answered, error, data);
    if (!answered || error) begin
      fail($sformatf("ring read of %s (%04h): answered %0d error %0d", what, address, answered, error));
    end
  endtask

  task automatic ring_write(bit [15:0] address, bit [31:0] data, string what);
    bit        answered;
    bit        error;
    bit [31:0] read_data;
    ring_access(1'b1, address, data, answered, error, read_data);
    if (!answered || error) begin
      fail($sformatf("ring write of %s (%04h): answered %0d error %0d", what, address, answered, error));
    end
  endtask

  function automatic bit [15:0] slice_register(int slice, int offset);
    return 16'h0100 + 16'(32 * slice) + 16'(offset);
  endfunction

  // Counters of commands ended since the last reset or clear
  task automatic check_command_counters();
    for (int k = 0; k < SLICES; k++) begin
      ring_read_expect(slice_register(k, 'h0C), 32'(done_count[k] > 'hFFFF ? 'hFFFF : done_count[k]),
                       $sformatf("slice %0d CMD_DONE", k));
      ring_read_expect(slice_register(k, 'h10), 32'(error_count[k]), $sformatf("slice %0d CMD_ERROR", k));
    end
  endtask

  task automatic clear_command_counters();
    for (int k = 0; k < SLICES; k++) begin
      ring_write(slice_register(k, 'h0C), 32'hFFFF_FFFF, $sformatf("slice %0d CMD_DONE", k));
      ring_write(slice_register(k, 'h10), 32'hFFFF_FFFF, $sformatf("slice %0d CMD_ERROR", k));
      done_count[k]  = 0;
      error_count[k] = 0;
    end
  endtask

  // ===========================================================================
  // Sequencing tasks
  // ===========================================================================

  function automatic void clear_queue();
    foreach (command_queue[i]) begin
      if (command_queue[i].has_tag) begin
        tag_busy[command_queue[i].tag] = 1'b0;
        command_queue[i].has_tag = 1'b0;
      end
    end
    command_queue.delete();
  endfunction

  function automatic int next_slice();
    slice_pointer = (slice_pointer + 1) % SLICES;
    return slice_pointer;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) begin
      @(posedge clk);
    end
  endtask

  function automatic bit bench_idle();
    if (presenting || traffic_processes != 0 || command_queue.size() != 0 || live.size() != 0) begin
      return 1'b0;
    end
    if (reads.size() != 0 || translations.size() != 0 || stale_beats.size() != 0 || stale_responses.size() != 0) begin
      return 1'b0;
    end
    return !cpl_valid && !xlt_rsp_valid;
  endfunction

  task automatic dump_state();
    note($sformatf("queue %0d presented %0d live %0d reads %0d translations %0d credits %0d",
                   command_queue.size(), presenting, live.size(), reads.size(),
                   translations.size(), dma_credits));
    note($sformatf("cmd %b/%b cpl %b/%b rsp %b/%b drd %b/%b xlt %b/%b stale %0d/%0d traffic %0d",
                   cmd_valid, cmd_ready, cpl_valid, cpl_ready, xlt_rsp_valid, xlt_rsp_ready,
                   drd_valid, drd_ready, xlt_req_valid, xlt_req_ready, stale_beats.size(),
                   stale_responses.size(), traffic_processes));
    note($sformatf("totals: reads %0d translations %0d responses %0d requests %0d beats %0d",
                   read_count, xlt_count, rsp_count, dma_count, cpl_accepted));
    foreach (live[t]) begin
      note($sformatf("  live command %0d (%s) tag %02h slice %0d: %0d of %0d requests, %0d reads, %0d translations",
                     live[t].id, live[t].name, t, live[t].slice, live[t].next,
                     live[t].prediction.requests.size(), live[t].reads, live[t].translation_requests));
    end
    foreach (reads[i]) begin
      if (i < 8) begin
        note($sformatf("  read tag %02h beat %0d of %0d held %0d", reads[i].tag, reads[i].beat,
                       (reads[i].count + 1) / 2, reads[i].held));
      end
    end
    foreach (translations[i]) begin
      if (i < 8) begin
        note($sformatf("  translation tag %02h held %0d", translations[i].tag, translations[i].held));
      end
    end
  endtask

  task automatic wait_idle(int timeout = 30000, string phase = "");
    int waited;
    waited = 0;
    while (!bench_idle() && waited < timeout) begin
      @(posedge clk);
      waited++;
    end
    if (!bench_idle()) begin
      fail($sformatf("no progress at the end of %s after %0d cycles", phase, timeout));
      dump_state();
      clear_queue();
    end
    wait_cycles(40);
  endtask

  task automatic wait_core_up(int timeout = 500);
    int waited;
    waited = 0;
    while ((reset_hold > 0 || !rst_n || !core_up) && waited < timeout) begin
      @(posedge clk);
      waited++;
    end
    if (!core_up) begin
      fail($sformatf("cmd_ready not high %0d cycles after the reset", timeout));
    end
  endtask

  // Commands to slices 3 and 7 wait at the port through the reset
  function automatic void reset_commands(output sgl_tb_command first, output sgl_tb_command second);
    builder.start();
    builder.direct(sgl_descriptor(SGL_DATA_BLOCK, builder.random_data_address(), 32'h1800));
    first = builder.finish(3, 1'b0, 8'h33, "first after reset, slice 3");
    builder.start();
    void'(builder.segment());
    builder.add(sgl_descriptor(SGL_DATA_BLOCK, builder.random_page_address(), 32'h1000));
    builder.add(sgl_descriptor(SGL_BIT_BUCKET, 64'h0, 32'h200));
    second = builder.finish(7, 1'b0, 8'h77, "second after reset, slice 7");
  endfunction

  task automatic check_first_commands(sgl_tb_command first, sgl_tb_command second);
    int waited;
    waited = 0;
    while (accepted_after_reset.size() < 2 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (accepted_after_reset.size() < 2 || accepted_after_reset[0].id != first.id ||
        accepted_after_reset[1].id != second.id) begin
      fail($sformatf("the commands to slices 3 and 7 were not the first accepted after the reset: %0d accepted, slice 3 command accepted %0d at %0d, slice 7 command accepted %0d at %0d",
                     accepted_after_reset.size(), first.accepted, first.accept_cycle, second.accepted, second.accept_cycle));
      dump_state();
    end else begin
      if (first.accept_cycle != ready_cycle) begin
        fail($sformatf("first command after reset accepted at %0d, cmd_ready rose at %0d", first.accept_cycle, ready_cycle));
      end
      note($sformatf("slice 3 command accepted at %0d (cmd_ready rose at %0d), slice 7 command at %0d",
                     first.accept_cycle, ready_cycle, second.accept_cycle));
    end
  endtask

  task automatic core_reset(int cycles, string phase, bit stale_first = 1'b0);
    sgl_tb_command first;
    sgl_tb_command second;
    note($sformatf("core reset of %0d cycles: %s", cycles, phase));
    traffic_epoch++;
    reset_commands(first, second);
    @(posedge clk);
    reset_hold = cycles;
    while (rst_n || reset_age < 2) begin
      @(posedge clk);
    end
    clear_queue();
    command_queue.push_back(first);
    command_queue.push_back(second);
    if (stale_first) begin
      stale_beats.push_back({3'd1, 5'd0});
      stale_responses.push_back({3'd1, 5'd0});
    end
    wait_core_up();
    check_first_commands(first, second);
  endtask

  task automatic start_up();
    wait_core_up(1000);
    check_first_commands(power_first, power_second);
    while (ring_reset_hold > 0 || !ring_rst_n) begin
      @(posedge ring_clk);
    end
    @(posedge ring_clk);
    ring_first_good();
  endtask

  // The ring side may answer with error while the core-reset level of
  // power-up clears; the bench polls ID until it reads good and reports how long it took.
  task automatic ring_first_good();
    bit        answered;
    bit        error;
    bit [31:0] data;
    longint    released;
    int        tries;
    released = ring_cycle;
    tries    = 0;
    do begin
      ring_access(1'b0, 16'h0000, 32'h0, answered, error, data, 30);
      tries++;
      note($sformatf("ID read %0d ring cycles after the ring reset release: answered %0d error %0d data %08h",
                     ring_cycle - released, answered, error, data));
      if (answered && !error && data !== 32'h5347_4C01) begin
        fail($sformatf("ID read after reset gave %08h", data));
      end
      if (answered && error && data !== 32'h0) begin
        fail($sformatf("ID read after reset answered error with data %08h", data));
      end
    end while ((!answered || error) && tries < 40);
    if (!answered || error) begin
      fail("ID never read good after the ring reset");
    end
    note($sformatf("first good ring answer %0d ring cycles after the ring reset release, %0d tries",
                   ring_cycle - released, tries));
  endtask

  task automatic push(sgl_tb_command command);
    command_queue.push_back(command);
  endtask

  // ===========================================================================
  // Traffic profiles
  // ===========================================================================

  task automatic profile_fast();
    cpl_latency_min    = 12;
    cpl_latency_max    = 12;
    cpl_shuffle        = 1'b0;
    cpl_gap_percent    = 0;
    drd_ready_percent  = 100;
    xlt_latency_min    = 4;
    xlt_latency_max    = 4;
    xlt_miss_percent   = 0;
    rsp_shuffle        = 1'b0;
    rsp_gap_percent    = 0;
    xlt_ready_percent  = 100;
    dma_return_min     = 2;
    dma_return_max     = 2;
    dma_credit_percent = 100;
  endtask

  task automatic profile_random(int level);
    cpl_latency_min    = 2;
    cpl_latency_max    = 20 + 40 * level;
    cpl_shuffle        = 1'b1;
    cpl_gap_percent    = 5 * level;
    drd_ready_percent  = 100 - 15 * level;
    xlt_latency_min    = 1;
    xlt_latency_max    = 10 + 10 * level;
    xlt_miss_percent   = 5 + 10 * level;
    xlt_miss_min       = 40;
    xlt_miss_max       = 150 + 150 * level;
    rsp_shuffle        = 1'b1;
    rsp_gap_percent    = 5 * level;
    xlt_ready_percent  = 100 - 15 * level;
    dma_return_min     = 1;
    dma_return_max     = 4 + 30 * level;
    dma_credit_percent = 100 - 20 * level;
  endtask

  function automatic sgl_tb_shape_t shape_default();
    sgl_tb_shape_t shape;
    shape.inline_percent        = 15;
    shape.max_segments          = 3;
    shape.max_descriptors       = 24;
    shape.bucket_percent        = 12;
    shape.zero_percent          = 5;
    shape.error_percent         = 15;
    shape.write_percent         = 40;
    shape.page_data_percent     = 30;
    shape.near_page_end_percent = 30;
    shape.shift_percent         = 0;
    shape.cut_final_percent     = 0;
    return shape;
  endfunction

  // Steady window of a streaming run
  task automatic measure_window(int length, output longint requests, output longint offered, output longint accepted);
    longint requests_start;
    longint offered_start;
    longint accepted_start;
    requests_start = dma_count;
    offered_start  = cpl_offered;
    accepted_start = cpl_accepted;
    gaps_between   = 0;
    gaps_within    = 0;
    note($sformatf("steady window from cycle %0d to %0d", cycle, cycle + length));
    wait_cycles(length);
    note($sformatf("idle DMA cycles in the window: %0d before a command's first request, %0d inside commands",
                   gaps_between, gaps_within));
    requests = dma_count - requests_start;
    offered  = cpl_offered - offered_start;
    accepted = cpl_accepted - accepted_start;
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================

  // All eight slices streaming, their segments at 8 mod 16 with +shifted
  task automatic run_workload();
    longint requests;
    longint offered;
    longint accepted;
    int     slice;
    profile_fast();
    slice_limit             = 4;
    builder.shifted_streams = $test$plusargs("shifted");
    start_up();
    supply_run = 1'b1;
    slice  = 0;
    fork
      while (supply_run) begin
        if (command_queue.size() < 16) begin
          push(builder.stream(slice, 2, 16, 8'(random.range(0, 255))));
          slice = (slice + 1) % SLICES;
        end
        @(posedge clk);
      end
    join_none
    while (dma_count == 0) begin
      @(posedge clk);
    end
    wait_cycles(500);
    measure_window(5000, requests, offered, accepted);
    $display("FIGURE dma_seg_per_kcycle %0d", requests * 1000 / 5000);
    supply_run = 1'b0;
    wait_cycles(2);
    wait_idle(20000, "workload");
    check_command_counters();
  endtask

  // All traffic to one slice. The streams' segments lie at 8 mod 16 with
  // +shifted, and +cpl_latency and +blocks set the read latency and the
  // blocks of each segment.
  task automatic run_one_slice();
    int     blocks;
    bit     bucket_lists;
    longint requests;
    longint offered;
    longint accepted;
    profile_fast();
    cpl_latency_min = 40;
    cpl_latency_max = 60;
    blocks          = 16;
    if ($value$plusargs("slice_limit=%d", slice_limit)) begin
    end
    if ($value$plusargs("cpl_latency=%d", cpl_latency_min)) begin
      cpl_latency_max = cpl_latency_min;
    end
    if ($value$plusargs("blocks=%d", blocks)) begin
    end
    bucket_lists            = $test$plusargs("buckets");
    builder.shifted_streams = $test$plusargs("shifted");
    start_up();
    supply_run = 1'b1;
    fork
      while (supply_run) begin
        if (command_queue.size() < 8) begin
          if (bucket_lists) begin
            push(one_segment(5, 0, '{bit_bucket(32'h100), bit_bucket(32'h200), bit_bucket(32'h300), bit_bucket(32'h400),
                                     bit_bucket(32'h500), bit_bucket(32'h600), bit_bucket(32'h700), bit_bucket(32'h800)},
                             "buckets only"));
          end else begin
            push(builder.stream(5, 2, blocks, 8'(random.range(0, 255))));
          end
        end
        @(posedge clk);
      end
    join_none
    while (dma_count == 0) begin
      @(posedge clk);
    end
    wait_cycles(500);
    measure_window(5000, requests, offered, accepted);
    $display("FIGURE slice_seg_per_kcycle %0d", requests * 1000 / 5000);
    supply_run = 1'b0;
    wait_cycles(2);
    wait_idle(20000, "one slice");
    check_command_counters();
    one_slice_descriptor_rate();
  endtask

  // Four segments of 63 descriptors, each segment but the last ending in its
  // pointer. Three of every four descriptors are zero-length data blocks, and
  // the place of the fourth in its group is drawn for each command.
  function automatic sgl_tb_command sparse_chain(int slice, bit shifted);
    int place;
    builder.start();
    place = random.range(0, 3);
    for (int s = 0; s < 4; s++) begin
      sgl_tb_segment added;
      added = builder.segment();
      added.shifted = shifted;
      for (int d = 0; d < (s == 3 ? 63 : 62); d++) begin
        builder.add(data_block(builder.random_data_address(), d % 4 == place ? 32'(random.range(64, 2048)) : 32'h0));
      end
    end
    return builder.finish(slice, random.chance(50), 8'(random.range(0, 255)), "sparse chain");
  endfunction

  // Completion beats taken with the reads answered promptly and lists that
  // hold more descriptors than pieces, so the slice alone sets the rate. The
  // figure is the lower of two windows, one with 16-byte aligned segments and
  // one with every segment at 8 mod 16. Each window follows 40,000 cycles of
  // the same lists, since a decoder that falls behind fills the fetch tags
  // only slowly and the beats are lost only once they are all held.
  task automatic one_slice_descriptor_rate();
    longint rate [2];

    profile_fast();
    cpl_latency_min = 20;
    cpl_latency_max = 20;
    xlt_latency_min = 6;
    xlt_latency_max = 6;
    dma_return_min  = 1;
    dma_return_max  = 1;
    for (int shifted = 0; shifted < 2; shifted++) begin
      descriptor_rate_window(shifted[0], rate[shifted]);
    end
    $display("FIGURE cpl_beat_aligned_per_kcycle %0d", rate[0]);
    $display("FIGURE cpl_beat_shifted_per_kcycle %0d", rate[1]);
    $display("FIGURE cpl_beat_per_kcycle %0d", rate[0] < rate[1] ? rate[0] : rate[1]);
  endtask

  task automatic descriptor_rate_window(bit shifted, output longint rate);
    int     warm_up = 40000;
    int     window  = 8000;
    string  lists   = shifted ? "segments at 8 mod 16" : "aligned segments";
    longint beats_start;
    longint requests_start;
    longint pieces_start;
    longint beats;
    longint requests;
    longint pieces;

    supply_run = 1'b1;
    fork
      while (supply_run) begin
        if (command_queue.size() < 2) begin
          push(sparse_chain(5, shifted));
        end
        @(posedge clk);
      end
    join_none
    wait_cycles(warm_up);

    count_pieces   = 1'b1;
    beats_start    = cpl_accepted;
    requests_start = dma_count;
    pieces_start   = cpl_pieces;
    note($sformatf("descriptor rate window, %s, from cycle %0d to %0d", lists, cycle, cycle + window));
    wait_cycles(window);
    beats    = cpl_accepted - beats_start;
    requests = dma_count - requests_start;
    pieces   = cpl_pieces - pieces_start;
    count_pieces = 1'b0;
    rate = beats * 1000 / window;
    note($sformatf("%s: completion beats taken %0d, DMA requests %0d, pieces in the beats taken %0d in %0d cycles",
                   lists, beats, requests, pieces, window));

    // Pieces still between the descriptor store and DMA at either end of the
    // window shift the count by a few dozen at most
    if (requests + 48 < pieces) begin
      fail($sformatf("%s: %0d DMA requests in the window for %0d pieces in the completion beats taken",
                     lists, requests, pieces));
    end
    supply_run = 1'b0;
    wait_cycles(2);
    wait_idle(20000, "descriptor rate");
    check_command_counters();
  endtask

  task automatic run_latency();
    sgl_tb_command command;
    bit [63:0]     address;
    int            waited;
    profile_fast();
    start_up();
    wait_idle(2000, "start");
    measure_latency = 1'b1;
    for (int k = 0; k < SLICES; k++) begin
      builder.start();
      void'(builder.segment());
      address = builder.random_page_address();
      for (int b = 0; b < 6; b++) begin
        builder.add(sgl_descriptor(SGL_DATA_BLOCK, address + 64'h3000 * b + (b == 0 ? 64'h0 : 64'h10 * b), 32'h200));
      end
      command = builder.finish((k + 3) % SLICES, 1'b0, 8'(k * 29), "latency");
      command.hold_all_pages = 1'b1;
      push(command);
      waited = 0;
      while (command.translation_requests < 6 && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      wait_cycles(40);
      for (int b = 0; b < 6; b++) begin
        foreach (translations[i]) begin
          if (translations[i].owner == command && translations[i].held) begin
            translations[i].held        = 1'b0;
            translations[i].ready_cycle = cycle;
            break;
          end
        end
        wait_cycles(30);
      end
      wait_idle(3000, "latency");
    end
    measure_latency = 1'b0;
    if (latency_samples < 6 * SLICES) begin
      fail($sformatf("latency run measured %0d pieces", latency_samples));
    end
    $display("FIGURE xlt_dma_latency_max %0d", latency_max);
  endtask

  // Random lists with random returns
  task automatic run_random(int level, int count);
    sgl_tb_shape_t shape;
    int            slice;
    profile_random(level);
    shape = shape_default();
    if (level == 2) begin
      shape.max_descriptors = 8;
      shape.error_percent   = 30;
      shape.max_segments    = 4;
      shape.bucket_percent  = 25;
      shape.zero_percent    = 10;
    end
    start_up();
    for (int n = 0; n < count; n++) begin
      while (command_queue.size() >= 6) begin
        @(posedge clk);
      end
      slice = random.chance(40) ? int'(seed % SLICES) : int'(random.range(0, SLICES - 1));
      push(builder.random_command(slice, shape, 8'(random.range(0, 255))));
      if (random.chance(3)) begin
        wait_cycles(int'(random.range(50, 400)));
      end
    end
    wait_idle(40000, "random");
    check_command_counters();
    clear_command_counters();
    check_command_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Directed lists
  // ---------------------------------------------------------------------------

  function automatic sgl_tb_command one_segment(int slice, bit write, bit [DESC_W-1:0] descriptors [$], string name,
                                                bit near_page_end = 1'b0, int function_number = -1);
    builder.start();
    void'(builder.segment(near_page_end));
    foreach (descriptors[i]) begin
      builder.add(descriptors[i]);
    end
    return builder.finish(slice, write, function_number < 0 ? 8'(random.range(0, 255)) : 8'(function_number), name);
  endfunction

  function automatic sgl_tb_command inline_only(int slice, bit write, bit [DESC_W-1:0] descriptor, string name,
                                                int function_number = -1);
    builder.start();
    builder.direct(descriptor);
    return builder.finish(slice, write, function_number < 0 ? 8'(random.range(0, 255)) : 8'(function_number), name);
  endfunction

  function automatic bit [DESC_W-1:0] data_block(bit [63:0] address, bit [31:0] length);
    return sgl_descriptor(SGL_DATA_BLOCK, address, length);
  endfunction

  function automatic bit [DESC_W-1:0] bit_bucket(bit [31:0] length);
    return sgl_descriptor(SGL_BIT_BUCKET, 64'h0, length);
  endfunction

  function automatic bit [DESC_W-1:0] some_data();
    return data_block(builder.random_data_address(), 32'(random.range(1, 5000)));
  endfunction

  // Every decode error and fault, each on its own command
  task automatic directed_errors();
    bit [7:0]      function_number;
    bit [63:0]     address;

    // Unknown types and subtypes
    push(inline_only(next_slice(), 0, sgl_descriptor(4'h4, 64'h1000, 16), "inline type 4"));
    push(inline_only(next_slice(), 1, sgl_descriptor(4'hF, 64'h1000, 16), "inline type 15"));
    push(inline_only(next_slice(), 0, sgl_descriptor(SGL_DATA_BLOCK, 64'h1000, 16, 4'h1), "inline subtype 1"));
    push(one_segment(next_slice(), 0, '{some_data(), sgl_descriptor(4'h9, 64'h0, 64), some_data()}, "type 9 in a last segment"));
    push(one_segment(next_slice(), 1, '{some_data(), some_data(), sgl_descriptor(SGL_BIT_BUCKET, 64'h0, 64, 4'hF)},
                     "bit bucket with subtype 15, final"));
    builder.start();
    void'(builder.segment());
    builder.add(some_data());
    void'(builder.segment());
    builder.add(some_data());
    builder.staged[0].pointer_subtype = 4'h2;
    push(builder.finish(next_slice(), 0, 8'h11, "segment pointer with subtype 2"));

    // Pointers in the wrong place
    builder.start();
    void'(builder.segment());
    builder.add(some_data());
    builder.add(some_data());
    builder.add(some_data());
    void'(builder.segment());
    builder.add(some_data());
    builder.staged[0].pointer_position = 1;
    push(builder.finish(next_slice(), 0, 8'h12, "last segment pointer not final"));
    builder.start();
    void'(builder.segment());
    builder.add(some_data());
    builder.add(data_block(builder.random_data_address(), 0));
    builder.add(sgl_descriptor(SGL_LAST_SEGMENT, builder.spare_segment(2), 32));
    push(builder.finish(next_slice(), 1, 8'h13, "last segment pointer final in a last segment"));
    builder.start();
    void'(builder.segment());
    builder.add(some_data());
    builder.add(sgl_descriptor(SGL_SEGMENT, builder.spare_segment(3), 48));
    builder.add(some_data());
    push(builder.finish(next_slice(), 0, 8'h14, "segment pointer inside a last segment"));

    // Segment ending in a data block or a bit bucket
    builder.start();
    void'(builder.segment());
    builder.add(some_data());
    void'(builder.segment());
    builder.add(some_data());
    builder.staged[0].has_pointer = 1'b0;
    builder.staged[0].descriptors.push_back(some_data());
    push(builder.finish(next_slice(), 0, 8'h15, "segment ending in a data block"));
    builder.start();
    void'(builder.segment());
    builder.add(some_data());
    void'(builder.segment());
    void'(builder.segment());
    builder.add(some_data());
    builder.staged[1].has_pointer = 1'b0;
    builder.staged[1].descriptors.push_back(bit_bucket(100));
    push(builder.finish(next_slice(), 0, 8'h16, "second segment ending in a bit bucket"));

    // Malformed pointers
    builder.start();
    void'(builder.segment());
    builder.add(some_data());
    builder.staged_inline_change = 64'hC;
    push(builder.finish(next_slice(), 0, 8'h17, "inline pointer not aligned"));
    builder.start();
    void'(builder.segment());
    builder.add(some_data());
    void'(builder.segment());
    builder.add(some_data());
    builder.staged[0].pointer_address_change = 64'h4;
    push(builder.finish(next_slice(), 1, 8'h18, "pointer not aligned"));
    builder.start();
    void'(builder.segment());
    builder.add(some_data());
    void'(builder.segment());
    builder.add(some_data());
    builder.staged[0].pointer_length_given = 1'b1;
    builder.staged[0].pointer_length       = 0;
    push(builder.finish(next_slice(), 0, 8'h19, "pointer of length zero"));
    builder.start();
    void'(builder.segment());
    builder.add(some_data());
    builder.add(some_data());
    builder.staged_inline_length_given = 1'b1;
    builder.staged_inline_length       = 24;
    push(builder.finish(next_slice(), 0, 8'h1A, "inline pointer length 24"));
    builder.start();
    void'(builder.segment());
    builder.add(some_data());
    void'(builder.segment());
    builder.add(some_data());
    builder.staged_inline_length_given = 1'b1;
    builder.staged_inline_length       = 0;
    push(builder.finish(next_slice(), 0, 8'h1B, "inline pointer of length zero"));

    // Translation faults, alone and below a later decode error
    function_number = 8'h21;
    push(inline_only(next_slice(), 0, data_block(builder.inject_fault(function_number), 32'h800),
                     "fault on an inline data block", function_number));

    builder.start();
    void'(builder.segment());
    address = builder.random_page_address();
    builder.add(data_block(address, 32'h3000));
    builder.add(bit_bucket(32'h40));
    builder.add(data_block(builder.random_data_address(), 32'h10));
    builder.add(sgl_descriptor(4'h5, 64'h0, 0));
    builder.map.fault(8'h22, address[63:12] + 1, 8'h7F);
    push(builder.finish(next_slice(), 0, 8'h22, "fault on the second page, decode error later"));
    builder.start();
    void'(builder.segment());
    for (int b = 0; b < 12; b++) begin
      builder.add(data_block(b == 9 ? builder.inject_fault(8'h23) : builder.random_page_address(), 32'h1000));
    end
    push(builder.finish(next_slice(), 1, 8'h23, "fault on the tenth of twelve blocks"));

    // Ranges past 16 MiB
    push(inline_only(next_slice(), 0, bit_bucket(32'h100_0001), "bit bucket of 16 MiB and one byte"));
    push(one_segment(next_slice(), 0, '{bit_bucket(32'hFF_F000), data_block(64'h1234_5000_0000_0800, 32'h1000)},
                     "data block crossing 16 MiB by 2 KiB"));
    push(one_segment(next_slice(), 0, '{data_block(builder.random_page_address(), 32'h800),
                                           bit_bucket(32'hFF_F000), bit_bucket(32'h801)},
                     "bit bucket ending one byte past 16 MiB"));

    // Length fields of 32 MiB and more, beyond the decoder's 25-bit count
    push(one_segment(next_slice(), 0, '{bit_bucket(32'hFF_F000),
                                           data_block(builder.random_page_address(), 32'hFFFF_FFFF)},
                     "data block of 4 GiB less one byte, 4 KiB before 16 MiB"));
    push(one_segment(next_slice(), 0, '{data_block(builder.random_page_address(), 32'h1000),
                                           bit_bucket(32'h0200_0000)},
                     "bit bucket of 32 MiB after a page"));
    wait_idle(20000, "errors");
  endtask

  function automatic void refresh_translations(sgl_tb_command command);
    command.translations_left.delete();
    foreach (command.prediction.translations[i]) begin
      if (command.translations_left.exists(command.prediction.translations[i])) begin
        command.translations_left[command.prediction.translations[i]]++;
      end else begin
        command.translations_left[command.prediction.translations[i]] = 1;
      end
    end
  endfunction

  // Bit buckets, zero-length blocks, page crossings and 16 MiB
  task automatic directed_lists();
    bit [63:0] address;

    // Bit buckets in read and write commands
    push(inline_only(next_slice(), 0, bit_bucket(32'h1234), "inline bit bucket, read"));
    push(inline_only(next_slice(), 1, bit_bucket(32'h1234), "inline bit bucket, write"));
    push(one_segment(next_slice(), 0, '{some_data(), some_data(), bit_bucket(32'h200)}, "read ending in a bit bucket"));
    push(one_segment(next_slice(), 1, '{some_data(), some_data(), bit_bucket(32'h200)}, "write ending in a bit bucket"));
    push(one_segment(next_slice(), 0, '{some_data(), bit_bucket(32'h10), some_data(), bit_bucket(32'h1),
                                           bit_bucket(32'h2000), some_data()}, "read with bit buckets between blocks"));
    push(one_segment(next_slice(), 1, '{bit_bucket(32'h10), some_data(), bit_bucket(32'h0), some_data()},
                     "write with bit buckets between blocks"));
    push(one_segment(next_slice(), 0, '{bit_bucket(32'h10), bit_bucket(32'h20), bit_bucket(32'h30)}, "read of bit buckets only"));

    // Zero-length data blocks
    push(inline_only(next_slice(), 0, data_block(builder.random_data_address(), 0), "inline zero-length data block"));
    push(one_segment(next_slice(), 0, '{data_block(64'h0, 0), some_data(), data_block(64'hFFF, 0), some_data(),
                                           data_block(builder.random_data_address(), 0)},
                     "zero-length blocks, final one too"));
    push(one_segment(next_slice(), 1, '{some_data(), data_block(64'h10, 0)}, "write ending in a zero-length block"));
    push(one_segment(next_slice(), 0, '{data_block(64'h10, 0)}, "last segment of one zero-length block"));

    // Data blocks across pages
    push(inline_only(next_slice(), 0, data_block(64'hFFFF_FFFF_FFFF_F000 - 64'h7_0000 + 64'hF01, 32'h2100),
                     "inline block over three pages"));
    push(one_segment(next_slice(), 1, '{data_block(64'h0000_0000_0000_0FFF, 2), data_block(64'h7FFF_0000_0000_0001, 32'h3FFF),
                                           data_block(64'h1_0000_0FF0, 32'h20)}, "blocks crossing one and more pages"));
    push(one_segment(next_slice(), 0, '{data_block(64'h4000_0000_0000_0000, 32'h1_0000)}, "block of sixteen pages"));

    // Segment reads near page ends and long segments
    for (int n = 2; n <= 40; n += 7) begin
      bit [DESC_W-1:0] descriptors [$];
      descriptors.delete();
      for (int d = 0; d < n; d++) begin
        descriptors.push_back(data_block(builder.random_data_address(), 32'(random.range(1, 300))));
      end
      push(one_segment(next_slice(), n % 2, descriptors, $sformatf("segment of %0d near a page end", n), 1'b1));
    end
    builder.start();
    void'(builder.segment(1'b1));
    for (int d = 0; d < 20; d++) begin
      builder.add(some_data());
    end
    void'(builder.segment(1'b1));
    for (int d = 0; d < 17; d++) begin
      builder.add(some_data());
    end
    void'(builder.segment(1'b1));
    for (int d = 0; d < 70; d++) begin
      builder.add(data_block(builder.random_data_address(), 32'(random.range(1, 100))));
    end
    push(builder.finish(next_slice(), 0, 8'h41, "three segments near page ends"));

    // Exactly 16 MiB
    push(inline_only(next_slice(), 0, bit_bucket(32'h100_0000), "bit bucket of 16 MiB"));
    push(one_segment(next_slice(), 0, '{bit_bucket(32'hFF_E000), data_block(64'h0123_4567_89AB_C000, 32'h2000)},
                     "blocks ending at 16 MiB"));
    push(one_segment(next_slice(), 0, '{data_block(64'h0123_4567_89AB_CF00, 32'h100), bit_bucket(32'hFF_EF00),
                                           data_block(64'h0123_4567_89AC_D000, 32'h1000), data_block(64'h55, 0)},
                     "16 MiB, final zero-length block"));

    // One function's page is not another's
    address = 64'h0000_0000_0000_1000;
    for (int f = 1; f <= 2; f++) begin
      builder.start();
      builder.direct(data_block(address, 32'h1000));
      push(builder.finish(f == 1 ? 2 : 6, 0, 8'(f), $sformatf("function %0d, block at 0x1000", f)));
      builder.start();
      builder.direct(data_block(address + 64'h80, 32'h100));
      push(builder.finish(2, 1, 8'(f), $sformatf("function %0d, block at 0x1080", f)));
    end
    wait_idle(20000, "lists");
  endtask

  // Bit buckets decoded while responses arrive back to back
  task automatic directed_bucket_collisions();
    sgl_tb_command busy;
    for (int round = 0; round < 3; round++) begin
      builder.start();
      void'(builder.segment());
      for (int b = 0; b < 24; b++) begin
        builder.add(data_block(builder.random_page_address() + 64'(random.range(0, 15)), 32'h200));
      end
      busy = builder.finish(4, 0, 8'h44, "response burst");
      busy.hold_all_pages = 1'b1;
      push(busy);
      wait_translations(busy, 24);
      release_returns(busy, 2);
      for (int n = 0; n < 8; n++) begin
        if (n % 2 == 0) begin
          push(inline_only(4, 0, bit_bucket(32'(random.range(1, 5000))), "bit bucket during a burst"));
        end else begin
          push(one_segment(4, n % 4 == 1, '{bit_bucket(32'h100), some_data(), bit_bucket(32'h80)}, "bit buckets during a burst"));
        end
        wait_cycles(int'(round + 1));
      end
      wait_idle(5000, "bucket collisions");
    end
  endtask

  // Bit buckets of a read command leave one a cycle, so the head leaves the
  // last slot of its group as the next piece opens a new group
  task automatic directed_bucket_streams();
    bit [DESC_W-1:0] buckets [$];
    for (int k = 0; k < SLICES; k++) begin
      buckets.delete();
      for (int i = 0; i < 17; i++) begin
        buckets.push_back(bit_bucket(32'(random.range(1, 700))));
      end
      push(one_segment(k, 0, buckets, "bucket stream"));
      buckets.delete();
      for (int i = 0; i < 12; i++) begin
        buckets.push_back(i % 5 == 4 ? some_data() : bit_bucket(32'(random.range(1, 700))));
      end
      push(one_segment(k, 0, buckets, "buckets and data"));
    end
    wait_idle(8000, "bucket streams");
  endtask

  function automatic sgl_tb_command holder(int slice);
    sgl_tb_command command;
    command = inline_only(slice, 0, data_block(builder.random_page_address(), 32'h100), "holding a context");
    command.hold_all_pages = 1'b1;
    return command;
  endfunction

  task automatic wait_ended(sgl_tb_command commands [$], string phase);
    int waited;
    bit all_ended;
    waited = 0;
    do begin
      all_ended = 1'b1;
      foreach (commands[i]) begin
        all_ended &= commands[i].ended;
      end
      if (!all_ended) begin
        @(posedge clk);
        waited++;
      end
    end while (!all_ended && waited < 3000);
    if (!all_ended) begin
      fail($sformatf("commands of %s did not end", phase));
      dump_state();
    end
  endtask

  // Contexts are taken lowest first, so holding the lower ones sends each
  // round's commands to the next context. A stream of bit buckets opens a new
  // group in the cycle in which its head leaves the old one, and an inline
  // descriptor with a nonzero subtype must end its command with an error.
  task automatic directed_every_context();
    sgl_tb_command   holders [$];
    sgl_tb_command   round [$];
    bit [DESC_W-1:0] buckets [$];
    for (int held = 0; held < ACTIVE_CMDS; held++) begin
      round.delete();
      for (int k = 0; k < SLICES; k++) begin
        buckets.delete();
        for (int i = 0; i < 17; i++) begin
          buckets.push_back(bit_bucket(32'(random.range(1, 700))));
        end
        round.push_back(one_segment(k, 0, buckets, $sformatf("bucket stream, context %0d", held)));
        push(round[k]);
      end
      wait_ended(round, "bucket streams");
      wait_cycles(20);

      round.delete();
      for (int k = 0; k < SLICES; k++) begin
        round.push_back(inline_only(k, k % 2, sgl_descriptor(SGL_DATA_BLOCK, builder.random_data_address(),
                                                             32'(random.range(1, 5000)), 4'(random.range(1, 15))),
                                    $sformatf("inline subtype, context %0d", held)));
        push(round[k]);
      end
      wait_ended(round, "inline subtypes");
      wait_cycles(20);

      if (held < ACTIVE_CMDS - 1) begin
        round.delete();
        for (int k = 0; k < SLICES; k++) begin
          round.push_back(holder(k));
          holders.push_back(round[k]);
          push(round[k]);
        end
        foreach (round[k]) begin
          wait_translations(round[k], 1);
        end
      end
    end
    foreach (holders[i]) begin
      release_returns(holders[i], 1);
    end
    wait_idle(5000, "every context");
  endtask

  // The pointer that ends a segment starts the next segment's read while the
  // decoder is still held short of it, here by translations that do not return.
  task automatic directed_early_pointer();
    sgl_tb_command commands [SLICES];
    bit [63:0]     next_segment [SLICES];
    for (int k = 0; k < SLICES; k++) begin
      builder.start();
      void'(builder.segment());
      for (int d = 0; d < XLT_TAGS + 8; d++) begin
        builder.add(data_block(builder.random_page_address(), 32'h1000));
      end
      void'(builder.segment());
      builder.add(some_data());
      builder.add(bit_bucket(32'h80));
      commands[k] = builder.finish(k, 0, 8'(random.range(0, 255)), "pointer behind held translations");
      commands[k].hold_all_pages = 1'b1;
      next_segment[k] = commands[k].regions[1].address;
      push(commands[k]);
    end
    for (int k = 0; k < SLICES; k++) begin
      wait_translations(commands[k], XLT_TAGS);
    end
    wait_cycles(100);
    for (int k = 0; k < SLICES; k++) begin
      if (!commands[k].words_read.exists(next_segment[k][63:4])) begin
        fail($sformatf("slice %0d did not read the next segment while its decoder waited for translations", k));
      end
      release_returns(commands[k], 1);
    end
    wait_idle(5000, "early pointer");
  endtask

  // Segment pointers complete their blocks in consecutive cycles while
  // commands reach the same slice, so the early pointer register is full and
  // the decoder hands the next pointer to the fetch engine
  task automatic directed_pointer_handover(int slice);
    sgl_tb_command chained [$];
    sgl_tb_command inline_commands [$];
    for (int delay = 0; delay < 8; delay++) begin
      chained.delete();
      inline_commands.delete();
      for (int n = 0; n < ACTIVE_CMDS / 2; n++) begin
        builder.start();
        void'(builder.segment());
        if (n % 2 == 1) begin
          builder.add(some_data());
        end

        // Every third list has a middle segment, so its first pointer is a plain segment
        if (n % 3 == 2) begin
          void'(builder.segment());
          builder.add(some_data());
        end
        void'(builder.segment());
        builder.add(data_block(builder.random_data_address(), 32'h200));
        chained.push_back(builder.finish(slice, 0, 8'(random.range(0, 255)), "pointer handover"));
        chained[n].hold_reads_from = '0;
        push(chained[n]);
      end
      foreach (chained[n]) begin
        while (chained[n].reads == 0) begin
          @(posedge clk);
        end
      end
      wait_cycles(10);
      foreach (chained[n]) begin
        release_returns(chained[n], delay);
      end
      for (int n = 0; n < ACTIVE_CMDS / 2; n++) begin
        inline_commands.push_back(inline_only(slice, 0, some_data(), "inline beside the handover"));
        push(inline_commands[n]);
      end
      wait_idle(4000, "pointer handover");
    end
  endtask

  task automatic run_directed();
    profile_random(0);
    xlt_miss_percent = 20;
    start_up();
    directed_errors();
    directed_lists();
    profile_fast();
    directed_bucket_collisions();
    directed_bucket_streams();
    directed_every_context();
    directed_early_pointer();
    directed_pointer_handover(6);
    directed_pointer_handover(1);
    check_command_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Segments at 8 mod 16
  // ---------------------------------------------------------------------------

  function automatic bit [DESC_W-1:0] some_leaf();
    case (random.range(0, 5))
      0:       return bit_bucket(32'(random.range(1, 3000)));
      1:       return data_block(builder.random_data_address(), 32'h0);
      2:       return data_block(builder.random_page_address() + 64'(random.range(1, 4095)), 32'h1000);
      default: return some_data();
    endcase
  endfunction

  function automatic sgl_tb_segment shifted_segment(int descriptors, int cut = -1);
    sgl_tb_segment added;
    added         = builder.segment();
    added.shifted = 1'b1;
    added.cut     = cut;
    for (int d = 0; d < descriptors; d++) begin
      builder.add(some_leaf());
    end
    return added;
  endfunction

  task automatic align_directed();
    sgl_tb_segment added;
    bit            write;
    int            sizes   [6] = '{1, 2, 3, 16, 17, 40};
    int            cuts    [5] = '{0, 1, 3, 5, 6};
    int            changes [7] = '{1, 2, 4, 7, 9, 12, 15};

    // Inline last segment of n data blocks
    foreach (sizes[i]) begin
      builder.start();
      added = builder.segment();
      if (sizes[i] == 3) begin
        added.fixed   = 1'b1;
        added.address = 64'h2000_0000_0108;
      end else begin
        added.shifted = 1'b1;
      end
      for (int d = 0; d < sizes[i]; d++) begin
        builder.add(some_data());
      end
      push(builder.finish(next_slice(), i % 2, 8'(random.range(0, 255)),
                          $sformatf("inline last segment of %0d at 8 mod 16", sizes[i])));
    end

    // Segment of six descriptors and its pointer, the page boundary inside
    // one of them, then a last segment that crosses a page too
    foreach (cuts[i]) begin
      write = random.chance(50);
      builder.start();
      void'(shifted_segment(6, cuts[i]));
      void'(shifted_segment(21, 4 * i));
      push(builder.finish(next_slice(), write, 8'(random.range(0, 255)),
                          $sformatf("segment cut at descriptor %0d, last segment cut at %0d", cuts[i], 4 * i)));
    end

    // One descriptor across a page, alone and as the inline pointer's target
    builder.start();
    void'(shifted_segment(1, 0));
    push(builder.finish(next_slice(), 0, 8'(random.range(0, 255)), "one descriptor across a page"));
    builder.start();
    void'(shifted_segment(16, 15));
    push(builder.finish(next_slice(), 0, 8'(random.range(0, 255)), "sixteen descriptors, the last across a page"));

    // Chains that mix the two alignments, and one whose pointers all cross a page
    builder.start();
    void'(builder.segment());
    builder.add(some_data());
    builder.add(bit_bucket(32'h80));
    void'(shifted_segment(30));
    void'(builder.segment(1'b1));
    builder.add(some_data());
    builder.add(some_data());
    push(builder.finish(next_slice(), 0, 8'(random.range(0, 255)), "aligned, 8 mod 16, aligned"));
    builder.start();
    for (int s = 0; s < 4; s++) begin
      added = shifted_segment(int'(random.range(1, 20)));
      added.cut_final = s < 3;
    end
    push(builder.finish(next_slice(), 1, 8'(random.range(0, 255)), "four segments at 8 mod 16, pointers across pages"));

    // Long segments, read in several pieces
    builder.start();
    void'(shifted_segment(63, 40));
    void'(shifted_segment(63, 62));
    push(builder.finish(next_slice(), 0, 8'(random.range(0, 255)), "two segments of 63 at 8 mod 16"));

    // Pointers that break the 8-byte alignment, or give a bad length, still fail
    foreach (changes[i]) begin
      builder.start();
      void'(shifted_segment(3));
      builder.staged_inline_change = 64'(changes[i]);
      push(builder.finish(next_slice(), 0, 8'(random.range(0, 255)),
                          $sformatf("inline pointer %0d bytes off a segment at 8 mod 16", changes[i])));
    end
    builder.start();
    void'(builder.segment());
    builder.add(some_data());
    builder.staged_inline_change = 64'h4;
    push(builder.finish(next_slice(), 0, 8'(random.range(0, 255)), "inline pointer at 4 mod 16"));
    builder.start();
    void'(shifted_segment(4));
    void'(shifted_segment(2));
    builder.staged[0].pointer_address_change = 64'h4;
    push(builder.finish(next_slice(), 0, 8'(random.range(0, 255)), "pointer at 12 mod 16"));
    builder.start();
    void'(shifted_segment(4));
    void'(shifted_segment(2));
    builder.staged[0].pointer_length_given = 1'b1;
    builder.staged[0].pointer_length       = 24;
    push(builder.finish(next_slice(), 0, 8'(random.range(0, 255)), "pointer at 8 mod 16 of length 24"));
    wait_idle(20000, "segments at 8 mod 16");
  endtask

  task automatic align_random(int count);
    sgl_tb_shape_t shape;
    shape = shape_default();
    shape.inline_percent        = 5;
    shape.max_segments          = 4;
    shape.near_page_end_percent = 40;
    shape.shift_percent         = 85;
    shape.cut_final_percent     = 30;
    for (int n = 0; n < count; n++) begin
      while (command_queue.size() >= 6) begin
        @(posedge clk);
      end
      push(builder.random_command(int'(random.range(0, SLICES - 1)), shape, 8'(random.range(0, 255))));
    end
    wait_idle(40000, "random lists at 8 mod 16");
  endtask

  // A segment at the start of a page of its own, or 8 bytes into it, which
  // its reads never leave
  function automatic sgl_tb_segment page_segment(bit shifted);
    sgl_tb_segment added;
    bit [63:0]     page;
    page          = builder.allocate(4096, 1'b0);
    added         = builder.segment();
    added.fixed   = 1'b1;
    added.shifted = shifted;
    added.address = {page[63:12], 12'h000} + (shifted ? 64'h8 : 64'h0);
    return added;
  endfunction

  // Every fetch tag of every slice takes the first read of a segment at 8 mod
  // 16. A free tag is taken lowest even tag first, then lowest odd, so in each
  // round aligned segments of whole reads take the lower tags and segments at
  // 8 mod 16 read in one piece take the next ones. Reads are held until a
  // round has taken its tags.
  task automatic align_lead_tags();
    int            lower [4] = '{0, 12, 21, 27};
    int            leads [4] = '{12, 9, 6, 5};
    sgl_tb_command held [$];
    int            left;
    int            size;
    string         missing;

    foreach (lead_seen[t]) begin
      lead_seen[t] = 1'b0;
    end
    foreach (lower[r]) begin
      held.delete();
      for (int k = 0; k < SLICES; k++) begin
        left = lower[r];
        while (left > 0) begin
          size = (left < 4) ? left : 4;
          left -= size;
          builder.start();
          void'(page_segment(1'b0));
          for (int d = 0; d < size * BLOCK_DESCS - 1; d++) begin
            builder.add(some_data());
          end
          void'(builder.segment());
          builder.add(some_data());
          held.push_back(builder.finish(k, random.chance(50), 8'(random.range(0, 255)), "aligned reads ahead"));
        end
      end
      foreach (held[i]) begin
        held[i].hold_reads_from = '0;
        push(held[i]);
      end
      for (int k = 0; k < SLICES; k++) begin
        wait_slice_reads(k, lower[r], "aligned reads ahead");
      end

      for (int n = 0; n < leads[r]; n++) begin
        for (int k = 0; k < SLICES; k++) begin
          builder.start();
          void'(page_segment(1'b1));
          repeat (random.range(1, 15)) begin
            builder.add(some_leaf());
          end
          held.push_back(builder.finish(k, random.chance(50), 8'(random.range(0, 255)), "segment at 8 mod 16 in one read"));
          held[$].hold_reads_from = '0;
          push(held[$]);
        end
      end
      for (int k = 0; k < SLICES; k++) begin
        wait_slice_reads(k, lower[r] + leads[r], "single reads at 8 mod 16");
      end
      foreach (held[i]) begin
        release_returns(held[i], int'(random.range(1, 40)));
      end
      wait_idle(20000, "first reads at 8 mod 16 on every fetch tag");
    end

    missing = "";
    foreach (lead_seen[t]) begin
      if (!lead_seen[t]) begin
        missing = {missing, $sformatf(" %02h", t)};
      end
    end
    if (missing != "") begin
      fail($sformatf("fetch tags without the first read of a segment at 8 mod 16:%s", missing));
    end
  endtask

  // A block of a segment at 8 mod 16 is decoded as soon as it has its data,
  // and the descriptor that it ends inside is joined from its context's
  // carry when the next block comes, whatever the decoder did in between.
  // With the second read held, the 15 whole descriptors of the first block
  // are translated and the 16th is not. Every context of every slice holds
  // one such command, so every carry of every slice is used.
  task automatic align_carry_wait();
    sgl_tb_command commands [$];
    int            expected [$];
    sgl_tb_segment added;
    int            waited;
    int            short;

    for (int n = 0; n < ACTIVE_CMDS; n++) begin
      for (int k = 0; k < SLICES; k++) begin
        builder.start();
        added = page_segment(1'b1);
        for (int d = 0; d < 20; d++) begin
          builder.add(data_block(builder.random_data_address(), 32'(random.range(1, 3000))));
        end
        commands.push_back(builder.finish(k, random.chance(50), 8'(random.range(0, 255)), "carry across a held read"));
        commands[$].hold_reads_from = {added.address[63:12], 12'h100};
        expected.push_back(0);
        for (int d = 0; d < 15; d++) begin
          expected[$] += word_pieces(commands[$], added.descriptors[d]);
        end
        push(commands[$]);
      end
    end

    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      short = 0;
      foreach (commands[i]) begin
        short += (commands[i].reads < 2) || (commands[i].translation_requests < expected[i]);
      end
    end while (short != 0 && waited < 20000);
    wait_cycles(200);

    foreach (commands[i]) begin
      if (commands[i].reads != 2 || commands[i].translation_requests != expected[i]) begin
        fail($sformatf("slice %0d command %0d: %0d reads and %0d translations with its second read held, not 2 and %0d",
                       commands[i].slice, commands[i].id, commands[i].reads, commands[i].translation_requests,
                       expected[i]));
      end
      release_returns(commands[i], int'(random.range(1, 40)));
    end
    wait_idle(20000, "carry across a held read");
  endtask

  task automatic run_segment_align();
    profile_random(0);
    start_up();
    align_directed();
    align_lead_tags();
    align_carry_wait();
    profile_random(1);
    align_random(300);
    check_command_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Release order, errors with returns outstanding, command credits
  // ---------------------------------------------------------------------------

  function automatic sgl_tb_translation held_translation(sgl_tb_command command, bit [51:0] page);
    foreach (translations[i]) begin
      if (translations[i].owner == command && translations[i].page == page && translations[i].held) begin
        return translations[i];
      end
    end
    return null;
  endfunction

  task automatic wait_translations(sgl_tb_command command, int count);
    int waited;
    waited = 0;
    while (command.translation_requests < count && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    if (command.translation_requests < count) begin
      fail($sformatf("command %0d (%s) asked for %0d of %0d translations", command.id, command.name,
                     command.translation_requests, count));
    end
  endtask

  // A stored head of an older command and a new head of a younger one
  task automatic ordering_release_collision();
    sgl_tb_command     older;
    sgl_tb_command     younger;
    sgl_tb_translation translation;
    bit [63:0]         base_older;
    bit [63:0]         base_younger;
    longint            moment;

    for (int variant = 0; variant < 2; variant++) begin
      for (int shift = -2; shift <= 5; shift++) begin
        base_older   = builder.random_page_address();
        base_younger = builder.random_page_address();
        builder.start();
        void'(builder.segment());
        for (int b = 0; b < 3; b++) begin
          builder.add(data_block(base_older + 64'h1000 * b, 32'h1000));
        end
        older = builder.finish(6, 0, 8'h61, $sformatf("older, variant %0d shift %0d", variant, shift));
        older.hold_all_pages = 1'b1;
        builder.start();
        void'(builder.segment());
        builder.add(data_block(base_younger, 32'h1000));
        builder.add(data_block(base_younger + 64'h1000, 32'h1000));
        younger = builder.finish(6, 0, 8'h62, $sformatf("younger, variant %0d shift %0d", variant, shift));
        younger.hold_all_pages = 1'b1;
        push(older);
        push(younger);
        wait_translations(older, 3);
        wait_translations(younger, 2);

        // The older command's later pieces are stored first
        for (int b = 1; b < 3; b++) begin
          translation = held_translation(older, base_older[63:12] + b);
          if (translation != null) begin
            translation.held        = 1'b0;
            translation.ready_cycle = cycle;
          end
        end
        translation = held_translation(younger, base_younger[63:12] + 1);
        if (translation != null) begin
          translation.held        = 1'b0;
          translation.ready_cycle = cycle;
        end
        wait_cycles(20);

        // Credits run dry in the second variant, so both heads wait in the store
        if (variant == 1) begin
          dma_credit_stop = 1'b1;
        end
        moment = cycle + 4;
        translation = held_translation(older, base_older[63:12]);
        if (translation != null) begin
          translation.held        = 1'b0;
          translation.ready_cycle = moment;
        end
        translation = held_translation(younger, base_younger[63:12]);
        if (translation != null) begin
          translation.held        = 1'b0;
          translation.ready_cycle = moment + shift;
        end
        if (variant == 1) begin
          wait_cycles(30);
          dma_credit_stop = 1'b0;
        end
        wait_idle(3000, "release collision");
      end
    end
  endtask

  // Errors while fetches and translations are outstanding, then context reuse
  task automatic ordering_error_outstanding();
    sgl_tb_command decode_failure;
    sgl_tb_command fault_failure;
    sgl_tb_command filler;
    bit [63:0]     base;
    bit [31:0]     status;
    int            busy;
    int            waited;

    // Decode error in the first read of a 40-descriptor segment
    builder.start();
    void'(builder.segment());
    for (int d = 0; d < 40; d++) begin
      builder.add(d == 5 ? sgl_descriptor(4'hC, 64'h0, 16) : data_block(builder.random_page_address(), 32'h1000));
    end
    decode_failure = builder.finish(2, 0, 8'h71, "decode error with reads outstanding");
    decode_failure.hold_reads_from = decode_failure.regions[0].address + 16 * 16;
    decode_failure.hold_all_pages  = 1'b1;

    // Fault on the second piece while the rest are slow
    base = builder.random_page_address();
    builder.start();
    builder.direct(data_block(base, 32'h6000));
    fault_failure = builder.finish(2, 1, 8'h72, "fault with translations outstanding");
    builder.map.fault(8'h72, base[63:12] + 1, 8'h01);
    fault_failure.prediction = builder.reference.predict(fault_failure.bits);
    refresh_translations(fault_failure);
    for (int p = 2; p < 6; p++) begin
      fault_failure.hold_pages[base[63:12] + p] = 1'b1;
    end

    push(decode_failure);
    push(fault_failure);

    // Pieces below the decode error go out once translated. A decoder that
    // waits for the whole segment gets its later reads too.
    waited = 0;
    while (decode_failure.translation_requests < 5 && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    if (decode_failure.translation_requests < 5) begin
      note("the decoder waits for the segment's later reads; they are released");
      release_returns(decode_failure, 3);
    end else begin
      release_returns(decode_failure, 3, 1'b0);
    end
    waited = 0;
    while ((!decode_failure.ended || !fault_failure.ended) && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    if (!decode_failure.ended || !fault_failure.ended) begin
      fail("error commands did not end while their returns were held");
    end
    note($sformatf("error commands ended with %0d reads and %0d translations held",
                   count_held_reads(), count_held_translations()));

    // A context stays busy until every return of its command is back
    wait_cycles(20);
    busy = holds_returns(decode_failure) + holds_returns(fault_failure);
    ring_read(slice_register(2, 'h00), status, "slice 2 STATUS");
    if (status[12:8] !== 5'(busy) || status[0] !== (busy == 0)) begin
      fail($sformatf("slice 2 STATUS %08h with %0d ended commands waiting for returns", status, busy));
    end

    // Contexts turn over while the returns are held
    for (int n = 0; n < 40; n++) begin
      push(builder.random_command(2, shape_default(), 8'(random.range(0, 255))));
    end
    waited = 0;
    while ((command_queue.size() != 0 || live.size() != 0) && waited < 20000) begin
      @(posedge clk);
      waited++;
    end

    // Late returns are taken and dropped, then the contexts are used again
    release_returns(decode_failure, 5);
    release_returns(fault_failure, 5);
    for (int n = 0; n < 40; n++) begin
      filler = builder.random_command(2, shape_default(), 8'(random.range(0, 255)));
      push(filler);
    end
    wait_idle(20000, "error with returns outstanding");
  endtask

  function automatic int holds_returns(sgl_tb_command command);
    foreach (reads[i]) begin
      if (reads[i].owner == command) begin
        return 1;
      end
    end
    foreach (translations[i]) begin
      if (translations[i].owner == command) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic int count_held_reads();
    int count;
    count = 0;
    foreach (reads[i]) begin
      count += reads[i].held;
    end
    return count;
  endfunction

  function automatic int count_held_translations();
    int count;
    count = 0;
    foreach (translations[i]) begin
      count += translations[i].held;
    end
    return count;
  endfunction

  // Held returns of one command come back after a delay
  function automatic void release_returns(sgl_tb_command command, int delay, bit reads_too = 1'b1);
    command.hold_all_pages = 1'b0;
    command.hold_pages.delete();
    foreach (translations[i]) begin
      if (translations[i].owner == command && translations[i].held) begin
        translations[i].held        = 1'b0;
        translations[i].ready_cycle = cycle + delay;
      end
    end
    if (reads_too) begin
      command.hold_reads_from = '1;
      foreach (reads[i]) begin
        if (reads[i].owner == command && reads[i].held) begin
          reads[i].held        = 1'b0;
          reads[i].ready_cycle = cycle + delay;
        end
      end
    end
  endfunction

  // One command more than a full slice holds waits, and so does the one behind it
  task automatic ordering_command_credits();
    sgl_tb_command held [$];
    sgl_tb_command extra;
    sgl_tb_command behind;
    bit [31:0]     status;
    longint        first_end;
    int            waited;

    for (int n = 0; n < ACTIVE_CMDS; n++) begin
      held.push_back(inline_only(1, 0, data_block(builder.random_data_address(), 32'h100), "holding a context"));
      held[n].hold_all_pages = 1'b1;
      push(held[n]);
    end
    foreach (held[n]) begin
      wait_translations(held[n], 1);
    end
    wait_cycles(20);
    ring_read(slice_register(1, 'h00), status, "slice 1 STATUS");
    if (status[0] !== 1'b0 || status[12:8] !== 5'(ACTIVE_CMDS)) begin
      fail($sformatf("slice 1 STATUS %08h with %0d contexts busy", status, ACTIVE_CMDS));
    end

    extra  = inline_only(1, 0, data_block(builder.random_data_address(), 32'h100), "one more for slice 1");
    behind = inline_only(5, 0, data_block(builder.random_data_address(), 32'h100), "behind the extra one");
    push(extra);
    push(behind);
    wait_cycles(300);
    if (behind.accepted) begin
      fail("a command behind one for a full slice was accepted");
    end
    if (extra.translation_requests != 0) begin
      fail("a command started in a full slice");
    end

    // One context frees
    release_returns(held[3], 0);
    waited = 0;
    while (!held[3].ended && waited < 500) begin
      @(posedge clk);
      waited++;
    end
    first_end = held[3].end_cycle;
    waited = 0;
    while (!behind.accepted && waited < 500) begin
      @(posedge clk);
      waited++;
    end
    if (!behind.accepted) begin
      fail("the command behind did not go once a context was freed");
    end else if (behind.accept_cycle <= first_end) begin
      fail("the command behind went before a context was freed");
    end
    if (extra.first_translation_cycle >= 0 && extra.first_translation_cycle <= first_end) begin
      fail("the extra command started before a context was freed");
    end

    foreach (held[n]) begin
      release_returns(held[n], 1);
    end
    release_returns(extra, 1);
    wait_idle(5000, "command credits");
    ring_read(slice_register(1, 'h00), status, "slice 1 STATUS");
    if (status[0] !== 1'b1 || status[12:8] !== 5'h0) begin
      fail($sformatf("slice 1 STATUS %08h when idle", status));
    end
  endtask

  // Every context of every slice busy. The responses come back youngest
  // first while the DMA credits are held, so each slice then holds ready
  // heads of all its commands and must release the oldest first.
  task automatic ordering_full_slices();
    sgl_tb_command   commands [SLICES][ACTIVE_CMDS];
    bit [DESC_W-1:0] list [$];
    bit [31:0]     status;
    int            waited;

    dma_credit_stop = 1'b1;
    for (int n = 0; n < 32; n++) begin
      push(inline_only(n % SLICES, 0, data_block(builder.random_page_address(), 32'h80), "credit filler"));
    end
    waited = 0;
    while (!(command_queue.size() == 0 && !presenting && live.size() == 0) && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    if (dma_credits != 0) begin
      fail($sformatf("%0d DMA credits left after 32 requests without returns", dma_credits));
    end

    for (int k = 0; k < SLICES; k++) begin
      release_log[k].delete();
    end
    log_releases = 1'b1;
    for (int n = 0; n < ACTIVE_CMDS; n++) begin
      for (int k = 0; k < SLICES; k++) begin
        list.delete();
        list.push_back(data_block(builder.random_page_address(), 32'h1000));
        for (int i = 0; i < 7; i++) begin
          list.push_back(bit_bucket(32'h40));
        end
        commands[k][n] = one_segment(k, 0, list, $sformatf("context %0d of slice %0d", n, k));
        commands[k][n].hold_all_pages = 1'b1;
        push(commands[k][n]);
      end
    end
    for (int k = 0; k < SLICES; k++) begin
      foreach (commands[k][n]) begin
        wait_translations(commands[k][n], 1);
      end
    end
    wait_cycles(20);
    for (int k = 0; k < SLICES; k++) begin
      ring_read(slice_register(k, 'h00), status, $sformatf("slice %0d STATUS", k));
      if (status[0] !== 1'b0 || status[12:8] !== 5'(ACTIVE_CMDS)) begin
        fail($sformatf("slice %0d STATUS %08h with every context busy", k, status));
      end
    end

    for (int k = 0; k < SLICES; k++) begin
      foreach (commands[k][n]) begin
        release_returns(commands[k][n], 2 + (ACTIVE_CMDS - 1 - n) * 6);
      end
    end
    wait_cycles(ACTIVE_CMDS * 6 + 200);
    dma_credit_stop = 1'b0;
    wait_idle(5000, "every context busy");

    // Picks made before every head was ready fill the row buffer and the
    // merge's entries at the foot with pieces of the youngest commands. Every
    // later pick sees the heads of all the slice's commands ready, so each
    // command's pieces follow those of the commands older than it.
    for (int k = 0; k < SLICES; k++) begin
      int first;
      first = release_log[k].size() - 1;
      while (first > 0 && release_log[k][first - 1].accept_cycle <= release_log[k][first].accept_cycle) begin
        first--;
      end
      if (first > 2 * DMA_BUFFER) begin
        fail($sformatf("slice %0d released %s before the older %s, %0d pieces from the start", k,
                       release_log[k][first - 1].name, release_log[k][first].name, first));
      end
      if (release_log[k].size() != 8 * ACTIVE_CMDS) begin
        fail($sformatf("slice %0d released %0d pieces of %0d", k, release_log[k].size(), 8 * ACTIVE_CMDS));
      end
      note($sformatf("slice %0d: %0d pieces before the heads were all ready, then oldest first", k, first));
    end
    log_releases = 1'b0;
    for (int k = 0; k < SLICES; k++) begin
      ring_read(slice_register(k, 'h00), status, $sformatf("slice %0d STATUS", k));
      if (status[0] !== 1'b1 || status[12:8] !== 5'h0) begin
        fail($sformatf("slice %0d STATUS %08h after every context ended", k, status));
      end
    end
  endtask

  function automatic int slice_reads(int slice);
    int count;
    count = 0;
    foreach (reads[i]) begin
      count += (reads[i].tag[7:5] == 3'(slice));
    end
    return count;
  endfunction

  task automatic wait_slice_reads(int slice, int count, string what);
    int waited;
    waited = 0;
    while (slice_reads(slice) < count && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    if (slice_reads(slice) < count) begin
      fail($sformatf("slice %0d has %0d reads outstanding with %s, expected %0d", slice, slice_reads(slice), what, count));
    end
  endtask

  // Every fetch tag of one slice busy with reads that the transaction layer
  // holds. The read that took the last free tag comes back first, and its
  // block is decoded while no other tag is free.
  task automatic ordering_fetch_tags(int slice);
    sgl_tb_command chains [$];
    sgl_tb_command singles [$];
    sgl_tb_command extra;
    sgl_tb_read    last_read;

    // Seven chains read four blocks ahead each
    for (int n = 0; n < 7; n++) begin
      builder.start();
      void'(builder.segment());
      for (int d = 0; d < 4 * BLOCK_DESCS; d++) begin
        builder.add(data_block(builder.random_data_address(), 32'(random.range(1, 3000))));
      end
      void'(builder.segment());
      builder.add(some_data());
      chains.push_back(builder.finish(slice, n % 2, 8'(random.range(0, 255)), "four blocks ahead"));
      chains[n].hold_reads_from = '0;
      push(chains[n]);
    end
    wait_slice_reads(slice, 7 * 4, "seven chains");

    // Lists of one last segment take the remaining tags one by one
    for (int n = 0; n < FETCH_TAGS - 7 * 4; n++) begin
      singles.push_back(one_segment(slice, 0, '{some_data(), bit_bucket(32'h40), some_data()}, "one block"));
      singles[n].hold_reads_from = '0;
      push(singles[n]);
      wait_slice_reads(slice, 7 * 4 + n + 1, "one-block lists");
    end
    foreach (reads[i]) begin
      if (reads[i].tag[7:5] == 3'(slice)) begin
        last_read = reads[i];
      end
    end

    // No read beyond the last tag
    extra = one_segment(slice, 1, '{some_data(), some_data()}, "one block more than the tags");
    extra.hold_reads_from = '0;
    push(extra);
    wait_cycles(200);
    if (slice_reads(slice) != FETCH_TAGS || extra.reads != 0) begin
      fail($sformatf("slice %0d has %0d reads outstanding with every fetch tag taken", slice, slice_reads(slice)));
    end

    if (last_read != null) begin
      last_read.held        = 1'b0;
      last_read.ready_cycle = cycle;
    end
    wait_cycles(100);
    foreach (chains[n]) begin
      release_returns(chains[n], 1);
    end
    foreach (singles[n]) begin
      release_returns(singles[n], 1);
    end
    release_returns(extra, 1);
    wait_idle(8000, "every fetch tag busy");
  endtask

  // The heads of four commands wait for their translations while the rest of
  // their pieces fill 31 of the slice's 32 slot groups. The oldest command
  // then gets the last group for its first piece, and its other three follow
  // into that group once the heads return. In the first round a fault on each
  // head ends its command, which must give back every group it held.
  task automatic ordering_segment_store(int slice);
    sgl_tb_command late;
    sgl_tb_command filling [4];
    bit [63:0]     address;
    bit [7:0]      function_number;
    int            pages [4] = '{32, 32, 32, 28};
    int            waited;

    for (int round = 0; round < 2; round++) begin
      late = one_segment(slice, 0, '{data_block(builder.random_page_address(), 32'h1000),
                                     data_block(builder.random_page_address(), 32'h1000),
                                     data_block(builder.random_page_address(), 32'h1000),
                                     data_block(builder.random_page_address(), 32'h1000)}, "four pieces into the last group");
      late.hold_reads_from = '0;
      push(late);
      for (int n = 0; n < 4; n++) begin
        address         = builder.random_page_address();
        function_number = 8'(random.range(0, 255));
        if (round == 0) begin
          builder.map.fault(function_number, address[63:12], 8'h0C);
        end
        builder.start();
        builder.direct(data_block(address, 32'(pages[n] * 4096)));
        filling[n] = builder.finish(slice, 0, function_number, round == 0 ? "store fill, fault on the head" : "store fill");
        filling[n].hold_pages[address[63:12]] = 1'b1;
        push(filling[n]);
      end
      foreach (filling[n]) begin
        wait_translations(filling[n], pages[n]);
      end
      wait_cycles(20);

      release_returns(late, 1);
      waited = 0;
      while (late.translation_requests == 0 && waited < 300) begin
        @(posedge clk);
        waited++;
      end
      if (late.translation_requests == 0) begin
        fail($sformatf("slice %0d, round %0d: no piece of the oldest command took the last free slot group", slice, round));
      end
      foreach (filling[n]) begin
        release_returns(filling[n], 1);
      end
      waited = 0;
      while (!late.ended && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      if (!late.ended) begin
        fail($sformatf("slice %0d, round %0d: the command in the last slot group did not end", slice, round));
      end
      wait_idle(5000, "segment store fill");
    end
  endtask

  function automatic void release_reads(sgl_tb_command command);
    command.hold_reads_from = '1;
    foreach (reads[i]) begin
      if (reads[i].owner == command && reads[i].held) begin
        reads[i].held        = 1'b0;
        reads[i].ready_cycle = cycle;
      end
    end
  endfunction

  // A command ends with a fault while its final piece waits in the decoder
  // behind a piece of another command that has no translation tag. Its
  // context must stay busy until that piece has been taken and dropped, so a
  // command sent meanwhile goes to another context and gets none of it.
  task automatic ordering_stalled_piece(int slice);
    sgl_tb_command holders [$];
    sgl_tb_command victim;
    sgl_tb_command other;
    sgl_tb_command behind;
    bit [63:0]     address;
    bit [7:0]      function_number;
    int            pages;
    int            waited;

    // Six commands hold all translation tags but one
    for (int n = 0; n < 6; n++) begin
      pages = n == 5 ? XLT_TAGS - 1 - 5 * 5 : 5;
      holders.push_back(inline_only(slice, 0, data_block(builder.random_page_address(), 32'(pages * 4096)),
                                    "holding translation tags"));
      holders[n].hold_all_pages = 1'b1;
      push(holders[n]);
      wait_translations(holders[n], pages);
    end

    // The last tag goes to the faulting head; the final piece is in a later block
    address         = builder.random_page_address();
    function_number = 8'(random.range(0, 255));
    builder.map.fault(function_number, address[63:12], 8'h21);
    builder.start();
    void'(builder.segment());
    builder.add(data_block(address, 32'h1000));
    for (int d = 0; d < BLOCK_DESCS - 1; d++) begin
      builder.add(data_block(builder.random_data_address(), 32'h0));
    end
    builder.add(data_block(builder.random_page_address(), 32'h1000));
    victim = builder.finish(slice, 0, function_number, "fault with the final piece stalled");
    victim.hold_reads_from = victim.regions[0].address + 16;
    victim.hold_all_pages  = 1'b1;
    push(victim);
    wait_translations(victim, 1);

    // A piece of another command waits at the decoder output for a tag
    other = one_segment(slice, 0, '{data_block(builder.random_page_address(), 32'h800)}, "waiting for a tag");
    other.hold_reads_from = '0;
    other.hold_all_pages  = 1'b1;
    push(other);
    waited = 0;
    while (other.reads == 0 && waited < 500) begin
      @(posedge clk);
      waited++;
    end
    release_reads(other);
    wait_cycles(40);
    release_reads(victim);
    wait_cycles(40);

    // The fault ends the command, and a new one arrives
    release_returns(victim, 1);
    waited = 0;
    while (!victim.ended && waited < 500) begin
      @(posedge clk);
      waited++;
    end
    if (!victim.ended) begin
      fail("the command with a faulting head did not end");
    end
    wait_cycles(30);
    behind = inline_only(slice, 0, bit_bucket(32'h300), "sent while a dropped piece waits");
    push(behind);
    wait_cycles(60);

    foreach (holders[n]) begin
      release_returns(holders[n], 1);
    end
    release_returns(other, 1);
    wait_idle(5000, "stalled piece");
  endtask

  // Translation requests of the slices in a set, each with one long data
  // block, share the port in equal turns
  task automatic ordering_fair_share(bit [SLICES-1:0] active);
    sgl_tb_command commands [$];
    longint        start_count [SLICES];
    longint        share [SLICES];
    longint        total;
    int            sources;
    int            waited;
    bit            started;

    sources = $countones(active);
    for (int k = 0; k < SLICES; k++) begin
      if (active[k]) begin
        commands.push_back(inline_only(k, 0, data_block(builder.random_page_address(), 32'h80000),
                                       $sformatf("long block in slice %0d", k)));
        push(commands[$]);
      end
    end
    waited  = 0;
    started = 1'b0;
    while (!started && waited < 2000) begin
      started = 1'b1;
      foreach (commands[i]) begin
        started &= commands[i].translation_requests >= 8;
      end
      @(posedge clk);
      waited++;
    end
    wait_cycles(20);
    for (int k = 0; k < SLICES; k++) begin
      start_count[k] = xlt_per_slice[k];
    end
    wait_cycles(40 * sources);
    total = 0;
    for (int k = 0; k < SLICES; k++) begin
      share[k] = xlt_per_slice[k] - start_count[k];
      total += share[k];
    end
    for (int k = 0; k < SLICES; k++) begin
      if (active[k] && (share[k] * sources * 10 < total * 8 || share[k] * sources * 10 > total * 12)) begin
        fail($sformatf("slices %b: slice %0d had %0d of %0d translation requests", active, k, share[k], total));
      end else if (!active[k] && share[k] != 0) begin
        fail($sformatf("slices %b: idle slice %0d had %0d translation requests", active, k, share[k]));
      end
    end
    note($sformatf("slices %b share %0d translation requests: %0d %0d %0d %0d %0d %0d %0d %0d", active, total,
                   share[0], share[1], share[2], share[3], share[4], share[5], share[6], share[7]));
    wait_idle(8000, "fair share");
  endtask

  task automatic run_ordering();
    profile_random(0);
    xlt_miss_percent = 0;
    rsp_shuffle      = 1'b0;
    rsp_gap_percent  = 0;
    start_up();
    ordering_release_collision();
    profile_random(1);
    ordering_error_outstanding();
    profile_fast();
    ordering_command_credits();
    ordering_full_slices();
    ordering_fetch_tags(6);
    ordering_segment_store(6);
    ordering_stalled_piece(2);
    ordering_fair_share(8'b1111_1111);
    ordering_fair_share(8'b1011_1111);
    ordering_fair_share(8'b0111_1111);
    ordering_fair_share(8'b0000_1111);
    ordering_fair_share(8'b1111_0000);
    ordering_fair_share(8'b1111_1011);
    check_command_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  task automatic random_traffic(int count, int avoid_slice = -1);
    int slice;
    int epoch;
    epoch = traffic_epoch;
    traffic_processes++;
    for (int n = 0; n < count && epoch == traffic_epoch; n++) begin
      while (command_queue.size() >= 4 && epoch == traffic_epoch) begin
        @(posedge clk);
      end
      if (epoch != traffic_epoch) begin
        break;
      end
      do begin
        slice = int'(random.range(0, SLICES - 1));
      end while (slice == avoid_slice);
      push(builder.random_command(slice, shape_default(), 8'(random.range(0, 255))));
    end
    traffic_processes--;
  endtask

  // A ring read of ID overlapped by a core reset that starts some time after it
  task automatic reset_during_ring_read(real delay_ns, int length);
    bit        answered;
    bit        error;
    bit [31:0] data;
    real       answer_time;
    int        first;
    first = ring_seen.size();
    fork
      ring_access(1'b0, 16'h0000, 32'h0, answered, error, data, 300);
      begin
        @(posedge ring_clk);
        #(delay_ns);
        core_reset(length, $sformatf("%0.1f ns after a ring read", delay_ns));
      end
    join
    answer_time = 0.0;
    for (int i = first; i < ring_seen.size(); i++) begin
      if (ring_seen[i].data[RING_RESP_BIT] && ring_seen[i].data[RING_ADDR_LSB +: 16] == 16'h0000) begin
        answer_time = ring_seen[i].time_ns;
        break;
      end
    end
    if (!answered) begin
      fail($sformatf("ring read overlapping a core reset (delay %0.1f ns) not answered", delay_ns));
    end else if (error) begin
      if (data !== 32'h0) begin
        fail($sformatf("error response with data %08h", data));
      end
      if (answer_time < reset_fall_time) begin
        fail("ring read answered with error before the core reset started");
      end
    end else if (data !== 32'h5347_4C01) begin
      fail($sformatf("ring read overlapping a core reset (delay %0.1f ns) answered good with data %08h",
                     delay_ns, data));
    end else if (answer_time > reset_fall_time + 4.0 * 5.0) begin
      fail($sformatf("ring read answered good %0.1f ns after a core reset started", answer_time - reset_fall_time));
    end
    note($sformatf("ring read of ID, core reset %0.1f ns after it: error %0d data %08h, answered %0.1f ns after the reset",
                   delay_ns, error, data, answer_time - reset_fall_time));
  endtask

  task automatic stale_returns(int slice, int beats, int responses, ref bit [7:0] fetch_tags [$], ref bit [7:0] xlt_tags [$]);
    int given_beats;
    int given_responses;
    given_beats     = 0;
    given_responses = 0;
    foreach (fetch_tags[i]) begin
      if (fetch_tags[i][7:5] == 3'(slice) && given_beats < beats) begin
        stale_beats.push_back(fetch_tags[i]);
        given_beats++;
      end
    end
    foreach (xlt_tags[i]) begin
      if (xlt_tags[i][7:5] == 3'(slice) && given_responses < responses) begin
        stale_responses.push_back(xlt_tags[i]);
        given_responses++;
      end
    end
    while (given_beats < beats) begin
      stale_beats.push_back({3'(slice), 5'(random.range(0, 31))});
      given_beats++;
    end
    while (given_responses < responses) begin
      stale_responses.push_back({3'(slice), 5'(random.range(0, 31))});
      given_responses++;
    end
    note($sformatf("stale returns to slice %0d: %0d beats, %0d responses", slice, beats, responses));
  endtask

  task automatic run_reset_core();
    bit [31:0] value;
    bit        answered;
    bit        error;
    real       delays [8];

    profile_random(1);
    start_up();
    wait_idle(3000, "start");

    // Mid-traffic, with slice 1 kept quiet afterwards
    fork
      random_traffic(60);
    join_none
    wait_cycles(1200);
    core_reset(RESET_CYCLES, "mid traffic", 1'b1);
    note($sformatf("dropped %0d fetch tags and %0d translation tags", stale_fetch_tags.size(), stale_xlt_tags.size()));
    wait_idle(20000, "first commands after reset");

    // Stale returns for slice 1, which has nothing outstanding now
    ring_read_expect(slice_register(1, 'h04), 32'h1, "slice 1 DROP_CPL after a stale beat in the first ready cycle");
    ring_read_expect(slice_register(1, 'h08), 32'h1, "slice 1 DROP_RSP after a stale response in the first ready cycle");
    stale_returns(1, 3, 2, stale_fetch_tags, stale_xlt_tags);
    wait_idle(2000, "stale returns");
    ring_read_expect(slice_register(1, 'h04), 32'h4, "slice 1 DROP_CPL");
    ring_read_expect(slice_register(1, 'h08), 32'h3, "slice 1 DROP_RSP");
    ring_write(slice_register(1, 'h04), 32'hFFFF_FFFF, "slice 1 DROP_CPL");
    ring_write(slice_register(1, 'h08), 32'hFFFF_FFFF, "slice 1 DROP_RSP");
    ring_read_expect(slice_register(1, 'h04), 32'h0, "slice 1 DROP_CPL after clear");
    ring_read_expect(slice_register(1, 'h08), 32'h0, "slice 1 DROP_RSP after clear");

    // A beat after the read's last, and a response for a finished translation
    push(one_segment(1, 0, '{some_data(), some_data(), some_data()}, "quiet slice, one read"));
    wait_idle(3000, "quiet slice");
    stale_beats.push_back(last_fetch[1]);
    stale_responses.push_back(last_xlt[1]);
    wait_idle(2000, "late returns");
    ring_read_expect(slice_register(1, 'h04), 32'h1, "slice 1 DROP_CPL after a late beat");
    ring_read_expect(slice_register(1, 'h08), 32'h1, "slice 1 DROP_RSP after a late response");

    // Short reset during traffic with slow misses
    fork
      random_traffic(40);
    join_none
    wait_cycles(900);
    core_reset(RESET_GRACE, "short, mid traffic");
    wait_idle(20000, "after the short reset");

    // Ring reads overlapping a core reset, over the phases of the access
    delays = '{0.0, 2.0, 5.0, 9.0, 14.0, 22.0, 35.0, 60.0};
    for (int i = 0; i < 8; i++) begin
      reset_during_ring_read(delays[i], i % 2 == 0 ? RESET_GRACE : RESET_CYCLES);
      wait_idle(3000, "ring read in reset");
    end

    // Ring reads and forwarding while the core is held in reset
    @(posedge clk);
    reset_hold = 300;
    wait_cycles(20);
    ring_access(1'b0, slice_register(0, 'h0C), 32'h0, answered, error, value);
    if (!answered || !error || value !== 32'h0) begin
      fail($sformatf("ring read of CMD_DONE in core reset: answered %0d error %0d data %08h", answered, error, value));
    end
    ring_access(1'b0, 16'h0000, 32'h0, answered, error, value);
    if (!answered || !error || value !== 32'h0) begin
      fail($sformatf("ring read of ID in core reset: answered %0d error %0d data %08h", answered, error, value));
    end
    expect_forward(ring_packet(1'b0, 16'h0040, 32'h1357_9BDF, 5'h02), "request for node 2 in core reset");
    while (reset_hold > 0) begin
      @(posedge clk);
    end
    wait_core_up(1000);
    push(one_segment(3, 0, '{some_data(), bit_bucket(32'h40)}, "after the long reset"));
    wait_idle(3000, "after the long reset");
    ring_read_expect(16'h0000, 32'h5347_4C01, "ID after the core reset");
    check_command_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Register ring
  // ---------------------------------------------------------------------------

  task automatic expect_forward(bit [55:0] packet, string what);
    int first;
    int sent;
    bit seen;
    first = ring_seen.size();
    ring_send.push_back(packet);
    repeat (6) begin
      @(posedge ring_clk);
    end
    #0.1;
    sent = -1;
    foreach (ring_sent[i]) begin
      if (ring_sent[i].data == packet) begin
        sent = i;
      end
    end
    seen = 1'b0;
    for (int i = first; i < ring_seen.size(); i++) begin
      if (ring_seen[i].data == packet) begin
        seen = 1'b1;
        if (sent >= 0 && ring_seen[i].cycle != ring_sent[sent].cycle + 2) begin
          fail($sformatf("%s forwarded %0d ring cycles after it arrived", what,
                         ring_seen[i].cycle - ring_sent[sent].cycle - 1));
        end
      end
    end
    if (!seen) begin
      fail($sformatf("%s not forwarded", what));
    end
  endtask

  task automatic ring_read_masked(bit [15:0] address, bit [31:0] mask, bit [31:0] expected, string what);
    bit [31:0] data;
    ring_read(address, data, what);
    if ((data & mask) !== expected) begin
      fail($sformatf("ring read of %s (%04h) gave %08h, expected %08h under mask %08h", what, address, data, expected, mask));
    end
  endtask

  // Response to the node with this address, from an index of the ring log on
  function automatic int ring_response(int first, bit [15:0] address);
    for (int i = first; i < ring_seen.size(); i++) begin
      if (ring_seen[i].data[RING_RESP_BIT] &&
          ring_seen[i].data[RING_NODE_LSB +: RING_NODE_W] == RING_NODE &&
          ring_seen[i].data[RING_ADDR_LSB +: 16] == address) begin
        return i;
      end
    end
    return -1;
  endfunction

  task automatic run_ring();
    bit        answered;
    bit        error;
    bit [31:0] data;
    bit [15:0] unmapped [7];
    int        first;
    int        index;

    profile_random(0);
    start_up();

    // Identity, unmapped addresses and registers at rest
    ring_read_expect(16'h0000, 32'h5347_4C01, "ID");
    unmapped = '{16'h0014, 16'h0020, 16'h00FC, 16'h0114, 16'h0200, 16'h0FFC, 16'hFFFC};
    foreach (unmapped[i]) begin
      ring_access(1'b0, unmapped[i], 32'h0, answered, error, data);
      if (!answered || !error || data !== 32'h0) begin
        fail($sformatf("unmapped read %04h: answered %0d error %0d data %08h", unmapped[i], answered, error, data));
      end
    end
    for (int k = 0; k < SLICES; k++) begin
      ring_read_masked(slice_register(k, 'h00), 32'h0000_1F01, 32'h0000_0001, $sformatf("slice %0d STATUS at rest", k));
      ring_read_expect(slice_register(k, 'h04), 32'h0, $sformatf("slice %0d DROP_CPL at rest", k));
      ring_read_expect(slice_register(k, 'h08), 32'h0, $sformatf("slice %0d DROP_RSP at rest", k));
    end

    // Forwarding, one packet and four back to back
    expect_forward(ring_packet(1'b0, 16'h0000, 32'hDEAD_BEEF, 5'h03), "request for node 3");
    expect_forward(ring_packet(1'b1, 16'h1234, 32'h0123_4567, 5'h1F), "write for node 31");
    expect_forward(ring_packet(1'b0, 16'h0000, 32'h5555_AAAA, 5'h10) | (56'h1 << RING_RESP_BIT), "response for node 16");
    expect_forward(ring_packet(1'b0, 16'h0004, 32'h0, 5'h00) | (56'h1 << RING_RESP_BIT) | (56'h1 << RING_ERROR_BIT),
                   "error response for node 0");
    first = ring_seen.size();
    for (int i = 0; i < 4; i++) begin
      ring_send.push_back(ring_packet(1'b0, 16'(i * 4), 32'(i), 5'(i + 1)));
    end
    repeat (10) begin
      @(posedge ring_clk);
    end
    #0.1;
    for (int i = 0; i < 4; i++) begin
      if (first + i >= ring_seen.size() || ring_seen[first + i].data != ring_packet(1'b0, 16'(i * 4), 32'(i), 5'(i + 1))) begin
        fail($sformatf("back-to-back forwarded packet %0d missing or out of order", i));
      end else if (i > 0 && ring_seen[first + i].cycle != ring_seen[first + i - 1].cycle + 1) begin
        fail("back-to-back packets not forwarded back to back");
      end
    end

    // A second request while one is open is refused at once
    first = ring_seen.size();
    ring_send.push_back(ring_packet(1'b0, slice_register(2, 'h00), 32'h0));
    ring_send.push_back(ring_packet(1'b0, 16'h0000, 32'h0));
    repeat (100) begin
      @(posedge ring_clk);
    end
    #0.1;
    index = ring_response(first, slice_register(2, 'h00));
    if (index < 0 || ring_seen[index].data[RING_ERROR_BIT] || (ring_seen[index].data[12:0] & 13'h1F01) != 13'h0001) begin
      fail("first of two back-to-back requests not answered with slice 2 STATUS");
    end
    index = ring_response(first, 16'h0000);
    if (index < 0 || !ring_seen[index].data[RING_ERROR_BIT]) begin
      fail("second request while one is open not answered with error");
    end
    ring_read_expect(16'h0000, 32'h5347_4C01, "ID after the refused request");

    // A response waits for a free slot behind forwarded packets
    first = ring_seen.size();
    ring_send.push_back(ring_packet(1'b0, slice_register(4, 'h00), 32'h0));
    for (int i = 0; i < 30; i++) begin
      ring_send.push_back(ring_packet(1'b1, 16'(16'h4000 + i), 32'(i * 7), 5'h0A));
    end
    repeat (80) begin
      @(posedge ring_clk);
    end
    #0.1;
    for (int i = 0; i < 30; i++) begin
      bit [55:0] packet;
      int        sent_index;
      packet     = ring_packet(1'b1, 16'(16'h4000 + i), 32'(i * 7), 5'h0A);
      sent_index = -1;
      index      = -1;
      foreach (ring_sent[j]) begin
        if (ring_sent[j].data == packet) begin
          sent_index = j;
        end
      end
      for (int j = first; j < ring_seen.size(); j++) begin
        if (ring_seen[j].data == packet) begin
          index = j;
        end
      end
      if (index < 0 || sent_index < 0) begin
        fail($sformatf("forwarded packet %0d of a burst lost", i));
      end else if (ring_seen[index].cycle != ring_sent[sent_index].cycle + 2) begin
        fail($sformatf("forwarded packet %0d of a burst delayed to ring cycle %0d", i, ring_seen[index].cycle));
      end
    end
    index = ring_response(first, slice_register(4, 'h00));
    if (index < 0 || ring_seen[index].data[RING_ERROR_BIT]) begin
      fail("read behind a burst of forwarded packets not answered");
    end

    // Counters with traffic and stale returns
    random_traffic(40, 6);
    wait_idle(20000, "counted traffic");
    check_command_counters();
    stale_beats.push_back({3'd6, 5'd3});
    stale_beats.push_back({3'd6, 5'd17});
    stale_beats.push_back({3'd6, 5'd31});
    stale_responses.push_back({3'd6, 5'd9});
    wait_idle(2000, "stale returns");
    ring_read_expect(slice_register(6, 'h04), 32'h3, "slice 6 DROP_CPL");
    ring_read_expect(slice_register(6, 'h08), 32'h1, "slice 6 DROP_RSP");
    ring_write(slice_register(6, 'h04), 32'hFFFF_FFFF, "slice 6 DROP_CPL");
    ring_read_expect(slice_register(6, 'h04), 32'h0, "slice 6 DROP_CPL after clear");
    ring_read_expect(slice_register(6, 'h08), 32'h1, "slice 6 DROP_RSP after the other cleared");
    clear_command_counters();
    check_command_counters();

    // Writes to read-only and unmapped registers change nothing
    foreach (unmapped[i]) begin
      ring_access(1'b1, unmapped[i], 32'hFFFF_FFFF, answered, error, data);
      if (!answered) begin
        fail($sformatf("write to unmapped %04h not answered", unmapped[i]));
      end
    end
    for (int i = 0; i < 6; i++) begin
      bit [15:0] read_only [6];
      read_only = '{16'h0000, 16'h0008, 16'h000C, 16'h0010, 16'h0100, 16'h01E0};
      ring_access(1'b1, read_only[i], 32'hFFFF_FFFF, answered, error, data);
      if (!answered) begin
        fail($sformatf("write to read-only %04h not answered", read_only[i]));
      end
    end
    ring_read_expect(16'h0000, 32'h5347_4C01, "ID after a write");
    ring_read_expect(16'h0008, 32'h0, "BIST_FAIL0 after a write");
    ring_read_expect(16'h000C, 32'h0, "BIST_FAIL1 after a write");
    ring_read_expect(16'h0010, 32'h0, "BIST_FAIL2 after a write");
    ring_read_masked(slice_register(0, 'h00), 32'h0000_1F01, 32'h0000_0001, "slice 0 STATUS after a write");
    ring_read_masked(slice_register(7, 'h00), 32'h0000_1F01, 32'h0000_0001, "slice 7 STATUS after a write");
    ring_write(16'h0004, 32'h0, "BIST_CTRL without start");
    wait_cycles(100);
    ring_read_masked(16'h0004, 32'h0000_0700, 32'h0, "BIST_CTRL after a write without start");

    // Ring reset during a core register access, with core traffic going on
    fork
      random_traffic(50);
    join_none
    wait_cycles(300);
    fork
      ring_access(1'b0, slice_register(5, 'h0C), 32'h0, answered, error, data, 30);
      begin
        @(posedge ring_clk);
        @(posedge ring_clk);
        ring_reset_hold = 12;
      end
    join
    while (ring_reset_hold > 0 || !ring_rst_n) begin
      @(posedge ring_clk);
    end
    first = ring_seen.size();

    // The two ring cycles after the release drop packets; the third takes them
    @(posedge ring_clk);
    ring_read_expect(16'h0000, 32'h5347_4C01, "ID in the third ring cycle after the ring reset");
    if (ring_response(first, slice_register(5, 'h0C)) >= 0) begin
      fail("an access abandoned in the ring reset was answered after it");
    end

    // An access in the first ring cycle after a second ring reset
    ring_reset_hold = 10;
    @(posedge ring_clk);
    while (ring_reset_hold > 0 || !ring_rst_n) begin
      @(posedge ring_clk);
    end
    ring_access(1'b0, 16'h0000, 32'h0, answered, error, data, 60);
    note($sformatf("ring read in the first cycle after the ring reset: answered %0d error %0d data %08h",
                   answered, error, data));
    if (answered && (error || data !== 32'h5347_4C01)) begin
      fail($sformatf("first read after the ring reset answered error %0d data %08h", error, data));
    end
    ring_read_expect(16'h0000, 32'h5347_4C01, "ID after the second ring reset");

    // Requests in each ring cycle after a ring reset, while the ring side
    // still waits for the acknowledge to settle
    for (int delay = 0; delay < 5; delay++) begin
      ring_reset_hold = 10;
      @(posedge ring_clk);
      while (ring_reset_hold > 0 || !ring_rst_n) begin
        @(posedge ring_clk);
      end
      repeat (delay) begin
        @(posedge ring_clk);
      end
      ring_access(1'b0, 16'h0000, 32'h0, answered, error, data, 60);
      note($sformatf("ring read %0d cycles after the ring reset: answered %0d error %0d data %08h",
                     delay, answered, error, data));
      if (answered && (error || data !== 32'h5347_4C01)) begin
        fail($sformatf("read %0d cycles after the ring reset answered error %0d data %08h", delay, error, data));
      end
      if (!answered && delay >= 2) begin
        fail($sformatf("read %0d cycles after the ring reset was not answered", delay));
      end
    end
    wait_idle(20000, "traffic through the ring reset");
    check_command_counters();
    ring_read_masked(slice_register(5, 'h00), 32'h0000_1F01, 32'h0000_0001, "slice 5 STATUS after the ring reset");
    ring_stale_every_tag();
    ring_slow_core();
  endtask

  // With the core clock slowed to 40 ns the core side still holds its
  // acknowledge of a slice read for several ring cycles after a ring reset
  // that abandons the read. The read sent in the first cycle after the reset
  // must wait for that acknowledge to fall and then get its own data. Each
  // reset starts after the acknowledge has risen. One that starts earlier
  // lets the late acknowledge answer the next read, which cannot happen with
  // the core clock at 1 ns.
  task automatic ring_slow_core();
    real       saved_period;
    bit        answered;
    bit        error;
    bit [31:0] data;
    int        delays [3] = '{56, 60, 64};

    wait_idle(3000, "before the slow core clock");
    saved_period = period_ns;
    period_ns    = 40.0;
    wait_cycles(4);
    foreach (delays[i]) begin
      ring_send.push_back(ring_packet(1'b0, slice_register(3, 'h00), 32'h0));
      repeat (delays[i]) begin
        @(posedge ring_clk);
      end
      ring_reset_hold = 8;
      @(posedge ring_clk);
      while (ring_reset_hold > 0 || !ring_rst_n) begin
        @(posedge ring_clk);
      end
      repeat (2) begin
        @(posedge ring_clk);
      end
      ring_access(1'b0, 16'h0000, 32'h0, answered, error, data, 400);
      note($sformatf("slow core, ring reset %0d ring cycles after a slice read: answered %0d error %0d data %08h",
                     delays[i], answered, error, data));
      if (!answered || error || data !== 32'h5347_4C01) begin
        fail($sformatf("read after a ring reset with the core clock at 40 ns: answered %0d error %0d data %08h",
                       answered, error, data));
      end
      repeat (100) begin
        @(posedge ring_clk);
      end
    end
    period_ns = saved_period;
    wait_cycles(10);
    ring_read_expect(16'h0000, 32'h5347_4C01, "ID after the slow core clock");
  endtask

  // A beat and a response for every tag of every slice while none is
  // outstanding, each dropped and counted by its own slice
  task automatic ring_stale_every_tag();
    wait_idle(20000, "before the stale returns");
    for (int k = 0; k < SLICES; k++) begin
      ring_write(slice_register(k, 'h04), 32'hFFFF_FFFF, "DROP_CPL clear");
      ring_write(slice_register(k, 'h08), 32'hFFFF_FFFF, "DROP_RSP clear");
    end
    for (int t = 0; t < 256; t++) begin
      stale_beats.push_back(8'(t));
      stale_responses.push_back(8'(255 - t));
    end
    wait_idle(2000, "stale returns to every tag");
    for (int k = 0; k < SLICES; k++) begin
      ring_read_expect(slice_register(k, 'h04), 32'd32, $sformatf("slice %0d DROP_CPL after a beat to every tag", k));
      ring_read_expect(slice_register(k, 'h08), 32'd32, $sformatf("slice %0d DROP_RSP after a response to every tag", k));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Ring accesses against a core reset
  // ---------------------------------------------------------------------------
  // Rising edges of ring_clk are numbered by the value of ring_cycle after
  // them. The node takes a request at the edge after the one that drives it
  // onto ring_in, and a response that the bench sees at edge n + 1 was put on
  // ring_out at edge n. With M edges before rst_n falls, the fourth edge
  // after the fall is edge M + 4.

  typedef struct {
    string      what;
    bit         write;
    bit [15:0]  address;
    bit [31:0]  mask;
    bit [31:0]  expected;
    bit         answered;
    bit         error;
    bit [31:0]  data;
    longint     taken;
    longint     left;
  } ring_timed_t;

  function automatic ring_timed_t ring_blank_access();
    ring_timed_t access;
    access.what     = "";
    access.write    = 1'b0;
    access.address  = '0;
    access.mask     = 32'hFFFF_FFFF;
    access.expected = '0;
    access.answered = 1'b0;
    access.error    = 1'b0;
    access.data     = '0;
    access.taken    = -1;
    access.left     = -1;
    return access;
  endfunction

  function automatic ring_timed_t ring_pick_access();
    ring_timed_t access;
    int          slice;
    access = ring_blank_access();
    slice  = int'(random.range(0, SLICES - 1));
    case (random.range(0, 3))
      0: begin
        access.what     = "read of ID";
        access.address  = 16'h0000;
        access.expected = 32'h5347_4C01;
      end
      1: begin
        access.what     = $sformatf("read of slice %0d STATUS", slice);
        access.address  = slice_register(slice, 'h00);
        access.mask     = 32'h0000_1F01;
        access.expected = 32'h0000_0001;
      end
      2: begin
        access.what    = "write of BIST_CTRL without start";
        access.write   = 1'b1;
        access.address = 16'h0004;
      end
      default: begin
        access.what    = $sformatf("write of slice %0d DROP_CPL", slice);
        access.write   = 1'b1;
        access.address = slice_register(slice, 'h04);
      end
    endcase
    return access;
  endfunction

  // One access, with the cycles in which the node took it and answered it
  task automatic ring_timed_access(inout ring_timed_t access, input int timeout = 400);
    bit [55:0] packet;
    int        first_sent;
    int        first_seen;
    int        index;
    packet     = ring_packet(access.write, access.address, access.write ? 32'hFFFF_FFFF : 32'h0);
    first_sent = ring_sent.size();
    first_seen = ring_seen.size();
    ring_send.push_back(packet);
    index = -1;
    repeat (timeout) begin
      @(posedge ring_clk);
      #0.1;
      index = ring_response(first_seen, access.address);
      if (index >= 0) begin
        break;
      end
    end
    access.answered = index >= 0;
    access.taken    = -1;
    for (int i = first_sent; i < ring_sent.size(); i++) begin
      if (ring_sent[i].data == packet) begin
        access.taken = ring_sent[i].cycle + 2;
        break;
      end
    end
    if (access.answered) begin
      access.left  = ring_seen[index].cycle;
      access.error = ring_seen[index].data[RING_ERROR_BIT];
      access.data  = ring_seen[index].data[RING_DATA_LSB +: 32];
    end
  endtask

  // Reads of ID, one after another, until the node takes one at least ten
  // ring cycles after edge 3 of the reset release
  task automatic ring_probe_release(ref ring_timed_t accesses [$]);
    ring_timed_t probe;
    do begin
      probe          = ring_blank_access();
      probe.what     = "read of ID after the reset";
      probe.expected = 32'h5347_4C01;
      ring_timed_access(probe);
      accesses.push_back(probe);
    end while (probe.answered && (edge3_ring_cycle < fall_ring_cycle || probe.taken < edge3_ring_cycle + 10));
  endtask

  // The rule for one core reset: a response put out before the fourth ring
  // edge after the fall is a normal one. Any later response of an access
  // taken before the level clears carries error and zero data, and the level
  // clears between edge 3 and ten ring cycles after it.
  task automatic ring_judge_reset(ring_timed_t accesses [$], string phase);
    longint fall;
    longint edge3;
    longint last_failed;
    longint first_served;
    bit     normal;
    fall         = fall_ring_cycle;
    edge3        = edge3_ring_cycle;
    last_failed  = -1;
    first_served = -1;
    foreach (accesses[i]) begin
      ring_timed_t access;
      access = accesses[i];
      if (!access.answered || access.taken < 0) begin
        fail($sformatf("%s, %s: not answered", phase, access.what));
        continue;
      end
      normal = !access.error && (access.write || (access.data & access.mask) === access.expected);
      if ($test$plusargs("log")) begin
        note($sformatf("%s, %s: taken %0d left %0d (fall %0d, edge 3 %0d) error %0d data %08h", phase, access.what,
                       access.taken - fall, access.left - fall, fall, edge3 - fall, access.error, access.data));
      end
      if (access.error && access.data !== 32'h0) begin
        fail($sformatf("%s, %s: error response with data %08h", phase, access.what, access.data));
      end
      if (access.left <= fall + 3) begin
        if (!normal) begin
          fail($sformatf("%s, %s: answered %0d ring cycles after rst_n fell with error %0d data %08h, before the core reset could be seen",
                         phase, access.what, access.left - fall, access.error, access.data));
        end
      end else if (access.taken <= edge3) begin
        if (!access.error) begin
          fail($sformatf("%s, %s: taken %0d and answered %0d ring cycles after rst_n fell without error, data %08h",
                         phase, access.what, access.taken - fall, access.left - fall, access.data));
        end
      end else if (access.taken >= edge3 + 10) begin
        if (!normal) begin
          fail($sformatf("%s, %s: taken %0d ring cycles after edge 3 of the release and answered with error %0d data %08h",
                         phase, access.what, access.taken - edge3, access.error, access.data));
        end
      end else if (access.error) begin
        last_failed = access.taken;
      end else begin
        if (first_served < 0) begin
          first_served = access.taken;
        end
        if (!normal) begin
          fail($sformatf("%s, %s: answered after the release with data %08h", phase, access.what, access.data));
        end
      end
    end
    if (first_served >= 0 && last_failed > first_served) begin
      fail($sformatf("%s: a request taken %0d ring cycles after edge 3 was refused after one taken %0d cycles after it was served",
                     phase, last_failed - edge3, first_served - edge3));
    end
  endtask

  // Every packet for another node passes unchanged two ring cycles after it was sent
  task automatic ring_check_fillers(string phase);
    int count;
    count = filler_sent.size() < filler_seen.size() ? filler_sent.size() : filler_seen.size();
    if (filler_sent.size() != filler_seen.size()) begin
      fail($sformatf("%s: %0d packets for node %0d sent, %0d forwarded", phase, filler_sent.size(), FILLER_NODE,
                     filler_seen.size()));
    end
    for (int i = 0; i < count; i++) begin
      if (filler_seen[i].data != filler_sent[i].data || filler_seen[i].cycle != filler_sent[i].cycle + 2) begin
        fail($sformatf("%s: packet %0d for node %0d sent in ring cycle %0d came out changed or in cycle %0d", phase, i,
                       FILLER_NODE, filler_sent[i].cycle, filler_seen[i].cycle));
        break;
      end
    end
    filler_sent.delete();
    filler_seen.delete();
  endtask

  // The node's response waits behind packets for other nodes while a core
  // reset starts, and leaves once they stop, in the core reset
  task automatic ring_reset_held(int trials);
    ring_timed_t accesses [$];
    ring_timed_t access;
    int          delay;
    int          into;
    for (int trial = 0; trial < trials; trial++) begin
      accesses.delete();
      access = ring_pick_access();
      delay  = int'(random.range(12, 30));
      into   = int'(random.range(60, 100));
      fork
        begin
          ring_fill_from    = ring_cycle + 2;
          ring_fill_percent = 100;
          ring_timed_access(access);
        end
        begin
          repeat (delay) begin
            @(posedge ring_clk);
          end
          wait_cycles(int'(random.range(0, 4)));
          reset_hold = into + int'(random.range(10, 40));
          while (rst_n) begin
            @(posedge clk);
          end
          wait_cycles(into);
          ring_fill_percent = 0;
        end
      join
      accesses.push_back(access);
      ring_probe_release(accesses);
      ring_judge_reset(accesses, $sformatf("held response, trial %0d (reset %0d ring cycles after the request)", trial, delay));
      wait_core_up();
      ring_check_fillers("held response");
    end
  endtask

  // Accesses at random offsets against resets of random length, with 30% of
  // the ring slots carrying packets for another node
  task automatic ring_reset_random(int trials);
    ring_timed_t accesses [$];
    ring_timed_t access;
    int          offset;
    int          length;
    for (int trial = 0; trial < trials; trial++) begin
      accesses.delete();
      access = ring_pick_access();
      offset = int'(random.range(0, 200)) - 40;
      length = int'(random.range(RESET_GRACE, 80));
      ring_fill_from    = 0;
      ring_fill_percent = 30;
      fork
        begin
          if (offset < 0) begin
            wait_cycles(-offset);
          end
          ring_timed_access(access);
        end
        begin
          if (offset > 0) begin
            wait_cycles(offset);
          end
          reset_hold = length;
        end
      join
      while (reset_hold > 0 || !rst_n) begin
        @(posedge clk);
      end
      accesses.push_back(access);
      ring_probe_release(accesses);
      ring_judge_reset(accesses, $sformatf("random trial %0d (reset %0d clk cycles after the request, %0d long)",
                                           trial, offset, length));
      ring_fill_percent = 0;
      wait_core_up();
      repeat (4) begin
        @(posedge ring_clk);
      end
      ring_check_fillers("random trials");
    end
  endtask

  task automatic run_ring_core_reset();
    profile_random(0);
    start_up();
    ring_reset_held(12);
    ring_reset_random(80);
    ring_read_expect(16'h0000, 32'h5347_4C01, "ID after the resets");
  endtask

  // ---------------------------------------------------------------------------
  // Memory BIST
  // ---------------------------------------------------------------------------

  // Every register file reads one bit stuck at 1 at one address. The two
  // rounds put the fault one address apart, so that the last failing compare
  // comes one cycle earlier or later before the fail bits are loaded.
  task automatic mbist_planted_faults();
    bit [31:0] value;
    int        polls;
    int        fault_bits [2] = '{5, 62};

    random_traffic(16);
    wait_idle(20000, "traffic before the planted faults");
    for (int round = 0; round < 2; round++) begin
      fakeregfile_fault_pkg::address   = 7'(1 + round);
      fakeregfile_fault_pkg::bit_index = fault_bits[round];
      fakeregfile_fault_pkg::value     = 1'b1;
      fakeregfile_fault_pkg::armed     = 1'b1;
      ring_write(16'h0004, 32'h1, "BIST_CTRL start with a planted fault");
      polls = 0;
      do begin
        ring_read(16'h0004, value, "BIST_CTRL");
        polls++;
      end while (!value[9] && polls < 400);
      fakeregfile_fault_pkg::armed = 1'b0;
      if (!value[9]) begin
        fail("BIST with a planted fault did not finish");
      end
      if (value[10] !== 1'b1) begin
        fail($sformatf("BIST passed with a stuck bit in every register file: BIST_CTRL %08h", value));
      end
      ring_read_expect(16'h0008, 32'hFFFF_FFFF, "BIST_FAIL0 with a stuck bit everywhere");
      ring_read_expect(16'h000C, 32'hFFFF_FFFF, "BIST_FAIL1 with a stuck bit everywhere");
      ring_read_expect(16'h0010, 32'h0000_FFFF, "BIST_FAIL2 with a stuck bit everywhere");
      note($sformatf("BIST with a stuck bit at address %0d: done after %0d polls, BIST_CTRL %08h",
                     1 + round, polls, value));
    end

    // Traffic after the disarmed faults
    random_traffic(16);
    wait_idle(20000, "traffic after the planted faults");
  endtask

  task automatic run_mbist();
    profile_random(0);
    start_up();
    mbist_rounds();
  endtask

  task automatic mbist_rounds();
    bit [31:0] value;
    longint    requested;
    longint    busy_sent;
    longint    sent;
    longint    start_accept;
    int        polls;
    bit        busy_seen;

    ring_read_masked(16'h0004, 32'h0000_0700, 32'h0, "BIST_CTRL at rest");
    mbist_planted_faults();

    for (int round = 0; round < 3; round++) begin
      supply_run = 1'b1;
      fork
        while (supply_run) begin
          if (command_queue.size() < 4) begin
            push(builder.random_command(random.chance(50) ? 7 : int'(random.range(0, 7)), shape_default(),
                                        8'(random.range(0, 255))));
          end
          @(posedge clk);
        end
      join_none
      wait_cycles(300 + 97 * round);

      // Start in the ring cycle after a command is accepted
      start_accept = accepted_count;
      while (accepted_count == start_accept) begin
        @(posedge clk);
      end
      ring_write(16'h0004, 32'h1, "BIST_CTRL start");
      requested = cycle;
      supply_run = 1'b0;

      busy_seen = 1'b0;
      busy_sent = requested;
      polls     = 0;
      do begin
        sent = cycle;
        ring_read(16'h0004, value, "BIST_CTRL");
        if (value[8]) begin
          busy_seen = 1'b1;
          busy_sent = sent;
        end
        polls++;
      end while (!value[9] && polls < 400);
      if (!value[9]) begin
        fail("BIST did not finish");
      end
      if (!busy_seen) begin
        fail("BIST never read busy");
      end
      if (value[10]) begin
        fail($sformatf("BIST failed: BIST_CTRL %08h", value));
      end
      foreach (accept_log[i]) begin
        if (accept_log[i] > requested && accept_log[i] < busy_sent) begin
          fail($sformatf("a command was accepted at %0d while BIST was busy (requested by %0d, busy at %0d)",
                         accept_log[i], requested, busy_sent));
        end
      end
      note($sformatf("BIST round %0d: done after %0d polls, BIST_CTRL %08h", round, polls, value));
      ring_read_expect(16'h0008, 32'h0, "BIST_FAIL0");
      ring_read_expect(16'h000C, 32'h0, "BIST_FAIL1");
      ring_read_expect(16'h0010, 32'h0, "BIST_FAIL2");
      wait_idle(20000, "commands around BIST");
    end
    check_command_counters();

    // Traffic after BIST
    random_traffic(20);
    wait_idle(20000, "after BIST");
    check_command_counters();
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    random  = new(64'(seed) * 64'h1_0000_0001 + 64'(test_name.len()));
    builder = new(random);
    presented   = null;
    presenting  = 1'b0;
    cpl_current = null;
    rsp_current = null;
    for (int i = 0; i < 256; i++) begin
      tag_busy[i]   = 1'b0;
      fetch_busy[i] = 1'b0;
      xlt_busy[i]   = 1'b0;
    end
    for (int k = 0; k < SLICES; k++) begin
      live_per_slice[k] = 0;
      xlt_per_slice[k]  = 0;
      done_count[k]     = 0;
      error_count[k]    = 0;
    end
    note($sformatf("test %s seed %0d clock %0.3f ns", test_name, seed, period_ns));

    // Commands to slices 3 and 7 wait at the port through the first reset
    reset_commands(power_first, power_second);
    command_queue.push_back(power_first);
    command_queue.push_back(power_second);

    case (test_name)
      "workload":   begin watchdog_cycles = 40000;  run_workload();  end
      "one_slice":  begin watchdog_cycles = 160000; run_one_slice(); end
      "latency":    begin watchdog_cycles = 40000;  run_latency();   end
      "random":     begin watchdog_cycles = 120000; run_random(int'(seed % 3), 400); end
      "directed":   begin watchdog_cycles = 120000; run_directed();  end
      "ordering":   begin watchdog_cycles = 120000; run_ordering();  end
      "reset_core": begin watchdog_cycles = 120000; run_reset_core(); end
      "ring":       begin watchdog_cycles = 240000; run_ring(); mbist_rounds(); end
      "mbist":      begin watchdog_cycles = 120000; run_mbist();     end
      "segment_align": begin watchdog_cycles = 120000; run_segment_align(); end
      "ring_core_reset": begin watchdog_cycles = 120000; run_ring_core_reset(); end
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    wait_idle(20000, "end of run");
    if (resets == 1 && (!power_first.ended || !power_second.ended)) begin
      fail("the first commands after power-up, to slices 3 and 7, did not complete");
    end
    note($sformatf("commands %0d accepted %0d ended, DMA requests %0d, reads %0d, translations %0d, resets %0d",
                   accepted_count, ended_count, dma_count, read_count, xlt_count, resets));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("errors: %0d", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
