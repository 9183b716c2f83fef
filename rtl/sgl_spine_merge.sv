// =============================================================================
// sgl_spine_merge.sv    Southbound mux chain along the spine
// =============================================================================

module sgl_spine_merge
  import sgl_pkg::*;
#(
  parameter int WIDTH = 124
) (
  input  logic                         clk,
  input  logic [SLICES/2-1:0]          row_rst_n,

  // Row buffer heads, slice 2r west and 2r+1 east of row r+1
  input  logic [SLICES-1:0]            head_valid,
  input  logic [SLICES-1:0][WIDTH-1:0] head_data,
  output logic [SLICES-1:0]            pop,

  // Foot
  input  logic                         stop,
  output logic                         arrive_valid,
  output logic [WIDTH-1:0]             arrive_data
);

  localparam int ROWS = SLICES / 2;

  logic [ROWS-1:0]            local_valid;
  logic [ROWS-1:0]            pick_east;
  logic [ROWS-1:0]            prefer_east;
  logic [ROWS-1:0]            local_send;
  logic [ROWS-1:0][WIDTH-1:0] local_data;

  logic                       row4_yield;
  logic                       row4_present;
  logic                       north_yield;
  logic                       north_stop;
  logic                       north_permit;
  logic                       north_load;
  logic                       north_valid;
  logic [WIDTH-1:0]           north_data;
  logic [3:0]                 lower_flags;
  logic                       row2_yield;
  logic                       row2_present;

  // ---------------------------------------------------------------------------
  // Row picks
  // ---------------------------------------------------------------------------

  // West and east take turns when both wait
  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      local_valid[r] = head_valid[2*r] | head_valid[2*r+1];
      pick_east[r]   = head_valid[2*r+1] & (~head_valid[2*r] | prefer_east[r]);
      local_data[r]  = pick_east[r] ? head_data[2*r+1] : head_data[2*r];
      pop[2*r]       = local_send[r] & ~pick_east[r];
      pop[2*r+1]     = local_send[r] & pick_east[r];
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < ROWS; r++) begin
      if (!row_rst_n[r]) begin
        prefer_east[r] <= 1'b0;
      end else if (local_send[r]) begin
        prefer_east[r] <= ~pick_east[r];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // North segment: rows 4 and 3 into the north stage at row 3
  // ---------------------------------------------------------------------------

  // Row 4 has the right of way and gives up turns to row 3. Every signal
  // that decides a pop at row 4 is a row-3 register, so no path goes down
  // the spine and back.
  assign north_permit  = ~north_yield & ~north_stop;
  assign row4_present  = local_valid[3] & ~row4_yield;
  assign local_send[3] = row4_present & north_permit;
  assign local_send[2] = local_valid[2] & ~row4_present & north_permit;
  assign north_load    = local_send[3] | local_send[2];

  sgl_merge_turn u_row4_turn (
    .clk          (clk),
    .rst_n        (row_rst_n[3]),
    .upper_active ({2'b00, head_valid[6]} + {2'b00, head_valid[7]}),
    .lower_active ({2'b00, head_valid[4]} + {2'b00, head_valid[5]}),
    .upper_sent   (local_send[3]),
    .lower_slot   (row4_yield & north_permit),
    .yield_turn   (row4_yield)
  );

  // North stage register, sent down the spine in the next cycle without fail
  always_ff @(posedge clk) begin
    if (!row_rst_n[2]) begin
      north_valid <= 1'b0;
      north_data  <= '0;
    end else begin
      north_valid <= north_load;
      if (north_load) begin
        north_data <= row4_present ? local_data[3] : local_data[2];
      end
    end
  end

  // Stop and the lower rows' requests, registered at row 3
  always_ff @(posedge clk) begin
    if (!row_rst_n[2]) begin
      north_stop  <= 1'b0;
      lower_flags <= '0;
    end else begin
      north_stop  <= stop;
      lower_flags <= head_valid[3:0];
    end
  end

  sgl_merge_turn u_north_turn (
    .clk          (clk),
    .rst_n        (row_rst_n[2]),
    .upper_active ({2'b00, head_valid[4]} + {2'b00, head_valid[5]} +
                   {2'b00, head_valid[6]} + {2'b00, head_valid[7]}),
    .lower_active ({2'b00, lower_flags[0]} + {2'b00, lower_flags[1]} +
                   {2'b00, lower_flags[2]} + {2'b00, lower_flags[3]}),
    .upper_sent   (north_load),
    .lower_slot   (north_yield & ~north_stop),
    .yield_turn   (north_yield)
  );

  // ---------------------------------------------------------------------------
  // Foot segment: north stage, row 2 and row 1 into the port register
  // ---------------------------------------------------------------------------

  // The north stage has the right of way, then row 2, then row 1
  assign row2_present  = local_valid[1] & ~row2_yield;
  assign local_send[1] = row2_present & ~north_valid & ~stop;
  assign local_send[0] = local_valid[0] & ~row2_present & ~north_valid & ~stop;

  sgl_merge_turn u_row2_turn (
    .clk          (clk),
    .rst_n        (row_rst_n[1]),
    .upper_active ({2'b00, head_valid[2]} + {2'b00, head_valid[3]}),
    .lower_active ({2'b00, head_valid[0]} + {2'b00, head_valid[1]}),
    .upper_sent   (local_send[1]),
    .lower_slot   (row2_yield & ~north_valid & ~stop),
    .yield_turn   (row2_yield)
  );

  assign arrive_valid = north_valid | local_send[1] | local_send[0];

  always_comb begin
    if (north_valid) begin
      arrive_data = north_data;
    end else if (row2_present) begin
      arrive_data = local_data[1];
    end else begin
      arrive_data = local_data[0];
    end
  end

endmodule
