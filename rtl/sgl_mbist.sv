// =============================================================================
// sgl_mbist.sv          March C- controller for all slice macros
// =============================================================================

module sgl_mbist
  import sgl_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  // Control and status
  input  logic                                 start,
  input  logic [SLICES-1:0]                    slice_idle,
  input  logic                                 command_busy,
  output logic                                 hold_commands,
  output logic                                 busy,
  output logic                                 done,
  output logic                                 fail,
  output logic [SLICES*SLICE_MACROS-1:0]       fail_bits,

  // BIST bus to every slice
  output logic                                 bist_mode,
  output logic                                 bist_write,
  output logic                                 bist_read,
  output logic [RAM_ADDR_W-1:0]                bist_addr,
  output logic                                 bist_data,
  output logic                                 bist_clear,
  input  logic [SLICES-1:0][SLICE_MACROS-1:0]  slice_fail
);

  // Quiet cycles before the run, and cycles for the last compare to reach
  // the fail bits through the slice's registers
  localparam int QUIET_CYCLES = 8;
  localparam int FLUSH_CYCLES = 12;
  localparam int LAST_ELEMENT = 5;

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    CLEAR,
    MARCH,
    FLUSH
  } state_t;

  state_t                state;
  logic [SLICES-1:0]     idle_seen;
  logic                  quiet;
  logic [3:0]            wait_count;
  logic [2:0]            element;
  logic [RAM_ADDR_W-1:0] address;
  logic                  second;

  logic                  single_op;
  logic                  descending;
  logic                  read_value;
  logic                  op_read;
  logic                  op_write;
  logic                  op_data;
  logic                  address_done;

  // ---------------------------------------------------------------------------
  // Idle before the run
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_seen <= '0;
    end else begin
      idle_seen <= slice_idle;
    end
  end

  assign quiet = (&idle_seen) & ~command_busy;

  // ---------------------------------------------------------------------------
  // March C- elements
  // ---------------------------------------------------------------------------
  // 0: up w0   1: up r0 w1   2: up r1 w0   3: down r0 w1   4: down r1 w0
  // 5: up r0

  assign single_op    = (element == 3'd0) | (element == 3'(LAST_ELEMENT));
  assign descending   = (element == 3'd3) | (element == 3'd4);
  assign read_value   = (element == 3'd2) | (element == 3'd4);
  assign op_read      = (element == 3'(LAST_ELEMENT)) | (~single_op & ~second);
  assign op_write     = (element == 3'd0) | (~single_op & second);
  assign op_data      = op_read ? read_value : (element != 3'd0) & ~read_value;
  assign address_done = single_op | second;

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      wait_count <= '0;
      element    <= '0;
      address    <= '0;
      second     <= 1'b0;
      done       <= 1'b0;
      fail       <= 1'b0;
      fail_bits  <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state      <= DRAIN;
            wait_count <= '0;
            done       <= 1'b0;
            fail       <= 1'b0;
          end
        end

        DRAIN: begin
          if (!quiet) begin
            wait_count <= '0;
          end else if (wait_count == 4'(QUIET_CYCLES - 1)) begin
            state <= CLEAR;
          end else begin
            wait_count <= wait_count + 4'd1;
          end
        end

        CLEAR: begin
          state   <= MARCH;
          element <= '0;
          address <= '0;
          second  <= 1'b0;
        end

        MARCH: begin
          if (!single_op) begin
            second <= ~second;
          end
          if (address_done) begin
            address <= address + 1'b1;
            if (&address) begin
              if (element == 3'(LAST_ELEMENT)) begin
                state      <= FLUSH;
                wait_count <= '0;
              end else begin
                element <= element + 3'd1;
              end
            end
          end
        end

        FLUSH: begin
          if (wait_count == 4'(FLUSH_CYCLES - 1)) begin
            state     <= IDLE;
            done      <= 1'b1;
            fail      <= |slice_fail;
            fail_bits <= slice_fail;
          end else begin
            wait_count <= wait_count + 4'd1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy          = (state != IDLE);
  assign hold_commands = busy;

  // ---------------------------------------------------------------------------
  // BIST bus registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_mode  <= 1'b0;
      bist_write <= 1'b0;
      bist_read  <= 1'b0;
      bist_addr  <= '0;
      bist_data  <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_mode  <= (state == CLEAR) | (state == MARCH) | ((state == FLUSH) & (wait_count != 4'(FLUSH_CYCLES - 1)));
      bist_clear <= (state == CLEAR);
      bist_write <= (state == MARCH) & op_write;
      bist_read  <= (state == MARCH) & op_read;
      bist_addr  <= descending ? ~address : address;
      bist_data  <= op_data;
    end
  end

endmodule
