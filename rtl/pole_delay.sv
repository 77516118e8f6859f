// Row delay line
// A valid bit and a data word move one stage per cycle. Each stage's data
// registers load only when the stage before holds a valid row, so an
// empty slot stops their clock (an inferred clock gate per stage, enabled
// by a registered valid bit); the consumer reads q only with q_valid.
module pole_delay #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             d_valid,
  input  logic [WIDTH-1:0] d,
  output logic             q_valid,
  output logic [WIDTH-1:0] q
);

  logic [DEPTH-1:0]            valid_q;
  logic [DEPTH-1:0][WIDTH-1:0] stage_q;

  // Valid bits: every cycle
  always_ff @(posedge clk) begin
    valid_q[0] <= d_valid;
    for (int i = 1; i < DEPTH; i++) begin
      valid_q[i] <= valid_q[i-1];
    end
  end

  // Data: a stage loads the row that the stage before holds, if valid
  always_ff @(posedge clk) begin
    if (d_valid) begin
      stage_q[0] <= d;
    end
    for (int i = 1; i < DEPTH; i++) begin
      if (valid_q[i-1]) begin
        stage_q[i] <= stage_q[i-1];
      end
    end
  end

  assign q_valid = valid_q[DEPTH-1];
  assign q = stage_q[DEPTH-1];

endmodule
