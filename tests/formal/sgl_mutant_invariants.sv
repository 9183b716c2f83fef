// =============================================================================
// sgl_mutant_invariants.sv  Invariants of the mutant induction proofs
// =============================================================================

// Each input reads one register of the original (gold) or of the mutant
// (gate), named as in the slice. Every register of the mutant that no input
// reads from the mutant is taken equal to its twin in the original.

// -----------------------------------------------------------------------------
// Top 103: reset of translation tag 8's context switched off
// -----------------------------------------------------------------------------

// The context of tag 8 is read at the response lookup, where only a busy tag
// makes a hit, and it is loaded into the abort context whatever the hit.
module invariant_top_103 (
  (* gold = "u_xlt_tags.tag_busy" *)     input  logic [31:0] tag_busy,
  (* gold = "u_xlt_tags.entry_ctx[8]" *) input  logic [3:0]  entry_ctx_gold,
  (* gate = "u_xlt_tags.entry_ctx[8]" *) input  logic [3:0]  entry_ctx_gate,
  (* gold = "u_cmd_ctx.abort_valid" *)   input  logic        abort_valid,
  (* gold = "u_cmd_ctx.abort_ctx" *)     input  logic [3:0]  abort_ctx_gold,
  (* gate = "u_cmd_ctx.abort_ctx" *)     input  logic [3:0]  abort_ctx_gate,
  output logic                           holds
);

  assign holds = (!tag_busy[8] | (entry_ctx_gold == entry_ctx_gate))
               & (!abort_valid | (abort_ctx_gold == abort_ctx_gate));

endmodule

// -----------------------------------------------------------------------------
// Top 104: the same change as top 103, drawn again
// -----------------------------------------------------------------------------

module invariant_top_104 (
  (* gold = "u_xlt_tags.tag_busy" *)     input  logic [31:0] tag_busy,
  (* gold = "u_xlt_tags.entry_ctx[8]" *) input  logic [3:0]  entry_ctx_gold,
  (* gate = "u_xlt_tags.entry_ctx[8]" *) input  logic [3:0]  entry_ctx_gate,
  (* gold = "u_cmd_ctx.abort_valid" *)   input  logic        abort_valid,
  (* gold = "u_cmd_ctx.abort_ctx" *)     input  logic [3:0]  abort_ctx_gold,
  (* gate = "u_cmd_ctx.abort_ctx" *)     input  logic [3:0]  abort_ctx_gate,
  output logic                           holds
);

  assign holds = (!tag_busy[8] | (entry_ctx_gold == entry_ctx_gate))
               & (!abort_valid | (abort_ctx_gold == abort_ctx_gate));

endmodule

// -----------------------------------------------------------------------------
// Slice 97: reset of context 9's next group switched off
// -----------------------------------------------------------------------------

// The refill pipeline loads the next group of every granted context, valid or
// not, and marks the load valid only for a valid next group.
module invariant_slice_97 (
  (* gold = "u_cmd_ctx.next_valid" *)     input  logic [11:0] next_valid,
  (* gold = "u_cmd_ctx.next_group[9]" *)  input  logic [4:0]  next_group_gold,
  (* gate = "u_cmd_ctx.next_group[9]" *)  input  logic [4:0]  next_group_gate,
  (* gold = "u_cmd_ctx.refill1_valid" *)  input  logic        refill1_valid,
  (* gold = "u_cmd_ctx.refill1_group" *)  input  logic [4:0]  refill1_group_gold,
  (* gate = "u_cmd_ctx.refill1_group" *)  input  logic [4:0]  refill1_group_gate,
  (* gold = "u_cmd_ctx.refill2_valid" *)  input  logic        refill2_valid,
  (* gold = "u_cmd_ctx.refill2_group" *)  input  logic [4:0]  refill2_group_gold,
  (* gate = "u_cmd_ctx.refill2_group" *)  input  logic [4:0]  refill2_group_gate,
  output logic                            holds
);

  assign holds = (!next_valid[9] | (next_group_gold == next_group_gate))
               & (!refill1_valid | (refill1_group_gold == refill1_group_gate))
               & (!refill2_valid | (refill2_group_gold == refill2_group_gate));

