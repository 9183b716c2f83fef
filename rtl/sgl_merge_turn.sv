// =============================================================================
// sgl_merge_turn.sv     Turn keeping between two parts of the spine
// =============================================================================

module sgl_merge_turn (
  input  logic       clk,
  input  logic       rst_n,

  // Sources holding requests on each side
  input  logic [2:0] upper_active,
  input  logic [2:0] lower_active,

  // Slot use
  input  logic       upper_sent,
  input  logic       lower_slot,

  // The upper part leaves its slots to the lower part
  output logic       yield_turn
);

  logic [2:0] served;
  logic [2:0] served_next;
  logic       lower_waiting;

  assign served_next   = served + 3'd1;
  assign lower_waiting = (lower_active != 3'd0);

  // The upper part sends once per active source of its own, then leaves
  // one slot per active source of the lower part. The counts are a cycle
  // or two old, which costs fairness only while the sources change.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      yield_turn <= 1'b0;
      served     <= '0;
    end else if (!yield_turn) begin
      if (!lower_waiting) begin
        served <= '0;
      end else if (upper_sent) begin
        if (served_next >= upper_active) begin
          yield_turn <= 1'b1;
          served     <= '0;
        end else begin
          served <= served_next;
        end
      end
    end else begin
      if (!lower_waiting) begin
        yield_turn <= 1'b0;
        served     <= '0;
      end else if (lower_slot) begin
        if (served_next >= lower_active) begin
          yield_turn <= 1'b0;
          served     <= '0;
        end else begin
          served <= served_next;
        end
      end
    end
  end

endmodule
