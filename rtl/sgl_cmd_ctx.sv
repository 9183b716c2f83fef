// =============================================================================
// sgl_cmd_ctx.sv        Command contexts and offset scoreboard
// =============================================================================

module sgl_cmd_ctx
  import sgl_pkg::*;
#(
  localparam int CTX_W = $clog2(ACTIVE_CMDS)
) (
  input  logic                                   clk,
  input  logic                                   rst_n,

  // New command
  input  logic                                   cmd_in_valid,
  input  logic [TAG_W-1:0]                       cmd_in_tag,
  output logic [CTX_W-1:0]                       alloc_ctx,
  output logic                                   credit_pulse,
  output logic                                   ctx_reset_done,
  output logic [CTX_W:0]                         active_ctx,
  output logic                                   ctx_idle,

  // Pieces from the decoder
  input  logic                                   piece_valid,
  output logic                                   piece_ready,
  input  logic [CTX_W-1:0]                       piece_ctx,
  input  logic                                   piece_translate,
  input  logic                                   piece_last,
  input  logic                                   tag_ready,
  input  logic                                   xlt_rsp_valid,
  output logic                                   piece_issue,
  output logic                                   piece_write,
  output logic [SLOT_W-1:0]                      piece_slot,

  // Response lookup
  input  logic                                   rsp_hit,
  input  logic [SLOT_W-1:0]                      rsp_slot,
  input  logic [CTX_W-1:0]                       rsp_ctx,
  input  logic                                   rsp_fault,
  input  logic                                   rsp_final,

  // Front done and abort
  input  logic                                   done_valid,
  input  logic [CTX_W-1:0]                       done_ctx,
  output logic                                   abort_valid,
  output logic [CTX_W-1:0]                       abort_ctx,

  // Queue heads to the release
  output logic [ACTIVE_CMDS-1:0]                 head_ready,
  output logic [ACTIVE_CMDS-1:0][SLOT_W-1:0]     head_slot,
  output logic [ACTIVE_CMDS-1:0][ACTIVE_CMDS-1:0] older,
  input  logic [ACTIVE_CMDS-1:0]                 release_grant,
  output logic [TAG_W-1:0]                       release_tag
);

  // Slots are handed out in groups of four, so a queue walks a group link
  // only once every four releases, and never inside the release loop.
  localparam int GROUP_SLOTS = 4;
  localparam int INDEX_W     = $clog2(GROUP_SLOTS);
  localparam int GROUPS      = SEG_SLOTS / GROUP_SLOTS;
  localparam int GROUP_W     = $clog2(GROUPS);
  localparam int COUNT_W     = $clog2(XLT_TAGS + 1);
  localparam int LAST_INDEX  = GROUP_SLOTS - 1;

  // Credits after reset, cycles 5 to 20 counted from the first cycle out of reset
  localparam int ANNOUNCE_FIRST = 4;
  localparam int ANNOUNCE_LAST  = ANNOUNCE_FIRST + ACTIVE_CMDS - 1;
  localparam int ANNOUNCE_W     = $clog2(ANNOUNCE_LAST + 2);

  typedef logic [GROUP_SLOTS-1:0] bits_t;

  // ---------------------------------------------------------------------------
  // Context registers
  // ---------------------------------------------------------------------------

  logic [ACTIVE_CMDS-1:0] busy,    busy_n;
  logic [ACTIVE_CMDS-1:0] aborted, aborted_n;
  logic [ACTIVE_CMDS-1:0] ended,   ended_n;
  logic [ACTIVE_CMDS-1:0] done,    done_n;
  logic [ACTIVE_CMDS-1:0] drained, drained_n;
  logic [TAG_W-1:0]       cmd_tag      [ACTIVE_CMDS];
  logic [COUNT_W-1:0]     outstanding  [ACTIVE_CMDS];
  logic [COUNT_W-1:0]     outstanding_n[ACTIVE_CMDS];

  // Queue of each context: head group, next group and tail group
  logic [ACTIVE_CMDS-1:0] tail_valid, tail_valid_n;
  logic [GROUP_W-1:0]     head_group   [ACTIVE_CMDS];
  logic [GROUP_W-1:0]     head_group_n [ACTIVE_CMDS];
  logic [INDEX_W-1:0]     head_index   [ACTIVE_CMDS];
  logic [INDEX_W-1:0]     head_index_n [ACTIVE_CMDS];
  bits_t                  head_written  [ACTIVE_CMDS];
  bits_t                  head_written_n[ACTIVE_CMDS];
  bits_t                  head_final    [ACTIVE_CMDS];
  bits_t                  head_final_n  [ACTIVE_CMDS];
  logic [ACTIVE_CMDS-1:0] next_valid, next_valid_n;
  logic [GROUP_W-1:0]     next_group   [ACTIVE_CMDS];
  logic [GROUP_W-1:0]     next_group_n [ACTIVE_CMDS];
  bits_t                  next_written  [ACTIVE_CMDS];
  bits_t                  next_written_n[ACTIVE_CMDS];
  bits_t                  next_final    [ACTIVE_CMDS];
  bits_t                  next_final_n  [ACTIVE_CMDS];
  logic [GROUP_W-1:0]     tail_group   [ACTIVE_CMDS];
  logic [GROUP_W-1:0]     tail_group_n [ACTIVE_CMDS];
  logic [INDEX_W-1:0]     tail_index   [ACTIVE_CMDS];
  logic [INDEX_W-1:0]     tail_index_n [ACTIVE_CMDS];

  // Age order, age[i][j] for i < j is set when context i arrived first
  logic [ACTIVE_CMDS-1:0][ACTIVE_CMDS-1:0] age;

  // ---------------------------------------------------------------------------
  // Group tables
  // ---------------------------------------------------------------------------

  logic [GROUPS-1:0]  group_free, group_free_n;
  logic [CTX_W-1:0]   group_owner   [GROUPS];
  logic [GROUP_W-1:0] group_link    [GROUPS];
  bits_t              group_written [GROUPS];
  bits_t              group_final   [GROUPS];
  logic [GROUP_W-1:0] group_cand,  group_cand_n;
  logic               group_avail, group_avail_n;

  // Refill of a next group, two stages after the head enters a new group
  logic               refill1_valid;
  logic [CTX_W-1:0]   refill1_ctx;
  logic [GROUP_W-1:0] refill1_group;
  logic               refill2_valid;
  logic [CTX_W-1:0]   refill2_ctx;
  logic [GROUP_W-1:0] refill2_group;

  logic [ANNOUNCE_W-1:0] announce_count;

  // ---------------------------------------------------------------------------
  // Piece accept and slot allocation
  // ---------------------------------------------------------------------------

  logic               accept;
  logic               take;
  logic               new_group;
  bits_t              new_written;
  bits_t              new_final;

  // Ready looks only at the translate bit, as the decoder requires
  assign piece_ready = group_avail & (piece_translate ? tag_ready : !xlt_rsp_valid);
  assign accept      = piece_valid & piece_ready;
  assign take        = accept & !aborted[piece_ctx] & !ended[piece_ctx];
  assign new_group   = !tail_valid[piece_ctx] | (tail_index[piece_ctx] == INDEX_W'(LAST_INDEX));
  assign piece_issue = take & piece_translate;
  assign piece_write = take & !piece_translate;

  always_comb begin
    if (new_group) begin
      piece_slot = {group_cand, INDEX_W'(0)};
    end else begin
      piece_slot = {tail_group[piece_ctx], tail_index[piece_ctx] + INDEX_W'(1)};
    end
  end

  // Bits of a fresh group, with its first slot when the decoder writes it now
  assign new_written = {{(GROUP_SLOTS - 1){1'b0}}, piece_write};
  assign new_final   = {{(GROUP_SLOTS - 1){1'b0}}, piece_write & piece_last};

  // ---------------------------------------------------------------------------
  // Store write seen by the scoreboard
  // ---------------------------------------------------------------------------

  logic               write;
  logic [GROUP_W-1:0] write_group;
  logic [INDEX_W-1:0] write_index;
  logic               write_final;
  bits_t              write_bit;

  assign write       = rsp_hit | piece_write;
  assign write_group = rsp_hit ? rsp_slot[SLOT_W-1:INDEX_W] : piece_slot[SLOT_W-1:INDEX_W];
  assign write_index = rsp_hit ? rsp_slot[INDEX_W-1:0]      : piece_slot[INDEX_W-1:0];
  assign write_final = rsp_hit ? rsp_final : piece_last;
  assign write_bit   = bits_t'(1) << write_index;

  // ---------------------------------------------------------------------------
  // Queue heads and pick inputs
  // ---------------------------------------------------------------------------

  logic [ACTIVE_CMDS-1:0] head_is_final;
  logic [ACTIVE_CMDS-1:0] head_at_end;
  logic [ACTIVE_CMDS-1:0] single_group;
  logic [ACTIVE_CMDS-1:0] head_cross;

  always_comb begin
    for (int c = 0; c < ACTIVE_CMDS; c++) begin
      head_is_final[c] = head_final[c][head_index[c]];
      head_at_end[c]   = head_index[c] == INDEX_W'(LAST_INDEX);
      single_group[c]  = head_group[c] == tail_group[c];

      // A head at the end of its group waits while its next group is refilled
      head_ready[c] = busy[c] & !ended[c] & tail_valid[c] & head_written[c][head_index[c]]
                    & !(head_at_end[c] & !next_valid[c] & !single_group[c]);
      head_slot[c]  = {head_group[c], head_index[c]};
      head_cross[c] = head_at_end[c] & !head_is_final[c];
    end
  end

  always_comb begin
    for (int c = 0; c < ACTIVE_CMDS; c++) begin
      for (int j = 0; j < ACTIVE_CMDS; j++) begin
        if (j < c) begin
          older[c][j] = age[j][c];
        end else if (j > c) begin
          older[c][j] = !age[c][j];
        end else begin
          older[c][j] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    release_tag = '0;
    for (int c = 0; c < ACTIVE_CMDS; c++) begin
      release_tag = release_tag | ({TAG_W{release_grant[c]}} & cmd_tag[c]);
    end
  end

  // ---------------------------------------------------------------------------
  // Drain, free, done and new command selection
  // ---------------------------------------------------------------------------

  logic               drain;
  logic [CTX_W-1:0]   drain_ctx;
  logic               free;
  logic [CTX_W-1:0]   free_ctx;

  always_comb begin
    drain     = 1'b0;
    drain_ctx = '0;
    free      = 1'b0;
    free_ctx  = '0;
    alloc_ctx = '0;
    for (int c = ACTIVE_CMDS - 1; c >= 0; c--) begin
      if (busy[c] & ended[c] & !drained[c] & (outstanding[c] == '0)) begin
        drain     = 1'b1;
        drain_ctx = CTX_W'(c);
      end
      if (busy[c] & drained[c] & done[c]) begin
        free     = 1'b1;
        free_ctx = CTX_W'(c);
      end
      if (!busy[c]) begin
        alloc_ctx = CTX_W'(c);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Next state of the contexts
  // ---------------------------------------------------------------------------
  // The steps below run in order, and a later step overrides an earlier one:
  // write hits, slot allocation, head advance, refill, drain, done, free, new
  // command, fault, outstanding count.

  always_comb begin
    busy_n       = busy;
    aborted_n    = aborted;
    ended_n      = ended;
    done_n       = done;
    drained_n    = drained;
    tail_valid_n = tail_valid;
    next_valid_n = next_valid;
    for (int c = 0; c < ACTIVE_CMDS; c++) begin
      outstanding_n[c]  = outstanding[c];
      head_group_n[c]   = head_group[c];
      head_index_n[c]   = head_index[c];
      head_written_n[c] = head_written[c];
      head_final_n[c]   = head_final[c];
      next_group_n[c]   = next_group[c];
      next_written_n[c] = next_written[c];
      next_final_n[c]   = next_final[c];
      tail_group_n[c]   = tail_group[c];
      tail_index_n[c]   = tail_index[c];
    end

    for (int c = 0; c < ACTIVE_CMDS; c++) begin

      // Write hits on the head and next group copies
      if (busy[c] & tail_valid[c] & write & (write_group == head_group[c])) begin
        head_written_n[c] = head_written_n[c] | write_bit;
        head_final_n[c]   = (head_final_n[c] & ~write_bit) | (write_final ? write_bit : '0);
      end
      if (busy[c] & tail_valid[c] & next_valid[c] & write & (write_group == next_group[c])) begin
        next_written_n[c] = next_written_n[c] | write_bit;
        next_final_n[c]   = (next_final_n[c] & ~write_bit) | (write_final ? write_bit : '0);
      end

      // Slot allocation
      if (take & (piece_ctx == CTX_W'(c))) begin
        if (new_group) begin
          if (!tail_valid[c]) begin
            tail_valid_n[c]   = 1'b1;
            head_group_n[c]   = group_cand;
            head_index_n[c]   = '0;
            head_written_n[c] = new_written;
            head_final_n[c]   = new_final;
            next_valid_n[c]   = 1'b0;
          end else if (tail_group[c] == head_group[c]) begin
            next_valid_n[c]   = 1'b1;
            next_group_n[c]   = group_cand;
            next_written_n[c] = new_written;
            next_final_n[c]   = new_final;
          end
          tail_group_n[c] = group_cand;
          tail_index_n[c] = '0;
        end else begin
          tail_index_n[c] = tail_index[c] + INDEX_W'(1);
        end
      end

      // Head advance of the granted context
      if (release_grant[c]) begin
        if (head_is_final[c]) begin
          ended_n[c] = 1'b1;
        end else if (!head_at_end[c]) begin
          head_index_n[c] = head_index[c] + INDEX_W'(1);
        end else if (next_valid[c]) begin
          head_group_n[c]   = next_group[c];
          head_index_n[c]   = '0;
          head_written_n[c] = next_written_n[c];
          head_final_n[c]   = next_final_n[c];
          // The group after the next one can arrive in this very cycle
          if ((next_group[c] == tail_group[c]) & take & (piece_ctx == CTX_W'(c)) & new_group) begin
            next_valid_n[c]   = 1'b1;
            next_group_n[c]   = group_cand;
            next_written_n[c] = new_written;
            next_final_n[c]   = new_final;
          end else begin
            next_valid_n[c] = 1'b0;
          end
        end else if (take & (piece_ctx == CTX_W'(c)) & new_group) begin
          // Empty queue and a new group in the same cycle
          head_group_n[c]   = group_cand;
          head_index_n[c]   = '0;
          head_written_n[c] = new_written;
          head_final_n[c]   = new_final;
          next_valid_n[c]   = 1'b0;
        end else begin
          tail_valid_n[c] = 1'b0;
        end
      end

      // Refill, stage 2
      if (refill2_valid & (refill2_ctx == CTX_W'(c)) & !ended[c]) begin
        next_valid_n[c]   = 1'b1;
        next_group_n[c]   = refill2_group;
        next_written_n[c] = group_written[refill2_group]
                          | ((write & (write_group == refill2_group)) ? write_bit : '0);
        next_final_n[c]   = (group_final[refill2_group] & ~((write & (write_group == refill2_group)) ? write_bit : '0))
                          | ((write & (write_group == refill2_group) & write_final) ? write_bit : '0);
      end

      // Drain: the groups of an ended command go back once nothing is outstanding
      if (drain & (drain_ctx == CTX_W'(c))) begin
        drained_n[c]    = 1'b1;
        tail_valid_n[c] = 1'b0;
        next_valid_n[c] = 1'b0;
      end

      if (done_valid & (done_ctx == CTX_W'(c))) begin
        done_n[c] = 1'b1;
      end

      if (free & (free_ctx == CTX_W'(c))) begin
        busy_n[c] = 1'b0;
      end

      if (cmd_in_valid & (alloc_ctx == CTX_W'(c))) begin
        busy_n[c]        = 1'b1;
        aborted_n[c]     = 1'b0;
        ended_n[c]       = 1'b0;
        done_n[c]        = 1'b0;
        drained_n[c]     = 1'b0;
        outstanding_n[c] = '0;
        tail_valid_n[c]  = 1'b0;
        next_valid_n[c]  = 1'b0;
      end

      if (rsp_hit & rsp_fault & (rsp_ctx == CTX_W'(c))) begin
        aborted_n[c] = 1'b1;
      end

      if (piece_issue & (piece_ctx == CTX_W'(c))) begin
        outstanding_n[c] = outstanding_n[c] + COUNT_W'(1);
      end
      if (rsp_hit & (rsp_ctx == CTX_W'(c))) begin
        outstanding_n[c] = outstanding_n[c] - COUNT_W'(1);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Next state of the group tables
  // ---------------------------------------------------------------------------

  logic [ACTIVE_CMDS-1:0] refill_start;

  always_comb begin
    for (int c = 0; c < ACTIVE_CMDS; c++) begin
      refill_start[c] = release_grant[c] & head_cross[c] & next_valid[c] & (next_group[c] != tail_group[c]);
    end
  end

  always_comb begin
    group_free_n = group_free;
    if (take & new_group) begin
      group_free_n[group_cand] = 1'b0;
    end
    for (int c = 0; c < ACTIVE_CMDS; c++) begin
      if (release_grant[c] & head_cross[c]) begin
        group_free_n[head_group[c]] = 1'b1;
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      if (drain & !group_free[g] & (group_owner[g] == drain_ctx)) begin
        group_free_n[g] = 1'b1;
      end
    end
  end

  always_comb begin
    group_cand_n  = '0;
    group_avail_n = 1'b0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_free_n[g]) begin
        group_cand_n  = GROUP_W'(g);
        group_avail_n = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy       <= '0;
      aborted    <= '0;
      ended      <= '0;
      done       <= '0;
      drained    <= '0;
      tail_valid <= '0;
      next_valid <= '0;
      for (int c = 0; c < ACTIVE_CMDS; c++) begin
        cmd_tag[c]      <= '0;
        outstanding[c]  <= '0;
        head_group[c]   <= '0;
        head_index[c]   <= '0;
        head_written[c] <= '0;
        head_final[c]   <= '0;
        next_group[c]   <= '0;
        next_written[c] <= '0;
        next_final[c]   <= '0;
        tail_group[c]   <= '0;
        tail_index[c]   <= '0;
      end
    end else begin
      busy       <= busy_n;
      aborted    <= aborted_n;
      ended      <= ended_n;
      done       <= done_n;
      drained    <= drained_n;
      tail_valid <= tail_valid_n;
      next_valid <= next_valid_n;
      for (int c = 0; c < ACTIVE_CMDS; c++) begin
        outstanding[c]  <= outstanding_n[c];
        head_group[c]   <= head_group_n[c];
        head_index[c]   <= head_index_n[c];
        head_written[c] <= head_written_n[c];
        head_final[c]   <= head_final_n[c];
        next_group[c]   <= next_group_n[c];
        next_written[c] <= next_written_n[c];
        next_final[c]   <= next_final_n[c];
        tail_group[c]   <= tail_group_n[c];
        tail_index[c]   <= tail_index_n[c];
      end
      if (cmd_in_valid) begin
        cmd_tag[alloc_ctx] <= cmd_in_tag;
      end
    end
  end

  // Age order: a new command is younger than every other context
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age <= '0;
    end else if (cmd_in_valid) begin
      for (int i = 0; i < ACTIVE_CMDS; i++) begin
        for (int j = i + 1; j < ACTIVE_CMDS; j++) begin
          if (CTX_W'(j) == alloc_ctx) begin
            age[i][j] <= 1'b1;
          end else if (CTX_W'(i) == alloc_ctx) begin
            age[i][j] <= 1'b0;
          end
        end
      end
    end
  end

  // Group tables
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_free  <= '1;
      group_cand  <= '0;
      group_avail <= 1'b1;
      for (int g = 0; g < GROUPS; g++) begin
        group_owner[g]   <= '0;
        group_link[g]    <= '0;
        group_written[g] <= '0;
        group_final[g]   <= '0;
      end
    end else begin
      group_free  <= group_free_n;
      group_cand  <= group_cand_n;
      group_avail <= group_avail_n;
      for (int g = 0; g < GROUPS; g++) begin
        if (take & new_group & (group_cand == GROUP_W'(g))) begin
          group_owner[g]   <= piece_ctx;
          group_written[g] <= new_written;
          group_final[g]   <= new_final;
        end else if (write & (write_group == GROUP_W'(g))) begin
          group_written[g] <= group_written[g] | write_bit;
          group_final[g]   <= (group_final[g] & ~write_bit) | (write_final ? write_bit : '0);
        end
        if (take & new_group & tail_valid[piece_ctx] & (tail_group[piece_ctx] == GROUP_W'(g))) begin
          group_link[g] <= group_cand;
        end
      end
    end
  end

  // Refill pipeline: stage 1 reads the group link, stage 2 loads the next group
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill1_valid <= 1'b0;
      refill1_ctx   <= '0;
      refill1_group <= '0;
      refill2_valid <= 1'b0;
      refill2_ctx   <= '0;
      refill2_group <= '0;
    end else begin
      refill1_valid <= refill_start != '0;
      for (int c = 0; c < ACTIVE_CMDS; c++) begin
        if (release_grant[c]) begin
          refill1_ctx   <= CTX_W'(c);
          refill1_group <= next_group[c];
        end
      end
      refill2_valid <= refill1_valid & !ended[refill1_ctx];
      refill2_ctx   <= refill1_ctx;
      refill2_group <= group_link[refill1_group];
    end
  end

  // ---------------------------------------------------------------------------
  // Abort, credits and status
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_valid    <= 1'b0;
      abort_ctx      <= '0;
      credit_pulse   <= 1'b0;
      announce_count <= '0;
      ctx_reset_done <= 1'b0;
      active_ctx     <= '0;
    end else begin
      abort_valid    <= rsp_hit & rsp_fault & !aborted[rsp_ctx] & !done[rsp_ctx]
                      & !(done_valid & (done_ctx == rsp_ctx));
      abort_ctx      <= rsp_ctx;
      credit_pulse   <= free
                      | ((announce_count >= ANNOUNCE_W'(ANNOUNCE_FIRST)) & (announce_count <= ANNOUNCE_W'(ANNOUNCE_LAST)));
      if (announce_count <= ANNOUNCE_W'(ANNOUNCE_LAST)) begin
        announce_count <= announce_count + ANNOUNCE_W'(1);
      end
      ctx_reset_done <= 1'b1;
      active_ctx     <= active_ctx + (CTX_W + 1)'(cmd_in_valid) - (CTX_W + 1)'(free);
    end
  end

  assign ctx_idle = busy == '0;

endmodule
