// Bench shot sink and checker
// Compares every accepted output shot with the case's expected shots.
// shot_out_ready is held low on request (hold, release_left), in the
// windows of a case's stalls.hex ({first cycle, cycles}, counted from the
// stream start), or at random (stall_pct, stall_max); high otherwise.
module hce_tb_sink
  import hce_tb_pkg::*;
(
  input  logic        clk,
  input  longint      cyc,
  input  logic        valid,
  output logic        ready,
  input  logic [95:0] data
);

  // Settings, written by the bench top
  real         skew_ns = 0.2;
  bit          check_en = 0;
  bit          hold = 0;
  int          release_left = 0;
  int          stall_pct = 0;
  int          stall_max = 0;
  int unsigned seed = 32'h1357_9bdf;
  word_q_t     expect_q;
  // Stall file: windows {first[31:0], cycles[31:0]}, in increasing order,
  // used while windows_on is set; first counts from window_origin
  bit          windows_on = 0;
  word_q_t     windows;
  longint      window_origin = 0;
  int          window_next = 0;

  // Progress, read by the bench top
  int          next = 0;
  int          stall_left = 0;
  longint      hs_cyc[$];

  logic        valid_q = 1'b0;
  logic        ready_q = 1'b0;
  logic [95:0] data_q;

  initial begin
    ready = 1'b1;
  end

  // Expect the stream again from its first shot
  task automatic restart();
    next = 0;
    hs_cyc = {};
  endtask

  // Start the stall windows: at a control point, cyc names the cycle that
  // starts there, stream cycle 0
  task automatic start_windows();
    window_origin = cyc;
    window_next = 0;
    windows_on = 1;
  endtask

  // Whether stream cycle s lies in a stall window
  function automatic bit in_window(longint s);
    longint first;
    longint last;
    while (window_next < windows.size()) begin
      first = longint'(windows[window_next][63:32]);
      last = first + longint'(windows[window_next][31:0]);
      if (s < last) return s >= first;
      window_next++;
    end
    return 0;
  endfunction

  // Name the fields that differ
  function automatic string diff_fields(logic [95:0] got, logic [95:0] exp);
    string s;
    s = "";
    if (got[55:40] !== exp[55:40]) s = {s, $sformatf(" dose got %0d exp %0d", got[55:40], exp[55:40])};
    if (got[39:0] !== exp[39:0]) s = {s, " x/y/w/h"};
    if (got[95:56] !== exp[95:56]) s = {s, " t/start/tag"};
    return s;
  endfunction

  // Compare each accepted shot in order; hold rule while not ready
  always @(posedge clk) begin
    if (check_en) begin
      if ($isunknown(valid)) note_error("shot_out_valid unknown");
      if (valid_q && !ready_q && (!valid || data !== data_q)) begin
        note_error("shot_out_valid or shot_out_data changed while shot_out_ready low");
      end
      if (valid && ready) begin
        if (next >= expect_q.size()) begin
          note_error($sformatf("output shot %0d beyond the %0d expected", next, expect_q.size()));
        end else if (data !== expect_q[next]) begin
          note_error($sformatf("output shot %0d at cycle %0d: got %024h exp %024h:%s",
                               next, cyc, data, expect_q[next], diff_fields(data, expect_q[next])));
        end
        hs_cyc.push_back(cyc);
        next++;
        if (next % 500 == 0 || next == expect_q.size()) begin
          $display("%0d/%0d shots checked", next, expect_q.size());
        end
      end
    end
    valid_q <= valid;
    ready_q <= ready;
    data_q <= data;
  end

  // Held or random stalls of shot_out_ready.
  // While held, ready rises until release_left more shots are out; the
  // handshake is counted here at the edge, so the count holds whatever the
  // order of processes at the edge.
  initial begin
    forever begin
      @(posedge clk);
      if (valid && ready && release_left > 0) release_left--;
      #(skew_ns * 1ns);
      if (hold) begin
        ready = release_left > 0;
      end else if (windows_on) begin
        ready = !in_window(cyc - window_origin);
      end else if (stall_left > 0) begin
        stall_left--;
        ready = 1'b0;
      end else if (stall_pct > 0 && int'(next_rand(seed) % 100) < stall_pct) begin
        stall_left = int'(next_rand(seed) % (stall_max + 1));
        ready = 1'b0;
      end else begin
        ready = 1'b1;
      end
    end
  end

endmodule
