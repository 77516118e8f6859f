// Two-stage multiplier
module pole_mult #(
  parameter int A_W = 12,
  parameter int B_W = 13,
  parameter int SPLIT = 7,
  parameter int ROUND_SHIFT = 12
) (
  input  logic                 clk,
  input  logic [A_W-1:0]       a,
  input  logic [B_W-1:0]       b,
  output logic [A_W+B_W-1:0]   product
);

  localparam int LO_W = A_W + SPLIT;
  localparam int HI_W = A_W + B_W - SPLIT;
  localparam int P_W = A_W + B_W;
  localparam logic [P_W-1:0] HALF = P_W'(1) << (ROUND_SHIFT - 1);

  logic [LO_W-1:0] low_q;
  logic [HI_W-1:0] high_q;

  // Partial products
  always_ff @(posedge clk) begin
    low_q <= LO_W'(a) * LO_W'(b[SPLIT-1:0]);
    high_q <= HI_W'(a) * HI_W'(b[B_W-1:SPLIT]);
  end

  // Sum with the rounding constant
  // The operands' ranges keep the rounded sum inside P_W bits.
  assign product = P_W'(low_q) + (P_W'(high_q) << SPLIT) + HALF;

endmodule
