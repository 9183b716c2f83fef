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
// Slice 96: reset of context 9's next group switched off
// -----------------------------------------------------------------------------

// The refill pipeline loads the next group of every granted context, valid or
// not, and marks the load valid only for a valid next group.
module invariant_slice_96 (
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
// Slice 21: decoder idle without the output register's valid
// -----------------------------------------------------------------------------

// The mutant differs only where a piece waits in the output register of a
// decoder that is otherwise idle. Every piece and block in flight belongs to
// a context that the decoder holds busy, and the fetch engine keeps nothing
// for a context that the decoder has finished. The block count of each
// context must match its tags, since the decoder finishes a context on a zero
// count alone. Each output is a lemma, checked after the step on its own.
module invariant_slice_21 (
  (* gold = "cmd_in_valid" *)            input  logic                  cmd_valid,
  (* gold = "u_cmd_ctx.busy" *)          input  logic [11:0]           ctx_busy,
  (* gold = "u_cmd_ctx.done" *)          input  logic [11:0]           ctx_done,
  (* gold = "u_cmd_ctx.age" *)           input  logic [11:0][11:0]     age,
  (* gold = "u_decode.busy" *)           input  logic [11:0]           busy,
  (* gold = "u_decode.closed" *)         input  logic [11:0]           closed,
  (* gold = "u_decode.done_valid" *)     input  logic                  done_valid,
  (* gold = "u_decode.done_ctx" *)       input  logic [3:0]            done_ctx,
  (* gold = "u_decode.next_valid" *)     input  logic                  next_valid,
  (* gold = "u_decode.next_ctx" *)       input  logic [3:0]            next_ctx,
  (* gold = "u_decode.cur_valid" *)      input  logic                  cur_valid,
  (* gold = "u_decode.cur_ctx" *)        input  logic [3:0]            cur_ctx,
  (* gold = "u_decode.cur_tag" *)        input  logic [4:0]            cur_tag,
  (* gold = "u_decode.mem_valid" *)      input  logic                  mem_valid,
  (* gold = "u_decode.mem_ctx" *)        input  logic [3:0]            mem_ctx,
  (* gold = "u_decode.pair_pending" *)   input  logic [1:0]            pair_pending,
  (* gold = "u_decode.pair_ctx" *)       input  logic [3:0]            pair_ctx,
  (* gold = "u_decode.split_valid" *)    input  logic                  split_valid,
  (* gold = "u_decode.split_ctx" *)      input  logic [3:0]            split_ctx,
  (* gold = "u_decode.stage_valid" *)    input  logic                  stage_valid,
  (* gold = "u_decode.stage_ctx" *)      input  logic [3:0]            stage_ctx,
  (* gold = "u_decode.out_valid" *)      input  logic                  out_valid,
  (* gold = "u_decode.out_ctx" *)        input  logic [3:0]            out_ctx,
  (* gold = "u_fetch.b_valid" *)         input  logic                  b_valid,
  (* gold = "u_fetch.b_ctx" *)           input  logic [3:0]            b_ctx,
  (* gold = "u_fetch.c_valid" *)         input  logic                  c_valid,
  (* gold = "u_fetch.c_ctx" *)           input  logic [3:0]            c_ctx,
  (* gold = "u_fetch.early_valid" *)     input  logic                  early_valid,
  (* gold = "u_fetch.early_ctx" *)       input  logic [3:0]            early_ctx,
  (* gold = "u_fetch.hold_valid" *)      input  logic                  hold_valid,
  (* gold = "u_fetch.hold_ctx" *)        input  logic [3:0]            hold_ctx,
  (* gold = "u_fetch.cursor_state" *)    input  logic [11:0][1:0]      cursor_state,
  (* gold = "u_fetch.blocks" *)          input  logic [11:0][2:0]      blocks,
  (* gold = "u_fetch.queue_tag" *)       input  logic [11:0][3:0][4:0] queue_tag,
  (* gold = "u_fetch.queue_done" *)      input  logic [11:0][3:0]      queue_done,
  (* gold = "u_fetch.queue_wr" *)        input  logic [11:0][1:0]      queue_wr,
  (* gold = "u_fetch.queue_rd" *)        input  logic [11:0][1:0]      queue_rd,
  (* gold = "u_fetch.queue_count" *)     input  logic [11:0][2:0]      queue_count,
  (* gold = "u_fetch.tag_is_free" *)     input  logic [31:0]           tag_is_free,
  (* gold = "u_fetch.tag_ctx" *)         input  logic [31:0][3:0]      tag_ctx,
  (* gold = "u_fetch.tag_pos" *)         input  logic [31:0][1:0]      tag_pos,
  (* gold = "u_fetch.tag_reading" *)     input  logic [31:0]           tag_reading,

  // Lemmas
  output logic                           age_order,
  output logic                           ctx_range,
  output logic                           next_busy,
  output logic                           cur_busy,
  output logic                           mem_busy,
  output logic                           pair_busy,
  output logic                           split_busy,
  output logic                           stage_busy,
  output logic                           out_busy,
  output logic [11:0]                    fetch_busy,
  output logic [11:0]                    block_count,
  output logic [11:0]                    queue_tags,
  output logic [11:0]                    cursor_blocks,
  output logic [11:0]                    queue_pointers,
  output logic [11:0]                    queue_entries,
  output logic                           held_blocks,
  output logic [11:0]                    finish_order,

  // Input rule
  output logic                           assumes
);

  localparam logic [1:0] CURSOR_IDLE    = 2'd0;
  localparam logic [1:0] CURSOR_INLINE  = 2'd1;
  localparam logic [1:0] CURSOR_SEGMENT = 2'd2;

  // Commands arrive only with a free context, as the credits allow
  assign assumes = !cmd_valid | !(&ctx_busy);

  logic [11:0][11:0] older;
  logic [11:0][5:0]  tags;
  logic [11:0]       fetch_clear;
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
    ctx_range = (next_ctx < 12) & (cur_ctx < 12) & (mem_ctx < 12) & (pair_ctx < 12) & (split_ctx < 12)
              & (stage_ctx < 12) & (out_ctx < 12) & (b_ctx < 12) & (c_ctx < 12) & (early_ctx < 12)
              & (hold_ctx < 12) & (done_ctx < 12);
    for (int t = 0; t < 32; t++) begin
      ctx_range &= tag_is_free[t] | (tag_ctx[t] < 12);
      ctx_range &= !tag_reading[t] | !tag_is_free[t];
    end

    // Decoder stages
    next_busy  = !next_valid | busy[next_ctx];
    cur_busy   = !cur_valid | busy[cur_ctx];
    mem_busy   = !mem_valid | busy[mem_ctx];
    pair_busy  = !(|pair_pending) | busy[pair_ctx];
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

    for (int c = 0; c < 12; c++) begin
      tags[c] = '0;
      for (int t = 0; t < 32; t++) begin
        tags[c] += 6'(!tag_is_free[t] & (tag_ctx[t] == c));
      end

      // Block count against tags
      block_count[c] = 6'(blocks[c]) == 6'(c_valid & (c_ctx == c)) + tags[c];
      queue_tags[c]  = tags[c] == 6'(queue_count[c]) + 6'(next_valid & (next_ctx == c))
                                + 6'(cur_valid & (cur_ctx == c));
      cursor_blocks[c] = (6'(blocks[c]) + 6'(b_valid & (b_ctx == c)) <= 6'd4)
                       & ((cursor_state[c] != CURSOR_INLINE)
                          | ((tags[c] == '0) & (6'(blocks[c]) + 6'(b_valid & (b_ctx == c)) <= 6'd1)))
                       & (cursor_state[c] != 2'd3);

      // Queue entries: distinct busy tags of the context at their own place,
      // read when marked done
      queue_pointers[c] = queue_wr[c] == queue_rd[c] + queue_count[c][1:0];
      queue_entries[c]  = 1'b1;
      for (int e = 0; e < 4; e++) begin
        place = 2'(e) - queue_rd[c];
        if (3'(place) < queue_count[c]) begin
          for (int t = 0; t < 32; t++) begin
            if (queue_tag[c][e] == 5'(t)) begin
              queue_entries[c] &= !tag_is_free[t] & (tag_ctx[t] == c) & (tag_pos[t] == 2'(e));
              queue_entries[c] &= !queue_done[c][e] | !tag_reading[t];
            end
          end
          queue_entries[c] &= !(cur_valid & (cur_ctx == c)) | (queue_tag[c][e] != cur_tag);
          queue_entries[c] &= !(next_valid & (next_ctx == c)) | (queue_tag[c][e] != head_tag);
          for (int f = 0; f < 4; f++) begin
            if ((f != e) & (3'(2'(f) - queue_rd[c]) < queue_count[c])) begin
              queue_entries[c] &= queue_tag[c][e] != queue_tag[c][f];
            end
          end
        end
      end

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
  end

endmodule
