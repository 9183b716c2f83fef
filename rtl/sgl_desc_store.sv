// =============================================================================
// sgl_desc_store.sv     Descriptor store, four banks of 128 words
// =============================================================================

module sgl_desc_store
  import sgl_pkg::*;
#(
  localparam int CTX_W = $clog2(ACTIVE_CMDS)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  // Completion beat, words 2j and 2j+1 of block beat_tag
  input  logic                   beat_write,
  input  logic [LOCAL_TAG_W-1:0] beat_tag,
  input  logic [2:0]             beat_index,
  input  logic [2*DESC_W-1:0]    beat_data,

  // Inline descriptor, word 0 of block inline_tag
  input  logic                   inline_write,
  input  logic [LOCAL_TAG_W-1:0] inline_tag,
  input  logic [DESC_W-1:0]      inline_data,

  // Aligned pair read, joined into descriptors, through a two-entry queue
  input  logic                   read_enable,
  input  logic [LOCAL_TAG_W-1:0] read_tag,
  input  logic [2:0]             read_pair,
  input  logic                   read_upper,
  input  logic                   read_shift,
  input  logic                   read_carry,
  input  logic [CTX_W-1:0]       read_carry_ctx,
  input  logic                   read_capture,
  input  logic                   read_from_skid,
  input  logic                   read_skid,
  output logic [2*DESC_W-1:0]    read_data,

  // Memory BIST, registered by the slice
  input  logic                   bist_mode,
  input  logic                   bist_write,
  input  logic                   bist_read,
  input  logic [RAM_ADDR_W-1:0]  bist_addr,
  input  logic                   bist_data,
  input  logic                   bist_clear,
  output logic [7:0]             bist_fail
);

  localparam int BANKS = 4;

  logic [BANKS-1:0]                 bank_wr_en;
  logic [BANKS-1:0][RAM_ADDR_W-1:0] bank_wr_addr;
  logic [BANKS-1:0][DESC_W-1:0]     bank_wr_data;
  logic [BANKS-1:0]                 bank_rd_en;
  logic [RAM_ADDR_W-1:0]            bank_rd_addr;
  logic [BANKS-1:0][DESC_W-1:0]     bank_rd_data;
  logic                             read_parity;
  logic                             read_join;
  logic                             read_last_upper;
  logic [DESC_W-1:0]                word_0;
  logic [DESC_W-1:0]                word_1;
  logic [63:0]                      carry;
  logic [CTX_W-1:0]                 carry_owner;
  logic                             carry_fresh;
  logic [ACTIVE_CMDS-1:0][63:0]     carry_saved;
  logic [63:0]                      carry_in;
  logic [DESC_W-1:0]                lane_0;
  logic [DESC_W-1:0]                lane_1;

  // ---------------------------------------------------------------------------
  // Bank select
  // ---------------------------------------------------------------------------
  // The store keeps the 16-byte words of each read as they arrive. Word d of
  // block t lies in bank 2(t mod 2) + (d mod 2) at entry (t/2)*8 + d/2. The
  // fetch engine never writes an inline descriptor into the bank pair that
  // takes a completion beat in the same cycle.

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic beat_hit;
      logic inline_hit;

      beat_hit   = beat_write & (beat_tag[0] == b[1]);
      inline_hit = inline_write & (inline_tag[0] == b[1]) & ~b[0];

      bank_wr_en[b]   = beat_hit | inline_hit;
      bank_wr_addr[b] = beat_hit ? {beat_tag[LOCAL_TAG_W-1:1], beat_index}
                                 : {inline_tag[LOCAL_TAG_W-1:1], 3'b000};
      if (b[0]) begin
        bank_wr_data[b] = beat_data[DESC_W +: DESC_W];
      end else begin
        bank_wr_data[b] = beat_hit ? beat_data[0 +: DESC_W] : inline_data;
      end

      bank_rd_en[b] = read_enable & (read_tag[0] == b[1]) & (~b[0] | read_upper);
    end
  end

  assign bank_rd_addr = {read_tag[LOCAL_TAG_W-1:1], read_pair};

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    sgl_store_ram u_ram (
      .clk        (clk),
      .rst_n      (rst_n),
      .test_mode  (test_mode),
      .wr_en      (bank_wr_en[b]),
      .wr_addr    (bank_wr_addr[b]),
      .wr_data    (bank_wr_data[b]),
      .rd_en      (bank_rd_en[b]),
      .rd_addr    (bank_rd_addr),
      .rd_data    (bank_rd_data[b]),
      .bist_mode  (bist_mode),
      .bist_write (bist_write),
      .bist_read  (bist_read),
      .bist_addr  (bist_addr),
      .bist_data  (bist_data),
      .bist_clear (bist_clear),
      .bist_fail  (bist_fail[2*b +: 2])
    );
  end

  // ---------------------------------------------------------------------------
  // Lane mux and descriptor join
  // ---------------------------------------------------------------------------
  // Reads are pair aligned, so lane 0 always comes from the even bank of the
  // pair and the mux only selects by block parity. The macro output holds
  // between reads. In a segment at 8 mod 16 each descriptor is the upper half
  // of one word and the lower half of the next, so lane 0 joins the carry
  // with word 0 and lane 1 joins word 0 with word 1. The carry then takes the
  // upper half of the last word read.
  //
  // Each context has a carry of its own, so a segment's next block joins its
  // first descriptor wherever the decoder turned in between. The last carry
  // taken stays in one register beside its context number, and is copied
  // into the context's entry of the carry table in the next cycle, so the
  // table's enables are functions of flops. The carry of the entry that
  // enters the queue (read_carry_ctx, the context of the macro output) comes
  // from that register when it holds that context's carry, else from the
  // table.

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_parity     <= 1'b0;
      read_join       <= 1'b0;
      read_last_upper <= 1'b0;
    end else if (read_enable) begin
      read_parity     <= read_tag[0];
      read_join       <= read_shift;
      read_last_upper <= read_upper;
    end
  end

  assign word_0   = read_parity ? bank_rd_data[2] : bank_rd_data[0];
  assign word_1   = read_parity ? bank_rd_data[3] : bank_rd_data[1];
  assign carry_in = (carry_owner == read_carry_ctx) ? carry : carry_saved[read_carry_ctx];
  assign lane_0   = read_join ? {word_0[63:0], carry_in} : word_0;
  assign lane_1   = read_join ? {word_1[63:0], word_0[127:64]} : word_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry       <= '0;
      carry_owner <= '0;
      carry_fresh <= 1'b0;
    end else begin
      carry_fresh <= read_carry;
      if (read_carry) begin
        carry       <= read_last_upper ? word_1[127:64] : word_0[127:64];
        carry_owner <= read_carry_ctx;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry_saved <= '0;
    end else begin
      for (int c = 0; c < ACTIVE_CMDS; c++) begin
        if (carry_fresh & (carry_owner == CTX_W'(c))) begin
          carry_saved[c] <= carry;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read queue
  // ---------------------------------------------------------------------------
  // The pair register is the head that the decoder reads. The skid entry
  // takes a pair that arrives while the head is still held, so the next read
  // need not wait for the head to be taken. Reserved bits 119:96 are
  // ignored by the decoder and not kept.

  localparam int KEPT_W = DESC_W - 24;

  function automatic logic [KEPT_W-1:0] keep_fields(logic [DESC_W-1:0] descriptor);
    return {descriptor[DESC_W-1:120], descriptor[95:0]};
  endfunction

  function automatic logic [DESC_W-1:0] restore_fields(logic [KEPT_W-1:0] kept);
    return {kept[KEPT_W-1:96], 24'b0, kept[95:0]};
  endfunction

  logic [1:0][KEPT_W-1:0] pair_fields;
  logic [1:0][KEPT_W-1:0] skid_fields;
  logic [1:0][KEPT_W-1:0] macro_fields;

  assign macro_fields = {keep_fields(lane_1), keep_fields(lane_0)};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_fields <= '0;
      skid_fields <= '0;
    end else begin
      if (read_capture) begin
        pair_fields <= read_from_skid ? skid_fields : macro_fields;
      end
      if (read_skid) begin
        skid_fields <= macro_fields;
      end
    end
  end

  assign read_data = {restore_fields(pair_fields[1]), restore_fields(pair_fields[0])};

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

  always @(posedge clk) begin
    if (checks_armed && rst_n === 1'b1 && beat_write === 1'b1 && inline_write === 1'b1) begin
      assert (beat_tag[0] !== inline_tag[0])
        else $error("sgl_desc_store: inline write into the bank pair of a beat");
    end
  end

endmodule
