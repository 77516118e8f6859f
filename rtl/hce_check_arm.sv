// Assertion arming
module hce_check_arm (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic armed
);

  // Every register starts at a random value, so assertions wait until
  // reset has been held for RESET_CYCLES edges in a row: by then the
  // registers that feed them, wrapper cells included, have been cleared.
  // Test mode disarms them until the next such reset, since scan shifting
  // in a netlist leaves every register at a random value again.
  // The counter has no load outside assertions and vanishes in synthesis.
  localparam int RESET_CYCLES = 4;

  /* verilator lint_off PROCASSINIT */
  logic [2:0] count = '0;
  /* verilator lint_on PROCASSINIT */

  // Count reset cycles in a row
  always_ff @(posedge clk) begin
    if (test_mode) begin
      count <= '0;
    end else if (!rst_n) begin
      if (count < 3'(RESET_CYCLES)) begin
        count <= count + 3'd1;
      end
    end else if (count < 3'(RESET_CYCLES)) begin
      count <= '0;
    end
  end

  assign armed = count == 3'(RESET_CYCLES);

endmodule
