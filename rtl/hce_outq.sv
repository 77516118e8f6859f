// Shot output queue
module hce_outq
  import hce_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              check_en,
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

  logic              nonempty;
  logic              full;
  logic              fifo_pop;
  logic [SHOT_W-1:0] fifo_head;
  logic [4:0]        fifo_level;
  logic              head_valid;
  logic [SHOT_W-1:0] head_data;

  // Offer the output register while open
  // The port is driven from a register, since its budget leaves no room
  // for the queue's read mux.
  assign out_valid = open & head_valid;
  assign out_data = head_data;
  assign pop = out_valid & out_ready;

  // Refill the output register from the queue
  assign fifo_pop = nonempty & (~head_valid | pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (fifo_pop) begin
      head_valid <= 1'b1;
    end else if (pop) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      head_data <= fifo_head;
    end
  end

  assign level = fifo_level + 5'(head_valid);

  // Check the credits
  // The scheduler's credits keep a push from ever meeting a full queue.
  always_ff @(posedge clk) begin
    if (rst_n && check_en) begin
      assert (!(push && full)) else $error("hce_outq: shot arrives at a full queue");
    end
  end

  hce_fifo #(
    .DEPTH(DEPTH),
    .WIDTH(SHOT_W)
  ) u_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .check_en(check_en),
    .scan_en(scan_en),
    .push(push),
    .push_data(push_data),
    .pop(fifo_pop),
    .nonempty(nonempty),
    .full(full),
    .head_data(fifo_head),
    .level(fifo_level)
  );

endmodule
