// TAP test-control bench, four-state
// Drives the top (RTL or netlist) through the top bench's TAP driver and
// watches the test controls where the partitions take them (u_pole0's
// scan_en and test_mode ports), so the same bench runs on both:
//   1. after trst_n: scan_en 0, test_mode 0;
//   2. after SCAN_SHIFT is loaded: scan_en 1, test_mode 1;
//   3. the same after 1, 2, 4 and 8 further tck cycles in Run-Test/Idle;
//   4. after TESTCTRL is loaded: scan_en 0, test_mode 0.
// With +idcode=HEX (32 bits, hexadecimal) it also reads the IDCODE
// register after trst_n (the TAP's reset instruction) and compares it with
// HEX; without it no IDCODE is read and the count is that of items 1 to 4.
// A value must be known (0 or 1) to pass. Ends with "N passed, N failed".
`timescale 1ns / 1ps
module tap_top_tb;

  localparam logic [3:0] IR_SCAN_SHIFT = 4'b0010;
  localparam logic [3:0] IR_TESTCTRL = 4'b0101;
  localparam int LATER[4] = '{1, 2, 4, 8};

  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic [15:0] scan_out;
  logic tck;
  logic tms;
  logic tdi;
  logic tdo;
  logic trst_n;

  hce_tb_tap tap (
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .trst_n(trst_n),
    .tdo(tdo)
  );

  // Design under test: functional inputs low, clocks still
  hce_top dut (
    .clk(clk),
    .aclk(aclk),
    .rst_n(1'b0),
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
    .scan_in(16'b0),
    .scan_out(scan_out)
  );

  int passed = 0;
  int failed = 0;

  // Expected IDCODE, from +idcode=HEX; none: the register is not read
  localparam int IDCODE_LENGTH = 32;
  logic [31:0] idcode_expected;
  bit idcode_given;

  // One check of both controls
  task automatic expect_controls(input string when, input logic exp);
    logic se;
    logic tm;
    se = dut.u_pole0.scan_en;
    tm = dut.u_pole0.test_mode;
    if (se === exp && tm === exp) begin
      $display("tap_top: %s: scan_en %b test_mode %b PASS", when, se, tm);
      passed++;
    end else begin
      $display("tap_top: %s: scan_en %b test_mode %b, expected %b FAIL", when, se, tm, exp);
      failed++;
    end
  endtask

  // Read the IDCODE register (selected by trst_n) and compare it
  task automatic expect_idcode(input logic [31:0] exp);
    logic [63:0] dout;
    tap.shift_dr(IDCODE_LENGTH, 64'h0, dout);
    if (dout[31:0] === exp) begin
      $display("tap_top: IDCODE after trst_n: 0x%08h PASS", dout[31:0]);
      passed++;
    end else begin
      $display("tap_top: IDCODE after trst_n: 0x%08h, expected 0x%08h FAIL", dout[31:0], exp);
      failed++;
    end
  endtask

  initial begin
    logic [3:0] captured;
    int waited;
    idcode_given = $value$plusargs("idcode=%h", idcode_expected);
    tap.trst_pulse();
    expect_controls("after trst_n", 1'b0);
    if (idcode_given) expect_idcode(idcode_expected);
    tap.shift_ir(IR_SCAN_SHIFT, captured);
    if (captured !== 4'b0001) begin
      $display("tap_top: IR capture %b, expected 0001 FAIL", captured);
      failed++;
    end
    expect_controls("SCAN_SHIFT loaded", 1'b1);
    waited = 0;
    foreach (LATER[i]) begin
      tap.idle(LATER[i] - waited);
      waited = LATER[i];
      expect_controls($sformatf("SCAN_SHIFT, %0d tck later", LATER[i]), 1'b1);
    end
    tap.shift_ir(IR_TESTCTRL, captured);
    expect_controls("TESTCTRL loaded", 1'b0);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tap_top: FAIL");
    $finish;
  end

endmodule
