// Dose corrector
module hce_pwl
  import hce_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        sum_valid,
  input  logic [SUM_W-1:0]            sum_value,
  input  logic [SEGMENTS*SUM_W-1:0]   seg_bp,
  input  logic [SEGMENTS*FACTOR_W-1:0] seg_slope,
  input  logic [SEGMENTS*FACTOR_W-1:0] seg_offset,
  input  logic [DOSE_W-1:0]           shot_dose,
  output logic                        dose_load,
  output logic [DOSE_W-1:0]           dose_next,
  output logic                        dose_valid,
  output logic [DOSE_W-1:0]           dose_value
);

  localparam int DIFF_W = SUM_W + 1;
  localparam int HALF_W = FACTOR_W / 2;
  localparam int SLOPE_SHIFT = 12;
  localparam int FULL_W = 34;
  localparam int FACTOR_MAX = 65535;
  localparam int DOSE_SHIFT = 15;
  localparam int DOSE_MAX = 65535;
  localparam int PROD_W = DOSE_W + FACTOR_W;

  // Stage valids, edges 14 to 17
  logic v14;
  logic v15;
  logic v16;
  logic v17;

  // Edge 14: compare, select the segment and form d
  // Each segment's difference is formed beside its compare, so no
  // subtraction follows the select. The compare s >= bp[m] is a tree of
  // four levels over the bits, not the difference's carry chain, so the
  // select no longer waits for the subtraction (run top_route_11: the
  // carry chain took 15 stages ahead of the select).
  localparam int CMP_W = 16;
  localparam int CMP_LEVELS = 4;

  // s >= b, unsigned, by a tree of (greater, equal) pairs: a pair's upper
  // half decides unless it is equal, and then the lower half decides.
  function automatic logic at_or_above(input logic [SUM_W-1:0] s, input logic [SUM_W-1:0] b);
    logic [CMP_W-1:0] gt;
    logic [CMP_W-1:0] eq;
    int width;
    gt = '0;
    eq = '1;
    for (int i = 0; i < SUM_W; i++) begin
      gt[i] = s[i] & ~b[i];
      eq[i] = ~(s[i] ^ b[i]);
    end
    width = CMP_W;
    for (int level = 0; level < CMP_LEVELS; level++) begin
      width = width / 2;
      for (int i = 0; i < width; i++) begin
        gt[i] = gt[2*i+1] | (eq[2*i+1] & gt[2*i]);
        eq[i] = eq[2*i+1] & eq[2*i];
      end
    end
    return gt[0] | eq[0];
  endfunction

  logic signed [DIFF_W-1:0] diff [SEGMENTS];
  logic [SEGMENTS-1:0] ge;
  logic [SEGMENTS-1:0] hot;
  logic [DIFF_W-1:0] d_sel;
  logic [FACTOR_W-1:0] sl_sel;
  logic [FACTOR_W-1:0] of_sel;
  logic signed [DIFF_W-1:0] d14;
  logic signed [FACTOR_W-1:0] sl14;
  logic [FACTOR_W-1:0] of14;

  always_comb begin
    for (int m = 0; m < SEGMENTS; m++) begin
      diff[m] = $signed({1'b0, sum_value}) - $signed({1'b0, seg_bp[m*SUM_W +: SUM_W]});
      ge[m] = at_or_above(sum_value, seg_bp[m*SUM_W +: SUM_W]);
    end
  end

  // The highest segment whose breakpoint is at or below s wins. Segment 0
  // also takes the case where no breakpoint is at or below s.
  always_comb begin
    hot = '0;
    for (int m = 0; m < SEGMENTS; m++) begin
      hot[m] = ge[m] && (ge >> (m + 1)) == '0;
    end
    hot[0] = hot[0] | (ge == '0);
  end

  always_comb begin
    d_sel = '0;
    sl_sel = '0;
    of_sel = '0;
    for (int m = 0; m < SEGMENTS; m++) begin
      d_sel = d_sel | ({DIFF_W{hot[m]}} & diff[m]);
      sl_sel = sl_sel | ({FACTOR_W{hot[m]}} & seg_slope[m*FACTOR_W +: FACTOR_W]);
      of_sel = of_sel | ({FACTOR_W{hot[m]}} & seg_offset[m*FACTOR_W +: FACTOR_W]);
    end
  end

  always_ff @(posedge clk) begin
    d14 <= $signed(d_sel);
    sl14 <= $signed(sl_sel);
    of14 <= of_sel;
  end

  // Edge 15: slope multiply, first stage
  // d is split into a low unsigned byte and a high signed byte.
  logic signed [FACTOR_W+HALF_W:0] slope_lo15;
  logic signed [FACTOR_W+HALF_W-1:0] slope_hi15;
  logic [FACTOR_W-1:0] of15;

  always_ff @(posedge clk) begin
    slope_lo15 <= sl14 * $signed({1'b0, d14[HALF_W-1:0]});
    slope_hi15 <= sl14 * $signed(d14[DIFF_W-1:HALF_W]);
    of15 <= of14;
  end

  // Edge 16: factor
  // The offset is added at bit 12 before the arithmetic shift, which equals
  // adding it after the shift, because its low 12 bits are zero.
  // The low bits of the sum fall to the shift.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [FULL_W-1:0] full16;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [FULL_W-SLOPE_SHIFT-1:0] f16;
  logic [FACTOR_W-1:0] factor16;

  always_comb begin
    full16 = (FULL_W'(slope_hi15) <<< HALF_W)
           + FULL_W'(slope_lo15)
           + $signed(FULL_W'({of15, {SLOPE_SHIFT{1'b0}}}));
    f16 = full16[FULL_W-1:SLOPE_SHIFT];
  end

  always_ff @(posedge clk) begin
    if (f16[FULL_W-SLOPE_SHIFT-1]) begin
      factor16 <= '0;
    end else if (f16 > $signed((FULL_W - SLOPE_SHIFT)'(FACTOR_MAX))) begin
      factor16 <= FACTOR_W'(FACTOR_MAX);
    end else begin
      factor16 <= f16[FACTOR_W-1:0];
    end
  end

  // Edge 17: dose multiply, first stage
  logic [DOSE_W+HALF_W-1:0] dose_lo17;
  logic [DOSE_W+HALF_W-1:0] dose_hi17;

  always_ff @(posedge clk) begin
    dose_lo17 <= shot_dose * factor16[HALF_W-1:0];
    dose_hi17 <= shot_dose * factor16[FACTOR_W-1:HALF_W];
  end

  // Edge 18: round, saturate and drive the partitions
  // The low bits of the product fall to the rounding shift.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PROD_W:0] product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [PROD_W-DOSE_SHIFT:0] rounded;

  always_comb begin
    product = ((PROD_W + 1)'(dose_hi17) << HALF_W)
            + (PROD_W + 1)'(dose_lo17)
            + (PROD_W + 1)'(1 << (DOSE_SHIFT - 1));
    rounded = product[PROD_W:DOSE_SHIFT];
    if (rounded > (PROD_W - DOSE_SHIFT + 1)'(DOSE_MAX)) begin
      dose_next = DOSE_W'(DOSE_MAX);
    end else begin
      dose_next = rounded[DOSE_W-1:0];
    end
  end

  assign dose_load = v17;

  always_ff @(posedge clk) begin
    if (v17) begin
      dose_value <= dose_next;
    end
  end

  // Move valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v14 <= 1'b0;
      v15 <= 1'b0;
      v16 <= 1'b0;
      v17 <= 1'b0;
      dose_valid <= 1'b0;
    end else begin
      v14 <= sum_valid;
      v15 <= v14;
      v16 <= v15;
      v17 <= v16;
      dose_valid <= v17;
    end
  end

endmodule
