// Single-port 128 x 64 memory model
module fakeram7_128x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [6:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] mem [0:127];

  // Read or write, one access per cycle
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

  // Known controls while enabled
  always_ff @(posedge clk) begin
    if (ce_in) begin
      assert (!$isunknown(we_in) && !$isunknown(addr_in))
        else $error("fakeram7_128x64: unknown control with ce_in high");
    end
  end

endmodule
