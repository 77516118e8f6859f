// Pole heat sum
module hce_sum
  import hce_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 check_en,
  input  logic [5:0]           heat_valid,
  input  logic [6*HEAT_W-1:0]  heat_value,
  output logic                 sum_valid,
  output logic [SUM_W-1:0]     sum_value
);

  localparam int POLES = 6;

  logic all_valid;
  logic heat_valid_q;
  logic [6*HEAT_W-1:0] heat_q;
  logic [SUM_W-1:0] total;

  // Capture the heats at edge 12
  // The spine wires from the partitions take most of a cycle, so the heats
  // are registered on arrival and summed in the next cycle.
  assign all_valid = &heat_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      heat_valid_q <= 1'b0;
    end else begin
      heat_valid_q <= all_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (all_valid) begin
      heat_q <= heat_value;
    end
  end

  // Add the six heats
  always_comb begin
    total = '0;
    for (int p = 0; p < POLES; p++) begin
      total = total + SUM_W'(heat_q[p*HEAT_W +: HEAT_W]);
    end
  end

  // Register the sum at edge 13
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= heat_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (heat_valid_q) begin
      sum_value <= total;
    end
  end

  // Check that the poles agree
  always_ff @(posedge clk) begin
    if (rst_n && check_en) begin
      assert (heat_valid == '0 || heat_valid == '1)
        else $error("hce_sum: heat_valid differs between poles: %b", heat_valid);
    end
  end

endmodule
