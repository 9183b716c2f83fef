// =============================================================================
// sgl_decode.sv         Descriptor decoder and piece splitter
// =============================================================================

module sgl_decode
  import sgl_pkg::*;
#(
  localparam int CTX_W = $clog2(ACTIVE_CMDS)
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // New command
  input  logic                   cmd_valid,
  input  logic [CTX_W-1:0]       cmd_ctx,
  input  logic                   cmd_write,

  // Blocks from the fetch engine
  input  logic [ACTIVE_CMDS-1:0] block_ready,
  input  logic [ACTIVE_CMDS-1:0][ACTIVE_CMDS-1:0] older,
  output logic                   block_pop,
  output logic [CTX_W-1:0]       block_pop_ctx,
  output logic [CTX_W-1:0]       block_head_ctx,
  input  logic [LOCAL_TAG_W-1:0] block_head_tag,
  output logic [LOCAL_TAG_W-1:0] info_tag,
  input  logic [3:0]             info_last_index,
  input  logic [1:0]             info_kind,
  input  logic                   info_final,
  input  logic                   info_empty,
  input  logic                   info_shift,
  input  logic                   info_lead,
  output logic                   tag_free,
  output logic [LOCAL_TAG_W-1:0] tag_free_tag,

  // Descriptor store read
  output logic                   read_enable,
  output logic [LOCAL_TAG_W-1:0] read_tag,
  output logic [2:0]             read_pair,
  output logic                   read_upper,
  output logic                   read_shift,
  output logic                   read_carry,
  output logic [CTX_W-1:0]       read_carry_ctx,
  output logic                   read_capture,
  output logic                   read_from_skid,
  output logic                   read_skid,
  input  logic [2*DESC_W-1:0]    read_data,

  // Segment pointer to the fetch engine
  output logic                   seg_valid,
  input  logic                   seg_ready,
  output logic [CTX_W-1:0]       seg_ctx,
  output logic [60:0]            seg_addr,
  output logic [27:0]            seg_count,
  output logic                   seg_last,

  // Context state to the fetch engine
  output logic [ACTIVE_CMDS-1:0] ctx_closed,
  input  logic [ACTIVE_CMDS-1:0] fetch_active,
  output logic [CTX_W-1:0]       func_ctx,
  input  logic [7:0]             func,

  // Pieces to the back end
  output logic                   piece_valid,
  input  logic                   piece_ready,
  output logic [CTX_W-1:0]       piece_ctx,
  output logic [63:0]            piece_addr,
  output logic [LENGTH_W-1:0]    piece_len,
  output logic [OFFSET_W-1:0]    piece_offset,
  output logic [7:0]             piece_func,
  output logic                   piece_translate,
  output logic                   piece_bucket,
  output logic                   piece_last,
  output logic                   piece_error,

  // Abort and done
  input  logic                   abort_valid,
  input  logic [CTX_W-1:0]       abort_ctx,
  output logic                   done_valid,
  output logic [CTX_W-1:0]       done_ctx,

  // Status
  output logic                   decode_idle
);

  localparam logic [1:0] KIND_INLINE  = 2'd0;
  localparam logic [1:0] KIND_SEGMENT = 2'd2;
  localparam logic [1:0] KIND_LAST    = 2'd3;

  // Lengths are held to 2^25, which ends past 2^24 from any offset
  localparam int REM_W   = 26;
  localparam int ROOM_W  = PAGE_BITS + 1;
  localparam int RANGE_W = OFFSET_W + 1;

  // ---------------------------------------------------------------------------
  // Context state
  // ---------------------------------------------------------------------------
  // A context is closed once nothing more of it is decoded, and killed when
  // pieces already split off must be dropped as well (abort, range error).

  logic [ACTIVE_CMDS-1:0]              busy;
  logic [ACTIVE_CMDS-1:0]              closed;
  logic [ACTIVE_CMDS-1:0]              killed;
  logic [ACTIVE_CMDS-1:0]              write_cmd;
  logic [ACTIVE_CMDS-1:0][RANGE_W-1:0] offset_table;

  assign ctx_closed = closed;

  // ---------------------------------------------------------------------------
  // Block pick
  // ---------------------------------------------------------------------------

  logic                   next_valid;
  logic [CTX_W-1:0]       next_ctx;
  logic [CTX_W-1:0]       pick_ctx;
  logic                   cur_load;

  // The oldest command with a ready block goes first, so commands finish in
  // about the order they came. A round robin over contexts finishes them all
  // together, and the slice then waits a whole fetch round trip for the next
  // ones. older[c][j] is set when context j arrived before context c.
  always_comb begin
    pick_ctx = '0;
    for (int c = 0; c < ACTIVE_CMDS; c++) begin
      if (block_ready[c] & ((block_ready & older[c]) == '0)) begin
        pick_ctx = pick_ctx | CTX_W'(c);
      end
    end
  end

  // The pick refills the holding register in the cycle it moves on. Both
  // depend on flops only, which keeps the fetch engine's queue update off the
  // piece handshake.
  assign block_pop     = (~next_valid | cur_load) & (|block_ready);
  assign block_pop_ctx = pick_ctx;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_ctx   <= '0;
    end else begin
      if (block_pop) begin
        next_valid <= 1'b1;
        next_ctx   <= pick_ctx;
      end else if (cur_load) begin
        next_valid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pair read
  // ---------------------------------------------------------------------------
  // A block is read in aligned pairs of 16-byte words. The macro output holds
  // the last read until the next one and feeds a queue of two entries in the
  // store: the pair register, which the lanes below take apart, and a skid
  // entry behind it. A read is made whenever the macro output or the skid
  // entry is free at the start of the cycle, so the read enable is a function
  // of flops and never waits for the lanes to take the pair register.
  //
  // A segment at 8 mod 16 is read as whole words, and the store joins each
  // descriptor from the upper half of one word (the carry) and the lower half
  // of the next as the words enter the queue, so the segment's first word
  // gives no descriptor. The store keeps a carry for each context, so a
  // block whose segment goes on in the next block of its context frees its
  // tag at its end like any other, and the decoder may turn to other
  // contexts before it takes that next block.

  logic                   cur_valid;
  logic [CTX_W-1:0]       cur_ctx;
  logic [LOCAL_TAG_W-1:0] cur_tag;
  logic [2:0]             cur_pair;
  logic [3:0]             cur_last_index;
  logic [1:0]             cur_kind;
  logic                   cur_final;
  logic                   cur_empty;
  logic                   cur_shift;
  logic                   cur_lead;
  logic                   cur_last_pair;
  logic                   cur_drop;
  logic                   cur_end;
  logic                   read_room;
  logic                   fire;

  logic                   mem_valid;
  logic [CTX_W-1:0]       mem_ctx;
  logic [1:0]             mem_kind;
  logic [1:0]             mem_lanes;
  logic [1:0]             mem_segment_end;

  logic [1:0]             skid_pending;
  logic [CTX_W-1:0]       skid_ctx;
  logic [1:0]             skid_kind;
  logic [1:0]             skid_segment_end;
  logic                   skid_valid;

  logic [1:0]             pair_pending;
  logic [CTX_W-1:0]       pair_ctx;
  logic [1:0]             pair_kind;
  logic [1:0]             pair_segment_end;
  logic                   pair_valid;
  logic                   pair_consume;
  logic                   pair_free;
  logic                   mem_to_pair;
  logic                   mem_to_skid;
  logic                   skid_to_pair;

  assign pair_valid    = |pair_pending;
  assign skid_valid    = |skid_pending;
  assign read_room     = ~mem_valid | ~skid_valid;
  assign cur_last_pair = cur_pair == cur_last_index[3:1];
  assign cur_drop      = cur_valid & (closed[cur_ctx] | cur_empty);
  assign fire          = cur_valid & ~closed[cur_ctx] & ~cur_empty & read_room;
  assign cur_end       = cur_drop | (fire & cur_last_pair);
  assign cur_load      = next_valid & (~cur_valid | cur_end);
  assign block_head_ctx = next_ctx;
  assign info_tag       = block_head_tag;

  assign read_enable   = fire;
  assign read_tag      = cur_tag;
  assign read_pair     = cur_pair;
  assign read_upper    = ~cur_last_pair | cur_last_index[0];
  assign read_shift    = cur_shift;

  assign tag_free      = cur_end;
  assign tag_free_tag  = cur_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_valid      <= 1'b0;
      cur_ctx        <= '0;
      cur_tag        <= '0;
      cur_pair       <= '0;
      cur_last_index <= '0;
      cur_kind       <= '0;
      cur_final      <= 1'b0;
      cur_empty      <= 1'b0;
      cur_shift      <= 1'b0;
      cur_lead       <= 1'b0;
    end else if (cur_load) begin
      cur_valid      <= 1'b1;
      cur_ctx        <= next_ctx;
      cur_tag        <= block_head_tag;
      cur_pair       <= '0;
      cur_last_index <= info_last_index;
      cur_kind       <= info_kind;
      cur_final      <= info_final;
      cur_empty      <= info_empty;
      cur_shift      <= info_shift;
      cur_lead       <= info_lead;
    end else if (cur_end) begin
      cur_valid      <= 1'b0;
    end else if (fire) begin
      cur_pair       <= cur_pair + 3'd1;
    end
  end

  // Queue moves. The skid entry is only ever full behind a full pair
  // register, and the macro output stays put only while both are full and
  // the pair register is held. A read without descriptors (a segment's first
  // word alone in its block) only loads the carry, and leaves an empty entry.
  assign pair_free    = ~pair_valid | pair_consume;
  assign skid_to_pair = skid_valid & pair_free;
  assign mem_to_pair  = mem_valid & pair_free & ~skid_valid;
  assign mem_to_skid  = mem_valid & (skid_valid ? pair_consume : ~pair_free);

  assign read_capture   = skid_to_pair | mem_to_pair;
  assign read_from_skid = skid_valid;
  assign read_skid      = mem_to_skid;
  assign read_carry     = mem_to_pair | mem_to_skid;
  assign read_carry_ctx = mem_ctx;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_valid       <= 1'b0;
      mem_ctx         <= '0;
      mem_kind        <= '0;
      mem_lanes       <= '0;
      mem_segment_end <= '0;
    end else if (read_enable) begin
      mem_valid          <= 1'b1;
      mem_ctx            <= cur_ctx;
      mem_kind           <= cur_kind;
      mem_lanes[0]       <= ~(cur_lead & (cur_pair == 3'd0));
      mem_lanes[1]       <= read_upper;
      mem_segment_end[0] <= cur_final & cur_last_pair & ~cur_last_index[0];
      mem_segment_end[1] <= cur_final & cur_last_pair & cur_last_index[0];
    end else if (read_carry) begin
      mem_valid          <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_pending     <= '0;
      skid_ctx         <= '0;
      skid_kind        <= '0;
      skid_segment_end <= '0;
    end else if (mem_to_skid) begin
      skid_pending     <= mem_lanes;
      skid_ctx         <= mem_ctx;
      skid_kind        <= mem_kind;
      skid_segment_end <= mem_segment_end;
    end else if (skid_to_pair) begin
      skid_pending     <= '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Descriptor checks
  // ---------------------------------------------------------------------------

  localparam logic [1:0] CLASS_SKIP    = 2'd0;
  localparam logic [1:0] CLASS_POINTER = 2'd1;
  localparam logic [1:0] CLASS_PIECE   = 2'd2;
  localparam logic [1:0] CLASS_ERROR   = 2'd3;

  logic [1:0][DESC_W-1:0] lane_desc;
  logic [1:0][1:0]        lane_class;
  logic [1:0]             lane_final;
  logic [1:0]             lane_data;
  logic [1:0]             lane_bucket;
  logic [1:0]             lane_zero;
  logic                   pair_write;

  assign lane_desc[0] = read_data[0 +: DESC_W];
  assign lane_desc[1] = read_data[DESC_W +: DESC_W];
  assign pair_write   = write_cmd[pair_ctx];

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      logic [3:0]  desc_type;
      logic [3:0]  desc_subtype;
      logic [31:0] desc_len;
      logic [2:0]  desc_align;
      logic        pointer;
      logic        unknown;
      logic        pointer_bad;
      logic        segment_end;
      logic        error;

      desc_type    = lane_desc[l][DESC_TYPE_LSB +: 4];
      desc_subtype = lane_desc[l][DESC_SUB_LSB +: 4];
      desc_len     = lane_desc[l][DESC_LEN_LSB +: DESC_LEN_W];
      desc_align   = lane_desc[l][DESC_ADDR_LSB +: 3];
      segment_end  = pair_segment_end[l] | (pair_kind == KIND_INLINE);

      unknown        = (desc_subtype != 4'h0) | (desc_type[3:2] != 2'b00);
      pointer        = desc_type[1];
      lane_data[l]   = desc_type == SGL_DATA_BLOCK;
      lane_bucket[l] = desc_type == SGL_BIT_BUCKET;
      pointer_bad    = (desc_align != 3'h0) | (desc_len[3:0] != 4'h0) | (desc_len[31:4] == '0);
      lane_zero[l]   = (desc_len == '0) | (lane_bucket[l] & pair_write);
      lane_final[l]  = segment_end & (pair_kind != KIND_SEGMENT);

      // A pointer may only end a segment that is not the last one, and such a
      // segment must end in a pointer.
      error = unknown
            | (pointer & (pointer_bad | ~segment_end | (pair_kind == KIND_LAST)))
            | (~pointer & segment_end & (pair_kind == KIND_SEGMENT));

      if (error) begin
        lane_class[l] = CLASS_ERROR;
      end else if (pointer) begin
        lane_class[l] = CLASS_POINTER;
      end else if (lane_zero[l] & ~lane_final[l]) begin
        lane_class[l] = CLASS_SKIP;
      end else begin
        lane_class[l] = CLASS_PIECE;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lane handling
  // ---------------------------------------------------------------------------
  // Up to two descriptors leave the pair register a cycle, of which at most
  // one goes to the splitter and at most one is a segment pointer.

  logic       split_free;
  logic       split_accept;
  logic       hand_over;
  logic [1:0] lane_split;
  logic [1:0] lane_ends;
  logic [1:0] lane_can;
  logic [1:0] lane_take;
  logic       pair_drop;
  logic       split_load;
  logic       split_lane;
  logic       pointer_lane;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      lane_split[l] = lane_class[l][1];
      lane_ends[l]  = (lane_class[l] == CLASS_ERROR) | ((lane_class[l] == CLASS_PIECE) & lane_final[l]);
      lane_can[l]   = lane_split[l] ? split_accept
                    : (lane_class[l] == CLASS_POINTER) ? seg_ready
                    : 1'b1;
    end

    pair_drop = closed[pair_ctx];
    lane_take = '0;
    if (pair_drop) begin
      lane_take = pair_pending;
    end else if (pair_pending[0]) begin
      lane_take[0] = lane_can[0];
      if (lane_can[0] & pair_pending[1]) begin
        if (lane_ends[0]) begin
          lane_take[1] = 1'b1;
        end else if (~(lane_split[0] & lane_split[1])) begin
          lane_take[1] = lane_can[1];
        end
      end
    end else begin
      lane_take[1] = pair_pending[1] & lane_can[1];
    end

    pair_consume = (pair_pending & ~lane_take) == 2'b00;

    split_lane   = ~(pair_pending[0] & lane_split[0]);
    hand_over    = ~pair_drop & ((lane_take[0] & lane_split[0])
                               | (lane_take[1] & lane_split[1] & ~(lane_take[0] & lane_ends[0])));
    pointer_lane = ~(pair_pending[0] & (lane_class[0] == CLASS_POINTER));
    seg_valid    = ~pair_drop & pair_pending[pointer_lane]
                 & (lane_class[pointer_lane] == CLASS_POINTER)
                 & (~pointer_lane | ~pair_pending[0] | (lane_take[0] & ~lane_ends[0]));
  end

  assign seg_ctx   = pair_ctx;
  assign seg_addr  = lane_desc[pointer_lane][DESC_ADDR_LSB + 3 +: 61];
  assign seg_count = lane_desc[pointer_lane][DESC_LEN_LSB + 4 +: 28];
  assign seg_last  = lane_desc[pointer_lane][DESC_TYPE_LSB +: 4] == SGL_LAST_SEGMENT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_pending     <= '0;
      pair_ctx         <= '0;
      pair_kind        <= '0;
      pair_segment_end <= '0;
    end else if (skid_to_pair) begin
      pair_pending     <= skid_pending;
      pair_ctx         <= skid_ctx;
      pair_kind        <= skid_kind;
      pair_segment_end <= skid_segment_end;
    end else if (mem_to_pair) begin
      pair_pending     <= mem_lanes;
      pair_ctx         <= mem_ctx;
      pair_kind        <= mem_kind;
      pair_segment_end <= mem_segment_end;
    end else begin
      pair_pending     <= pair_pending & ~lane_take;
    end
  end

  // ---------------------------------------------------------------------------
  // Splitter
  // ---------------------------------------------------------------------------
  // A data block is cut at every 4 KiB page boundary, one piece a cycle. The
  // first piece runs to the end of the page, every later one is a full page.

  logic [63:0]           item_addr;
  logic [31:0]           item_len_raw;
  logic [REM_W-1:0]      item_len;
  logic [11:0]           item_low;

  assign item_addr    = lane_desc[split_lane][DESC_ADDR_LSB +: 64];
  assign item_len_raw = lane_desc[split_lane][DESC_LEN_LSB +: DESC_LEN_W];
  assign item_len     = (item_len_raw[31:25] != '0) ? REM_W'(1 << 25) : REM_W'(item_len_raw[24:0]);
  assign item_low     = item_addr[11:0];

  // Descriptor handed over by the lanes, with its first piece worked out
  logic [51:0]           hand_page;
  logic [REM_W-1:0]      hand_rem;
  logic [ROOM_W-1:0]     hand_room;
  logic                  hand_translate;
  logic                  hand_bucket;
  logic                  hand_error;
  logic                  hand_final;

  assign hand_page      = item_addr[63:PAGE_BITS];
  assign hand_rem       = (lane_zero[split_lane] | lane_class[split_lane][0]) ? '0 : item_len;
  assign hand_room      = ROOM_W'(4096) - ROOM_W'(item_low);
  assign hand_translate = (lane_class[split_lane] == CLASS_PIECE) & lane_data[split_lane] & ~lane_zero[split_lane];
  assign hand_bucket    = (lane_class[split_lane] == CLASS_PIECE) & (lane_bucket[split_lane] | lane_zero[split_lane]);
  assign hand_error     = lane_class[split_lane] == CLASS_ERROR;
  assign hand_final     = lane_ends[split_lane];

  // Park register. A descriptor that meets the splitter still cutting one
  // at a page boundary waits here, so that the pair register moves on. The
  // decoder takes one pair a cycle and no more, so a held pair is a beat lost.
  logic                  park_valid;
  logic [CTX_W-1:0]      park_ctx;
  logic [51:0]           park_page;
  logic [11:0]           park_low;
  logic [REM_W-1:0]      park_rem;
  logic [ROOM_W-1:0]     park_room;
  logic                  park_translate;
  logic                  park_bucket;
  logic                  park_error;
  logic                  park_final;
  logic                  park_load;

  assign split_accept = ~park_valid | split_free;
  assign split_load   = split_free & (park_valid | hand_over);
  assign park_load    = hand_over & (park_valid | ~split_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_valid     <= 1'b0;
      park_ctx       <= '0;
      park_page      <= '0;
      park_low       <= '0;
      park_rem       <= '0;
      park_room      <= '0;
      park_translate <= 1'b0;
      park_bucket    <= 1'b0;
      park_error     <= 1'b0;
      park_final     <= 1'b0;
    end else if (park_load) begin
      park_valid     <= 1'b1;
      park_ctx       <= pair_ctx;
      park_page      <= hand_page;
      park_low       <= item_low;
      park_rem       <= hand_rem;
      park_room      <= hand_room;
      park_translate <= hand_translate;
      park_bucket    <= hand_bucket;
      park_error     <= hand_error;
      park_final     <= hand_final;
    end else if (split_free) begin
      park_valid     <= 1'b0;
    end
  end

  logic                  split_valid;
  logic [CTX_W-1:0]      split_ctx;
  logic [51:0]           split_page;
  logic [11:0]           split_low;
  logic [REM_W-1:0]      split_rem;
  logic [ROOM_W-1:0]     split_room;
  logic                  split_translate;
  logic                  split_bucket;
  logic                  split_error;
  logic                  split_final;
  logic                  split_kill;
  logic                  split_last;
  logic [REM_W-1:0]      split_len;
  logic                  split_emit;
  logic                  piece_free;

  assign split_kill = killed[split_ctx];
  assign split_last = ~split_translate | (split_rem <= REM_W'(split_room));
  assign split_len  = split_last ? split_rem : REM_W'(split_room);
  assign split_emit = split_valid & ~split_kill & piece_free;
  assign split_free = ~split_valid | split_kill | (split_emit & split_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      split_valid     <= 1'b0;
      split_ctx       <= '0;
      split_page      <= '0;
      split_low       <= '0;
      split_rem       <= '0;
      split_room      <= '0;
      split_translate <= 1'b0;
      split_bucket    <= 1'b0;
      split_error     <= 1'b0;
      split_final     <= 1'b0;
    end else if (split_load & park_valid) begin
      split_valid     <= 1'b1;
      split_ctx       <= park_ctx;
      split_page      <= park_page;
      split_low       <= park_low;
      split_rem       <= park_rem;
      split_room      <= park_room;
      split_translate <= park_translate;
      split_bucket    <= park_bucket;
      split_error     <= park_error;
      split_final     <= park_final;
    end else if (split_load) begin
      split_valid     <= 1'b1;
      split_ctx       <= pair_ctx;
      split_page      <= hand_page;
      split_low       <= item_low;
      split_rem       <= hand_rem;
      split_room      <= hand_room;
      split_translate <= hand_translate;
      split_bucket    <= hand_bucket;
      split_error     <= hand_error;
      split_final     <= hand_final;
    end else if (split_emit & ~split_last) begin
      split_page      <= split_page + 52'd1;
      split_low       <= '0;
      split_rem       <= split_rem - REM_W'(split_room);
      split_room      <= ROOM_W'(4096);
    end else if (split_free) begin
      split_valid     <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Piece register
  // ---------------------------------------------------------------------------
  // The running offset is looked up when a piece is split off. When the piece
  // ahead in this register belongs to the same command, its end offset is
  // taken instead, because the table is written in the same cycle.

  logic                  stage_valid;
  logic [CTX_W-1:0]      stage_ctx;
  logic [63:0]           stage_addr;
  logic [REM_W-1:0]      stage_len;
  logic                  stage_translate;
  logic                  stage_bucket;
  logic                  stage_error;
  logic                  stage_last;
  logic                  stage_same;
  logic [RANGE_W-1:0]    stage_table_offset;
  logic [RANGE_W-1:0]    running_offset;
  logic                  stage_kill;
  logic                  stage_go;
  logic                  out_free;

  logic [RANGE_W-1:0]    stage_base;
  logic [REM_W:0]        stage_end;
  logic                  stage_past;

  assign stage_kill = killed[stage_ctx];
  assign stage_go   = stage_valid & ~stage_kill & out_free;
  assign piece_free = ~stage_valid | stage_kill | out_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid        <= 1'b0;
      stage_ctx          <= '0;
      stage_addr         <= '0;
      stage_len          <= '0;
      stage_translate    <= 1'b0;
      stage_bucket       <= 1'b0;
      stage_error        <= 1'b0;
      stage_last         <= 1'b0;
      stage_same         <= 1'b0;
      stage_table_offset <= '0;
    end else if (piece_free) begin
      stage_valid        <= split_emit;
      stage_ctx          <= split_ctx;
      stage_addr         <= split_translate ? {split_page, split_low} : 64'd0;
      stage_len          <= split_len;
      stage_translate    <= split_translate;
      stage_bucket       <= split_bucket;
      stage_error        <= split_error;
      stage_last         <= (split_final & split_last) | split_error;
      stage_same         <= stage_go & (stage_ctx == split_ctx);
      stage_table_offset <= offset_table[split_ctx];
    end
  end

  // Pieces end at or below 2^24
  assign stage_base = stage_same ? running_offset : stage_table_offset;
  assign stage_end  = (REM_W + 1)'(stage_base) + (REM_W + 1)'(stage_len);
  assign stage_past = stage_end > (REM_W + 1)'(1 << OFFSET_W);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_offset <= '0;
    end else if (stage_go) begin
      running_offset <= stage_end[RANGE_W-1:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Piece output
  // ---------------------------------------------------------------------------

  logic                  out_valid;
  logic [CTX_W-1:0]      out_ctx;

  assign out_free = ~out_valid | piece_ready;
  assign func_ctx = stage_ctx;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid       <= 1'b0;
      out_ctx         <= '0;
      piece_addr      <= '0;
      piece_len       <= '0;
      piece_offset    <= '0;
      piece_func      <= '0;
      piece_translate <= 1'b0;
      piece_bucket    <= 1'b0;
      piece_last      <= 1'b0;
      piece_error     <= 1'b0;
    end else if (out_free) begin
      out_valid       <= stage_go;
      out_ctx         <= stage_ctx;
      piece_offset    <= stage_base[OFFSET_W-1:0];
      piece_func      <= func;
      if (stage_past) begin
        piece_addr      <= '0;
        piece_len       <= '0;
        piece_translate <= 1'b0;
        piece_bucket    <= 1'b0;
        piece_last      <= 1'b1;
        piece_error     <= 1'b1;
      end else begin
        piece_addr      <= stage_addr;
        piece_len       <= stage_len[LENGTH_W-1:0];
        piece_translate <= stage_translate;
        piece_bucket    <= stage_bucket;
        piece_last      <= stage_last;
        piece_error     <= stage_error;
      end
    end
  end

  assign piece_valid = out_valid;
  assign piece_ctx   = out_ctx;

  // ---------------------------------------------------------------------------
  // Context updates
  // ---------------------------------------------------------------------------

  logic [ACTIVE_CMDS-1:0] held;
  logic [ACTIVE_CMDS-1:0] finished;
  logic                   finish_any;
  logic [CTX_W-1:0]       finish_ctx;

  always_comb begin
    for (int c = 0; c < ACTIVE_CMDS; c++) begin
      held[c] = (next_valid   & (next_ctx   == CTX_W'(c)))
              | (cur_valid    & (cur_ctx    == CTX_W'(c)))
              | (mem_valid    & (mem_ctx    == CTX_W'(c)))
              | (skid_valid   & (skid_ctx   == CTX_W'(c)))
              | (pair_valid   & (pair_ctx   == CTX_W'(c)))
              | (park_valid   & (park_ctx   == CTX_W'(c)))
              | (split_valid  & (split_ctx  == CTX_W'(c)))
              | (stage_valid  & (stage_ctx  == CTX_W'(c)))
              | (out_valid    & (out_ctx    == CTX_W'(c)));
    end
    finished   = busy & closed & ~held & ~fetch_active;
    finish_any = |finished;
    finish_ctx = '0;
    for (int c = ACTIVE_CMDS - 1; c >= 0; c--) begin
      if (finished[c]) begin
        finish_ctx = CTX_W'(c);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy         <= '0;
      closed       <= '0;
      killed       <= '0;
      write_cmd    <= '0;
      offset_table <= '0;
      done_valid   <= 1'b0;
      done_ctx     <= '0;
    end else begin
      done_valid <= finish_any;
      done_ctx   <= finish_ctx;
      for (int c = 0; c < ACTIVE_CMDS; c++) begin
        logic decode_end;
        logic range_end;
        logic abort_end;

        decode_end = hand_over & ~pair_drop & (pair_ctx == CTX_W'(c)) & lane_ends[split_lane];
        range_end  = stage_go & stage_past & (stage_ctx == CTX_W'(c));
        abort_end  = abort_valid & busy[c] & (abort_ctx == CTX_W'(c));

        if (cmd_valid & (cmd_ctx == CTX_W'(c))) begin
          busy[c]         <= 1'b1;
          closed[c]       <= 1'b0;
          killed[c]       <= 1'b0;
          write_cmd[c]    <= cmd_write;
          offset_table[c] <= '0;
        end else begin
          if (finish_any & (finish_ctx == CTX_W'(c))) begin
            busy[c]       <= 1'b0;
          end
          if (decode_end | range_end | abort_end) begin
            closed[c]     <= 1'b1;
          end
          if (range_end | abort_end) begin
            killed[c]     <= 1'b1;
          end
          if (stage_go & (stage_ctx == CTX_W'(c))) begin
            offset_table[c] <= stage_end[RANGE_W-1:0];
          end
        end
      end
    end
  end

  assign decode_idle = ~(|busy) & ~next_valid & ~cur_valid & ~mem_valid & ~skid_valid & ~pair_valid
                     & ~park_valid & ~split_valid & ~stage_valid & ~out_valid;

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

  // A block of a segment at 8 mod 16 that does not lead its segment joins
  // its first descriptor from the carry of the block before it, which must be
  // a block of the same context that has ended. The flags feed no logic.
  logic [ACTIVE_CMDS-1:0] check_carry = '0;

  always @(posedge clk) begin
    if (checks_armed && rst_n === 1'b1 && block_pop === 1'b1) begin
      assert (block_ready[pick_ctx] === 1'b1)
        else $error("sgl_decode: block pick of context %0d without a ready block", pick_ctx);
    end
    if (checks_armed && rst_n === 1'b1 && read_enable === 1'b1 && mem_valid === 1'b1) begin
      assert (read_carry === 1'b1)
        else $error("sgl_decode: pair read over an uncaptured read");
    end
    if (checks_armed && rst_n === 1'b1 && cur_load === 1'b1 && info_shift === 1'b1 && info_lead === 1'b0
        && closed[next_ctx] === 1'b0) begin
      assert (check_carry[next_ctx] === 1'b1
              || (cur_end === 1'b1 && fire === 1'b1 && cur_shift === 1'b1 && cur_ctx == next_ctx))
        else $error("sgl_decode: block of context %0d without its carry", next_ctx);
    end
    if (rst_n !== 1'b1) begin
      check_carry <= '0;
    end else begin
      if (cur_end === 1'b1 && fire === 1'b1 && cur_shift === 1'b1) begin
        check_carry[cur_ctx] <= 1'b1;
      end
      // A block that takes its context's carry uses it up
      if (cur_load === 1'b1) begin
        check_carry[next_ctx] <= 1'b0;
      end
    end
  end

endmodule
