// Top scan shift bench through the TAP
// Resets the TAP, sets TESTCTRL (instance select and load mask), loads
// SCAN_SHIFT and shifts a pseudo-random stream into the eight top chains
// and, through the load mask, into the chains of all six partitions. Checks
// that scan_out[7:0] return the top streams and scan_out[15:8] the selected
// instance's, each after exactly its traced length.
//   1. Full mask, select 0 to 5: every chain of every instance is observed.
//   2. Mask test: only instance MASK_LOADER loads; select 0 to 5. The
//      loader returns the stream, the others return the zeros they loaded.
// Plusargs: +top_chains=TABLE, +pole_chains=TABLE, +extra=N (512).
`timescale 1ns / 1ps
module shift_top_tb;
  import gatesim_pkg::*;

  // Shift rate: 100 MHz for clk and aclk (specification, "Clocks and modes")
  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam int CHAINS = 8;
  localparam int INSTANCES = 6;
  localparam int MASK_LOADER = 3;

  // TAP instructions (specification, "TAP")
  localparam logic [3:0] IR_SCAN_SHIFT = 4'b0010;
  localparam logic [3:0] IR_TESTCTRL = 4'b0101;

  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic tck;
  logic tms;
  logic tdi;
  logic tdo;
  logic trst_n;

  // TAP driver of the top bench
  hce_tb_tap tap (
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .trst_n(trst_n),
    .tdo(tdo)
  );

  // Design under test: every functional input held low
  hce_top dut (
    .clk(clk),
    .aclk(aclk),
    .rst_n(1'b1),
    .shot_in_valid(1'b0),
    .shot_in_ready(),
    .shot_in_data('0),
    .shot_out_valid(),
    .shot_out_ready(1'b0),
    .shot_out_data(),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(),
    .s_axi_awaddr('0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(),
    .s_axi_wdata('0),
    .s_axi_wstrb('0),
    .s_axi_bvalid(),
    .s_axi_bready(1'b0),
    .s_axi_bresp(),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(),
    .s_axi_araddr('0),
    .s_axi_rvalid(),
    .s_axi_rready(1'b0),
    .s_axi_rdata(),
    .s_axi_rresp(),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .trst_n(trst_n),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int top_lengths[int];
  bit top_parities[int];
  int pole_lengths[int];
  bit pole_parities[int];
  int extra;
  int passed = 0;
  int failed = 0;

  // TESTCTRL: [2:0] select, [8:3] load mask, [9] wrap_hold clear
  task automatic set_testctrl(input logic [2:0] sel, input logic [5:0] mask);
    logic [3:0] captured;
    logic [63:0] dout;
    tap.shift_ir(IR_TESTCTRL, captured);
    tap.shift_dr(16, {48'b0, 7'b0, 1'b0, mask, sel}, dout);
    tap.shift_ir(IR_SCAN_SHIFT, captured);
    tap.idle(2);
  endtask

  // One shift run: clk and aclk together; drive after the falling edge,
  // sample before the rising edge
  task automatic shift_run(input int sel, input logic [5:0] mask, input string label);
    chain_check checks[2 * CHAINS];
    int longest = 0;
    int cycles;
    for (int k = 0; k < CHAINS; k++) begin
      checks[k] = new($sformatf("%s top chain %0d", label, k), top_lengths[k], top_parities[k], k);
      checks[CHAINS + k] = new($sformatf("%s instance %0d chain %0d", label, sel, k),
                               pole_lengths[k], pole_parities[k], mask[sel] ? CHAINS + k : ZERO_STREAM);
      if (top_lengths[k] > longest) longest = top_lengths[k];
      if (pole_lengths[k] > longest) longest = pole_lengths[k];
    end
    cycles = longest + extra;
    $display("shift_top: %s: select %0d, mask %6b, %0d cycles", label, sel, mask, cycles);
    set_testctrl(3'(sel), mask);
    for (int i = 0; i < cycles; i++) begin
      #(0.2 * SHIFT_PERIOD_NS);
      for (int k = 0; k < 2 * CHAINS; k++) scan_in[k] = pattern_bit(k, i);
      #(0.2 * SHIFT_PERIOD_NS);
      for (int k = 0; k < 2 * CHAINS; k++) checks[k].sample(scan_out[k]);
      #(0.1 * SHIFT_PERIOD_NS);
      clk = 1'b1;
      aclk = 1'b1;
      #(0.5 * SHIFT_PERIOD_NS);
      clk = 1'b0;
      aclk = 1'b0;
    end
    for (int k = 0; k < 2 * CHAINS; k++) begin
      if (checks[k].judge()) passed++;
      else failed++;
    end
  endtask

  initial begin
    string top_table;
    string pole_table;

    // Chain tables
    if (!$value$plusargs("top_chains=%s", top_table)) $fatal(1, "shift_top: no +top_chains=TABLE");
    if (!$value$plusargs("pole_chains=%s", pole_table)) $fatal(1, "shift_top: no +pole_chains=TABLE");
    if (!$value$plusargs("extra=%d", extra)) extra = 512;
    if (read_table(top_table, top_lengths, top_parities) != CHAINS) $fatal(1, "shift_top: bad table %s", top_table);
    if (read_table(pole_table, pole_lengths, pole_parities) != CHAINS) $fatal(1, "shift_top: bad table %s", pole_table);

    // TAP reset
    tap.trst_pulse();

    // Full mask, every instance
    for (int s = 0; s < INSTANCES; s++) begin
      shift_run(s, 6'b111111, "full mask");
    end

    // Mask test: one instance loads
    for (int s = 0; s < INSTANCES; s++) begin
      shift_run(s, 6'(1 << MASK_LOADER), $sformatf("mask %0d only", MASK_LOADER));
    end

    // Verdict
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "shift_top: FAIL");
    $display("shift_top: PASS");
    $finish;
  end

endmodule
