// =============================================================================
// sgl_desc_store.sv     Descriptor store, four banks of 128 descriptors
// =============================================================================

module sgl_desc_store
  import sgl_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  // Completion beat, descriptors 2j and 2j+1 of block beat_tag
  input  logic                   beat_write,
  input  logic [LOCAL_TAG_W-1:0] beat_tag,
  input  logic [2:0]             beat_index,
  input  logic [2*DESC_W-1:0]    beat_data,

  // Inline descriptor, descriptor 0 of block inline_tag
  input  logic                   inline_write,
  input  logic [LOCAL_TAG_W-1:0] inline_tag,
  input  logic [DESC_W-1:0]      inline_data,

  // Aligned pair read, registered output
  input  logic                   read_enable,
  input  logic [LOCAL_TAG_W-1:0] read_tag,
  input  logic [2:0]             read_pair,
  input  logic                   read_upper,
  input  logic                   read_capture,
  input  logic                   read_shift,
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
  logic [DESC_W-1:0]                lane_0;
  logic [DESC_W-1:0]                lane_1;

  // ---------------------------------------------------------------------------
  // Bank select
  // ---------------------------------------------------------------------------
  // Descriptor d of block t lies in bank 2(t mod 2) + (d mod 2) at entry
  // (t/2)*8 + d/2. The fetch engine never writes an inline descriptor into the
  // bank pair that takes a completion beat in the same cycle.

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
  // Lane mux and read register
  // ---------------------------------------------------------------------------
  // Reads are pair aligned, so lane 0 always comes from the even bank of the
  // pair and the mux only selects by block parity. The macro output holds
  // between reads, so the capture may come any cycle before the next read.
  // A shift moves the held upper descriptor down and appends the lower lane
  // of a half pair behind it.

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_parity <= 1'b0;
    end else if (read_enable) begin
      read_parity <= read_tag[0];
    end
  end

  assign lane_0 = read_parity ? bank_rd_data[2] : bank_rd_data[0];
  assign lane_1 = read_parity ? bank_rd_data[3] : bank_rd_data[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_data <= '0;
    end else if (read_shift) begin
      read_data <= {lane_0, read_data[DESC_W +: DESC_W]};
    end else if (read_capture) begin
      read_data <= {lane_1, lane_0};
    end
  end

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
