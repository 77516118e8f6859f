// Shot input queue
module hce_shotq
  import hce_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              check_en,
  input  logic              scan_en,
  input  logic              open,
  input  logic              bist_busy,
  input  logic              in_valid,
  output logic              in_ready,
  input  logic [SHOT_W-1:0] in_data,
  output logic              head_valid,
  output logic [SHOT_W-1:0] head_data,
  input  logic              pop,
  output logic [4:0]        level
);

  localparam int DEPTH = 16;

  logic full;
  logic push;

  // Accept shots only while open and idle in test
  assign in_ready = open & ~bist_busy & ~full;
  assign push = in_valid & in_ready;

  hce_fifo #(
    .DEPTH(DEPTH),
    .WIDTH(SHOT_W)
  ) u_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .check_en(check_en),
    .scan_en(scan_en),
    .push(push),
    .push_data(in_data),
    .pop(pop),
    .nonempty(head_valid),
    .full(full),
    .head_data(head_data),
    .level(level)
  );

endmodule
