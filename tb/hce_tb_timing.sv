// Bench handshake timing checker
// Watches one stream port of the design (valid and ready, at the ports
// only). At every handshake, valid and ready high at a clk edge, it
// compares the edge, counted from edge 0 (origin: the bench cycle count at
// the first edge that samples rst_n high), with the edge that the case
// file gives for that shot (in.hex or out.hex, written by the bench top
// into exp_q). Handshakes are numbered from the last reset. The first
// mismatch is reported with both edges; finish() reports the number of
// mismatches and a handshake count that differs from the file's.
module hce_tb_timing
  import hce_tb_pkg::*;
(
  input  logic   clk,
  input  longint cyc,
  input  logic   rst_n,
  input  longint origin,
  input  logic   valid,
  input  logic   ready
);

  // Settings, written by the bench top
  string  port = "";
  bit     check_en = 0;
  longint exp_q[$];

  // Progress
  int     count = 0;
  int     misses = 0;

  // Expect the edges of a case: one value a shot
  task automatic load(input word_q_t vals);
    exp_q = {};
    foreach (vals[i]) exp_q.push_back(longint'(vals[i]));
    misses = 0;
    check_en = 1;
  endtask

  // Stop checking (runs and streams that the model does not time)
  task automatic off();
    check_en = 0;
    exp_q = {};
  endtask

  // Compare each handshake's edge with the file's
  always @(posedge clk) begin
    longint at;
    if (rst_n !== 1'b1) begin
      count = 0;
    end else if (valid === 1'b1 && ready === 1'b1) begin
      at = cyc - origin;
      if (check_en) begin
        if (count >= exp_q.size()) begin
          note_error($sformatf("%s: handshake %0d at cycle %0d beyond the %0d expected",
                               port, count, at, exp_q.size()));
        end else if (at != exp_q[count]) begin
          misses++;
          if (misses == 1) begin
            note_error($sformatf("%s: shot %0d accepted at cycle %0d, expected at cycle %0d (first %s timing mismatch)",
                                 port, count, at, exp_q[count], port));
          end
        end
      end
      count++;
    end
  end

  // End of a timed stream: every expected handshake seen, and the number
  // of mismatches after the first
  function automatic void finish();
    if (!check_en) return;
    if (count != exp_q.size()) begin
      note_error($sformatf("%s: %0d handshakes for %0d expected", port, count, exp_q.size()));
    end
    if (misses > 1) begin
      note_error($sformatf("%s: %0d shots accepted off their expected cycles", port, misses));
    end
    $display("%s: %0d handshakes timed, %0d off their expected cycles", port, count, misses);
  endfunction

endmodule
