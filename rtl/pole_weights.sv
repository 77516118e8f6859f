// Deposit weights
module pole_weights
  import hce_pkg::*;
  import pole_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,

  // Row stream, first row's table lookup at edge R+12
  input  logic                                     row_valid,
  input  logic [1:0]                               row_pos,
  input  logic [PHASE_W-1:0]                       py,
  // Column phase and the window's column slot, for the column table lookup
  // at edge R+14
  input  logic [PHASE_W-1:0]                       px,
  input  logic [2:0]                               cx_slot,

  // Tables
  input  logic [GAUSS_ENTRIES-1:0][GAUSS_W-1:0]    gauss_table,
  input  logic [AMP_W-1:0]                         amplitude,

  // Weights of one window row, registered at edge R+16 for the first row.
  // Lane m holds the weight of the window column whose slot is m modulo 4
  // (column j = m - cx_slot + 1 modulo 4), so that the deposit adds lane m
  // to slots m and m + 4 without a select.
  output logic                                     out_valid,
  output logic [1:0]                               out_pos,
  output logic [LANES-1:0][AMP_W-1:0]              weight
);

  localparam int PROD_W = AMP_W + GAUSS_W;
  localparam int GAUSS_PARTS = 3;

  // Rounding drops the low product bits
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PROD_W-1:0]               row_product;
  logic [LANES-1:0][PROD_W-1:0]    col_product;
  /* verilator lint_on UNUSEDSIGNAL */

  logic                            row_lookup_valid_q;
  logic [1:0]                      row_lookup_pos_q;
  logic [GAUSS_W-1:0]              row_gauss_q;
  logic [LANES-1:0][GAUSS_W-1:0]   col_gauss_q;
  logic                            col_lookup;
  logic                            row_mult_valid_q;
  logic [1:0]                      row_mult_pos_q;
  logic                            row_weight_valid_q;
  logic [1:0]                      row_weight_pos_q;
  logic [AMP_W-1:0]                row_weight_q;
  logic                            col_mult_valid_q;
  logic [1:0]                      col_mult_pos_q;

  // Row tap of phase py, registered one edge ahead of the row multiply.
  // The weights depend only on the shot's phases and the tables, so the
  // lookups take a stage of their own (specification, section Stage table,
  // budget at 0.909 ns).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_lookup_valid_q <= 1'b0;
    end else begin
      row_lookup_valid_q <= row_valid;
    end
  end

  always_ff @(posedge clk) begin
    row_lookup_pos_q <= row_pos;
    // The tap loads only with a valid row (an inferred clock gate)
    if (row_valid) begin
      row_gauss_q <= gauss_table[{py, window_row(row_pos)}];
    end
  end

  // The four column taps of phase px, in lane order (lane m holds column
  // m - cx_slot + 1 modulo 4), registered once a shot, with the first row's
  // row weight, one edge ahead of the first column multiply. They hold
  // for the shot's four rows: the next shot loads them four or more edges
  // later.
  assign col_lookup = row_mult_valid_q && (row_mult_pos_q == 2'd0);

  always_ff @(posedge clk) begin
    if (col_lookup) begin
      for (int m = 0; m < LANES; m++) begin
        col_gauss_q[m] <= gauss_table[{px, 2'(m) - cx_slot[1:0] + 2'd1}];
      end
    end
  end

  // Row weight ay = rnd(a * G[py][i], 12)
  pole_mult #(
    .A_W(AMP_W),
    .B_W(GAUSS_W),
    .PARTS(GAUSS_PARTS),
    .ROUND_SHIFT(WEIGHT_SHIFT)
  ) u_row_mult (
    .clk(clk),
    .en(row_lookup_valid_q),
    .a(amplitude),
    .b(row_gauss_q),
    .product(row_product)
  );

  // Row stream valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_mult_valid_q <= 1'b0;
      row_weight_valid_q <= 1'b0;
      col_mult_valid_q <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      row_mult_valid_q <= row_lookup_valid_q;
      row_weight_valid_q <= row_mult_valid_q;
      col_mult_valid_q <= row_weight_valid_q;
      out_valid <= col_mult_valid_q;
    end
  end

  // Data stages load only with a valid row (inferred clock gates)
  always_ff @(posedge clk) begin
    row_mult_pos_q <= row_lookup_pos_q;
    row_weight_pos_q <= row_mult_pos_q;
    if (row_mult_valid_q) begin
      row_weight_q <= row_product[WEIGHT_SHIFT+AMP_W-1:WEIGHT_SHIFT];
    end
  end

  // Cell weights wt = rnd(ay * G[px][j], 12), in lane order
  for (genvar j = 0; j < LANES; j++) begin : gen_col
    pole_mult #(
      .A_W(AMP_W),
      .B_W(GAUSS_W),
      .PARTS(GAUSS_PARTS),
      .ROUND_SHIFT(WEIGHT_SHIFT)
    ) u_col_mult (
      .clk(clk),
      .en(row_weight_valid_q),
      .a(row_weight_q),
      .b(col_gauss_q[j]),
      .product(col_product[j])
    );
  end

  always_ff @(posedge clk) begin
    col_mult_pos_q <= row_weight_pos_q;
    out_pos <= col_mult_pos_q;
    if (col_mult_valid_q) begin
      for (int j = 0; j < LANES; j++) begin
        weight[j] <= col_product[j][WEIGHT_SHIFT+AMP_W-1:WEIGHT_SHIFT];
      end
    end
  end

endmodule
