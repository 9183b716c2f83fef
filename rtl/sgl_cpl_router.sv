// =============================================================================
// sgl_cpl_router.sv     Northbound port registers and slice routing
// =============================================================================

module sgl_cpl_router
  import sgl_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // Reset done from the slices, and commands held back for memory BIST
  input  logic [SLICES-1:0]              slice_rst_done,
  input  logic                           hold_commands,
  output logic                           command_busy,

  // Ports
  input  logic                           cmd_valid,
  output logic                           cmd_ready,
  input  logic [CMD_W-1:0]               cmd_data,
  input  logic                           cpl_valid,
  output logic                           cpl_ready,
  input  logic [CPL_W-1:0]               cpl_data,
  input  logic [TAG_W-1:0]               cpl_tag,
  input  logic                           xlt_rsp_valid,
  output logic                           xlt_rsp_ready,
  input  logic [XLT_RSP_W-1:0]           xlt_rsp_data,

  // Slices
  output logic [SLICES-1:0]              slice_cmd_valid,
  output logic [CMD_W-1:0]               slice_cmd_data,
  input  logic [SLICES-1:0]              slice_cmd_credit,
  output logic [SLICES-1:0]              slice_cpl_valid,
  output logic [CPL_W-1:0]               slice_cpl_data,
  output logic [LOCAL_TAG_W-1:0]         slice_cpl_tag,
  output logic [SLICES-1:0]              slice_xlt_rsp_valid,
  output logic [SLICE_XLT_RSP_W-1:0]     slice_xlt_rsp_data
);

  localparam int CREDIT_W = 5;

  logic                               all_done;
  logic                               done;

  logic                               accept;
  logic                               port_held;
  logic [SLICES-1:0]                  port_target;
  logic                               port_free;
  logic                               port_held_next;
  logic [SLICES-1:0]                  port_target_next;
  logic [SLICES-1:0]                  port_send_next;
  logic [SLICES-1:0]                  pin_target;

  logic [SLICES-1:0]                  credit_return;
  logic [SLICES-1:0][CREDIT_W-1:0]    credit_count;
  logic [SLICES-1:0][CREDIT_W-1:0]    credit_next;
  logic [SLICES-1:0]                  credit_left;

  logic                               cpl_take;
  logic                               rsp_take;

  // ---------------------------------------------------------------------------
  // Reset done
  // ---------------------------------------------------------------------------

  assign all_done = &slice_rst_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done          <= 1'b0;
      cpl_ready     <= 1'b0;
      xlt_rsp_ready <= 1'b0;
    end else begin
      done          <= all_done;
      cpl_ready     <= all_done;
      xlt_rsp_ready <= all_done;
    end
  end

  // ---------------------------------------------------------------------------
  // Command credits, one counter per slice
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= slice_cmd_credit;
    end
  end

  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      if (done) begin
        credit_next[k] = credit_count[k] + {{(CREDIT_W-1){1'b0}}, credit_return[k]}
                                         - {{(CREDIT_W-1){1'b0}}, slice_cmd_valid[k]};
      end else begin
        credit_next[k] = '0;
      end
      credit_left[k] = (credit_next[k] != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count <= '0;
    end else begin
      credit_count <= credit_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Command port register
  // ---------------------------------------------------------------------------

  // A command waits in the port register until its slice has a credit.
  // cmd_ready is raised only for a cycle in which the port register is empty
  // or sends its command, which the credit counts tell a cycle ahead, so a
  // command let in always finds the register free and no skid entry is
  // needed.
  assign accept    = cmd_valid & cmd_ready;
  assign port_free = ~port_held | (|slice_cmd_valid);

  always_comb begin
    pin_target = '0;
    pin_target[cmd_data[CMD_SQID_LSB +: SLICE_W]] = 1'b1;
  end

  assign port_held_next   = port_free ? accept : 1'b1;
  assign port_target_next = port_free ? pin_target : port_target;
  assign port_send_next   = {SLICES{port_held_next}} & port_target_next & credit_left;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_held       <= 1'b0;
      port_target     <= '0;
      slice_cmd_valid <= '0;
      slice_cmd_data  <= '0;
      cmd_ready       <= 1'b0;
    end else begin
      port_held       <= port_held_next;
      port_target     <= port_target_next;
      slice_cmd_valid <= port_send_next;
      if (port_free) begin
        slice_cmd_data <= cmd_data;
      end
      cmd_ready <= all_done & ~hold_commands & (~port_held_next | (|port_send_next));
    end
  end

  assign command_busy = port_held;

  // ---------------------------------------------------------------------------
  // Completions and translation responses, by tag bits 7:5
  // ---------------------------------------------------------------------------

  assign cpl_take = cpl_valid & cpl_ready;
  assign rsp_take = xlt_rsp_valid & xlt_rsp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_cpl_valid     <= '0;
      slice_xlt_rsp_valid <= '0;
    end else begin
      for (int k = 0; k < SLICES; k++) begin
        slice_cpl_valid[k]     <= cpl_take & (cpl_tag[TAG_W-1 -: SLICE_W] == SLICE_W'(k));
        slice_xlt_rsp_valid[k] <= rsp_take & (xlt_rsp_data[XRSP_TAG_LSB+TAG_W-1 -: SLICE_W] == SLICE_W'(k));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_cpl_data <= '0;
      slice_cpl_tag  <= '0;
    end else if (cpl_valid) begin
      slice_cpl_data <= cpl_data;
      slice_cpl_tag  <= cpl_tag[LOCAL_TAG_W-1:0];
    end
  end

  // The slice takes the response without the slice bits of its tag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_xlt_rsp_data <= '0;
    end else if (xlt_rsp_valid) begin
      slice_xlt_rsp_data <= {xlt_rsp_data[XRSP_STATUS_LSB +: 8],
                             xlt_rsp_data[XRSP_TAG_LSB +: LOCAL_TAG_W],
                             xlt_rsp_data[XRSP_PAGE_LSB +: XREQ_PAGE_W]};
    end
  end

endmodule
