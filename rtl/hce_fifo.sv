// Shot queue storage
module hce_fifo
  import hce_pkg::*;
#(
  parameter int DEPTH = 16,
  parameter int WIDTH = SHOT_W
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       check_en,
  input  logic                       scan_en,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic                       nonempty,
  output logic                       full,
  output logic [WIDTH-1:0]           head_data,
  output logic [$clog2(DEPTH+1)-1:0] level
);

  localparam int PTR_W = $clog2(DEPTH);
  localparam int LEVEL_W = $clog2(DEPTH + 1);

  logic [PTR_W-1:0] wr_ptr;
  logic [PTR_W-1:0] rd_ptr;
  logic [LEVEL_W-1:0] count;
  logic [WIDTH-1:0] entry_data [DEPTH];

  // Store entries behind clock gates
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] data_q;

    hce_clkgate u_gate (
      .clk(clk),
      .enable(push && wr_ptr == PTR_W'(i)),
      .scan_en(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= push_data;
    end

    assign entry_data[i] = data_q;
  end

  // Move pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        wr_ptr <= wr_ptr + PTR_W'(1);
      end
      if (pop) begin
        rd_ptr <= rd_ptr + PTR_W'(1);
      end
      if (push && !pop) begin
        count <= count + LEVEL_W'(1);
      end else if (pop && !push) begin
        count <= count - LEVEL_W'(1);
      end
    end
  end

  // Check flow control
  always_ff @(posedge clk) begin
    if (rst_n && check_en) begin
      assert (!(push && full)) else $error("hce_fifo: push while full");
      assert (!(pop && !nonempty)) else $error("hce_fifo: pop while empty");
    end
  end

  assign nonempty = count != '0;
  assign full = count == LEVEL_W'(DEPTH);
  assign head_data = entry_data[rd_ptr];
  assign level = count;

endmodule
