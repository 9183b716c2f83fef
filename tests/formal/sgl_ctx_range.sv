// =============================================================================
// sgl_ctx_range.sv      Context numbers of the slice stay in range
// =============================================================================

module sgl_ctx_range
  import sgl_pkg::*;
(
  input logic clk,
  input logic reset_n
);

  // Slot groups of four, as in the context table
  localparam int GROUPS = SEG_SLOTS / 4;

  // The checks start at the first reset of the units, since a run may begin
  // in any state
  logic armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      armed <= 1'b1;
    end
  end

  // Every register that holds a context number, and so indexes a table of
  // ACTIVE_CMDS entries
  always_comb begin
    if (armed) begin
      for (int t = 0; t < FETCH_TAGS; t++) begin
        assert (u_fetch.tag_ctx[t] < ACTIVE_CMDS);
      end
      assert (u_fetch.early_ctx < ACTIVE_CMDS);
      assert (u_fetch.hold_ctx < ACTIVE_CMDS);
      assert (u_fetch.b_ctx < ACTIVE_CMDS);
      assert (u_fetch.c_ctx < ACTIVE_CMDS);

      assert (u_decode.next_ctx < ACTIVE_CMDS);
      assert (u_decode.cur_ctx < ACTIVE_CMDS);
      assert (u_decode.mem_ctx < ACTIVE_CMDS);
      assert (u_decode.skid_ctx < ACTIVE_CMDS);
      assert (u_decode.pair_ctx < ACTIVE_CMDS);
      assert (u_decode.park_ctx < ACTIVE_CMDS);
      assert (u_decode.split_ctx < ACTIVE_CMDS);
      assert (u_decode.stage_ctx < ACTIVE_CMDS);
      assert (u_decode.out_ctx < ACTIVE_CMDS);
      assert (u_decode.done_ctx < ACTIVE_CMDS);

      assert (u_cmd_ctx.abort_ctx < ACTIVE_CMDS);
      assert (u_cmd_ctx.refill1_ctx < ACTIVE_CMDS);
      assert (u_cmd_ctx.refill2_ctx < ACTIVE_CMDS);
      for (int g = 0; g < GROUPS; g++) begin
        assert (u_cmd_ctx.group_owner[g] < ACTIVE_CMDS);
      end

      for (int t = 0; t < XLT_TAGS; t++) begin
        assert (u_xlt_tags.entry_ctx[t] < ACTIVE_CMDS);
      end
    end
  end

endmodule

bind sgl_slice sgl_ctx_range u_ctx_range (.clk(clk), .reset_n(reset_n));
