// Two-stage multiplier
// The partial product registers load only in cycles with en high (an
// inferred clock gate); the product is read one cycle after such a load.
module pole_mult #(
  parameter int A_W = 12,
  parameter int B_W = 13,
  parameter int PARTS = 3,
  parameter int ROUND_SHIFT = 12
) (
  input  logic                 clk,
  input  logic                 en,
  input  logic [A_W-1:0]       a,
  input  logic [B_W-1:0]       b,
  output logic [A_W+B_W-1:0]   product
);

  // Operand b is cut into PARTS digits of CHUNK bits
  localparam int CHUNK = (B_W + PARTS - 1) / PARTS;
  localparam int B_PAD = CHUNK * PARTS;
  localparam int PART_W = A_W + CHUNK;
  localparam int P_W = A_W + B_W;
  localparam logic [P_W-1:0] HALF = P_W'(1) << (ROUND_SHIFT - 1);

  logic [B_PAD-1:0]             b_pad;
  logic [PARTS-1:0][PART_W-1:0] part_q;

  assign b_pad = B_PAD'(b);

  // Partial products, first stage
  always_ff @(posedge clk) begin
    if (en) begin
      for (int p = 0; p < PARTS; p++) begin
        part_q[p] <= PART_W'(a) * PART_W'(b_pad[p * CHUNK +: CHUNK]);
      end
    end
  end

  // Sum with the rounding constant, second stage
  // The operands' ranges keep the rounded sum inside P_W bits.
  always_comb begin
    product = HALF;
    for (int p = 0; p < PARTS; p++) begin
      product = product + (P_W'(part_q[p]) << (p * CHUNK));
    end
  end

endmodule
