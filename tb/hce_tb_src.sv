// Bench shot source
module hce_tb_src
  import hce_tb_pkg::*;
(
  input  logic        clk,
  output logic        valid,
  input  logic        ready,
  output logic [95:0] data
);

  // Settings, written by the bench top
  real         skew_ns = 0.2;
  bit          run = 0;
  int          gap_pct = 0;
  int          gap_max = 0;
  int unsigned seed = 32'h2468_ace1;
  word_q_t     shots;

  // Progress, read by the bench top
  int          next = 0;
  int          gap_left = 0;

  initial begin
    valid = 1'b0;
    data = '0;
  end

  // Start the stream from its first shot
  task automatic restart();
    next = 0;
    gap_left = 0;
    run = 1;
  endtask

  // Stop offering at once
  task automatic stop();
    run = 0;
    valid = 1'b0;
  endtask

  // Offer the next shot, hold it until accepted, random gaps between shots
  initial begin
    forever begin
      @(posedge clk);
      if (valid && ready && run) next++;
      #(skew_ns * 1ns);
      if (!run || next >= shots.size()) begin
        valid = 1'b0;
      end else if (valid && !ready) begin
        valid = 1'b1;
      end else if (gap_left > 0) begin
        gap_left--;
        valid = 1'b0;
      end else if (gap_pct > 0 && int'(next_rand(seed) % 100) < gap_pct) begin
        gap_left = int'(next_rand(seed) % (gap_max + 1));
        valid = 1'b0;
      end else begin
        valid = 1'b1;
        data = shots[next];
      end
    end
  end

endmodule
