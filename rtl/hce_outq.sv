// Shot output queue
module hce_outq
  import hce_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              open,
  input  logic              push,
  input  logic [SHOT_W-1:0] push_data,
  output logic              out_valid,
  input  logic              out_ready,
  output logic [SHOT_W-1:0] out_data,
  output logic              pop,
  output logic [4:0]        level
);

  localparam int DEPTH = 16;

  logic nonempty;
  logic full;

  // Offer the head while open
  // The scheduler's credits keep a push from ever meeting a full queue.
  assign out_valid = open & nonempty;
  assign pop = out_valid & out_ready;

  // Check the credits
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && full)) else $error("hce_outq: shot arrives at a full queue");
    end
  end

  hce_fifo #(
    .DEPTH(DEPTH),
    .WIDTH(SHOT_W)
  ) u_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(push),
    .push_data(push_data),
    .pop(pop),
    .nonempty(nonempty),
    .full(full),
    .head_data(out_data),
    .level(level)
  );

endmodule
