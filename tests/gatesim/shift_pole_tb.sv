// Partition scan shift bench
// Shifts a pseudo-random stream into the eight chains of the partition
// netlist at once and checks that each scan_out returns it after exactly
// the chain's traced length, with the traced inversion.
// Plusargs: +chains=TABLE (from chains.py), +extra=N (bits compared, 512).
`timescale 1ns / 1ps
module shift_pole_tb;
  import gatesim_pkg::*;

  // Shift rate: 100 MHz (specification, "Clocks and modes")
  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam int CHAINS = 8;

  logic clk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // Design under test: shift mode, every functional input held low
  hce_pole dut (
    .clk(clk),
    .rst_n(1'b1),
    .iss_valid(1'b0),
    .iss_clear(1'b0),
    .iss_x('0),
    .iss_y('0),
    .iss_t('0),
    .dose_valid(1'b0),
    .dose_value('0),
    .heat_valid(),
    .heat_value(),
    .cfg_we(1'b0),
    .cfg_addr('0),
    .cfg_wdata('0),
    .cfg_rdata(),
    .bist_en(1'b0),
    .bist_we(1'b0),
    .bist_re(1'b0),
    .bist_clr(1'b0),
    .bist_addr('0),
    .bist_bg('0),
    .bist_inv(1'b0),
    .bist_fail(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .wrap_hold(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int lengths[int];
  bit parities[int];
  chain_check checks[CHAINS];

  initial begin
    string table_path;
    int extra;
    int longest;
    int cycles;
    int passed;
    int failed;

    // Chain table
    if (!$value$plusargs("chains=%s", table_path)) $fatal(1, "shift_pole: no +chains=TABLE");
    if (!$value$plusargs("extra=%d", extra)) extra = 512;
    if (read_table(table_path, lengths, parities) != CHAINS) $fatal(1, "shift_pole: table %s has not %0d chains", table_path, CHAINS);
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      checks[k] = new($sformatf("pole chain %0d", k), lengths[k], parities[k], k);
      if (lengths[k] > longest) longest = lengths[k];
    end
    cycles = longest + extra;
    $display("shift_pole: %0d cycles at %0.1f ns, longest chain %0d", cycles, SHIFT_PERIOD_NS, longest);

    // Shift: drive after the falling edge, sample before the rising edge
    for (int i = 0; i < cycles; i++) begin
      #(0.2 * SHIFT_PERIOD_NS);
      for (int k = 0; k < CHAINS; k++) scan_in[k] = pattern_bit(k, i);
      #(0.2 * SHIFT_PERIOD_NS);
      for (int k = 0; k < CHAINS; k++) checks[k].sample(scan_out[k]);
      #(0.1 * SHIFT_PERIOD_NS);
      clk = 1'b1;
      #(0.5 * SHIFT_PERIOD_NS);
      clk = 1'b0;
      if (i % 250 == 0) $display("shift_pole: cycle %0d", i);
    end

    // Verdict
    passed = 0;
    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (checks[k].judge()) passed++;
      else failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "shift_pole: FAIL");
    $display("shift_pole: PASS");
    $finish;
  end

endmodule
