// Reset control
module hce_rst (
  input  logic clk,
  input  logic aclk,
  input  logic rst_n,
  input  logic init_done,
  output logic core_rst_n,
  output logic axi_rst_n,
  output logic both_out,
  output logic core_open,
  output logic axi_open
);

  logic rst_d1;
  logic rst_d2;

  // Register and stretch the core reset
  // A one-cycle rst_n pulse holds core_rst_n low for three clk cycles, so
  // that at least one aclk edge samples it.
  always_ff @(posedge clk) begin
    rst_d1 <= rst_n;
    rst_d2 <= rst_d1;
    core_rst_n <= rst_n & rst_d1 & rst_d2;
  end

  // Sample the core reset on aclk
  always_ff @(posedge aclk) begin
    axi_rst_n <= core_rst_n;
  end

  // Detect both domains out of reset
  always_ff @(posedge clk) begin
    both_out <= rst_n & core_rst_n & axi_rst_n;
    core_open <= rst_n & core_rst_n & axi_rst_n & init_done;
  end

  // Open the AXI channels
  // rst_n is sampled directly as well, so the channels close at the first
  // aclk edge of a reset.
  always_ff @(posedge aclk) begin
    axi_open <= rst_n & core_open;
  end

endmodule
