// =============================================================================
// sgl_ring_node.sv      Register ring node and its crossing into clk
// =============================================================================

module sgl_ring_node
  import sgl_pkg::*;
#(
  parameter logic [RING_NODE_W-1:0] RING_NODE = 5'h10
) (
  // Ring side
  input  logic                                ring_clk,
  input  logic                                ring_rst_n,
  input  logic                                test_mode,
  input  logic                                ring_in_valid,
  input  logic [RING_W-1:0]                   ring_in_data,
  output logic                                ring_out_valid,
  output logic [RING_W-1:0]                   ring_out_data,

  // Core side
  input  logic                                clk,
  input  logic                                rst_n,
  output logic [SLICES-1:0]                   cfg_valid,
  output logic                                cfg_write,
  output logic [CFG_ADDR_W-1:0]               cfg_addr,
  output logic [CFG_DATA_W-1:0]               cfg_wdata,
  input  logic [SLICES-1:0]                   cfg_rvalid,
  input  logic [SLICES-1:0][CFG_DATA_W-1:0]   cfg_rdata,
  output logic                                bist_start,
  input  logic                                bist_busy,
  input  logic                                bist_done,
  input  logic                                bist_fail,
  input  logic [SLICES*SLICE_MACROS-1:0]      bist_fail_bits
);

  localparam logic [31:0] ID_VALUE     = 32'h5347_4C01;
  localparam logic [15:0] ADDR_ID      = 16'h0000;
  localparam logic [15:0] ADDR_CTRL    = 16'h0004;
  localparam logic [15:0] ADDR_FAIL0   = 16'h0008;
  localparam logic [15:0] ADDR_FAIL1   = 16'h000C;
  localparam logic [15:0] ADDR_FAIL2   = 16'h0010;
  localparam logic [7:0]  SLICE_PAGE   = 8'h01;
  localparam int          SLICE_REGS   = 5;

  typedef enum logic [2:0] {
    RING_IDLE,
    RING_WAIT,
    RING_REQUEST,
    RING_RELEASE,
    RING_CHECK,
    RING_RESPOND
  } ring_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_SLICE,
    CORE_DONE
  } core_state_t;

  // Ring side
  logic                       ring_reset_n;
  ring_state_t                ring_state;
  logic                       in_request;
  logic                       forward;
  logic                       accept;
  logic                       refuse;
  logic                       settled;
  logic [1:0]                 settle_count;
  logic                       request;
  logic                       request_write;
  logic [15:0]                request_address;
  logic [CFG_DATA_W-1:0]      request_wdata;
  logic                       reset_ack;
  logic                       ack_seen;
  logic                       flag_seen;
  logic                       response_error;
  logic                       response_failed;
  logic [CFG_DATA_W-1:0]      response_data;
  logic [RING_W-1:0]          response_packet;
  logic [RING_W-1:0]          refusal_packet;

  // Core side
  core_state_t                core_state;
  logic                       request_seen;
  logic                       reset_ack_seen;
  logic                       reset_flag;
  logic                       ack;
  logic                       ack_error;
  logic [CFG_DATA_W-1:0]      ack_data;
  logic                       slice_hit;
  logic [SLICE_W-1:0]         slice_index;
  logic                       local_hit;
  logic [CFG_DATA_W-1:0]      local_data;
  logic [SLICE_W-1:0]         target;
  logic [SLICES-1:0]          rvalid_seen;
  logic [CFG_DATA_W-1:0]      rdata_seen;

  // ===========================================================================
  // Ring side, on ring_clk
  // ===========================================================================

  sgl_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (ring_reset_n)
  );

  sgl_sync u_ack_sync (
    .clk      (ring_clk),
    .rst_n    (ring_reset_n),
    .async_in (ack),
    .sync_out (ack_seen)
  );

  sgl_sync u_flag_sync (
    .clk      (ring_clk),
    .rst_n    (ring_reset_n),
    .async_in (reset_flag),
    .sync_out (flag_seen)
  );

  // ---------------------------------------------------------------------------
  // Packet decode, straight from the port
  // ---------------------------------------------------------------------------

  assign in_request = ring_in_valid
                    & ~ring_in_data[RING_RESP_BIT]
                    & (ring_in_data[RING_NODE_LSB +: RING_NODE_W] == RING_NODE);
  assign forward    = ring_in_valid & ~in_request;
  assign accept     = in_request & (ring_state == RING_IDLE) & ~flag_seen;
  assign refuse     = in_request & ~accept;

  assign refusal_packet = {1'b1,
                           ring_in_data[RING_WRITE_BIT],
                           1'b1,
                           RING_NODE,
                           ring_in_data[RING_ADDR_LSB +: 16],
                           {CFG_DATA_W{1'b0}}};

  // A response that leaves in the cycle in which the core reset is first seen
  // already carries the error
  assign response_failed = response_error | flag_seen;
  assign response_packet = {1'b1,
                            request_write,
                            response_failed,
                            RING_NODE,
                            request_address,
                            response_failed ? {CFG_DATA_W{1'b0}} : response_data};

  // ---------------------------------------------------------------------------
  // Output port register
  // ---------------------------------------------------------------------------

  // Other packets pass one cycle later, a refused request is answered in its
  // own slot, and the open access's response takes the first free slot
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else if (forward) begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= ring_in_data;
    end else if (refuse) begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= refusal_packet;
    end else if (ring_state == RING_RESPOND) begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= response_packet;
    end else begin
      ring_out_valid <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Settling after a ring reset
  // ---------------------------------------------------------------------------

  // The acknowledge synchronizer reads zero for two cycles after the reset,
  // so the first request waits for a third cycle with the acknowledge low
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      settle_count <= '0;
      settled      <= 1'b0;
    end else if (!settled) begin
      if (ack_seen) begin
        settle_count <= '0;
      end else if (settle_count == 2'd2) begin
        settled <= 1'b1;
      end else begin
        settle_count <= settle_count + 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Access handshake
  // ---------------------------------------------------------------------------

  // A core reset seen at any point from the request until the response
  // leaves marks the access failed. The check cycle after the acknowledge
  // falls covers the two synchronizers resolving the reset's edges one ring
  // cycle apart.
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_state      <= RING_IDLE;
      request         <= 1'b0;
      request_write   <= 1'b0;
      request_address <= '0;
      request_wdata   <= '0;
      response_error  <= 1'b0;
      response_data   <= '0;
    end else begin
      case (ring_state)
        RING_IDLE: begin
          if (accept) begin
            request_write   <= ring_in_data[RING_WRITE_BIT];
            request_address <= ring_in_data[RING_ADDR_LSB +: 16];
            request_wdata   <= ring_in_data[RING_DATA_LSB +: CFG_DATA_W];
            response_error  <= 1'b0;
            response_data   <= '0;
            if (settled) begin
              ring_state <= RING_REQUEST;
              request    <= 1'b1;
            end else begin
              ring_state <= RING_WAIT;
            end
          end
        end

        RING_WAIT: begin
          if (flag_seen) begin
            response_error <= 1'b1;
            ring_state     <= RING_CHECK;
          end else if (settled) begin
            ring_state <= RING_REQUEST;
            request    <= 1'b1;
          end
        end

        RING_REQUEST: begin
          if (flag_seen) begin
            response_error <= 1'b1;
            request        <= 1'b0;
            ring_state     <= RING_RELEASE;
          end else if (ack_seen) begin
            response_error <= ack_error;
            response_data  <= ack_data;
            request        <= 1'b0;
            ring_state     <= RING_RELEASE;
          end
        end

        RING_RELEASE: begin
          if (flag_seen) begin
            response_error <= 1'b1;
          end
          if (!ack_seen) begin
            ring_state <= RING_CHECK;
          end
        end

        RING_CHECK: begin
          if (flag_seen) begin
            response_error <= 1'b1;
          end
          ring_state <= RING_RESPOND;
        end

        RING_RESPOND: begin
          if (flag_seen) begin
            response_error <= 1'b1;
          end
          if (!forward && !refuse) begin
            ring_state <= RING_IDLE;
          end
        end

        default: begin
          ring_state <= RING_IDLE;
        end
      endcase
    end
  end

  // The core reset level is acknowledged only with the request low
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      reset_ack <= 1'b0;
    end else begin
      reset_ack <= flag_seen & ~request;
    end
  end

  // ===========================================================================
  // Core side, on clk
  // ===========================================================================

  sgl_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request),
    .sync_out (request_seen)
  );

  sgl_sync u_reset_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (reset_ack),
    .sync_out (reset_ack_seen)
  );

  // Set by every core reset, cleared once the ring side has acknowledged it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_flag <= 1'b1;
    end else if (reset_ack_seen && !request_seen) begin
      reset_flag <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Address decode of the held request
  // ---------------------------------------------------------------------------

  assign slice_index = request_address[5 +: SLICE_W];
  assign slice_hit   = (request_address[15:8] == SLICE_PAGE)
                     & (request_address[1:0] == 2'b00)
                     & (request_address[4:2] < 3'(SLICE_REGS));

  always_comb begin
    local_hit  = 1'b1;
    local_data = '0;
    case (request_address)
      ADDR_ID:    local_data = ID_VALUE;
      ADDR_CTRL:  local_data = {21'd0, bist_fail, bist_done, bist_busy, 8'd0};
      ADDR_FAIL0: local_data = bist_fail_bits[31:0];
      ADDR_FAIL1: local_data = bist_fail_bits[63:32];
      ADDR_FAIL2: local_data = {16'd0, bist_fail_bits[79:64]};
      default:    local_hit  = 1'b0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Register access
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rvalid_seen <= '0;
      rdata_seen  <= '0;
    end else begin
      rvalid_seen <= cfg_rvalid;
      rdata_seen  <= cfg_rdata[target];
    end
  end

  // The request's fields have been held since before the request rose, so
  // the core takes them directly once it sees the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_state <= CORE_IDLE;
      ack        <= 1'b0;
      ack_error  <= 1'b0;
      ack_data   <= '0;
      target     <= '0;
      cfg_valid  <= '0;
      cfg_write  <= 1'b0;
      cfg_addr   <= '0;
      cfg_wdata  <= '0;
      bist_start <= 1'b0;
    end else begin
      cfg_valid  <= '0;
      bist_start <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          if (request_seen && !reset_flag) begin
            if (slice_hit) begin
              cfg_valid[slice_index] <= 1'b1;
              cfg_write              <= request_write;
              cfg_addr               <= request_address[4:2];
              cfg_wdata              <= request_wdata;
              target                 <= slice_index;
            end
            // A slice answers reads only, so a slice write is acknowledged
            // as it is issued
            if (slice_hit && !request_write) begin
              core_state <= CORE_SLICE;
            end else begin
              ack        <= 1'b1;
              ack_error  <= ~local_hit & ~slice_hit;
              ack_data   <= request_write ? '0 : local_data;
              bist_start <= request_write & (request_address == ADDR_CTRL) & request_wdata[0];
              core_state <= CORE_DONE;
            end
          end
        end

        CORE_SLICE: begin
          if (rvalid_seen[target]) begin
            ack        <= 1'b1;
            ack_error  <= 1'b0;
            ack_data   <= rdata_seen;
            core_state <= CORE_DONE;
          end
        end

        CORE_DONE: begin
          if (!request_seen) begin
            ack        <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end

        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

endmodule