endmodule

// -----------------------------------------------------------------------------
// Slice 12: reset of context 2's head written bits inverted
// -----------------------------------------------------------------------------

// Outside the reset the context's own write wins over the inverted reset
// write, so the bits differ only by a lost reset. They are read only under
// tail_valid, which is reset and set with a load of them.
module invariant_slice_12 (
  (* gold = "u_cmd_ctx.tail_valid" *)       input  logic [11:0] tail_valid,
  (* gold = "u_cmd_ctx.head_written[2]" *)  input  logic [3:0]  head_written_gold,
  (* gate = "u_cmd_ctx.head_written[2]" *)  input  logic [3:0]  head_written_gate,
  output logic                              holds
);

  assign holds = !tail_valid[2] | (head_written_gold == head_written_gate);

endmodule

// -----------------------------------------------------------------------------
// Slice 25: decoder idle without the output register's valid
// -----------------------------------------------------------------------------

// The mutant differs only where a piece waits in the output register of a
// decoder that is otherwise idle. Every piece and block in flight belongs to
// a context that the decoder holds busy, and the fetch engine keeps nothing
// for a context that the decoder has finished. The block count of each
// context must match its tags, since the decoder finishes a context on a zero
// count alone. Each output is a lemma, checked after the step on its own.
// Slice 24, the same change at the stage register's valid, is proved with
// these lemmas too.
//
// A context's tags are those of its queued blocks and of its blocks in the
// decoder's holding and current registers, since the decoder frees a tag at
// the end of its block. Stage C of the fetch engine drops a read of a closed
// context and leaves its cursor as it was, so the read must hold a copy of
// that cursor. The pointer to the next segment, from a completion beat or
// from the decoder, is pending at most once, and only while the cursor is
// idle.
module invariant_slice_25 (
  (* gold = "cmd_in_valid" *)                input  logic                  cmd_valid,
  (* gold = "u_cmd_ctx.busy" *)              input  logic [11:0]           ctx_busy,
  (* gold = "u_cmd_ctx.done" *)              input  logic [11:0]           ctx_done,
  (* gold = "u_cmd_ctx.age" *)               input  logic [11:0][11:0]     age,
  (* gold = "u_decode.busy" *)               input  logic [11:0]           busy,
  (* gold = "u_decode.closed" *)             input  logic [11:0]           closed,
  (* gold = "u_decode.done_valid" *)         input  logic                  done_valid,
  (* gold = "u_decode.done_ctx" *)           input  logic [3:0]            done_ctx,
  (* gold = "u_decode.next_valid" *)         input  logic                  next_valid,
  (* gold = "u_decode.next_ctx" *)           input  logic [3:0]            next_ctx,
  (* gold = "u_decode.cur_valid" *)          input  logic                  cur_valid,
  (* gold = "u_decode.cur_ctx" *)            input  logic [3:0]            cur_ctx,
  (* gold = "u_decode.cur_tag" *)            input  logic [4:0]            cur_tag,
  (* gold = "u_decode.cur_shift" *)          input  logic                  cur_shift,
  (* gold = "u_decode.cur_lead" *)           input  logic                  cur_lead,
  (* gold = "u_decode.cur_kind" *)           input  logic [1:0]            cur_kind,
  (* gold = "u_decode.cur_final" *)          input  logic                  cur_final,
  (* gold = "u_decode.cur_last_index" *)     input  logic [3:0]            cur_last_index,
  (* gold = "u_decode.cur_pair" *)           input  logic [2:0]            cur_pair,
  (* gold = "u_decode.mem_valid" *)          input  logic                  mem_valid,
  (* gold = "u_decode.mem_ctx" *)            input  logic [3:0]            mem_ctx,
  (* gold = "u_decode.mem_kind" *)           input  logic [1:0]            mem_kind,
  (* gold = "u_decode.mem_lanes" *)          input  logic [1:0]            mem_lanes,
  (* gold = "u_decode.mem_segment_end" *)    input  logic [1:0]            mem_segment_end,
  (* gold = "u_decode.skid_pending" *)       input  logic [1:0]            skid_pending,
  (* gold = "u_decode.skid_ctx" *)           input  logic [3:0]            skid_ctx,
  (* gold = "u_decode.skid_kind" *)          input  logic [1:0]            skid_kind,
  (* gold = "u_decode.skid_segment_end" *)   input  logic [1:0]            skid_segment_end,
  (* gold = "u_decode.pair_pending" *)       input  logic [1:0]            pair_pending,
  (* gold = "u_decode.pair_ctx" *)           input  logic [3:0]            pair_ctx,
  (* gold = "u_decode.pair_kind" *)          input  logic [1:0]            pair_kind,
  (* gold = "u_decode.pair_segment_end" *)   input  logic [1:0]            pair_segment_end,
  (* gold = "u_decode.park_valid" *)         input  logic                  park_valid,
  (* gold = "u_decode.park_ctx" *)           input  logic [3:0]            park_ctx,
  (* gold = "u_decode.split_valid" *)        input  logic                  split_valid,
  (* gold = "u_decode.split_ctx" *)          input  logic [3:0]            split_ctx,
  (* gold = "u_decode.stage_valid" *)        input  logic                  stage_valid,
  (* gold = "u_decode.stage_ctx" *)          input  logic [3:0]            stage_ctx,
  (* gold = "u_decode.out_valid" *)          input  logic                  out_valid,
  (* gold = "u_decode.out_ctx" *)            input  logic [3:0]            out_ctx,
  (* gold = "u_fetch.b_valid" *)             input  logic                  b_valid,
  (* gold = "u_fetch.b_ctx" *)               input  logic [3:0]            b_ctx,
  (* gold = "u_fetch.c_valid" *)             input  logic                  c_valid,
  (* gold = "u_fetch.c_ctx" *)               input  logic [3:0]            c_ctx,
  (* gold = "u_fetch.c_inline" *)            input  logic                  c_inline,
  (* gold = "u_fetch.c_type" *)              input  logic [3:0]            c_type,
  (* gold = "u_fetch.c_shift" *)             input  logic                  c_shift,
  (* gold = "u_fetch.c_addr" *)              input  logic [63:0]           c_addr,
  (* gold = "u_fetch.early_valid" *)         input  logic                  early_valid,
  (* gold = "u_fetch.early_ctx" *)           input  logic [3:0]            early_ctx,
  (* gold = "u_fetch.hold_valid" *)          input  logic                  hold_valid,
  (* gold = "u_fetch.hold_ctx" *)            input  logic [3:0]            hold_ctx,
  (* gold = "u_fetch.cursor_state" *)        input  logic [11:0][1:0]      cursor_state,
  (* gold = "u_fetch.cursor_type" *)         input  logic [11:0][3:0]      cursor_type,
  (* gold = "u_fetch.cursor_shift" *)        input  logic [11:0]           cursor_shift,
  (* gold = "u_fetch.cursor_addr" *)         input  logic [11:0][63:0]     cursor_addr,
  (* gold = "u_fetch.blocks" *)              input  logic [11:0][2:0]      blocks,
  (* gold = "u_fetch.queue_tag" *)           input  logic [11:0][3:0][4:0] queue_tag,
  (* gold = "u_fetch.queue_done" *)          input  logic [11:0][3:0]      queue_done,
  (* gold = "u_fetch.queue_wr" *)            input  logic [11:0][1:0]      queue_wr,
  (* gold = "u_fetch.queue_rd" *)            input  logic [11:0][1:0]      queue_rd,
  (* gold = "u_fetch.queue_count" *)         input  logic [11:0][2:0]      queue_count,
  (* gold = "u_fetch.tag_is_free" *)         input  logic [31:0]           tag_is_free,
  (* gold = "u_fetch.tag_ctx" *)             input  logic [31:0][3:0]      tag_ctx,
  (* gold = "u_fetch.tag_pos" *)             input  logic [31:0][1:0]      tag_pos,
  (* gold = "u_fetch.tag_reading" *)         input  logic [31:0]           tag_reading,
  (* gold = "u_fetch.tag_kind" *)            input  logic [31:0][1:0]      tag_kind,
  (* gold = "u_fetch.tag_last_index" *)      input  logic [31:0][3:0]      tag_last_index,
  (* gold = "u_fetch.tag_final" *)           input  logic [31:0]           tag_final,
  (* gold = "u_fetch.tag_shift" *)           input  logic [31:0]           tag_shift,
  (* gold = "u_fetch.tag_lead" *)            input  logic [31:0]           tag_lead,

  // Lemmas
  output logic                               age_order,
  output logic                               ctx_range,
  output logic                               next_busy,
  output logic                               cur_busy,
  output logic                               mem_busy,
  output logic                               skid_busy,
  output logic                               pair_busy,
  output logic                               park_busy,
  output logic                               split_busy,
  output logic                               stage_busy,
  output logic                               out_busy,
  output logic [11:0]                        fetch_busy,
  output logic [11:0]                        block_count,
  output logic [11:0]                        queue_tags,
  output logic [11:0]                        cursor_blocks,
  output logic [11:0]                        queue_pointers,
  output logic [11:0]                        queue_entries,
  output logic                               held_blocks,
  output logic                               cur_entry,
  output logic                               inline_blocks,
  output logic                               segment_ends,
  output logic                               stage_cursor,
  output logic [11:0]                        pointer_order,
  output logic [11:0]                        finish_order,

  // Input rule
  output logic                               assumes
);

  localparam logic [1:0] CURSOR_IDLE    = 2'd0;
  localparam logic [1:0] CURSOR_INLINE  = 2'd1;
  localparam logic [1:0] CURSOR_SEGMENT = 2'd2;
  localparam logic [1:0] KIND_INLINE    = 2'd0;

  // Commands arrive only with a free context, as the credits allow
  assign assumes = !cmd_valid | !(&ctx_busy);

  logic [11:0][11:0] older;
  logic [11:0][5:0]  tags;
  logic [11:0][5:0]  pointers;
  logic [11:0]       fetch_clear;
  logic [11:0][3:0]  queued;
  logic [11:0]       in_next;
  logic [11:0]       in_cur;
  logic [11:0][2:0]  chain_size;
  logic [11:0][1:0]  cur_place;
  logic [4:0]        head_tag;
  logic [1:0]        place;

  // Tags are selected by comparison with constants, which keeps the check
  // free of wide shifters
  always_comb begin

    // Age order of the contexts, as the picks read it, is transitive
    age_order = 1'b1;
    for (int c = 0; c < 12; c++) begin
      for (int j = 0; j < 12; j++) begin
        older[c][j] = (j < c) ? age[j][c] : (j > c) ? !age[c][j] : 1'b0;
      end
    end
    for (int i = 0; i < 12; i++) begin
      for (int j = 0; j < 12; j++) begin
        for (int k = 0; k < 12; k++) begin
          age_order &= !(older[i][j] & older[j][k]) | older[i][k];
        end
      end
    end

    // Context numbers in range
    ctx_range = (next_ctx < 12) & (cur_ctx < 12) & (mem_ctx < 12) & (skid_ctx < 12) & (pair_ctx < 12)
              & (park_ctx < 12) & (split_ctx < 12) & (stage_ctx < 12) & (out_ctx < 12) & (b_ctx < 12) & (c_ctx < 12)
              & (early_ctx < 12) & (hold_ctx < 12) & (done_ctx < 12);
    for (int t = 0; t < 32; t++) begin
      ctx_range &= tag_is_free[t] | (tag_ctx[t] < 12);
      ctx_range &= !tag_reading[t] | !tag_is_free[t];
    end

    // Decoder stages
    next_busy  = !next_valid | busy[next_ctx];
    cur_busy   = !cur_valid | busy[cur_ctx];
    mem_busy   = !mem_valid | busy[mem_ctx];
    skid_busy  = !(|skid_pending) | busy[skid_ctx];
    pair_busy  = !(|pair_pending) | busy[pair_ctx];
    park_busy  = !park_valid | busy[park_ctx];
    split_busy = !split_valid | busy[split_ctx];
    stage_busy = !stage_valid | busy[stage_ctx];
    out_busy   = !out_valid | busy[out_ctx];

    head_tag = '0;
    for (int c = 0; c < 12; c++) begin
      for (int e = 0; e < 4; e++) begin
        if ((next_ctx == c) & (queue_rd[c] - 2'd1 == 2'(e))) begin
          head_tag = queue_tag[c][e];
        end
      end
    end

    // Blocks of a context in queue order: the current block, the next block
    // and the queue entries
    for (int c = 0; c < 12; c++) begin
      in_next[c]    = next_valid & (next_ctx == c);
      in_cur[c]     = cur_valid & (cur_ctx == c);
      cur_place[c]  = queue_rd[c] - 2'd1 - 2'(in_next[c]);
      chain_size[c] = 3'(in_cur[c]) + 3'(in_next[c]) + queue_count[c];
      for (int e = 0; e < 4; e++) begin
        place        = 2'(e) - queue_rd[c];
        queued[c][e] = 3'(place) < queue_count[c];
      end
    end

    for (int c = 0; c < 12; c++) begin
      tags[c]     = '0;
      pointers[c] = 6'(early_valid & (early_ctx == c)) + 6'(hold_valid & (hold_ctx == c))
                  + 6'(mem_valid & (mem_ctx == c)
                       & (|(mem_lanes & (mem_segment_end | {2{mem_kind == KIND_INLINE}}))))
                  + 6'((skid_ctx == c) & (|(skid_pending & (skid_segment_end | {2{skid_kind == KIND_INLINE}}))))
                  + 6'((pair_ctx == c) & (|(pair_pending & (pair_segment_end | {2{pair_kind == KIND_INLINE}}))));
      for (int t = 0; t < 32; t++) begin
        tags[c]     += 6'(!tag_is_free[t] & (tag_ctx[t] == c));
        pointers[c] += 6'(!tag_is_free[t] & (tag_ctx[t] == c) & tag_final[t]);
      end

      // Block count against tags
      block_count[c] = 6'(blocks[c]) == 6'(c_valid & (c_ctx == c)) + tags[c];
      queue_tags[c]  = tags[c] == 6'(chain_size[c]);
      cursor_blocks[c] = (6'(blocks[c]) + 6'(b_valid & (b_ctx == c)) <= 6'd4)
                       & ((cursor_state[c] != CURSOR_INLINE)
                          | ((tags[c] == '0) & (6'(blocks[c]) + 6'(b_valid & (b_ctx == c)) <= 6'd1)))
                       & (cursor_state[c] != 2'd3)
                       & !(b_valid & (b_ctx == c) & c_valid & (c_ctx == c));

      // Queue entries: distinct busy tags of the context at their own place,
      // read when marked done
      queue_pointers[c] = queue_wr[c] == queue_rd[c] + queue_count[c][1:0];
      queue_entries[c]  = 1'b1;
      for (int e = 0; e < 4; e++) begin
        if (queued[c][e]) begin
          for (int t = 0; t < 32; t++) begin
            if (queue_tag[c][e] == 5'(t)) begin
              queue_entries[c] &= !tag_is_free[t] & (tag_ctx[t] == c) & (tag_pos[t] == 2'(e));
              queue_entries[c] &= !queue_done[c][e] | !tag_reading[t];
            end
          end
          queue_entries[c] &= !in_cur[c] | (queue_tag[c][e] != cur_tag);
          queue_entries[c] &= !in_next[c] | (queue_tag[c][e] != head_tag);
          for (int f = 0; f < 4; f++) begin
            if ((f != e) & queued[c][f]) begin
              queue_entries[c] &= queue_tag[c][e] != queue_tag[c][f];
            end
          end
        end
      end

      // At most one pointer of the context is pending, and until it is taken
      // the cursor stays idle
      pointer_order[c] = (pointers[c] <= 6'd1)
                       & ((pointers[c] == '0)
                          | ((cursor_state[c] == CURSOR_IDLE) & !(c_valid & (c_ctx == c))
                             & !(b_valid & (b_ctx == c))));

      // Nothing in flight in the fetch engine for a context that the decoder
      // holds idle
      fetch_clear[c] = (blocks[c] == '0) & !(b_valid & (b_ctx == c)) & !(early_valid & (early_ctx == c))
                     & !(hold_valid & (hold_ctx == c)) & (cursor_state[c] != CURSOR_INLINE)
                     & ((cursor_state[c] != CURSOR_SEGMENT) | closed[c]);
      fetch_busy[c]  = busy[c] | fetch_clear[c];

      // A finished context stays idle until its command context is freed
      finish_order[c] = (ctx_busy[c] | (!busy[c] & (cursor_state[c] == CURSOR_IDLE) & !(done_valid & (done_ctx == c))))
                      & (!(ctx_busy[c] & ctx_done[c])
                         | (!busy[c] & (cursor_state[c] == CURSOR_IDLE) & !(done_valid & (done_ctx == c))))
                      & (!(done_valid & (done_ctx == c)) | (!busy[c] & fetch_clear[c] & ctx_busy[c]));
    end

    // Blocks held by the decoder
    held_blocks = !(next_valid & cur_valid & (next_ctx == cur_ctx)) | (head_tag != cur_tag);
    for (int t = 0; t < 32; t++) begin
      if (next_valid & (head_tag == 5'(t))) begin
        held_blocks &= !tag_is_free[t] & (tag_ctx[t] == next_ctx) & !tag_reading[t];
      end
      if (cur_valid & (cur_tag == 5'(t))) begin
        held_blocks &= !tag_is_free[t] & (tag_ctx[t] == cur_ctx) & !tag_reading[t];
      end
    end

    // The current block is its queue entry, with that tag's segment flags
    cur_entry = 1'b1;
    for (int c = 0; c < 12; c++) begin
      for (int e = 0; e < 4; e++) begin
        if (in_cur[c] & (cur_place[c] == 2'(e))) begin
          cur_entry &= cur_tag == queue_tag[c][e];
        end
      end
    end
    for (int t = 0; t < 32; t++) begin
      if (cur_valid & (cur_tag == 5'(t))) begin
        cur_entry &= (cur_shift == tag_shift[t]) & (cur_lead == tag_lead[t]) & (cur_kind == tag_kind[t])
                   & (cur_final == tag_final[t]) & (cur_last_index == tag_last_index[t]);
      end
    end
    cur_entry &= !cur_valid | (cur_kind != KIND_INLINE) | (cur_pair == '0);

    // Only an inline block has the inline kind, and it is one final
    // descriptor, so it ends its command's list as a segment's final block
    // does
    inline_blocks = !(c_valid & !c_inline) | (c_type[1:0] != KIND_INLINE);
    inline_blocks &= !b_valid | (cursor_state[b_ctx] == CURSOR_INLINE) | (cursor_state[b_ctx] == CURSOR_SEGMENT);
    for (int c = 0; c < 12; c++) begin
      inline_blocks &= (cursor_state[c] != CURSOR_SEGMENT) | (cursor_type[c][1:0] != KIND_INLINE);
    end
    for (int t = 0; t < 32; t++) begin
      inline_blocks &= tag_is_free[t] | (tag_kind[t] != KIND_INLINE)
                     | (tag_final[t] & (tag_last_index[t] == '0) & !tag_shift[t] & !tag_lead[t]);
    end
    inline_blocks &= !mem_valid | (mem_kind != KIND_INLINE) | !mem_lanes[1];
    inline_blocks &= (skid_kind != KIND_INLINE) | !skid_pending[1];
    inline_blocks &= (pair_kind != KIND_INLINE) | !pair_pending[1];

    // A segment ends in one lane of a pair
    segment_ends = (mem_segment_end != 2'b11) & (skid_segment_end != 2'b11) & (pair_segment_end != 2'b11);

    // Segment read in stage C against its cursor
    stage_cursor = 1'b1;
    for (int c = 0; c < 12; c++) begin
      if (c_valid & !c_inline & (c_ctx == c)) begin
        stage_cursor &= (cursor_state[c] == CURSOR_SEGMENT) & (cursor_shift[c] == c_shift)
                      & (cursor_addr[c] == c_addr);
      end
    end
  end

endmodule
