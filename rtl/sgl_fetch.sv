// =============================================================================
// sgl_fetch.sv          Fetch engine and completion unpacker
// =============================================================================

module sgl_fetch
  import sgl_pkg::*;
#(
  localparam int CTX_W          = $clog2(ACTIVE_CMDS),
  localparam int BLOCKS_PER_CMD = 4,
  localparam int QUEUE_W        = $clog2(BLOCKS_PER_CMD)
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // New command
  input  logic                        cmd_valid,
  input  logic [CTX_W-1:0]            cmd_ctx,
  input  logic [63:0]                 cmd_addr,
  input  logic [DESC_LEN_W-1:0]       cmd_len,
  input  logic [3:0]                  cmd_type,
  input  logic [3:0]                  cmd_subtype,
  input  logic [7:0]                  cmd_func,

  // Segment pointer from the decoder
  input  logic                        seg_valid,
  output logic                        seg_ready,
  input  logic [CTX_W-1:0]            seg_ctx,
  input  logic [60:0]                 seg_addr,
  input  logic [27:0]                 seg_count,
  input  logic                        seg_last,

  // Descriptor read out, to the slice output register
  output logic                        drd_valid,
  output logic [SLICE_DRD_W-1:0]      drd_data,
  input  logic                        drd_credit,

  // Completion beat, from the slice input register
  input  logic                        cpl_valid,
  input  logic [LOCAL_TAG_W-1:0]      cpl_tag,
  input  logic [2*DESC_W-1:0]         cpl_data,

  // Store writes
  output logic                        beat_write,
  output logic [LOCAL_TAG_W-1:0]      beat_tag,
  output logic [2:0]                  beat_index,
  output logic                        inline_write,
  output logic [LOCAL_TAG_W-1:0]      inline_tag,
  output logic [DESC_W-1:0]           inline_data,

  // Blocks to the decoder
  output logic [ACTIVE_CMDS-1:0]      block_ready,
  input  logic                        block_pop,
  input  logic [CTX_W-1:0]            block_pop_ctx,
  input  logic [CTX_W-1:0]            block_head_ctx,
  output logic [LOCAL_TAG_W-1:0]      block_head_tag,
  input  logic [LOCAL_TAG_W-1:0]      info_tag,
  output logic [3:0]                  info_last_index,
  output logic [1:0]                  info_kind,
  output logic                        info_final,
  output logic                        info_empty,
  output logic                        info_shift,
  output logic                        info_lead,
  input  logic                        tag_free,
  input  logic [LOCAL_TAG_W-1:0]      tag_free_tag,

  // Context state from the decoder
  input  logic [ACTIVE_CMDS-1:0]      ctx_closed,
  input  logic                        done_valid,
  input  logic [CTX_W-1:0]            done_ctx,
  input  logic [CTX_W-1:0]            func_ctx,
  output logic [7:0]                  func,
  output logic [ACTIVE_CMDS-1:0]      fetch_active,

  // Status
  output logic                        drop_cpl,
  output logic                        fetch_idle
);

  // Block kinds, equal to the descriptor types where they overlap
  localparam logic [1:0] KIND_INLINE  = 2'd0;
  localparam logic [1:0] KIND_SEGMENT = 2'd2;
  localparam logic [1:0] KIND_LAST    = 2'd3;

  localparam logic [1:0] CURSOR_IDLE    = 2'd0;
  localparam logic [1:0] CURSOR_INLINE  = 2'd1;
  localparam logic [1:0] CURSOR_SEGMENT = 2'd2;

  localparam int AVAIL_W = $clog2(FETCH_TAGS) + 1;

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  // Cursor per context
  logic [ACTIVE_CMDS-1:0][1:0]              cursor_state;
  logic [ACTIVE_CMDS-1:0][63:0]             cursor_addr;
  logic [ACTIVE_CMDS-1:0][31:0]             cursor_len;
  logic [ACTIVE_CMDS-1:0][3:0]              cursor_type;
  logic [ACTIVE_CMDS-1:0]                   cursor_subtype;
  logic [ACTIVE_CMDS-1:0]                   cursor_shift;
  logic [ACTIVE_CMDS-1:0][7:0]              func_table;
  logic [ACTIVE_CMDS-1:0][2:0]              blocks;

  // Block queue per context, in chain order
  logic [ACTIVE_CMDS-1:0][BLOCKS_PER_CMD-1:0][LOCAL_TAG_W-1:0] queue_tag;
  logic [ACTIVE_CMDS-1:0][BLOCKS_PER_CMD-1:0]                  queue_done;
  logic [ACTIVE_CMDS-1:0][QUEUE_W-1:0]                         queue_wr;
  logic [ACTIVE_CMDS-1:0][QUEUE_W-1:0]                         queue_rd;
  logic [ACTIVE_CMDS-1:0][QUEUE_W:0]                           queue_count;

  // Fetch tags
  logic [FETCH_TAGS-1:0]                    tag_is_free;
  logic [FETCH_TAGS-1:0][CTX_W-1:0]         tag_ctx;
  logic [FETCH_TAGS-1:0][QUEUE_W-1:0]       tag_pos;
  logic [FETCH_TAGS-1:0][3:0]               tag_last_index;
  logic [FETCH_TAGS-1:0][1:0]               tag_kind;
  logic [FETCH_TAGS-1:0]                    tag_final;
  logic [FETCH_TAGS-1:0]                    tag_empty;
  logic [FETCH_TAGS-1:0]                    tag_shift;
  logic [FETCH_TAGS-1:0]                    tag_lead;
  logic [FETCH_TAGS-1:0]                    tag_reading;
  logic [FETCH_TAGS-1:0][2:0]               tag_beat;

  // Tag and credit accounts
  logic [AVAIL_W-1:0]                       avail;
  logic [1:0]                               credits;

  // Segment pointer taken from a completion beat
  logic                                     early_valid;
  logic [CTX_W-1:0]                         early_ctx;
  logic [60:0]                              early_addr;
  logic [27:0]                              early_count;
  logic                                     early_last;

  // Held segment pointer from the decoder
  logic                                     hold_valid;
  logic [CTX_W-1:0]                         hold_ctx;
  logic [60:0]                              hold_addr;
  logic [27:0]                              hold_count;
  logic                                     hold_last;

  // Pipeline stages B and C
  logic                                     b_valid;
  logic [CTX_W-1:0]                         b_ctx;
  logic                                     c_valid;
  logic [CTX_W-1:0]                         c_ctx;
  logic                                     c_inline;
  logic [63:0]                              c_addr;
  logic [31:0]                              c_len;
  logic [3:0]                               c_type;
  logic                                     c_subtype;
  logic                                     c_shift;
  logic [4:0]                               c_count;

  // Round-robin pointer
  logic [CTX_W-1:0]                         pick_last;

  // ---------------------------------------------------------------------------
  // Stage A: context pick
  // ---------------------------------------------------------------------------
  // Inline descriptors go ahead of segment reads, so a new command gets its
  // first block ahead of further reads of older commands. A segment read also
  // needs a drd credit and a block under the per-command limit. A closed
  // context is not read further.

  logic [ACTIVE_CMDS-1:0] inline_eligible;
  logic [ACTIVE_CMDS-1:0] segment_eligible;
  logic [ACTIVE_CMDS-1:0] eligible;
  logic                   c_fire;
  logic                   c_drop;
  logic                   c_load;
  logic                   b_load;
  logic                   pick_valid;
  logic [CTX_W-1:0]       pick_ctx;
  logic                   pick_inline;

  always_comb begin
    for (int c = 0; c < ACTIVE_CMDS; c++) begin
      logic in_flight;

      in_flight           = (b_valid & (b_ctx == CTX_W'(c))) | (c_valid & (c_ctx == CTX_W'(c)));
      inline_eligible[c]  = ~in_flight & (cursor_state[c] == CURSOR_INLINE);
      segment_eligible[c] = ~in_flight & (cursor_state[c] == CURSOR_SEGMENT)
                          & ~ctx_closed[c]
                          & (blocks[c] < 3'(BLOCKS_PER_CMD)) & (credits != 2'd0);
    end
    pick_inline = |inline_eligible;
    eligible    = (avail == '0)  ? '0
                : pick_inline    ? inline_eligible
                :                  segment_eligible;
  end

  always_comb begin
    logic [ACTIVE_CMDS-1:0] upper;

    pick_ctx = '0;
    for (int c = 0; c < ACTIVE_CMDS; c++) begin
      upper[c] = eligible[c] & (CTX_W'(c) > pick_last);
    end
    for (int c = ACTIVE_CMDS - 1; c >= 0; c--) begin
      if (eligible[c]) begin
        pick_ctx = CTX_W'(c);
      end
    end
    for (int c = ACTIVE_CMDS - 1; c >= 0; c--) begin
      if (upper[c]) begin
        pick_ctx = CTX_W'(c);
      end
    end
    pick_valid = b_load & (|eligible);
  end

  // ---------------------------------------------------------------------------
  // Stage B: cursor read and read size
  // ---------------------------------------------------------------------------
  // A segment cursor counts 16-byte words, and a segment at 8 mod 16 holds
  // one word more than it has descriptors. A read is at most 16 words and
  // ends at the 4 KiB page boundary, so only address bits 11:4 take part.
  //
  // The final pointer of a segment at 8 mod 16 is the upper half of its
  // second last word and the lower half of its last. The reads of such a
  // segment that is not the last one are cut so that its final read holds an
  // even number of words: both halves are then in the final completion beat,
  // where the early segment pointer below takes them. A read of 16 words
  // that would leave one word takes 15, and a final read of an odd number of
  // words from three up leaves its last two words to a read of their own. A
  // pointer across a page boundary lies in two reads whatever the cut, and
  // goes to the decoder.

  logic [63:0] b_addr;
  logic [31:0] b_len;
  logic        b_near;
  logic [4:0]  b_room;
  logic [4:0]  b_left;
  logic [4:0]  b_whole;
  logic        b_even_end;
  logic        b_final;
  logic        b_leaves_one;
  logic [4:0]  b_count;

  assign b_addr       = cursor_addr[b_ctx];
  assign b_len        = cursor_len[b_ctx];
  assign b_near       = b_addr[11:8] == 4'hF;
  assign b_room       = b_near ? 5'd16 - {1'b0, b_addr[7:4]} : 5'd16;
  assign b_left       = (b_len[28:4] != '0) ? 5'd16 : {1'b0, b_len[3:0]};
  assign b_whole      = (b_left < b_room) ? b_left : b_room;
  assign b_even_end   = cursor_shift[b_ctx] & (cursor_type[b_ctx][1:0] == KIND_SEGMENT);
  assign b_final      = (b_len[28:5] == '0) & (b_len[4:0] == b_whole);
  assign b_leaves_one = ~b_near & (b_len[28:0] == 29'd17);

  always_comb begin
    b_count = b_whole;
    if (b_even_end & b_final & b_whole[0] & (b_whole != 5'd1)) begin
      b_count = b_whole - 5'd2;
    end else if (b_even_end & b_leaves_one) begin
      b_count = 5'd15;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage C: tag allocation, read issue and inline write
  // ---------------------------------------------------------------------------
  // An inline descriptor takes a tag whose bank pair is not written by the
  // completion beat of the same cycle, and waits while there is none. A
  // segment read of a context that has closed since its pick is dropped here
  // without a tag, and its tag count, block count and read credit are given
  // back.

  logic                   even_found;
  logic                   odd_found;
  logic [3:0]             even_index;
  logic [3:0]             odd_index;
  logic                   tag_found;
  logic [LOCAL_TAG_W-1:0] new_tag;

  always_comb begin
    even_found = 1'b0;
    odd_found  = 1'b0;
    even_index = '0;
    odd_index  = '0;
    for (int i = FETCH_TAGS / 2 - 1; i >= 0; i--) begin
      if (tag_is_free[2*i]) begin
        even_found = 1'b1;
        even_index = 4'(i);
      end
      if (tag_is_free[2*i+1]) begin
        odd_found  = 1'b1;
        odd_index  = 4'(i);
      end
    end

    if (c_inline & cpl_valid) begin
      tag_found = cpl_tag[0] ? even_found : odd_found;
      new_tag   = cpl_tag[0] ? {even_index, 1'b0} : {odd_index, 1'b1};
    end else begin
      tag_found = even_found | odd_found;
      new_tag   = even_found ? {even_index, 1'b0} : {odd_index, 1'b1};
    end
  end

  assign c_drop = c_valid & ~c_inline & ctx_closed[c_ctx];
  assign c_fire = c_valid & ~c_drop & ~cmd_valid & ~early_valid & ~hold_valid & tag_found;
  assign c_load = ~c_valid | c_fire | c_drop;
  assign b_load = ~b_valid | c_load;

  // Cursor advance
  logic [8:0]  next_low;
  logic [51:0] next_page;
  logic [28:0] next_left;
  logic        segment_done;
  logic        c_lead;

  assign next_low     = {1'b0, c_addr[11:4]} + {4'b0, c_count};
  assign next_page    = next_low[8] ? c_addr[63:12] + 52'd1 : c_addr[63:12];
  assign next_left    = c_len[28:0] - {24'b0, c_count};
  assign segment_done = next_left == '0;

  // Address bit 3 of a segment cursor is set only until its first read, and
  // so marks the read whose first word holds only the upper half of the
  // segment's first descriptor. Every read of such a segment but the last
  // passes the upper half of its last word on to the next.
  assign c_lead = ~c_inline & c_shift & c_addr[3];

  // Read request
  assign drd_valid = c_fire & ~c_inline;

  always_comb begin
    drd_data = '0;
    drd_data[DRD_ADDR_LSB +: 64]            = {c_addr[63:4], 4'b0};
    drd_data[DRD_LEN_LSB +: 16]             = {7'b0, c_count, 4'b0};
    drd_data[DRD_TAG_LSB +: LOCAL_TAG_W]    = new_tag;
    drd_data[SLICE_DRD_FUNC_LSB +: 8]       = func_table[c_ctx];
  end

  // Inline write
  assign inline_write = c_fire & c_inline;
  assign inline_tag   = new_tag;
  assign inline_data  = {c_type, {4{c_subtype}}, 24'b0, c_len, c_addr};

  // ---------------------------------------------------------------------------
  // Completion unpacker
  // ---------------------------------------------------------------------------
  // Beats of one tag arrive in order, so a counter per tag gives the beat's
  // place in the block.

  logic beat_last;

  assign beat_write = cpl_valid & tag_reading[cpl_tag];
  assign beat_tag   = cpl_tag;
  assign beat_index = tag_beat[cpl_tag];
  assign beat_last  = tag_beat[cpl_tag] == tag_last_index[cpl_tag][3:1];
  assign drop_cpl   = cpl_valid & ~tag_reading[cpl_tag];

  // ---------------------------------------------------------------------------
  // Early segment pointer
  // ---------------------------------------------------------------------------
  // The final descriptor of a segment that is not the last one must be a
  // pointer. It is taken from the completion beat that completes the block,
  // so the next segment is read without waiting for the decoder. The decoder
  // then reads the block without that descriptor. In a segment at 8 mod 16
  // the pointer spans two words, and it is taken here only when both are in
  // the final beat, as bits 191:64. A pointer that fails its checks, lies
  // across two beats, or meets a full early register, is left to the decoder.

  localparam int WINDOWS = 3;

  logic [WINDOWS-1:0] window_pointer;
  logic [DESC_W-1:0]  final_desc;
  logic               final_pointer;
  logic               early_take;
  logic               early_free;

  always_comb begin
    for (int w = 0; w < WINDOWS; w++) begin
      window_pointer[w] = (cpl_data[w*64 + DESC_TYPE_LSB + 1 +: 3] == 3'b001)
                        & (cpl_data[w*64 + DESC_SUB_LSB +: 4] == 4'h0)
                        & (cpl_data[w*64 + DESC_ADDR_LSB +: 3] == 3'h0)
                        & (cpl_data[w*64 + DESC_LEN_LSB +: 4] == 4'h0)
                        & (cpl_data[w*64 + DESC_LEN_LSB + 4 +: DESC_LEN_W - 4] != '0);
    end
  end

  always_comb begin
    if (tag_shift[cpl_tag]) begin
      final_desc    = cpl_data[64 +: DESC_W];
      final_pointer = tag_last_index[cpl_tag][0] & window_pointer[1];
    end else begin
      final_desc    = cpl_data[tag_last_index[cpl_tag][0]*DESC_W +: DESC_W];
      final_pointer = window_pointer[2*tag_last_index[cpl_tag][0]];
    end
  end

  assign early_free = ~early_valid | ~cmd_valid;
  assign early_take = beat_write & beat_last & tag_final[cpl_tag] & (tag_kind[cpl_tag] == KIND_SEGMENT)
                    & final_pointer & early_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early_valid <= 1'b0;
      early_ctx   <= '0;
      early_addr  <= '0;
      early_count <= '0;
      early_last  <= 1'b0;
    end else if (early_take) begin
      early_valid <= 1'b1;
      early_ctx   <= tag_ctx[cpl_tag];
      early_addr  <= final_desc[DESC_ADDR_LSB + 3 +: 61];
      early_count <= final_desc[DESC_LEN_LSB + 4 +: 28];
      early_last  <= final_desc[DESC_TYPE_LSB] == 1'b1;
    end else if (~cmd_valid) begin
      early_valid <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Cursor table write
  // ---------------------------------------------------------------------------
  // One write a cycle: a new command first, then an early segment pointer,
  // then one held from the decoder, then the cursor advance of stage C, which
  // waits. A command whose inline descriptor is a well-formed segment pointer
  // starts reading that segment at once and gives the decoder no block.

  logic             bus_write;
  logic [CTX_W-1:0] bus_ctx;
  logic [1:0]       bus_state;
  logic [63:0]      bus_addr;
  logic [31:0]      bus_len;
  logic [3:0]       bus_type;
  logic             bus_subtype;
  logic             bus_shift;
  logic             cmd_pointer;
  logic             new_segment;
  logic [60:0]      new_addr;
  logic [27:0]      new_count;
  logic [28:0]      new_words;

  assign cmd_pointer = (cmd_type[3:1] == 3'b001) & (cmd_subtype == 4'h0) & (cmd_addr[2:0] == 3'h0)
                     & (cmd_len[3:0] == 4'h0) & (cmd_len[DESC_LEN_W-1:4] != '0);

  // A new segment from any source, counted in words
  always_comb begin
    new_segment = 1'b1;
    new_addr    = hold_addr;
    new_count   = hold_count;
    if (cmd_valid) begin
      new_segment = cmd_pointer;
      new_addr    = cmd_addr[63:3];
      new_count   = cmd_len[DESC_LEN_W-1:4];
    end else if (early_valid) begin
      new_addr    = early_addr;
      new_count   = early_count;
    end else if (~hold_valid) begin
      new_segment = 1'b0;
    end
  end

  assign new_words = {1'b0, new_count} + 29'(new_addr[0]);

  always_comb begin
    bus_write   = 1'b0;
    bus_ctx     = c_ctx;
    bus_state   = CURSOR_IDLE;
    bus_addr    = {next_page, next_low[7:0], 4'b0};
    bus_len     = {3'b0, next_left};
    bus_type    = c_type;
    bus_subtype = 1'b0;
    bus_shift   = c_shift;
    if (new_segment) begin
      bus_write   = 1'b1;
      bus_state   = CURSOR_SEGMENT;
      bus_addr    = {new_addr, 3'b0};
      bus_len     = {3'b0, new_words};
      bus_shift   = new_addr[0];
    end
    if (cmd_valid) begin
      bus_write   = 1'b1;
      bus_ctx     = cmd_ctx;
      bus_type    = cmd_type;
      if (~cmd_pointer) begin
        bus_state   = CURSOR_INLINE;
        bus_addr    = cmd_addr;
        bus_len     = cmd_len;
        bus_subtype = cmd_subtype != 4'h0;
        bus_shift   = 1'b0;
      end
    end else if (early_valid) begin
      bus_ctx     = early_ctx;
      bus_type    = early_last ? {2'b0, KIND_LAST} : {2'b0, KIND_SEGMENT};
    end else if (hold_valid) begin
      bus_ctx     = hold_ctx;
      bus_type    = hold_last ? {2'b0, KIND_LAST} : {2'b0, KIND_SEGMENT};
    end else if (c_fire) begin
      bus_write   = 1'b1;
      bus_state   = (c_inline | segment_done) ? CURSOR_IDLE : CURSOR_SEGMENT;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cursor_state   <= '0;
      cursor_addr    <= '0;
      cursor_len     <= '0;
      cursor_type    <= '0;
      cursor_subtype <= '0;
      cursor_shift   <= '0;
      func_table     <= '0;
    end else begin
      for (int c = 0; c < ACTIVE_CMDS; c++) begin
        if (bus_write & (bus_ctx == CTX_W'(c))) begin
          cursor_state[c]   <= bus_state;
          cursor_addr[c]    <= bus_addr;
          cursor_len[c]     <= bus_len;
          cursor_type[c]    <= bus_type;
          cursor_subtype[c] <= bus_subtype;
          cursor_shift[c]   <= bus_shift;
        end else if (done_valid & (done_ctx == CTX_W'(c))) begin
          cursor_state[c]   <= CURSOR_IDLE;
        end
        if (cmd_valid & (cmd_ctx == CTX_W'(c))) begin
          func_table[c]     <= cmd_func;
        end
      end
    end
  end

  assign func = func_table[func_ctx];

  // ---------------------------------------------------------------------------
  // Held segment pointer
  // ---------------------------------------------------------------------------

  assign seg_ready = ~hold_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_ctx   <= '0;
      hold_addr  <= '0;
      hold_count <= '0;
      hold_last  <= 1'b0;
    end else if (seg_valid & seg_ready) begin
      hold_valid <= 1'b1;
      hold_ctx   <= seg_ctx;
      hold_addr  <= seg_addr;
      hold_count <= seg_count;
      hold_last  <= seg_last;
    end else if (~cmd_valid & ~early_valid) begin
      hold_valid <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Pipeline registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_last <= '0;
      b_valid   <= 1'b0;
      b_ctx     <= '0;
    end else begin
      if (pick_valid) begin
        pick_last <= pick_ctx;
      end
      if (b_load) begin
        b_valid <= pick_valid;
        b_ctx   <= pick_ctx;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid   <= 1'b0;
      c_ctx     <= '0;
      c_inline  <= 1'b0;
      c_addr    <= '0;
      c_len     <= '0;
      c_type    <= '0;
      c_subtype <= 1'b0;
      c_shift   <= 1'b0;
      c_count   <= '0;
    end else if (c_load) begin
      c_valid   <= b_valid;
      c_ctx     <= b_ctx;
      c_inline  <= cursor_state[b_ctx] == CURSOR_INLINE;
      c_addr    <= b_addr;
      c_len     <= b_len;
      c_type    <= cursor_type[b_ctx];
      c_subtype <= cursor_subtype[b_ctx];
      c_shift   <= cursor_shift[b_ctx];
      c_count   <= b_count;
    end
  end

  // ---------------------------------------------------------------------------
  // Accounts
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      avail   <= AVAIL_W'(FETCH_TAGS);
      credits <= 2'(DRD_BUFFER);
    end else begin
      avail   <= avail - AVAIL_W'(pick_valid) + AVAIL_W'(tag_free) + AVAIL_W'(c_drop);
      credits <= credits - {1'b0, pick_valid & ~pick_inline} + {1'b0, drd_credit} + {1'b0, c_drop};
    end
  end

  // A block is counted as it moves from stage B to C, which keeps the pick
  // out of the count's add. A context in stage B is not picked again and
  // counts as active, so the limit and the done rule still hold.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocks <= '0;
    end else begin
      for (int c = 0; c < ACTIVE_CMDS; c++) begin
        logic up;
        logic down;
        logic drop;

        up   = b_valid & c_load & (b_ctx == CTX_W'(c));
        down = tag_free & (tag_ctx[tag_free_tag] == CTX_W'(c));
        drop = c_drop & (c_ctx == CTX_W'(c));
        blocks[c] <= blocks[c] + 3'(up) - 3'(down) - 3'(drop);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Tag table
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_is_free    <= '1;
      tag_ctx        <= '0;
      tag_pos        <= '0;
      tag_last_index <= '0;
      tag_kind       <= '0;
      tag_final      <= '0;
      tag_empty      <= '0;
      tag_shift      <= '0;
      tag_lead       <= '0;
      tag_reading    <= '0;
      tag_beat       <= '0;
    end else begin
      for (int t = 0; t < FETCH_TAGS; t++) begin
        if (c_fire & (new_tag == LOCAL_TAG_W'(t))) begin
          tag_is_free[t]    <= 1'b0;
          tag_ctx[t]        <= c_ctx;
          tag_pos[t]        <= queue_wr[c_ctx];
          tag_last_index[t] <= c_inline ? 4'd0 : c_count[3:0] - 4'd1;
          tag_kind[t]       <= c_inline ? KIND_INLINE : c_type[1:0];
          tag_final[t]      <= c_inline | segment_done;
          tag_empty[t]      <= 1'b0;
          tag_shift[t]      <= ~c_inline & c_shift;
          tag_lead[t]       <= c_lead;
          tag_reading[t]    <= ~c_inline;
          tag_beat[t]       <= '0;
        end else if (tag_free & (tag_free_tag == LOCAL_TAG_W'(t))) begin
          tag_is_free[t]    <= 1'b1;
        end
        if (beat_write & (cpl_tag == LOCAL_TAG_W'(t))) begin
          tag_beat[t]       <= tag_beat[t] + 3'd1;
          if (beat_last) begin
            tag_reading[t]  <= 1'b0;
          end
          if (early_take) begin
            tag_last_index[t] <= tag_last_index[t] - 4'd1;
            tag_final[t]      <= 1'b0;
            tag_empty[t]      <= tag_last_index[t] == {3'b0, tag_lead[t]};
          end
        end
      end
    end
  end

  assign info_last_index = tag_last_index[info_tag];
  assign info_kind       = tag_kind[info_tag];
  assign info_final      = tag_final[info_tag];
  assign info_empty      = tag_empty[info_tag];
  assign info_shift      = tag_shift[info_tag];
  assign info_lead       = tag_lead[info_tag];

  // ---------------------------------------------------------------------------
  // Block queues
  // ---------------------------------------------------------------------------

  logic             complete;
  logic [CTX_W-1:0] complete_ctx;
  logic [QUEUE_W-1:0] complete_pos;

  assign complete     = beat_write & beat_last;
  assign complete_ctx = tag_ctx[cpl_tag];
  assign complete_pos = tag_pos[cpl_tag];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_tag   <= '0;
      queue_done  <= '0;
      queue_wr    <= '0;
      queue_rd    <= '0;
      queue_count <= '0;
    end else begin
      for (int c = 0; c < ACTIVE_CMDS; c++) begin
        logic push;
        logic pop;

        push = c_fire & (c_ctx == CTX_W'(c));
        pop  = block_pop & (block_pop_ctx == CTX_W'(c));
        if (push) begin
          queue_tag[c][queue_wr[c]]  <= new_tag;
          queue_done[c][queue_wr[c]] <= c_inline;
          queue_wr[c]                <= queue_wr[c] + QUEUE_W'(1);
        end
        if (complete & (complete_ctx == CTX_W'(c))) begin
          queue_done[c][complete_pos] <= 1'b1;
        end
        if (pop) begin
          queue_rd[c] <= queue_rd[c] + QUEUE_W'(1);
        end
        if (push & ~pop) begin
          queue_count[c] <= queue_count[c] + (QUEUE_W + 1)'(1);
        end else if (pop & ~push) begin
          queue_count[c] <= queue_count[c] - (QUEUE_W + 1)'(1);
        end
      end
    end
  end

  // The block at the head of a context's queue is ready once it is complete.
  always_comb begin
    for (int c = 0; c < ACTIVE_CMDS; c++) begin
      block_ready[c] = (queue_count[c] != '0) & queue_done[c][queue_rd[c]];
    end
  end

  // The tag of a popped block is looked up in the cycle after its pop, from
  // the decoder's holding register, which keeps the tag mux off the pick. The
  // entry behind the read pointer is not written again before that cycle ends,
  // because a context never holds more blocks than its queue has entries.
  assign block_head_tag = queue_tag[block_head_ctx][queue_rd[block_head_ctx] - QUEUE_W'(1)];

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int c = 0; c < ACTIVE_CMDS; c++) begin
      fetch_active[c] = (blocks[c] != 3'd0)
                      | (b_valid & (b_ctx == CTX_W'(c)))
                      | (early_valid & (early_ctx == CTX_W'(c)))
                      | (hold_valid & (hold_ctx == CTX_W'(c)))
                      | (cursor_state[c] == CURSOR_INLINE);
    end
  end

  assign fetch_idle = (&tag_is_free) & ~b_valid & ~c_valid & ~early_valid & ~hold_valid;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // The checks start at the first reset, since a gate-level run may start
  // from any state. The flag feeds no logic.
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      checks_armed <= 1'b1;
    end
  end

  // A count still unknown at power-up, before the reset has acted, compares
  // to X and is let through.
  always @(posedge clk) begin
    if (checks_armed && rst_n === 1'b1) begin
      assert ((avail <= AVAIL_W'(FETCH_TAGS)) !== 1'b0)
        else $error("sgl_fetch: more tags available than exist");
      if (c_fire === 1'b1) begin
        assert (tag_is_free[new_tag] === 1'b1)
          else $error("sgl_fetch: allocated tag %0d is not free", new_tag);
      end
      if (tag_free === 1'b1) begin
        assert (tag_is_free[tag_free_tag] === 1'b0)
          else $error("sgl_fetch: freed tag %0d is already free", tag_free_tag);
      end
      if (fetch_idle === 1'b1) begin
        assert (avail == AVAIL_W'(FETCH_TAGS))
          else $error("sgl_fetch: %0d tags available with every tag free", avail);
      end
    end
  end

endmodule
