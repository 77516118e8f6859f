// Scan enable test of the clock gates' test enable
// Drives hce_top (instance dut) at its ports only, with the bench's AXI and
// TAP drivers (hce_tb_axi, hce_tb_tap). It checks that SCAN_SHIFT raises
// scan_en at the pole tables' clock gates: with scan_en high, every table
// entry is clocked and loads the configuration write data that the
// partition's input wrapper cells hold, which is the data of the last
// configuration write. Reads no file. Writes no file. Prints each read
// value and its expected value, then TEST PASS or TEST FAIL; on TEST FAIL
// it ends with $fatal, so the simulator exits with an error.
//
// Sequence:
//   1. Both resets, as the project bench's power-up does.
//   2. Write ENTRY_A_VALUE to pole 0 decay entry 1, then ENTRY_B_VALUE to
//      pole 0 decay entry 2 (the wrapper then holds ENTRY_B_VALUE).
//   3. Read both entries back and check them.
//   4. Load SCAN_SHIFT, let clk run SCAN_CYCLES cycles, load IDCODE.
//   5. Read pole 0 decay entry 1 (expected: ENTRY_B_VALUE), pole 0 decay
//      entry 2 (ENTRY_B_VALUE) and pole 5 amplitude (ENTRY_B_VALUE, never
//      written over AXI).
module scan_en_tb;
  import hce_tb_pkg::*;

  // TAP instructions (specification, section "TAP")
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_SCAN_SHIFT = 4'b0010;
  localparam logic [31:0] TAP_IDCODE = 32'h1EC0_6001;

  // Register map (specification, section "AXI4-Lite registers"): pole p,
  // configuration word a at 0x1000 + 0x400p + 4a
  localparam logic [15:0] POLE_BASE = 16'h1000;
  localparam logic [15:0] POLE_STRIDE = 16'h0400;
  localparam logic [1:0] RESP_OKAY = 2'b00;

  // Per-pole configuration space (specification, section "Per-pole
  // configuration space"): decay entries 1 to 63 at words 0x01 to 0x3F,
  // 13 bits; amplitude at word 0x80, 16 bits
  localparam int DECAY_BITS = 13;
  localparam int AMP_BITS = 16;
  localparam logic [7:0] WORD_ENTRY_A = 8'h01;
  localparam logic [7:0] WORD_ENTRY_B = 8'h02;
  localparam logic [7:0] WORD_AMPLITUDE = 8'h80;
  localparam int POLE_WRITTEN = 0;
  localparam int POLE_UNWRITTEN = 5;

  // Test values: 13-bit patterns that differ in every bit
  localparam logic [31:0] ENTRY_A_VALUE = 32'h0000_0AAA;
  localparam logic [31:0] ENTRY_B_VALUE = 32'h0000_1555;

  // Bench timing
  localparam real PERIOD_NS = 1.0;
  localparam int POWER_UP_CYCLES = 16;
  localparam int CLEAR_CYCLES = hce_pkg::CLEAR_CYCLES;
  localparam int SCAN_CYCLES = 20;
  localparam int SETTLE_CYCLES = 10;
  localparam int WATCHDOG_CYCLES = 100000;
  localparam int AXI_ORDER_TOGETHER = 0;

  // Clocks and resets
  logic clk;
  logic aclk;
  logic rst_n;

  // Shot streams, idle
  logic        shot_in_valid;
  logic        shot_in_ready;
  logic [95:0] shot_in_data;
  logic        shot_out_valid;
  logic        shot_out_ready;
  logic [95:0] shot_out_data;

  // AXI4-Lite
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [15:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [15:0] s_axi_araddr;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  // TAP and scan
  logic        tck;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic        trst_n;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // Checks made, for the verdict
  int checks = 0;

  assign shot_in_valid = 1'b0;
  assign shot_in_data = '0;
  assign shot_out_ready = 1'b1;
  assign scan_in = '0;

  // clk and aclk from one process, rising edges aligned (as the project
  // bench: aclk at half the clk rate)
  initial begin
    clk = 1'b0;
    aclk = 1'b0;
    #(PERIOD_NS * 0.5ns);
    forever begin
      clk = 1'b1;
      aclk = 1'b1;
      #(PERIOD_NS * 0.5ns);
      clk = 1'b0;
      #(PERIOD_NS * 0.5ns);
      clk = 1'b1;
      aclk = 1'b0;
      #(PERIOD_NS * 0.5ns);
      clk = 1'b0;
      #(PERIOD_NS * 0.5ns);
    end
  end

  // Design under test
  hce_top dut (
    .clk           (clk),
    .aclk          (aclk),
    .rst_n         (rst_n),
    .shot_in_valid (shot_in_valid),
    .shot_in_ready (shot_in_ready),
    .shot_in_data  (shot_in_data),
    .shot_out_valid(shot_out_valid),
    .shot_out_ready(shot_out_ready),
    .shot_out_data (shot_out_data),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .trst_n        (trst_n),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Bench drivers
  hce_tb_axi u_axi (
    .aclk   (aclk),
    .awvalid(s_axi_awvalid),
    .awready(s_axi_awready),
    .awaddr (s_axi_awaddr),
    .wvalid (s_axi_wvalid),
    .wready (s_axi_wready),
    .wdata  (s_axi_wdata),
    .wstrb  (s_axi_wstrb),
    .bvalid (s_axi_bvalid),
    .bready (s_axi_bready),
    .bresp  (s_axi_bresp),
    .arvalid(s_axi_arvalid),
    .arready(s_axi_arready),
    .araddr (s_axi_araddr),
    .rvalid (s_axi_rvalid),
    .rready (s_axi_rready),
    .rdata  (s_axi_rdata),
    .rresp  (s_axi_rresp)
  );

  hce_tb_tap u_tap (
    .tck   (tck),
    .tms   (tms),
    .tdi   (tdi),
    .trst_n(trst_n),
    .tdo   (tdo)
  );

  // Verdict and end
  task automatic finish_test();
    $display("checks: %0d, errors: %0d", checks, errors);
    if (errors == 0 && checks > 0) begin
      $display("TEST PASS");
      $finish;
    end else begin
      $display("TEST FAIL");
      $fatal(1, "scan_en_tb: %0d errors", errors);
    end
  endtask

  // Watchdog: a run that hangs fails
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    note_error($sformatf("watchdog: run still going after %0d clk cycles", WATCHDOG_CYCLES));
    finish_test();
  end

  // Control point after a clk edge
  task automatic ctl_edge();
    @(posedge clk);
    #(PERIOD_NS * 0.1ns);
  endtask

  task automatic ctl_cycles(input int n);
    repeat (n) ctl_edge();
  endtask

  // Byte address of a pole's configuration word
  function automatic logic [15:0] pole_addr(input int pole, input logic [7:0] word);
    return POLE_BASE + 16'(pole) * POLE_STRIDE + {6'd0, word, 2'b00};
  endfunction

  // Both resets: trst_n pulsed while rst_n is low for POWER_UP_CYCLES,
  // rst_n released with aclk low, then wait for the initial clear to end
  // (shot_in_ready high), as the project bench's power-up does
  task automatic power_up();
    int n;
    rst_n = 1'b0;
    u_axi.skew_ns = PERIOD_NS * 0.2;
    u_axi.drop();
    fork
      u_tap.trst_pulse();
      begin
        ctl_cycles(POWER_UP_CYCLES);
        while (aclk !== 1'b0) ctl_edge();
        rst_n = 1'b1;
      end
    join
    n = 0;
    while (shot_in_ready !== 1'b1) begin
      ctl_edge();
      n++;
      if (n > 4 * CLEAR_CYCLES + 100) begin
        note_error($sformatf("shot_in_ready not high %0d cycles after reset", n));
        finish_test();
      end
    end
    u_axi.check_en = 1;
    $display("reset done: engine ready %0d cycles after reset release", n);
  endtask

  // One configuration write, response OKAY
  task automatic cfg_write(input logic [15:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    bit ok;
    u_axi.write(addr, data, 4'hF, AXI_ORDER_TOGETHER, resp, ok);
    checks++;
    if (!ok) begin
      note_error($sformatf("write 0x%04h: no response", addr));
    end else if (resp !== RESP_OKAY) begin
      note_error($sformatf("write 0x%04h: resp %b, exp %b", addr, resp, RESP_OKAY));
    end
    $display("write 0x%04h data 0x%04h resp %b", addr, data[15:0], resp);
  endtask

  // One read, compared with the expected value in the field's bits
  task automatic cfg_expect(input string what, input logic [15:0] addr,
                            input logic [31:0] exp_data, input int bits);
    logic [31:0] data;
    logic [31:0] exp_masked;
    logic [1:0] resp;
    bit ok;
    exp_masked = exp_data & ((32'd1 << bits) - 32'd1);
    u_axi.read(addr, data, resp, ok);
    checks++;
    $display("read %s 0x%04h: got 0x%08h resp %b, exp 0x%08h resp %b",
             what, addr, data, resp, exp_masked, RESP_OKAY);
    if (!ok) begin
      note_error($sformatf("read %s 0x%04h: no response", what, addr));
    end else if (data !== exp_masked || resp !== RESP_OKAY) begin
      note_error($sformatf("read %s 0x%04h: got 0x%08h resp %b, exp 0x%08h resp %b",
                           what, addr, data, resp, exp_masked, RESP_OKAY));
    end
  endtask

  // Load an instruction from Run-Test/Idle back to it
  task automatic load_ir(input string name, input logic [3:0] ir);
    logic [3:0] cap;
    u_tap.shift_ir(ir, cap);
    $display("TAP: %s loaded", name);
  endtask

  // Check that the TAP is back on IDCODE
  task automatic expect_idcode();
    logic [63:0] dout;
    u_tap.shift_dr(32, 64'h0, dout);
    checks++;
    $display("TAP: IDCODE 0x%08h, exp 0x%08h", dout[31:0], TAP_IDCODE);
    if (dout[31:0] !== TAP_IDCODE) begin
      note_error($sformatf("IDCODE 0x%08h, exp 0x%08h", dout[31:0], TAP_IDCODE));
    end
  endtask

  // The test
  initial begin
    logic [15:0] addr_a;
    logic [15:0] addr_b;
    logic [15:0] addr_amp;
    realtime t_scan_on;
    addr_a = pole_addr(POLE_WRITTEN, WORD_ENTRY_A);
    addr_b = pole_addr(POLE_WRITTEN, WORD_ENTRY_B);
    addr_amp = pole_addr(POLE_UNWRITTEN, WORD_AMPLITUDE);
    power_up();
    // Two entries, A then B: the wrapper cells then hold B's data
    cfg_write(addr_a, ENTRY_A_VALUE);
    cfg_write(addr_b, ENTRY_B_VALUE);
    cfg_expect("pole 0 decay entry 1 before scan", addr_a, ENTRY_A_VALUE, DECAY_BITS);
    cfg_expect("pole 0 decay entry 2 before scan", addr_b, ENTRY_B_VALUE, DECAY_BITS);
    // Scan shift with clk running, then back to IDCODE
    // load_ir returns half a tck period after each Update-IR falling edge,
    // where scan_en changes, so the difference is the time scan_en is high
    load_ir("SCAN_SHIFT", IR_SCAN_SHIFT);
    t_scan_on = $realtime;
    ctl_cycles(SCAN_CYCLES);
    load_ir("IDCODE", IR_IDCODE);
    $display("TAP: SCAN_SHIFT held %0d ns, %0d clk cycles, to the IDCODE Update-IR",
             int'(($realtime - t_scan_on) / 1ns), int'(($realtime - t_scan_on) / (PERIOD_NS * 1ns)));
    expect_idcode();
    ctl_cycles(SETTLE_CYCLES);
    // Every table entry was clocked under scan_en and loaded B's data
    cfg_expect("pole 0 decay entry 1 after scan", addr_a, ENTRY_B_VALUE, DECAY_BITS);
    cfg_expect("pole 0 decay entry 2 after scan", addr_b, ENTRY_B_VALUE, DECAY_BITS);
    cfg_expect("pole 5 amplitude after scan", addr_amp, ENTRY_B_VALUE, AMP_BITS);
    finish_test();
  end

endmodule
