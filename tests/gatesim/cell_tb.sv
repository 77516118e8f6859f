// Single-cell bench of the TAP's register cells
// Wires the kit cells as the top netlist wires the TAP's registers and
// compares each with a behavioural reference written from the Liberty
// function (ff: clocked_on CLK, next_state !D, clear !SETN, preset !RESETN,
// both low gives QN = 0; clock gate: latch open while CLK low, holds
// ENA | SE, GCLK = CLK & latch):
//   1. falling-edge flop, asynchronous clear (scan_en_q, test_mode_q):
//      CLK from an inverter of tck, RESETN = trst_n, SETN high;
//   2. falling-edge flop, asynchronous set (instruction[0]):
//      RESETN high, SETN = trst_n;
//   3. rising-edge flop with clear (state, ir_shift), all three Vt;
//   4. falling-edge flop behind a clock gate (ENA and SE), as the TAP's
//      gated registers;
//   5. both asynchronous inputs low: QN low.
// Runs with the Liberty-made models (two states) and with the kit's own
// models (four states). Ends with "N passed, N failed".
`timescale 1ns / 1ps
module cell_tb;

  localparam int CYCLES = 400;
  localparam real TCK_PERIOD_NS = 20.0;

  logic tck = 1'b0;
  logic trst_n = 1'b0;
  logic d = 1'b0;
  logic ena = 1'b0;
  logic se = 1'b0;
  logic both_n = 1'b1;
  logic tck_n;
  logic gclk;
  logic one = 1'b1;

  // Cells under test
  logic qn_clr_r, qn_clr_l, qn_clr_sl, qn_set, qn_pos_r, qn_pos_l, qn_pos_sl, qn_gated, qn_both;

  INVx1_ASAP7_75t_R u_inv (.A(tck), .Y(tck_n));
  DFFASRHQNx1_ASAP7_75t_R  u_clr_r  (.CLK(tck_n), .D(d), .QN(qn_clr_r), .RESETN(trst_n), .SETN(one));
  DFFASRHQNx1_ASAP7_75t_L  u_clr_l  (.CLK(tck_n), .D(d), .QN(qn_clr_l), .RESETN(trst_n), .SETN(one));
  DFFASRHQNx1_ASAP7_75t_SL u_clr_sl (.CLK(tck_n), .D(d), .QN(qn_clr_sl), .RESETN(trst_n), .SETN(one));
  DFFASRHQNx1_ASAP7_75t_R  u_set    (.CLK(tck_n), .D(d), .QN(qn_set), .RESETN(one), .SETN(trst_n));
  DFFASRHQNx1_ASAP7_75t_R  u_pos_r  (.CLK(tck), .D(d), .QN(qn_pos_r), .RESETN(trst_n), .SETN(one));
  DFFASRHQNx1_ASAP7_75t_L  u_pos_l  (.CLK(tck), .D(d), .QN(qn_pos_l), .RESETN(trst_n), .SETN(one));
  DFFASRHQNx1_ASAP7_75t_SL u_pos_sl (.CLK(tck), .D(d), .QN(qn_pos_sl), .RESETN(trst_n), .SETN(one));
  ICGx1_ASAP7_75t_R        u_gate   (.CLK(tck_n), .ENA(ena), .SE(se), .GCLK(gclk));
  DFFASRHQNx1_ASAP7_75t_R  u_gated  (.CLK(gclk), .D(d), .QN(qn_gated), .RESETN(trst_n), .SETN(one));
  DFFASRHQNx1_ASAP7_75t_R  u_both   (.CLK(tck_n), .D(d), .QN(qn_both), .RESETN(both_n), .SETN(both_n));

  // Reference registers: Q, so QN = ~Q
  logic q_clr, q_set, q_pos, q_gated;
  logic latched;

  always @(negedge tck or negedge trst_n)
    if (!trst_n) q_clr <= 1'b0;
    else q_clr <= d;

  always @(negedge tck or negedge trst_n)
    if (!trst_n) q_set <= 1'b1;
    else q_set <= d;

  always @(posedge tck or negedge trst_n)
    if (!trst_n) q_pos <= 1'b0;
    else q_pos <= d;

  // Clock gate latch: open while tck is high (its CLK, ~tck, low)
  always @(tck or ena or se)
    if (tck) latched = ena | se;

  always @(negedge tck or negedge trst_n)
    if (!trst_n) q_gated <= 1'b0;
    else if (latched) q_gated <= d;

  // Per-cell tallies
  string names[9] = '{"falling clear R", "falling clear L", "falling clear SL", "falling set R",
                      "rising clear R", "rising clear L", "rising clear SL", "gated falling R",
                      "both async low R"};
  int misses[9];
  int compares[9];

  // One comparison: the cell's QN against ~Q, four-state
  task automatic compare(int k, logic qn, logic q);
    compares[k]++;
    if (qn !== ~q) begin
      if (misses[k] < 4) $display("cell: %s at %0t: QN %b, expected %b", names[k], $time, qn, ~q);
      misses[k]++;
    end
  endtask

  task automatic compare_all();
    compare(0, qn_clr_r, q_clr);
    compare(1, qn_clr_l, q_clr);
    compare(2, qn_clr_sl, q_clr);
    compare(3, qn_set, q_set);
    compare(4, qn_pos_r, q_pos);
    compare(5, qn_pos_l, q_pos);
    compare(6, qn_pos_sl, q_pos);
    compare(7, qn_gated, q_gated);
  endtask

  // tck: rises at 0, falls at half period
  initial forever begin
    #(TCK_PERIOD_NS / 2) tck = ~tck;
  end

  initial begin
    int passed;
    int failed;
    int unsigned lfsr;
    lfsr = 32'hACE1_2345;
    // Reset held over two edges, then released between edges
    #(TCK_PERIOD_NS * 2 + 3.0);
    compare_all();
    trst_n = 1'b1;
    for (int i = 0; i < CYCLES; i++) begin
      // Inputs change a quarter period after each edge; compare before edges
      #(TCK_PERIOD_NS / 4 - 3.0);
      lfsr = lfsr ^ (lfsr << 13);
      lfsr = lfsr ^ (lfsr >> 17);
      lfsr = lfsr ^ (lfsr << 5);
      d = lfsr[0];
      ena = lfsr[1] & lfsr[2];
      se = (i >= CYCLES / 2) ? lfsr[3] : 1'b0;
      // Occasional asynchronous reset between edges
      if (lfsr[11:8] == 4'hF) begin
        #1.0 trst_n = 1'b0;
        #1.0 compare_all();
        trst_n = 1'b1;
        #1.0;
      end else begin
        #3.0;
      end
      #(TCK_PERIOD_NS / 4 - 2.0);
      compare_all();
      #2.0;
    end
    // Both asynchronous inputs low: QN low (clear_preset_var1 L)
    both_n = 1'b0;
    #1.0 compares[8]++;
    if (qn_both !== 1'b0) begin
      $display("cell: %s: QN %b, expected 0", names[8], qn_both);
      misses[8]++;
    end
    both_n = 1'b1;

    // Verdict
    passed = 0;
    failed = 0;
    for (int k = 0; k < 9; k++) begin
      if (misses[k] == 0 && compares[k] > 0) begin
        $display("cell: %s PASS (%0d compares)", names[k], compares[k]);
        passed++;
      end else begin
        $display("cell: %s FAIL (%0d of %0d compares differ)", names[k], misses[k], compares[k]);
        failed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "cell: FAIL");
    $finish;
  end

endmodule
