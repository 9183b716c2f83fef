// =============================================================================
// sgl_pkg.sv            Sizes and field layouts of the SGL walker
// =============================================================================

package sgl_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  localparam int SLICES        = 8;
  localparam int SLICE_W       = 3;
  localparam int ACTIVE_CMDS   = 12;
  localparam int FETCH_TAGS    = 32;
  localparam int XLT_TAGS      = 32;
  localparam int LOCAL_TAG_W   = 5;
  localparam int TAG_W         = 8;
  localparam int BLOCK_DESCS   = 16;
  localparam int SEG_SLOTS     = 128;
  localparam int SLOT_W        = 7;
  localparam int DMA_CREDITS   = 32;
  localparam int PAGE_BITS     = 12;
  localparam int OFFSET_W      = 24;
  localparam int LENGTH_W      = 25;

  // Row buffer depths at the top, which are also the slice's starting credits
  localparam int DRD_BUFFER    = 2;
  localparam int XLT_BUFFER    = 4;
  localparam int DMA_BUFFER    = 4;

  // ---------------------------------------------------------------------------
  // SGL descriptor (16 bytes, NVMe layout)
  // ---------------------------------------------------------------------------

  localparam int DESC_W        = 128;
  localparam int DESC_ADDR_LSB = 0;
  localparam int DESC_LEN_LSB  = 64;
  localparam int DESC_LEN_W    = 32;
  localparam int DESC_SUB_LSB  = 120;
  localparam int DESC_TYPE_LSB = 124;

  localparam logic [3:0] SGL_DATA_BLOCK   = 4'h0;
  localparam logic [3:0] SGL_BIT_BUCKET   = 4'h1;
  localparam logic [3:0] SGL_SEGMENT      = 4'h2;
  localparam logic [3:0] SGL_LAST_SEGMENT = 4'h3;

  // ---------------------------------------------------------------------------
  // Command in (160 bits)
  // ---------------------------------------------------------------------------
  // Bit 96 is reserved in the NVMe descriptor and carries the transfer
  // direction here, set by the transaction layer.

  localparam int CMD_W         = 160;
  localparam int CMD_DESC_LSB  = 0;
  localparam int CMD_WRITE_BIT = 96;
  localparam int CMD_TAG_LSB   = 128;
  localparam int CMD_SQID_LSB  = 136;
  localparam int CMD_FUNC_LSB  = 152;

  // ---------------------------------------------------------------------------
  // Descriptor read out (96 bits at the top, 93 at a slice)
  // ---------------------------------------------------------------------------

  localparam int DRD_W         = 96;
  localparam int DRD_ADDR_LSB  = 0;
  localparam int DRD_LEN_LSB   = 64;
  localparam int DRD_TAG_LSB   = 80;
  localparam int DRD_FUNC_LSB  = 88;
  localparam int SLICE_DRD_W   = 93;
  localparam int SLICE_DRD_FUNC_LSB = 85;

  // ---------------------------------------------------------------------------
  // Completion in (256 data bits and an 8-bit tag)
  // ---------------------------------------------------------------------------

  localparam int CPL_W         = 256;

  // ---------------------------------------------------------------------------
  // Translation request out (72 bits at the top, 65 at a slice)
  // ---------------------------------------------------------------------------

  localparam int XLT_REQ_W       = 72;
  localparam int XREQ_PAGE_LSB   = 0;
  localparam int XREQ_PAGE_W     = 52;
  localparam int XREQ_FUNC_LSB   = 52;
  localparam int XREQ_TAG_LSB    = 60;
  localparam int SLICE_XLT_REQ_W = 65;

  // ---------------------------------------------------------------------------
  // Translation response in (80 bits at the top, 65 at a slice)
  // ---------------------------------------------------------------------------

  localparam int XLT_RSP_W       = 80;
  localparam int XRSP_PAGE_LSB   = 0;
  localparam int XRSP_TAG_LSB    = 52;
  localparam int XRSP_STATUS_LSB = 60;
  localparam int SLICE_XLT_RSP_W = 65;
  localparam int SLICE_XRSP_STATUS_LSB = 57;

  // ---------------------------------------------------------------------------
  // DMA segment request out (130 bits at the top, 124 at a slice)
  // ---------------------------------------------------------------------------

  localparam int DMA_W          = 130;
  localparam int DMA_ADDR_LSB   = 0;
  localparam int DMA_LEN_LSB    = 64;
  localparam int DMA_OFFSET_LSB = 89;
  localparam int DMA_TAG_LSB    = 113;
  localparam int DMA_LAST_BIT   = 121;
  localparam int DMA_ERROR_BIT  = 122;
  localparam int DMA_BUCKET_BIT = 123;
  localparam int SLICE_DMA_W    = 124;

  // ---------------------------------------------------------------------------
  // Register ring packet (56 bits)
  // ---------------------------------------------------------------------------

  localparam int RING_W          = 56;
  localparam int RING_DATA_LSB   = 0;
  localparam int RING_ADDR_LSB   = 32;
  localparam int RING_NODE_LSB   = 48;
  localparam int RING_NODE_W     = 5;
  localparam int RING_ERROR_BIT  = 53;
  localparam int RING_WRITE_BIT  = 54;
  localparam int RING_RESP_BIT   = 55;

  // ---------------------------------------------------------------------------
  // Slice register bus and memory BIST
  // ---------------------------------------------------------------------------

  localparam int CFG_ADDR_W    = 3;
  localparam int CFG_DATA_W    = 32;
  localparam int SLICE_MACROS  = 10;
  localparam int RAM_ADDR_W    = 7;

endpackage
