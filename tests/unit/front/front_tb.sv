// =============================================================================
// front_tb.sv           Unit testbench of the slice front end
// =============================================================================

module tb;
  import sgl_pkg::*;

  localparam int CTX_W = 4;

  // ---------------------------------------------------------------------------
  // Run settings
  // ---------------------------------------------------------------------------

  localparam int PHASE_RANDOM = 0;
  localparam int PHASE_STREAM = 1;
  localparam int PHASE_SPARSE = 2;
  localparam int PHASE_CARRY  = 3;

  // Lists of the carry phase
  localparam int LIST_FILLER = 0;
  localparam int LIST_CLOSED = 1;
  localparam int LIST_REUSE  = 2;

  // The closed command's last segment at 8 mod 16 needs more reads than a
  // command may have blocks, so reads are still due when it closes
  localparam int CARRY_DESCS   = 100;
  localparam int CARRY_LATENCY = 150;

  // Block kind and cursor state codes of the fetch engine
  localparam logic [1:0] KIND_SEGMENT   = 2'd2;
  localparam logic [1:0] CURSOR_SEGMENT = 2'd2;

  // The sparse phase counts completion beats over a window after a warm-up
  localparam int SPARSE_WARMUP  = 3000;
  localparam int SPARSE_WINDOW  = 8000;
  localparam int SPARSE_LATENCY = 20;

  int unsigned seed;
  int          random_commands;
  int          stream_commands;
  int          error_rate;
  int          abort_rate;
  int          qword_rate;
  int          stream_qword_rate;
  int          beat_floor;
  int          carry_abort_rate;
  int          slow_rate;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("commands=%d", random_commands)) random_commands = 1200;
    if (!$value$plusargs("stream=%d", stream_commands)) stream_commands = 48;
    if (!$value$plusargs("errors=%d", error_rate)) error_rate = 12;
    if (!$value$plusargs("aborts=%d", abort_rate)) abort_rate = 5;
    if (!$value$plusargs("qword=%d", qword_rate)) qword_rate = 30;
    if (!$value$plusargs("stream_qword=%d", stream_qword_rate)) stream_qword_rate = 0;
    if (!$value$plusargs("beat_floor=%d", beat_floor)) beat_floor = 990;
    if (!$value$plusargs("carry_aborts=%d", carry_abort_rate)) carry_abort_rate = 25;
    if (!$value$plusargs("slow=%d", slow_rate)) slow_rate = 10;
    void'($urandom(seed));
  end

  // ---------------------------------------------------------------------------
  // Clock and reset
  // ---------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Front end, wired as in the slice
  // ---------------------------------------------------------------------------

  logic                   cmd_in_valid;
  logic [CTX_W-1:0]       cmd_in_ctx;
  logic [DESC_W-1:0]      cmd_in_desc;
  logic [7:0]             cmd_in_func;
  logic                   cmd_in_write;
  logic                   cpl_in_valid;
  logic [LOCAL_TAG_W-1:0] cpl_in_tag;
  logic [CPL_W-1:0]       cpl_in_data;
  logic                   drd_credit_in;
  logic                   piece_ready;
  logic                   abort_valid;
  logic [CTX_W-1:0]       abort_ctx;

  logic                   seg_valid;
  logic                   seg_ready;
  logic [CTX_W-1:0]       seg_ctx;
  logic [60:0]            seg_addr;
  logic [27:0]            seg_count;
  logic                   seg_last;
  logic                   drd_next_valid;
  logic [SLICE_DRD_W-1:0] drd_next_data;
  logic                   drd_out_valid;
  logic [SLICE_DRD_W-1:0] drd_out_data;
  logic                   beat_write;
  logic [LOCAL_TAG_W-1:0] beat_tag;
  logic [2:0]             beat_index;
  logic                   inline_write;
  logic [LOCAL_TAG_W-1:0] inline_tag;
  logic [DESC_W-1:0]      inline_data;
  logic [ACTIVE_CMDS-1:0] block_ready;
  logic                   block_pop;
  logic [CTX_W-1:0]       block_pop_ctx;
  logic [CTX_W-1:0]       block_head_ctx;
  logic [LOCAL_TAG_W-1:0] block_head_tag;
  logic [LOCAL_TAG_W-1:0] info_tag;
  logic [3:0]             info_last_index;
  logic [1:0]             info_kind;
  logic                   info_final;
  logic                   info_empty;
  logic                   info_shift;
  logic                   info_lead;
  logic                   tag_free;
  logic [LOCAL_TAG_W-1:0] tag_free_tag;
  logic [ACTIVE_CMDS-1:0] ctx_closed;
  logic [ACTIVE_CMDS-1:0] fetch_active;
  logic [CTX_W-1:0]       func_ctx;
  logic [7:0]             func;
  logic                   drop_cpl;
  logic                   fetch_idle;
  logic                   decode_idle;
  logic                   read_enable;
  logic [LOCAL_TAG_W-1:0] read_tag;
  logic [2:0]             read_pair;
  logic                   read_upper;
  logic                   read_shift;
  logic                   read_carry;
  logic [CTX_W-1:0]       read_carry_ctx;
  logic                   read_capture;
  logic                   read_from_skid;
  logic                   read_skid;
  logic [2*DESC_W-1:0]    read_data;
  logic [7:0]             bist_fail;
  logic [ACTIVE_CMDS-1:0][ACTIVE_CMDS-1:0] older;
  logic                   piece_valid;
  logic [CTX_W-1:0]       piece_ctx;
  logic [63:0]            piece_addr;
  logic [LENGTH_W-1:0]    piece_len;
  logic [OFFSET_W-1:0]    piece_offset;
  logic [7:0]             piece_func;
  logic                   piece_translate;
  logic                   piece_bucket;
  logic                   piece_last;
  logic                   piece_error;
  logic                   done_valid;
  logic [CTX_W-1:0]       done_ctx;

  sgl_fetch u_fetch (
    .clk             (clk),
    .rst_n           (rst_n),
    .cmd_valid       (cmd_in_valid),
    .cmd_ctx         (cmd_in_ctx),
    .cmd_addr        (cmd_in_desc[63:0]),
    .cmd_len         (cmd_in_desc[95:64]),
    .cmd_type        (cmd_in_desc[127:124]),
    .cmd_subtype     (cmd_in_desc[123:120]),
    .cmd_func        (cmd_in_func),
    .seg_valid       (seg_valid),
    .seg_ready       (seg_ready),
    .seg_ctx         (seg_ctx),
    .seg_addr        (seg_addr),
    .seg_count       (seg_count),
    .seg_last        (seg_last),
    .drd_valid       (drd_next_valid),
    .drd_data        (drd_next_data),
    .drd_credit      (drd_credit_in),
    .cpl_valid       (cpl_in_valid),
    .cpl_tag         (cpl_in_tag),
    .cpl_data        (cpl_in_data),
    .beat_write      (beat_write),
    .beat_tag        (beat_tag),
    .beat_index      (beat_index),
    .inline_write    (inline_write),
    .inline_tag      (inline_tag),
    .inline_data     (inline_data),
    .block_ready     (block_ready),
    .block_pop       (block_pop),
    .block_pop_ctx   (block_pop_ctx),
    .block_head_ctx  (block_head_ctx),
    .block_head_tag  (block_head_tag),
    .info_tag        (info_tag),
    .info_last_index (info_last_index),
    .info_kind       (info_kind),
    .info_final      (info_final),
    .info_empty      (info_empty),
    .info_shift      (info_shift),
    .info_lead       (info_lead),
    .tag_free        (tag_free),
    .tag_free_tag    (tag_free_tag),
    .ctx_closed      (ctx_closed),
    .done_valid      (done_valid),
    .done_ctx        (done_ctx),
    .func_ctx        (func_ctx),
    .func            (func),
    .fetch_active    (fetch_active),
    .drop_cpl        (drop_cpl),
    .fetch_idle      (fetch_idle)
  );

  sgl_desc_store u_desc_store (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .beat_write     (beat_write),
    .beat_tag       (beat_tag),
    .beat_index     (beat_index),
    .beat_data      (cpl_in_data),
    .inline_write   (inline_write),
    .inline_tag     (inline_tag),
    .inline_data    (inline_data),
    .read_enable    (read_enable),
    .read_tag       (read_tag),
    .read_pair      (read_pair),
    .read_upper     (read_upper),
    .read_shift     (read_shift),
    .read_carry     (read_carry),
    .read_carry_ctx (read_carry_ctx),
    .read_capture   (read_capture),
    .read_from_skid (read_from_skid),
    .read_skid      (read_skid),
    .read_data      (read_data),
    .bist_mode      (1'b0),
    .bist_write     (1'b0),
    .bist_read      (1'b0),
    .bist_addr      ('0),
    .bist_data      (1'b0),
    .bist_clear     (1'b0),
    .bist_fail      (bist_fail)
  );

  sgl_decode u_decode (
    .clk             (clk),
    .rst_n           (rst_n),
    .cmd_valid       (cmd_in_valid),
    .cmd_ctx         (cmd_in_ctx),
    .cmd_write       (cmd_in_write),
    .block_ready     (block_ready),
    .older           (older),
    .block_pop       (block_pop),
    .block_pop_ctx   (block_pop_ctx),
    .block_head_ctx  (block_head_ctx),
    .block_head_tag  (block_head_tag),
    .info_tag        (info_tag),
    .info_last_index (info_last_index),
    .info_kind       (info_kind),
    .info_final      (info_final),
    .info_empty      (info_empty),
    .info_shift      (info_shift),
    .info_lead       (info_lead),
    .tag_free        (tag_free),
    .tag_free_tag    (tag_free_tag),
    .read_enable     (read_enable),
    .read_tag        (read_tag),
    .read_pair       (read_pair),
    .read_upper      (read_upper),
    .read_shift      (read_shift),
    .read_carry      (read_carry),
    .read_carry_ctx  (read_carry_ctx),
    .read_capture    (read_capture),
    .read_from_skid  (read_from_skid),
    .read_skid       (read_skid),
    .read_data       (read_data),
    .seg_valid       (seg_valid),
    .seg_ready       (seg_ready),
    .seg_ctx         (seg_ctx),
    .seg_addr        (seg_addr),
    .seg_count       (seg_count),
    .seg_last        (seg_last),
    .ctx_closed      (ctx_closed),
    .fetch_active    (fetch_active),
    .func_ctx        (func_ctx),
    .func            (func),
    .piece_valid     (piece_valid),
    .piece_ready     (piece_ready),
    .piece_ctx       (piece_ctx),
    .piece_addr      (piece_addr),
    .piece_len       (piece_len),
    .piece_offset    (piece_offset),
    .piece_func      (piece_func),
    .piece_translate (piece_translate),
    .piece_bucket    (piece_bucket),
    .piece_last      (piece_last),
    .piece_error     (piece_error),
    .abort_valid     (abort_valid),
    .abort_ctx       (abort_ctx),
    .done_valid      (done_valid),
    .done_ctx        (done_ctx),
    .decode_idle     (decode_idle)
  );

  // Age order of the contexts, as the context table keeps it: a new command
  // is younger than every other context
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < ACTIVE_CMDS; c++) begin
        for (int j = 0; j < ACTIVE_CMDS; j++) begin
          older[c][j] <= j > c;
        end
      end
    end else if (cmd_in_valid) begin
      for (int c = 0; c < ACTIVE_CMDS; c++) begin
        for (int j = 0; j < ACTIVE_CMDS; j++) begin
          if (c == int'(cmd_in_ctx)) begin
            older[c][j] <= j != c;
          end else if (j == int'(cmd_in_ctx)) begin
            older[c][j] <= 1'b0;
          end
        end
      end
    end
  end

  // Slice output register of the descriptor read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drd_out_valid <= 1'b0;
      drd_out_data  <= '0;
    end else begin
      drd_out_valid <= drd_next_valid;
      drd_out_data  <= drd_next_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Host memory and reference walk
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [63:0] addr;
    logic [24:0] len;
    logic [23:0] offset;
    logic [7:0]  func;
    logic        translate;
    logic        bucket;
    logic        last;
    logic        error;
  } piece_t;

  // Host memory in 8-byte words, so that segments may start at 8 mod 16.
  // Words that no list wrote read as noise. The noise is a hash of the
  // address, because a malformed list may point into unwritten memory, and
  // the reference walk and the carry check must see what the reads return.
  logic [63:0] memory [logic [60:0]];
  longint unsigned place_next = 64'h0000_0001_0000_0000;

  function automatic logic [63:0] host_qword(logic [63:0] addr);
    logic [60:0] index;
    logic [63:0] noise;
    index = addr[63:3];
    noise = 64'(index) * 64'h9E37_79B9_7F4A_7C15;
    noise = noise ^ (noise >> 29);
    return memory.exists(index) ? memory[index] : noise;
  endfunction

  function automatic logic [127:0] host_read(logic [63:0] addr);
    return {host_qword(addr + 64'd8), host_qword(addr)};
  endfunction

  function automatic void host_write(logic [63:0] addr, logic [127:0] d);
    memory[addr[63:3]]         = d[63:0];
    memory[addr[63:3] + 61'd1] = d[127:64];
  endfunction

  function automatic logic [127:0] make_desc(logic [3:0] kind, logic [31:0] len, logic [63:0] addr);
    return {kind, 4'h0, 24'h0, len, addr};
  endfunction

  function automatic logic [63:0] random_data_addr();
    logic [63:0] a;
    a = {$urandom(), $urandom()};
    case ($urandom_range(0, 3))
      0: a[11:0] = 12'h000;
      1: a[11:0] = 12'hFFF - 12'($urandom_range(0, 40));
      default: ;
    endcase
    return a;
  endfunction

  function automatic logic [31:0] random_data_len();
    case ($urandom_range(0, 9))
      0:       return 32'd0;
      1:       return 32'($urandom_range(1, 16));
      2:       return 32'($urandom_range(4096, 14000));
      3:       return 32'd4096;
      default: return 32'($urandom_range(1, 4096));
    endcase
  endfunction

  // A segment of count descriptors at 16 or 8 mod 16. Some are placed across
  // a page boundary, which then cuts a descriptor of a segment at 8 mod 16.
  // With cut_final, half of those segments at 8 mod 16 have their final
  // descriptor across the boundary, so that its pointer goes to the decoder.
  function automatic logic [63:0] place_segment(int count, bit qword, bit cut_final);
    logic [63:0] base;
    int          words_before;
    if ($urandom_range(0, 3) == 0) begin
      words_before = (qword && cut_final && $urandom_range(0, 1) == 0) ? count : $urandom_range(1, count);
      base = ((place_next + 64'h1000) & ~64'hFFF) - 64'(words_before) * 16;
    end else begin
      base = place_next + 64'($urandom_range(0, 255)) * 16;
    end
    if (qword) base += 8;
    place_next = (base + 64'(count) * 16 + 64'h1000) & ~64'hF;
    return base;
  endfunction

  function automatic bit pick_qword(bit stream_mode);
    return $urandom_range(0, 99) < (stream_mode ? stream_qword_rate : qword_rate);
  endfunction

  function automatic logic [127:0] random_leaf(bit allow_bucket);
    if (allow_bucket && $urandom_range(0, 7) == 0) begin
      return make_desc(SGL_BIT_BUCKET, 32'($urandom_range(0, 3000)), 64'h0);
    end
    return make_desc(SGL_DATA_BLOCK, random_data_len(), random_data_addr());
  endfunction

  // Sparse lists: three data blocks of length 0 to one of 64 to 2,048 bytes
  function automatic logic [127:0] sparse_leaf(int i, int data_place);
    if (i % 4 == data_place) begin
      return make_desc(SGL_DATA_BLOCK, 32'($urandom_range(64, 2048)), random_data_addr());
    end
    return make_desc(SGL_DATA_BLOCK, 32'd0, random_data_addr());
  endfunction

  // List of the next command of the carry phase
  int carry_list;

  // Segment pointers by target, set when the pointer lies in a segment at
  // 8 mod 16
  bit home_shift [logic [60:0]];

  // Builds a chain in memory and returns its inline descriptor
  function automatic logic [127:0] build_command(int mode);
    int          segments;
    int          count;
    int          data_place;
    logic [63:0] base;
    logic [127:0] pointer;
    logic [127:0] inline_desc;
    int          error_kind;
    int          error_seg;
    bit          stream_mode;

    stream_mode = mode != PHASE_RANDOM;
    data_place  = $urandom_range(0, 3);
    if (mode == PHASE_CARRY && carry_list == LIST_CLOSED) begin
      base = place_segment(CARRY_DESCS, 1'b1, 1'b0);
      for (int i = 0; i < CARRY_DESCS; i++) begin
        host_write(base + 64'(i) * 16, make_desc(SGL_DATA_BLOCK, 32'($urandom_range(1, 4096)), random_data_addr()));
      end
      inline_desc = make_desc(SGL_LAST_SEGMENT, 32'(CARRY_DESCS * 16), base);
    end else if (!stream_mode && $urandom_range(0, 3) == 0) begin
      inline_desc = random_leaf(1);
    end else begin
      segments = (mode == PHASE_SPARSE) ? 4 : stream_mode ? 3 : $urandom_range(1, 3);
      error_kind = ($urandom_range(0, 99) < error_rate && !stream_mode) ? $urandom_range(1, 12) : 0;
      error_seg  = $urandom_range(0, segments - 1);
      pointer    = '0;
      // Segments are built from the last one back to the first
      for (int s = segments - 1; s >= 0; s--) begin
        bit last_seg;
        bit qword;
        last_seg = (s == segments - 1);
        count = (mode == PHASE_SPARSE) ? 63 : stream_mode ? 40 : $urandom_range(1, 40);
        if (!last_seg && count < 2 && $urandom_range(0, 1) == 0) count = 2;
        // Some segments hold only their pointer
        if (!stream_mode && !last_seg && $urandom_range(0, 15) == 0) count = 1;
        qword = (mode == PHASE_CARRY) ? carry_list == LIST_REUSE : pick_qword(stream_mode);
        base  = place_segment(count, qword, !stream_mode);
        for (int i = 0; i < count; i++) begin
          logic [127:0] d;
          if (!last_seg && i == count - 1) begin
            d = pointer;
            home_shift[pointer[63:3]] = qword;
          end else if (mode == PHASE_SPARSE) begin
            d = sparse_leaf(i, data_place);
          end else if (stream_mode) begin
            d = make_desc(SGL_DATA_BLOCK, 32'($urandom_range(64, 2048)),
                          {32'($urandom()), 20'($urandom()), 12'h000});
          end else begin
            d = random_leaf(1);
          end
          // Pointer closing the last segment; ranges ending exactly at 2^24
          if (error_kind == 10 && last_seg && i == count - 1) begin
            logic [63:0] extra;
            extra = place_segment(2, pick_qword(0), 1'b0);
            host_write(extra,         make_desc(SGL_DATA_BLOCK, 32'h100, 64'h3000));
            host_write(extra + 64'd16, make_desc(SGL_DATA_BLOCK, 32'h100, 64'h4000));
            d = make_desc(SGL_LAST_SEGMENT, 32'h20, extra);
          end
          if (error_kind == 11 && s == 0 && i == 0 && (last_seg || count > 1)) begin
            d = make_desc(SGL_BIT_BUCKET, 32'h0100_0000, 64'h0);
          end
          if (error_kind == 12 && s == 0 && i == 0 && (last_seg || count > 1)) begin
            d = make_desc(SGL_DATA_BLOCK, 32'h0100_0000, {40'h7, 24'h0});
          end
          if (error_kind != 0 && error_kind < 10 && s == error_seg && i == (count - 1) / 2) begin
            case (error_kind)
              1: d[127:124] = 4'($urandom_range(4, 15));
              2: d[123:120] = 4'($urandom_range(1, 15));
              3: d = make_desc(SGL_SEGMENT, 32'h40, 64'h1000);
              4: d = make_desc(SGL_LAST_SEGMENT, 32'h40, 64'h1008);
              5: d = make_desc(SGL_BIT_BUCKET, 32'h0100_0000 + 32'($urandom_range(1, 100)), 64'h0);
              6: d = make_desc(SGL_BIT_BUCKET, 32'hFFFF_FFF0, 64'h0);
              7: d = make_desc(SGL_DATA_BLOCK, 32'h0100_0000 + 32'($urandom_range(0, 8000)), {40'h5, 24'h0});
              default: d[127:124] = 4'hF;
            endcase
          end
          host_write(base + 64'(i) * 16, d);
        end
        // A bad pointer to a later segment ends the segment before it
        pointer = make_desc(last_seg ? SGL_LAST_SEGMENT : SGL_SEGMENT, 32'(count * 16), base);
        if (error_kind == 8 && s == error_seg) pointer[2:0] = 3'($urandom_range(1, 7));
        if (error_kind == 9 && s == error_seg) pointer[95:64] = ($urandom_range(0, 1) == 0) ? 32'h0 : 32'(count * 16 + 8);
      end
      inline_desc = pointer;
    end
    return inline_desc;
  endfunction

  // Reference walk of one command, in offset order
  function automatic void walk(logic [127:0] inline_desc, bit write, logic [7:0] fn, ref piece_t list[$]);
    logic [127:0] current[$];
    logic [127:0] following[$];
    int           kind;
    int           next_kind;
    longint       offset;
    bit           stop;
    piece_t       p;

    list.delete();
    current.push_back(inline_desc);
    kind   = 0;
    offset = 0;
    stop   = 0;
    while (!stop) begin
      following.delete();
      next_kind = -1;
      for (int i = 0; i < current.size() && !stop; i++) begin
        logic [127:0] d;
        logic [3:0]   typ;
        logic [3:0]   sub;
        logic [31:0]  len;
        logic [63:0]  addr;
        bit           segment_end;
        bit           final_desc;
        bit           pointer;
        bit           bad;
        bit           error;
        bit           zero;

        d           = current[i];
        typ         = d[127:124];
        sub         = d[123:120];
        len         = d[95:64];
        addr        = d[63:0];
        segment_end = (i == current.size() - 1) || kind == 0;
        final_desc  = segment_end && kind != 2;
        pointer     = typ == 2 || typ == 3;
        bad         = addr[2:0] != 0 || len[3:0] != 0 || len == 0;
        error       = sub != 0 || typ > 3
                   || (pointer && (bad || !segment_end || kind == 3))
                   || (!pointer && segment_end && kind == 2);
        p = '0;
        p.func = fn;
        if (error) begin
          p.offset = offset[23:0];
          p.last   = 1;
          p.error  = 1;
          list.push_back(p);
          stop = 1;
        end else if (pointer) begin
          for (int j = 0; j < int'(len / 16); j++) begin
            following.push_back(host_read(addr + 64'(j) * 16));
          end
          next_kind = typ;
        end else begin
          zero = len == 0 || (typ == 1 && write);
          if (zero) begin
            if (final_desc) begin
              p.offset = offset[23:0];
              p.bucket = 1;
              p.last   = 1;
              list.push_back(p);
            end
          end else if (typ == 1) begin
            if (offset + longint'(len) > 64'h100_0000) begin
              p.offset = offset[23:0];
              p.last   = 1;
              p.error  = 1;
              list.push_back(p);
              stop = 1;
            end else begin
              p.offset = offset[23:0];
              p.len    = 25'(len);
              p.bucket = 1;
              p.last   = final_desc;
              list.push_back(p);
              offset += longint'(len);
            end
          end else begin
            longint rem;
            logic [63:0] a;
            rem = longint'(len);
            a   = addr;
            while (rem > 0 && !stop) begin
              longint room;
              longint piece_bytes;
              room        = 4096 - longint'(a[11:0]);
              piece_bytes = rem < room ? rem : room;
              p           = '0;
              p.func      = fn;
              p.offset    = offset[23:0];
              if (offset + piece_bytes > 64'h100_0000) begin
                p.last  = 1;
                p.error = 1;
                list.push_back(p);
                stop = 1;
              end else begin
                p.addr      = a;
                p.len       = 25'(piece_bytes);
                p.translate = 1;
                p.last      = final_desc && rem == piece_bytes;
                list.push_back(p);
                offset += piece_bytes;
                a      += 64'(piece_bytes);
                rem    -= piece_bytes;
              end
            end
          end
          if (final_desc) stop = 1;
        end
      end
      current   = following;
      kind      = next_kind;
      if (next_kind < 0) stop = 1;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Scoreboard state
  // ---------------------------------------------------------------------------

  piece_t      expected [ACTIVE_CMDS][$];
  int          received [ACTIVE_CMDS];
  bit          ctx_used [ACTIVE_CMDS];
  bit          ctx_aborted [ACTIVE_CMDS];
  int          abort_after [ACTIVE_CMDS];
  int          after_abort [ACTIVE_CMDS];
  bit          abort_sent [ACTIVE_CMDS];
  int          ctx_release [ACTIVE_CMDS];
  int          command_id [ACTIVE_CMDS];

  bit          read_busy [FETCH_TAGS];
  int          read_ctx [FETCH_TAGS];
  longint      read_addr [FETCH_TAGS];
  int          read_descs [FETCH_TAGS];
  int          read_beat [FETCH_TAGS];
  longint      read_time [FETCH_TAGS];

  longint      cycle;
  int          issued;
  int          finished;
  int          errors;
  int          strays;
  int          drops;
  int          pieces_total;
  int          seen_error;
  int          seen_carrier;
  int          seen_bucket;
  int          seen_abort;
  int          seen_word_lead;
  int          seen_word_join;
  int          seen_word_cut;
  int          seen_empty_lead;
  int          seen_closed_read;
  int          seen_closed_drop;
  int          seen_closed_carry;
  int          seen_closed_block;
  int          seen_carry_straight;
  int          seen_carry_table;
  int          seen_carry_checked;
  int          seen_early_straddle;
  int          seen_full_straddle;
  int          seen_bad_straddle;
  int          seen_page_straddle;
  int          seen_decoder_straddle;
  int          seen_decoder_pointer;

  // Carry shadow. The expected carry of each context is the upper half of
  // the last word that the decoder read for it, taken from host memory.
  bit          tag_passes [FETCH_TAGS];
  bit          tag_early [FETCH_TAGS];
  logic [63:0] carry_expect [ACTIVE_CMDS];
  bit          carry_open [ACTIVE_CMDS];
  bit          carry_turned [ACTIVE_CMDS];
  bit          mem_join;
  bit          mem_first;
  logic [63:0] mem_expect;
  int          credit_due[$];
  int          abort_due;
  int          abort_due_ctx;
  int          phase;
  bit          stream_phase;
  bit          stream_armed;
  longint      stream_start;
  int          stream_pieces;
  int          stream_beats;
  bit          sparse_stop;
  int          carry_limit;
  bit          carry_issued;
  bit          carry_aborted;
  int          carry_ctx;
  int          carry_reuse;
  int          carry_unread;
  int          carry_reuse_checked;
  int          carry_reuse_table;
  longint      last_progress;

  assign stream_phase = phase != PHASE_RANDOM;

  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // ---------------------------------------------------------------------------
  // Stimulus and checks, one pass a cycle
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst_n) begin
      cmd_in_valid  <= 1'b0;
      cmd_in_ctx    <= '0;
      cmd_in_desc   <= '0;
      cmd_in_func   <= '0;
      cmd_in_write  <= 1'b0;
      cpl_in_valid  <= 1'b0;
      cpl_in_tag    <= '0;
      cpl_in_data   <= '0;
      drd_credit_in <= 1'b0;
      piece_ready   <= 1'b0;
      abort_valid   <= 1'b0;
      abort_ctx     <= '0;
    end else begin
      cycle++;

      // Pieces
      if (piece_valid && piece_ready) begin
        piece_t got;
        int c;
        c = int'(piece_ctx);
        got = '{piece_addr, piece_len, piece_offset, piece_func, piece_translate,
                piece_bucket, piece_last, piece_error};
        last_progress = cycle;
        pieces_total++;
        if (piece_error) seen_error++;
        if (piece_bucket && piece_len == 0) seen_carrier++;
        if (piece_bucket && piece_len != 0) seen_bucket++;
        if (stream_armed) stream_pieces++;
        // The output register and the piece register may still hold pieces
        if (ctx_used[c] && abort_sent[c]) begin
          after_abort[c]++;
          if (after_abort[c] > 2) fail($sformatf("context %0d: piece %0d after the abort", c, after_abort[c]));
        end
        if (!ctx_used[c]) begin
          fail($sformatf("piece for idle context %0d", c));
        end else if (received[c] >= expected[c].size()) begin
          if (!ctx_aborted[c]) fail($sformatf("context %0d command %0d: extra piece", c, command_id[c]));
        end else if (got !== expected[c][received[c]]) begin
          fail($sformatf("context %0d command %0d piece %0d: got %h expected %h", c, command_id[c],
                         received[c], got, expected[c][received[c]]));
          received[c]++;
        end else begin
          received[c]++;
        end
        if (ctx_used[c] && !ctx_aborted[c] && abort_after[c] >= 0 && received[c] > abort_after[c]
            && abort_due < 0) begin
          abort_due     = 2;
          seen_abort++;
          abort_due_ctx = c;
          ctx_aborted[c] = 1;
        end
      end

      // Carry join. Every entry of a segment at 8 mod 16 that enters the
      // read queue joins its lane 0 descriptor from the carry of its context,
      // which is compared with host memory. The first entry of a block that
      // does not lead its segment takes the carry that the block before it
      // passed on, from the carry register or, once the decoder has turned
      // to other contexts, from the carry table.
      if (read_carry && mem_join) begin
        int c;
        c = int'(read_carry_ctx);
        seen_carry_checked++;
        if (phase == PHASE_CARRY && carry_reuse > 0 && c == carry_ctx) carry_reuse_checked++;
        if (u_desc_store.carry_in !== mem_expect) begin
          fail($sformatf("context %0d command %0d: carry %h joined, expected %h", c, command_id[c],
                         u_desc_store.carry_in, mem_expect));
        end
        if (mem_first && u_desc_store.carry_owner == read_carry_ctx) begin
          seen_carry_straight++;
        end else if (mem_first) begin
          seen_carry_table++;
          if (phase == PHASE_CARRY && carry_reuse > 0 && c == carry_ctx) carry_reuse_table++;
        end
      end

      // Abort of a command whose block has passed its carry on, once an entry
      // of another context has taken the carry register and before the next
      // block of the segment is taken
      if (read_carry) begin
        for (int c = 0; c < ACTIVE_CMDS; c++) begin
          if (carry_open[c] && !carry_turned[c] && c != int'(read_carry_ctx)) begin
            carry_turned[c] = 1;
            if (abort_due < 0 && ctx_used[c] && !ctx_aborted[c]
                && ((phase == PHASE_RANDOM && $urandom_range(0, 99) < carry_abort_rate)
                    || (phase == PHASE_CARRY && !carry_aborted && carry_issued && c == carry_ctx))) begin
              if (phase == PHASE_CARRY) carry_aborted = 1;
              abort_due      = 0;
              seen_abort++;
              abort_due_ctx  = c;
              ctx_aborted[c] = 1;
            end
          end
        end
      end

      // Decoder reads. A read of a segment at 8 mod 16 sets the context's
      // expected carry from the last word that it reads.
      if (read_enable) begin
        int c;
        int t;
        int last_word;
        c          = int'(u_decode.cur_ctx);
        t          = int'(read_tag);
        last_word  = 2 * int'(read_pair) + int'(read_upper);
        mem_join   = u_decode.cur_shift && !(u_decode.cur_lead && read_pair == 0);
        mem_first  = u_decode.cur_shift && !u_decode.cur_lead && read_pair == 0;
        mem_expect = carry_expect[c];
        if (u_decode.cur_shift) carry_expect[c] = host_qword(64'(read_addr[t]) + 64'(last_word) * 16 + 64'd8);
      end

      // A block that passes its carry on leaves it open until the next block
      // of its context is taken
      if (u_decode.fire && u_decode.cur_last_pair && tag_passes[u_decode.cur_tag]) begin
        carry_open[u_decode.cur_ctx]   = 1;
        carry_turned[u_decode.cur_ctx] = 0;
      end
      if (u_decode.cur_load) carry_open[u_decode.next_ctx] = 0;

      // Abort, two cycles after the triggering piece
      abort_valid <= 1'b0;
      if (abort_due == 0) begin
        abort_valid <= 1'b1;
        abort_ctx   <= CTX_W'(abort_due_ctx);
        abort_sent[abort_due_ctx] = 1;
        if (carry_open[abort_due_ctx] && carry_turned[abort_due_ctx]) begin
          seen_closed_carry++;
          if (phase == PHASE_CARRY && abort_due_ctx == carry_ctx) begin
            carry_unread = (u_fetch.cursor_state[abort_due_ctx] == CURSOR_SEGMENT)
                         ? int'(u_fetch.cursor_len[abort_due_ctx][28:0]) : 0;
          end
        end
        abort_due   = -1;
      end else if (abort_due > 0) begin
        abort_due--;
      end

      // Done
      if (done_valid) begin
        int c;
        c = int'(done_ctx);
        last_progress = cycle;
        if (!ctx_used[c]) begin
          fail($sformatf("done for idle context %0d", c));
        end else begin
          if (!ctx_aborted[c] && received[c] != expected[c].size()) begin
            fail($sformatf("context %0d command %0d: done after %0d of %0d pieces", c, command_id[c],
                           received[c], expected[c].size()));
          end
          for (int t = 0; t < FETCH_TAGS; t++) begin
            if (read_busy[t] && read_ctx[t] == c) begin
              fail($sformatf("context %0d done with tag %0d still reading", c, t));
            end
            if (!u_fetch.tag_is_free[t] && u_fetch.tag_ctx[t] == CTX_W'(c)) begin
              fail($sformatf("context %0d done with tag %0d still held", c, t));
            end
          end
          ctx_used[c]    = 0;
          carry_open[c]  = 0;
          ctx_release[c] = int'(cycle) + $urandom_range(1, 6);
          if (abort_due >= 0 && abort_due_ctx == c) abort_due = -1;
          finished++;
        end
      end

      // Descriptor reads leave through the slice output register
      if (drd_out_valid) begin
        int t;
        t = int'(drd_out_data[DRD_TAG_LSB +: LOCAL_TAG_W]);
        if (read_busy[t]) fail($sformatf("read on busy tag %0d", t));
        read_busy[t]  = 1;
        read_addr[t]  = longint'(drd_out_data[63:0]);
        read_descs[t] = int'(drd_out_data[DRD_LEN_LSB +: 16]) / 16;
        read_beat[t]  = 0;
        read_ctx[t]   = int'(u_fetch.tag_ctx[t]);
        read_time[t]  = cycle + ((phase == PHASE_SPARSE) ? SPARSE_LATENCY
                                : (phase == PHASE_CARRY && read_ctx[t] == carry_ctx && !u_fetch.tag_lead[t])
                                  ? CARRY_LATENCY
                                : stream_phase ? 4
                                : ($urandom_range(0, 99) < slow_rate) ? $urandom_range(100, 300)
                                : $urandom_range(3, 40));
        if (drd_out_data[DRD_LEN_LSB +: 16] == 0 || drd_out_data[DRD_LEN_LSB +: 16] > 256
            || drd_out_data[3:0] != 0
            || (drd_out_data[11:0] + drd_out_data[DRD_LEN_LSB +: 16]) > 4096) begin
          fail($sformatf("bad read %h", drd_out_data));
        end
        if (drd_out_data[SLICE_DRD_FUNC_LSB +: 8] !== 8'(read_ctx[t] * 17 + command_id[read_ctx[t]])) begin
          fail($sformatf("read function %h on tag %0d", drd_out_data[SLICE_DRD_FUNC_LSB +: 8], t));
        end
        credit_due.push_back(int'(cycle) + (stream_phase ? 2 : $urandom_range(1, 4)));
      end

      // Row buffer credits, one a cycle
      drd_credit_in <= 1'b0;
      if (credit_due.size() > 0 && credit_due[0] <= int'(cycle)) begin
        drd_credit_in <= 1'b1;
        void'(credit_due.pop_front());
      end

      // Completion beats, interleaved between tags
      cpl_in_valid <= 1'b0;
      begin
        int candidates[$];
        candidates.delete();
        for (int t = 0; t < FETCH_TAGS; t++) begin
          if (read_busy[t] && read_time[t] <= cycle) candidates.push_back(t);
        end
        if (!stream_phase && $urandom_range(0, 60) == 0) begin
          int t;
          t = $urandom_range(0, FETCH_TAGS - 1);
          if (!read_busy[t] && !u_fetch.tag_reading[t] && !u_fetch.tag_is_free[t]) begin
            cpl_in_valid <= 1'b1;
            cpl_in_tag   <= LOCAL_TAG_W'(t);
            cpl_in_data  <= {$urandom(), $urandom(), $urandom(), $urandom(),
                             $urandom(), $urandom(), $urandom(), $urandom()};
            strays++;
          end
        end else if (candidates.size() > 0 && (stream_phase || $urandom_range(0, 9) < 8)) begin
          int t;
          int d;
          t = candidates[$urandom_range(0, candidates.size() - 1)];
          d = 2 * read_beat[t];
          cpl_in_valid <= 1'b1;
          cpl_in_tag   <= LOCAL_TAG_W'(t);
          cpl_in_data[127:0]   <= host_read(read_addr[t] + 64'(d) * 16);
          cpl_in_data[255:128] <= (d + 1 < read_descs[t]) ? host_read(read_addr[t] + 64'(d + 1) * 16)
                                  : {$urandom(), $urandom(), $urandom(), $urandom()};
          read_beat[t]++;
          if (2 * read_beat[t] >= read_descs[t]) read_busy[t] = 0;
        end
      end
      if (drop_cpl) drops++;
      // The host may reuse a closed command's segments, so no descriptor
      // read of it may leave after it closes
      if (drd_next_valid && ctx_closed[u_fetch.c_ctx]) begin
        seen_closed_read++;
        fail($sformatf("context %0d command %0d: descriptor read %h after the command closed",
                       u_fetch.c_ctx, command_id[u_fetch.c_ctx], drd_next_data[63:0]));
      end
      if (u_fetch.c_drop) seen_closed_drop++;

      // A block of a closed command that would have taken a carry
      if (u_decode.cur_drop && ctx_closed[u_decode.cur_ctx] && u_decode.cur_shift && !u_decode.cur_lead) begin
        seen_closed_block++;
      end

      // Fetch tags, with whether the block passes a carry on
      if (u_fetch.c_fire) begin
        tag_passes[u_fetch.new_tag] = !u_fetch.c_inline && u_fetch.c_shift && !u_fetch.segment_done;
        tag_early[u_fetch.new_tag]  = 0;
      end
      if (u_fetch.early_take) tag_early[cpl_in_tag] = 1;

      // Final pointer of a segment at 8 mod 16. Its two halves are in the
      // final beat unless it lies across a page boundary, where the final
      // read holds only the word at the start of the page.
      if (beat_write && u_fetch.beat_last && u_fetch.tag_final[cpl_in_tag]
          && u_fetch.tag_kind[cpl_in_tag] == KIND_SEGMENT && u_fetch.tag_shift[cpl_in_tag]) begin
        int t;
        t = int'(cpl_in_tag);
        if (u_fetch.early_take) begin
          seen_early_straddle++;
        end else if (u_fetch.final_pointer) begin
          seen_full_straddle++;
        end else if (u_fetch.tag_last_index[t][0]) begin
          seen_bad_straddle++;
        end else if (read_descs[t] == 1 && read_addr[t][11:0] == 0) begin
          seen_page_straddle++;
        end else begin
          fail($sformatf("final read of a segment at 8 mod 16: %0d words at %h", read_descs[t], read_addr[t]));
        end
      end

      if (u_decode.cur_load && u_decode.info_shift && info_last_index == 0) begin
        if (u_decode.info_lead && u_decode.info_empty) seen_empty_lead++;
        else if (u_decode.info_lead) seen_word_lead++;
        else if (tag_early[info_tag]) seen_word_cut++;
        else seen_word_join++;
      end
      if (seg_valid && seg_ready) begin
        if (home_shift.exists(seg_addr) && home_shift[seg_addr]) seen_decoder_straddle++;
        if (seg_addr[0]) seen_decoder_pointer++;
      end
      if (stream_armed && beat_write) stream_beats++;

      // Piece back-pressure
      piece_ready <= stream_phase ? 1'b1 : ($urandom_range(0, 99) < 75);

      // New commands, on the lowest free context
      cmd_in_valid <= 1'b0;
      begin
        int limit;
        limit = (phase == PHASE_CARRY) ? carry_limit
              : (phase == PHASE_SPARSE) ? (sparse_stop ? issued : issued + 1)
              : stream_phase ? random_commands + stream_commands : random_commands;
        if (issued < limit && (stream_phase || $urandom_range(0, 3) == 0)) begin
          int c;
          c = -1;
          for (int i = ACTIVE_CMDS - 1; i >= 0; i--) begin
            if (!ctx_used[i] && ctx_release[i] <= int'(cycle)
                && !(phase == PHASE_CARRY && carry_aborted && carry_reuse == 0 && i != carry_ctx)) c = i;
          end
          if (c >= 0) begin
            logic [127:0] d;
            bit w;
            piece_t walked[$];
            carry_list = !carry_issued ? LIST_CLOSED
                       : (carry_aborted && carry_reuse == 0) ? LIST_REUSE
                       : LIST_FILLER;
            d = build_command(phase);
            w = stream_phase ? 1'b0 : 1'($urandom_range(0, 1));
            issued++;
            command_id[c]  = issued;
            if (phase == PHASE_CARRY && carry_list == LIST_CLOSED) begin
              carry_issued = 1;
              carry_ctx    = c;
            end
            if (phase == PHASE_CARRY && carry_list == LIST_REUSE) carry_reuse++;
            ctx_used[c]    = 1;
            carry_open[c]  = 0;
            ctx_aborted[c] = 0;
            abort_sent[c]  = 0;
            after_abort[c] = 0;
            received[c]    = 0;
            abort_after[c] = (!stream_phase && $urandom_range(0, 99) < abort_rate)
                             ? $urandom_range(0, 3) : -1;
            walk(d, w, 8'(c * 17 + issued), walked);
            expected[c] = walked;
            cmd_in_valid <= 1'b1;
            cmd_in_ctx   <= CTX_W'(c);
            cmd_in_desc  <= d;
            cmd_in_desc[96] <= w;
            cmd_in_func  <= 8'(c * 17 + issued);
            cmd_in_write <= w;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    abort_due     = -1;
    cycle         = 0;
    last_progress = 0;
    for (int c = 0; c < ACTIVE_CMDS; c++) begin
      ctx_used[c]    = 0;
      ctx_release[c] = 0;
      abort_after[c] = -1;
    end
    for (int t = 0; t < FETCH_TAGS; t++) read_busy[t] = 0;

    repeat (8) @(posedge clk);
    rst_n = 1'b1;

    // Random traffic with errors, aborts and stray beats
    while (finished < random_commands && cycle - last_progress < 20000) @(posedge clk);
    if (finished < random_commands) fail($sformatf("stalled after %0d of %0d commands", finished, random_commands));
    $display("random phase: %0d commands, %0d pieces, %0d stray beats, %0d dropped, cycle %0d",
             finished, pieces_total, strays, drops, cycle);
    $display("random phase: %0d error carriers, %0d zero-length carriers, %0d bucket pieces, %0d aborts",
             seen_error, seen_carrier, seen_bucket, seen_abort);
    $display("random phase: carries at 8 mod 16: %0d straight on, %0d from the carry table, %0d joins checked",
             seen_carry_straight, seen_carry_table, seen_carry_checked);
    $display("random phase: final pointers at 8 mod 16: %0d early, %0d across a page, %0d at a full early register, %0d bad",
             seen_early_straddle, seen_page_straddle, seen_full_straddle, seen_bad_straddle);
    $display("random phase: decoded pointers: %0d from segments at 8 mod 16, %0d to segments at 8 mod 16",
             seen_decoder_straddle, seen_decoder_pointer);
    $display("random phase: closed commands: %0d with the carry in the table, %0d carry blocks dropped, %0d reads",
             seen_closed_carry, seen_closed_block, seen_closed_read);
    $display("random phase: closed commands: %0d reads dropped after their pick", seen_closed_drop);
    $display("random phase: one-word blocks at 8 mod 16: %0d first, %0d later, %0d cut and %0d emptied by an early pointer",
             seen_word_lead, seen_word_join, seen_word_cut, seen_empty_lead);
    // A pointer meets a full early register only when a command arrives in
    // the cycle after an early pointer, and a bad final pointer is one error
    // kind among many, so neither is required
    if (qword_rate > 0 && (seen_carry_straight == 0 || seen_carry_table == 0 || seen_early_straddle == 0
                           || seen_page_straddle == 0 || seen_decoder_straddle == 0 || seen_decoder_pointer == 0
                           || seen_word_lead == 0 || seen_word_join == 0 || seen_word_cut == 0
                           || seen_empty_lead == 0 || (carry_abort_rate > 0 && seen_closed_carry == 0))) begin
      fail("random phase left a case of segments at 8 mod 16 untried");
    end

    // Streaming traffic without back-pressure, for throughput
    phase = PHASE_STREAM;
    repeat (200) @(posedge clk);
    stream_armed = 1;
    stream_start = cycle;
    while (finished < random_commands + stream_commands - 16 && cycle - last_progress < 20000) @(posedge clk);
    stream_armed = 0;
    $display("FIGURE front_piece_per_kcycle %0d", 1000 * stream_pieces / int'(cycle - stream_start));
    while (finished < random_commands + stream_commands && cycle - last_progress < 20000) @(posedge clk);
    if (finished < random_commands + stream_commands) fail("stream phase stalled");

    // Sparse lists, where the completion beats and not the pieces set the
    // rate: four segments of 63 descriptors, three of every four of them
    // zero-length data blocks, reads answered after 20 cycles
    phase         = PHASE_SPARSE;
    stream_pieces = 0;
    stream_beats  = 0;
    repeat (SPARSE_WARMUP) @(posedge clk);
    stream_armed = 1;
    repeat (SPARSE_WINDOW) @(posedge clk);
    stream_armed = 0;
    $display("FIGURE front_sparse_beat_per_kcycle %0d", 1000 * stream_beats / SPARSE_WINDOW);
    $display("FIGURE front_sparse_piece_per_kcycle %0d", 1000 * stream_pieces / SPARSE_WINDOW);
    if (1000 * stream_beats / SPARSE_WINDOW < beat_floor) begin
      fail($sformatf("sparse lists: %0d completion beats in %0d cycles", stream_beats, SPARSE_WINDOW));
    end
    sparse_stop = 1;
    while (finished < issued && cycle - last_progress < 20000) @(posedge clk);
    if (finished < issued) fail("sparse phase stalled");

    // A command on a last segment at 8 mod 16 is aborted once its first
    // block has passed its carry on and an entry of another command has taken
    // the carry register. Its later blocks are answered late, and it has
    // reads still due. Three other commands keep the decoder busy. The same
    // context then takes a command of three segments at 8 mod 16, whose lead
    // block must not join the old carry.
    phase              = PHASE_CARRY;
    seen_closed_carry  = 0;
    seen_closed_block  = 0;
    seen_closed_read   = 0;
    carry_reuse        = 0;
    carry_unread       = 0;
    repeat (20) @(posedge clk);
    carry_limit = issued + 4;
    while ((finished < issued || issued < carry_limit) && cycle - last_progress < 20000) @(posedge clk);
    if (carry_aborted) begin
      carry_limit = issued + 3;
      while ((finished < issued || issued < carry_limit) && cycle - last_progress < 20000) @(posedge clk);
    end
    if (finished < issued) fail("carry phase stalled");
    $display("carry phase: closed command: %0d with the carry in the table, %0d words left unread, %0d carry blocks dropped, %0d reads",
             seen_closed_carry, carry_unread, seen_closed_block, seen_closed_read);
    $display("carry phase: %0d later commands on the closed command's context, %0d joins checked, %0d from the carry table",
             carry_reuse, carry_reuse_checked, carry_reuse_table);
    if (!carry_aborted || seen_closed_carry != 1 || carry_unread == 0) fail("carry phase missed its case");
    if (carry_reuse != 1) fail("carry phase: context not reused");
    if (carry_reuse_table == 0) fail("carry phase: no carry of the later command from the carry table");

    repeat (50) @(posedge clk);
    if (strays != drops) fail($sformatf("%0d stray beats but %0d drops", strays, drops));
    if (!fetch_idle || !decode_idle) fail("front not idle at the end");
    if ($countones(u_fetch.tag_is_free) != FETCH_TAGS || int'(u_fetch.avail) != FETCH_TAGS) begin
      fail($sformatf("%0d tags free and %0d available at the end", $countones(u_fetch.tag_is_free), u_fetch.avail));
    end
    if (errors == 0) begin
      $display("PASS %0d commands, %0d pieces", finished, pieces_total);
    end else begin
      $display("FAIL %0d errors", errors);
      $fatal(1, "front unit test failed");
    end
    $finish;
  end

endmodule
