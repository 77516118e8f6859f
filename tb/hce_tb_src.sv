// Bench shot source
// Offers the shots of a case in order and holds each until accepted.
// Gaps between shots come from a case's gaps.hex (idle cycles before each
// shot is offered, counted from the stream start for the first shot and
// from the edge that accepted the shot before for the others), or are
// drawn at random (gap_pct, gap_max), or are none.
module hce_tb_src
  import hce_tb_pkg::*;
(
  input  logic        clk,
  input  longint      cyc,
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
  // Gap file: one entry per shot; used while gaps_on is set
  bit          gaps_on = 0;
  word_q_t     gaps;

  // Progress, read by the bench top
  int          next = 0;
  int          gap_left = 0;
  // Bench cycle from which the next shot may be offered (gap file)
  longint      offer_at = 0;

  bit          accepted = 0;

  initial begin
    valid = 1'b0;
    data = '0;
  end

  // Start the stream from its first shot. At a control point, cyc names
  // the cycle that starts there; the first shot's gap counts from it.
  task automatic restart();
    next = 0;
    gap_left = 0;
    accepted = 0;
    if (gaps_on) offer_at = cyc + longint'(gaps[0]);
    run = 1;
  endtask

  // Stop offering at once
  task automatic stop();
    run = 0;
    valid = 1'b0;
  endtask

  // Offer the next shot, hold it until accepted; gaps between shots.
  // At the drive point after an edge, cyc names the cycle that follows it.
  initial begin
    forever begin
      @(posedge clk);
      accepted = valid && ready && run;
      if (accepted) next++;
      #(skew_ns * 1ns);
      if (accepted && gaps_on && next < gaps.size()) begin
        offer_at = cyc + longint'(gaps[next]);
      end
      if (!run || next >= shots.size()) begin
        valid = 1'b0;
      end else if (valid && !ready) begin
        valid = 1'b1;
      end else if (gaps_on) begin
        valid = cyc >= offer_at;
        data = shots[next];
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
