// Bilinear heat interpolation
module pole_interp
  import hce_pkg::*;
  import pole_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // Decayed rows
  input  logic                                row_valid,
  input  logic [1:0]                          row_pos,
  input  logic [ROW_CELLS-1:0][CELL_W-1:0]    row_cells,

  // Shot context
  input  logic [COORD_W-1:0]                  shot_x,
  input  logic [COORD_W-1:0]                  shot_y,

  // Heat, registered at edge R+7
  output logic [HEAT_W-1:0]                   heat
);

  // Interpolation widths
  localparam int H_W = CELL_W + FRAC_W;
  localparam int P_W = H_W + FRAC_W;
  localparam int W_W = FRAC_W + 1;
  localparam logic [P_W-1:0] HEAT_HALF = P_W'(1) << (HEAT_SHIFT - 1);
  localparam logic [CELL_IDX_W-1:0] LAST = CELL_IDX_W'(GRID - 1);

  logic [CELL_IDX_W-1:0] cx;
  logic [CELL_IDX_W-1:0] cy;
  logic [FRAC_W-1:0]     fx;
  logic [FRAC_W-1:0]     fy;
  logic [2:0]            left_slot;
  logic [2:0]            right_slot;
  logic                  row_out;
  logic [CELL_W-1:0]     left;
  logic [CELL_W-1:0]     right;
  logic [H_W-1:0]        h_next;
  // Rounding drops the low bits of the sum
  /* verilator lint_off UNUSEDSIGNAL */
  logic [P_W-1:0]        heat_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [H_W-1:0]        h0_q;
  logic [H_W-1:0]        h1_q;
  logic [P_W-1:0]        p0_q;
  logic                  h1_done_q;

  assign cx = shot_x[COORD_W-1:FRAC_W];
  assign fx = shot_x[FRAC_W-1:0];
  assign cy = shot_y[COORD_W-1:FRAC_W];
  assign fy = shot_y[FRAC_W-1:0];

  // Central cells of the current row
  // Row cy+1 and column cx+1 fall outside the grid at its last row and column.
  always_comb begin
    left_slot = cx[2:0];
    right_slot = cx[2:0] + 3'd1;
    row_out = (row_pos == 2'd1) && (cy == LAST);
    left = row_cells[left_slot];
    right = row_cells[right_slot];
    if (row_out) begin
      left = '0;
    end
    if (row_out || (cx == LAST)) begin
      right = '0;
    end
  end

  // Horizontal interpolation
  assign h_next = H_W'(left) * H_W'(W_W'(FRAC_ONE) - W_W'(fx)) + H_W'(right) * H_W'(fx);

  // h0 at edge R+5, h1 and the weighted h0 at edge R+6
  always_ff @(posedge clk) begin
    if (row_valid && (row_pos == 2'd0)) begin
      h0_q <= h_next;
    end
    if (row_valid && (row_pos == 2'd1)) begin
      h1_q <= h_next;
      p0_q <= P_W'(h0_q) * P_W'(W_W'(FRAC_ONE) - W_W'(fy));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h1_done_q <= 1'b0;
    end else begin
      h1_done_q <= row_valid && (row_pos == 2'd1);
    end
  end

  // Vertical interpolation and rounding, edge R+7
  assign heat_sum = p0_q + P_W'(h1_q) * P_W'(fy) + HEAT_HALF;

  always_ff @(posedge clk) begin
    if (h1_done_q) begin
      heat <= heat_sum[HEAT_SHIFT+HEAT_W-1:HEAT_SHIFT];
    end
  end

endmodule
