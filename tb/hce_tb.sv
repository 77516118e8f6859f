// Engine top-level bench
// Drives hce_top (instance dut) and checks it at its ports only; no name
// below dut is read. Reads the case files of tests/cases/ (or +cases=DIR),
// written by model/gen_cases.py. Writes no file; prints the checks, the
// FIGURE lines and, last, BENCH PASS or BENCH FAIL. +test=NAME selects
// the run (see tb/README.rst, "Runs").
module hce_tb;
  import hce_tb_pkg::*;

  // Figures from the specification
  localparam int LANES = hce_pkg::LANES;
  localparam int CLEAR_CYCLES = hce_pkg::CLEAR_CYCLES;
  localparam logic [31:0] AXI_ID = 32'h4843_4501;
  localparam logic [31:0] TAP_IDCODE = 32'h1EC0_6001;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_SCAN_SHIFT = 4'b0010;
  localparam logic [3:0] IR_SCAN_CAPTURE = 4'b0011;
  localparam logic [3:0] IR_MBIST = 4'b0100;
  localparam logic [3:0] IR_TESTCTRL = 4'b0101;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [15:0] TESTCTRL_RESET = 16'h01F8;
  localparam logic [63:0] BYPASS_PATTERN = 64'hA5C3_0F1E_96D2_4B87;
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_CORR0_BP = 16'h0100;
  localparam logic [15:0] ADDR_POLE3_DECAY0 = 16'h1C00;
  localparam logic [15:0] ADDR_POLE0_DECAY63 = 16'h10FC;
  localparam logic [15:0] TESTCTRL_WRAP_HOLD = 16'h0200;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam int DECAY_ONE = hce_pkg::DECAY_ONE;
  localparam int START_BIT = hce_pkg::START_BIT;
  localparam int BANK_DEPTH = hce_pkg::BANK_DEPTH;

  // Requirement 4: one instance's BIST run
  localparam int BIST_LIMIT = 50000;

  // Bench limits
  localparam longint WATCHDOG_CYCLES = 600000;
  localparam int RATE_WARMUP = 8;
  localparam int SPARSE_MIN_SHOTS = 1000;
  localparam int WORDSHARE_MIN_SHOTS = 1000;
  localparam int RESET_SETTLE = 3;
  // rst_n low at power-up and before each case of a run, in clk cycles
  localparam int POWER_UP_CYCLES = 16;
  localparam int RECOVERY_SHOTS = 150;
  localparam int DR_PROBE_BITS = 40;
  // Cut write run: edges from the AW and W handshakes (an aclk edge) to the
  // one edge that samples rst_n low; even offsets are aclk edges
  localparam int CUT_FIRST = 2;
  localparam int CUT_LAST = 6;
  // Scan cycle run: the last shot writes back at edge 26 of its stage
  // table and leaves shot_out at edge 20 when the output queue is empty
  // and shot_out_ready high (specification, section "Issue timing"), so
  // 6 edges after its output handshake; the clocks stop 2 edges later.
  // Shots streamed before the scan, and shift cycles in SCAN_SHIFT.
  localparam int WRITEBACK_AFTER_OUT = 6;
  localparam int SCAN_IDLE_EDGES = 2;
  localparam int SCAN_SHOTS = 40;
  localparam int SCAN_SHIFT_CYCLES = 64;

  // Stream start: the cycle after this edge, counted from the first edge
  // that samples rst_n high (edge 0), is stream cycle 0. The configuration
  // writes of a case end before it, or the run fails. The reference model
  // (model/gen_cases.py, STREAM_START) times the cases from the same edge.
  localparam longint STREAM_START = 16000;

  // Status test: shots in the short stream, shots let out, polls
  localparam int OUT_QUEUE = 16;
  localparam int STATUS_SHOTS = 13;
  localparam int STATUS_RELEASE = 4;
  localparam int STATUS_POLLS = 300;
  localparam int STATUS_CONFIRM = 50;
  // The design counts a shot in flight from the edge after its issue, one
  // edge after the input queue level drops; the specification does not say
  // whether the status fields are taken in one cycle, so one shot of skew
  // is allowed.
  localparam int STATUS_SKEW = 1;

  // Clock period and plusargs
  real period_ns = 1.0;
  string test = "workload";
  int unsigned seed = 1;
  // Case folder (+cases=DIR)
  string cases_dir = "tests/cases";

  // Clocks and resets
  logic clk;
  logic aclk;
  logic rst_n;

  // Shot streams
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

  // Cycle count and check enables
  longint cyc = 0;
  bit     xcheck_en = 0;
  // Outputs quiet in reset; off while scan shifts the chains in reset
  bit     quiet_check_en = 1;

  // What the status polls have seen
  bit     status_saw_clear = 0;
  bit     status_saw_fly = 0;
  bit     status_saw_all = 0;

  // Clock stop, for the runs that stop clk and aclk around a TAP
  // instruction change: clocks_run low stops both clocks before the next
  // clk rising edge, and clocks_stopped tells that they stand. After a
  // start, the first rising edge comes half a period later. With
  // clocks_run high the stop points take no time.
  bit clocks_run = 1;
  bit clocks_stopped = 0;

  task automatic clock_stop_point();
    if (!clocks_run) begin
      clocks_stopped = 1;
      wait (clocks_run);
      #(period_ns * 0.5ns);
      clocks_stopped = 0;
    end
  endtask

  // clk and aclk from one process, rising edges aligned
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    aclk = 1'b0;
    #(period_ns * 0.5ns);
    forever begin
      clock_stop_point();
      clk = 1'b1;
      aclk = 1'b1;
      #(period_ns * 0.5ns);
      clk = 1'b0;
      #(period_ns * 0.5ns);
      clock_stop_point();
      clk = 1'b1;
      aclk = 1'b0;
      #(period_ns * 0.5ns);
      clk = 1'b0;
      #(period_ns * 0.5ns);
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

  // Bench agents
  hce_tb_src u_src (
    .clk  (clk),
    .cyc  (cyc),
    .valid(shot_in_valid),
    .ready(shot_in_ready),
    .data (shot_in_data)
  );

  hce_tb_sink u_sink (
    .clk  (clk),
    .cyc  (cyc),
    .valid(shot_out_valid),
    .ready(shot_out_ready),
    .data (shot_out_data)
  );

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

  assign scan_in = '0;

  // Reset window: outputs low from the third edge after rst_n is first
  // sampled low until the initial clear can have ended
  longint rst_first = -1;
  longint rst_last = -1;
  logic   rst_prev = 1'b1;
  // cyc at the last edge that sampled rst_n high after sampling it low:
  // edge 0 of the case timing files
  longint release_cyc = -1;
  logic [6:0] quiet_outputs;

  assign quiet_outputs = {shot_in_ready, shot_out_valid, s_axi_awready, s_axi_wready,
                          s_axi_arready, s_axi_bvalid, s_axi_rvalid};

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      if (rst_prev === 1'b1) rst_first = cyc;
      rst_last = cyc;
    end else if (rst_prev !== 1'b1) begin
      release_cyc = cyc;
    end
    rst_prev = rst_n;
    if (quiet_check_en && rst_first >= 0 && cyc >= rst_first + RESET_SETTLE && cyc <= rst_last + CLEAR_CYCLES) begin
      if (quiet_outputs !== 7'b0) begin
        note_error($sformatf("cycle %0d: output high or unknown in reset or initial clear: %b (shot_in_ready, shot_out_valid, awready, wready, arready, bvalid, rvalid)",
                             cyc, quiet_outputs));
      end
    end
    if (xcheck_en && $isunknown({shot_in_ready, quiet_outputs})) begin
      note_error($sformatf("cycle %0d: unknown control output %b", cyc, quiet_outputs));
    end
    cyc <= cyc + 1;
  end

  // Watchdog
  initial begin
    #(period_ns * 1ns);
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    note_error($sformatf("watchdog: run still going after %0d cycles", WATCHDOG_CYCLES));
    finish_run();
  end

  // Handshake timing at the stream ports, in runs timed by the reference
  // model: every shot_in and shot_out handshake against the edge that the
  // case's in.hex and out.hex give, counted from edge 0 (release_cyc)
  hce_tb_timing u_in_time (
    .clk   (clk),
    .cyc   (cyc),
    .rst_n (rst_n),
    .origin(release_cyc),
    .valid (shot_in_valid),
    .ready (shot_in_ready)
  );

  hce_tb_timing u_out_time (
    .clk   (clk),
    .cyc   (cyc),
    .rst_n (rst_n),
    .origin(release_cyc),
    .valid (shot_out_valid),
    .ready (shot_out_ready)
  );

  // Control point after a clk edge, ahead of the agents' drive point
  task automatic ctl_edge();
    @(posedge clk);
    #(period_ns * 0.1ns);
  endtask

  task automatic ctl_cycles(input int n);
    repeat (n) ctl_edge();
  endtask

  // Verdict and end
  task automatic finish_run();
    $display("errors: %0d", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Agent timing and seeds; names of the timed ports
  task automatic setup_agents();
    u_in_time.port = "shot_in";
    u_out_time.port = "shot_out";
    u_src.skew_ns = period_ns * 0.2;
    u_sink.skew_ns = period_ns * 0.2;
    u_axi.skew_ns = period_ns * 0.2;
    u_src.seed = 32'h2468_ace1 ^ (seed * 32'h9E37_79B9);
    u_sink.seed = 32'h1357_9bdf ^ (seed * 32'h85EB_CA6B);
    u_axi.seed = 32'h1234_5678 ^ (seed * 32'hC2B2_AE35);
  endtask

  // Assert rst_n for n cycles; stream agents stop at once
  task automatic assert_reset(input int n);
    ctl_edge();
    rst_n = 1'b0;
    u_src.stop();
    u_sink.check_en = 0;
    u_axi.check_en = 0;
    u_axi.drop();
    ctl_cycles(n);
    rst_n = 1'b1;
  endtask

  // Wait for shot_in_ready after reset, then judge again
  task automatic wait_ready_after_reset();
    int n;
    n = 0;
    while (shot_in_ready !== 1'b1) begin
      ctl_edge();
      n++;
      if (n > 4 * CLEAR_CYCLES + 100) begin
        note_error($sformatf("shot_in_ready not high %0d cycles after reset", n));
        finish_run();
      end
    end
    $display("engine ready %0d cycles after reset release", n);
    u_sink.check_en = 1;
    u_axi.check_en = 1;
  endtask

  // Power-up, and the reset before each further case of a run: both
  // resets, from a random state at power-up. rst_n is released in a cycle
  // whose closing clk edge is an aclk rising edge, so that edge 0 is an
  // aclk edge, as in the reference model's timing (at power-up this holds
  // after POWER_UP_CYCLES without waiting).
  task automatic power_up();
    rst_n = 1'b0;
    u_src.stop();
    u_sink.check_en = 0;
    u_sink.windows_on = 0;
    u_axi.check_en = 0;
    u_axi.drop();
    u_in_time.off();
    u_out_time.off();
    fork
      u_tap.trst_pulse();
      begin
        ctl_cycles(POWER_UP_CYCLES);
        while (aclk !== 1'b0) ctl_edge();
        rst_n = 1'b1;
        wait_ready_after_reset();
        xcheck_en = 1;
      end
    join
    $display("reset done at cycle %0d", cyc);
  endtask

  // Load a case's table writes over AXI; orders rotate if asked.
  // Expected responses come from wresp.hex where the case has one, else OKAY.
  task automatic load_cfg(input string name, input bit rotate);
    word_q_t cfg;
    word_q_t wresp;
    logic [1:0] resp;
    logic [1:0] exp_resp;
    bit ok;
    int order;
    string dir;
    dir = {cases_dir, "/", name};
    if (!read_hex({dir, "/cfg.hex"}, cfg)) finish_run();
    wresp = {};
    if (file_exists({dir, "/wresp.hex"})) begin
      if (!read_hex({dir, "/wresp.hex"}, wresp)) finish_run();
      if (wresp.size() != cfg.size()) begin
        note_error($sformatf("case %s: %0d writes but %0d responses", name, cfg.size(), wresp.size()));
        finish_run();
      end
    end
    for (int i = 0; i < cfg.size(); i++) begin
      order = rotate ? (i % 3) : 0;
      exp_resp = RESP_OKAY;
      if (wresp.size() > 0) begin
        if (wresp[i][47:32] !== cfg[i][47:32]) begin
          note_error($sformatf("case %s: response %0d names 0x%04h, write names 0x%04h",
                               name, i, wresp[i][47:32], cfg[i][47:32]));
        end
        exp_resp = wresp[i][1:0];
      end
      u_axi.write(cfg[i][47:32], cfg[i][31:0], 4'hF, order, resp, ok);
      if (!ok) finish_run();
      if (resp !== exp_resp) begin
        note_error($sformatf("cfg write %0d to 0x%04h: response %b, exp %b", i, cfg[i][47:32], resp, exp_resp));
      end
    end
    $display("loaded %0d cfg writes", cfg.size());
  endtask

  // Load a case's shots and expected outputs into the agents
  task automatic load_stream(input string name);
    word_q_t shots;
    word_q_t expect_q;
    if (!read_hex({cases_dir, "/", name, "/shots.hex"}, shots)) finish_run();
    if (!read_hex({cases_dir, "/", name, "/expect.hex"}, expect_q)) finish_run();
    if (shots.size() != expect_q.size() || shots.size() == 0) begin
      note_error($sformatf("case %s: %0d shots but %0d expected outputs", name, shots.size(), expect_q.size()));
      finish_run();
    end
    u_src.shots = shots;
    u_sink.expect_q = expect_q;
    $display("case %s: %0d shots", name, shots.size());
  endtask

  // Load a case's timing: input gaps and output stalls for the agents, and
  // the expected edges of the input and output handshakes for the timing
  // checkers
  task automatic load_timing(input string name);
    word_q_t gaps;
    word_q_t stalls;
    word_q_t in_edges;
    word_q_t out_edges;
    string dir;
    dir = {cases_dir, "/", name};
    if (!read_hex({dir, "/gaps.hex"}, gaps)) finish_run();
    if (!read_hex({dir, "/stalls.hex"}, stalls)) finish_run();
    if (!read_hex({dir, "/in.hex"}, in_edges)) finish_run();
    if (!read_hex({dir, "/out.hex"}, out_edges)) finish_run();
    if (gaps.size() != u_src.shots.size() || in_edges.size() != u_src.shots.size()
        || out_edges.size() != u_src.shots.size()) begin
      note_error($sformatf("case %s: %0d shots, %0d gaps, %0d input and %0d output handshake cycles",
                           name, u_src.shots.size(), gaps.size(), in_edges.size(), out_edges.size()));
      finish_run();
    end
    u_src.gaps = gaps;
    u_src.gaps_on = 1;
    u_sink.windows = stalls;
    u_in_time.load(in_edges);
    u_out_time.load(out_edges);
    $display("case %s: timed by the model, %0d stall windows", name, stalls.size());
  endtask

  // Wait for the stream start; fail if the configuration writes ran past it
  task automatic wait_stream_start();
    longint origin;
    origin = release_cyc + STREAM_START + 1;
    $display("configuration writes end at cycle %0d; stream starts after edge %0d",
             cyc - 1 - release_cyc, STREAM_START);
    if (release_cyc < 0 || cyc > origin) begin
      note_error($sformatf("configuration writes end at cycle %0d, after the stream start at cycle %0d",
                           cyc - 1 - release_cyc, STREAM_START));
      finish_run();
    end
    while (cyc < origin) ctl_edge();
  endtask

  // Cycle limit of a stream
  function automatic int stream_limit();
    return 40 * u_sink.expect_q.size() + 20 * CLEAR_CYCLES + 5000;
  endfunction

  // Wait until the sink has checked n shots
  task automatic wait_checked(input int n, input int limit);
    int c;
    c = 0;
    while (u_sink.next < n) begin
      ctl_edge();
      c++;
      if (c > limit) begin
        note_error($sformatf("timeout: %0d/%0d shots out after %0d cycles (%0d accepted)",
                             u_sink.next, n, c, u_src.next));
        finish_run();
      end
    end
  endtask

  // Stream every shot from the first and check all outputs
  task automatic run_stream();
    int n;
    n = u_sink.expect_q.size();
    u_sink.restart();
    if (u_src.gaps_on) u_sink.start_windows();
    u_src.restart();
    wait_checked(n, stream_limit());
    // No extra output after the last
    ctl_cycles(200);
    if (u_sink.next != n) note_error($sformatf("%0d outputs for %0d shots", u_sink.next, n));
    u_in_time.finish();
    u_out_time.finish();
    u_in_time.off();
    u_out_time.off();
    u_src.stop();
  endtask

  // Steady-state cycles per shot over the longest run without a subfield start
  task automatic print_rate(input string figure, input int min_shots);
    int best_first;
    int best_len;
    int first;
    int len;
    int a;
    int b;
    real rate;
    best_first = 0;
    best_len = 0;
    first = 0;
    len = 0;
    for (int i = 0; i < u_sink.expect_q.size(); i++) begin
      if (u_sink.expect_q[i][START_BIT]) begin
        first = i;
        len = 1;
      end else begin
        len++;
      end
      if (len > best_len) begin
        best_len = len;
        best_first = first;
      end
    end
    a = best_first + RATE_WARMUP;
    b = best_first + best_len - 1;
    if (b >= u_sink.hs_cyc.size() || b - a < 1) begin
      note_error($sformatf("%s: too few outputs to measure", figure));
      return;
    end
    if (b - a < min_shots) begin
      note_error($sformatf("%s: only %0d shots in steady state, %0d needed", figure, b - a, min_shots));
    end
    rate = real'(u_sink.hs_cyc[b] - u_sink.hs_cyc[a]) / real'(b - a);
    $display("%s measured over outputs %0d to %0d", figure, a, b);
    $display("FIGURE %s %0.3f", figure, rate);
  endtask

  // Stream the first n shots, then drain and check what was accepted
  task automatic run_prefix(input int n);
    u_sink.restart();
    u_src.restart();
    wait_checked(n, stream_limit());
    u_src.stop();
    ctl_cycles(200);
    if (u_sink.next != u_src.next) begin
      note_error($sformatf("%0d shots accepted, %0d out", u_src.next, u_sink.next));
    end
    $display("%0d shots checked after %0d accepted", u_sink.next, u_src.next);
  endtask

  // Plain case run: tables, stream, exact outputs
  task automatic run_case(input string name);
    power_up();
    load_cfg(name, 0);
    load_stream(name);
    load_timing(name);
    wait_stream_start();
    run_stream();
  endtask

  // One AXI read with an expected value and response
  task automatic expect_read(input logic [15:0] addr, input logic [31:0] exp_data,
                             input logic [1:0] exp_resp);
    logic [31:0] data;
    logic [1:0] resp;
    bit ok;
    u_axi.read(addr, data, resp, ok);
    if (!ok) return;
    if (data !== exp_data || resp !== exp_resp) begin
      note_error($sformatf("read 0x%04h: got 0x%08h resp %b, exp 0x%08h resp %b",
                           addr, data, resp, exp_data, exp_resp));
    end
  endtask

  // One AXI write with an expected response
  task automatic expect_write(input logic [15:0] addr, input logic [31:0] data,
                              input logic [3:0] strb, input int order,
                              input logic [1:0] exp_resp);
    logic [1:0] resp;
    bit ok;
    u_axi.write(addr, data, strb, order, resp, ok);
    if (!ok) return;
    if (resp !== exp_resp) begin
      note_error($sformatf("write 0x%04h strb %b: resp %b, exp %b", addr, strb, resp, exp_resp));
    end
  endtask

  // Run: workload
  task automatic test_workload();
    run_case("workload");
    $display("FIGURE lanes %0d", LANES);
    print_rate("sparse_cycles_per_shot", SPARSE_MIN_SHOTS);
  endtask

  // Status register fields
  function automatic int status_inq(input logic [31:0] st);
    return int'(st[4:0]);
  endfunction

  function automatic int status_outq(input logic [31:0] st);
    return int'(st[9:5]);
  endfunction

  function automatic int status_fly(input logic [31:0] st);
    return int'(st[12:10]);
  endfunction

  // Poll the status register until it settles at the expected levels.
  // Every shot accepted and not yet out is in the input queue, in flight or
  // in the output queue, and a shot moves to the output queue while still
  // in flight, so each poll taken with no shot accepted meanwhile has
  // outq <= accepted - out - inq <= outq + in-flight + STATUS_SKEW.
  // Settled: output queue exp_outq, input queue the rest, none in flight,
  // no clear; the same value again STATUS_CONFIRM cycles later.
  task automatic status_settle(input string what, input int exp_outq);
    logic [31:0] st;
    logic [31:0] st2;
    logic [1:0] resp;
    bit ok;
    int a0;
    int a1;
    int issued;
    int polls;
    bit settled;
    settled = 0;
    polls = 0;
    while (!settled) begin
      a0 = u_src.next;
      u_axi.read(ADDR_STATUS, st, resp, ok);
      a1 = u_src.next;
      if (!ok) finish_run();
      polls++;
      if (resp !== RESP_OKAY || $isunknown(st) || st[31:15] != 0 || st[14]) begin
        note_error($sformatf("%s: status 0x%08h resp %b: unknown, reserved or BIST bits set", what, st, resp));
      end
      if (st[13] && status_fly(st) != 0) begin
        note_error($sformatf("%s: status 0x%08h: clear running with shots in flight", what, st));
      end
      if (a0 == a1) begin
        issued = a0 - u_sink.next - status_inq(st);
        if (issued < status_outq(st) || issued > status_outq(st) + status_fly(st) + STATUS_SKEW) begin
          note_error($sformatf("%s: status 0x%08h (in %0d, out %0d, flight %0d) with %0d accepted, %0d out",
                               what, st, status_inq(st), status_outq(st), status_fly(st), a0, u_sink.next));
        end
      end
      if (st[13]) status_saw_clear = 1;
      if (status_fly(st) != 0) status_saw_fly = 1;
      if (status_inq(st) != 0 && status_outq(st) != 0 && status_fly(st) != 0) status_saw_all = 1;
      settled = a0 == a1 && !st[13] && status_fly(st) == 0 && status_outq(st) == exp_outq
                && status_inq(st) == a0 - u_sink.next - exp_outq;
      if (!settled && polls >= STATUS_POLLS) begin
        note_error($sformatf("%s: status 0x%08h (in %0d, out %0d, flight %0d) after %0d polls; exp out %0d, in %0d, none in flight",
                             what, st, status_inq(st), status_outq(st), status_fly(st), polls,
                             exp_outq, a0 - u_sink.next - exp_outq));
        return;
      end
    end
    // Stable
    a0 = u_src.next;
    ctl_cycles(STATUS_CONFIRM);
    u_axi.read(ADDR_STATUS, st2, resp, ok);
    if (!ok) finish_run();
    if (st2 !== st || u_src.next != a0) begin
      note_error($sformatf("%s: status 0x%08h, then 0x%08h %0d cycles later", what, st, st2, STATUS_CONFIRM));
    end
    $display("%s: status 0x%08h: input queue %0d, output queue %0d, none in flight (%0d polls)",
             what, st, status_inq(st), status_outq(st), polls);
  endtask

  // Let exactly n more shots out while shot_out_ready is held low
  task automatic release_shots(input int n);
    int target;
    int c;
    target = u_sink.next + n;
    u_sink.release_left = n;
    c = 0;
    while (u_sink.next < target) begin
      ctl_edge();
      c++;
      if (c > 1000) begin
        note_error($sformatf("timeout: %0d of %0d shots out", u_sink.next, target));
        finish_run();
      end
    end
    ctl_cycles(4);
    if (u_sink.next != target) note_error($sformatf("%0d shots out, %0d released", u_sink.next, target));
  endtask

  // Run: workload with output stalls, input gaps and a halt.
  // Status levels first, with shot_out_ready held low: a halted input queue,
  // the output queue filled by a short stream, drained in part, then filled
  // to its 16 entries with shots waiting behind it.
  task automatic test_stalls();
    word_q_t all_shots;
    power_up();
    load_cfg("workload", 0);
    load_stream("workload");
    wait_stream_start();
    expect_read(ADDR_STATUS, 32'h0, RESP_OKAY);
    all_shots = u_src.shots;
    u_src.shots = all_shots[0:STATUS_SHOTS-1];
    u_sink.hold = 1;
    // Halt: shots queue but none issues
    expect_write(ADDR_CONTROL, 32'h1, 4'hF, 0, RESP_OKAY);
    expect_read(ADDR_CONTROL, 32'h1, RESP_OKAY);
    u_sink.restart();
    u_src.restart();
    ctl_cycles(300);
    status_settle("halted", 0);
    if (u_src.next != STATUS_SHOTS) note_error($sformatf("halted: %0d of %0d shots accepted", u_src.next, STATUS_SHOTS));
    // Issue: a clear, then every shot into the output queue
    expect_write(ADDR_CONTROL, 32'h0, 4'hF, 0, RESP_OKAY);
    status_settle("issued", STATUS_SHOTS);
    if (!status_saw_clear) note_error("no status poll showed the subfield clear running");
    if (!status_saw_fly) note_error("no status poll showed a shot in flight");
    if (!status_saw_all) note_error("no status poll showed shots queued in, in flight and queued out together");
    // Drain part of the output queue
    release_shots(STATUS_RELEASE);
    status_settle("drained", STATUS_SHOTS - STATUS_RELEASE);
    // Fill the output queue; the rest wait in the input queue
    status_saw_fly = 0;
    u_src.shots = all_shots;
    status_settle("full", OUT_QUEUE);
    if (!status_saw_fly) note_error("no status poll showed a shot in flight while the output queue filled");
    // Random stalls and gaps for the rest of the stream
    u_src.gap_pct = 4;
    u_src.gap_max = 40;
    u_sink.stall_pct = 3;
    u_sink.stall_max = 200;
    u_sink.hold = 0;
    wait_checked(u_sink.expect_q.size(), 4 * stream_limit());
    ctl_cycles(200);
    if (u_sink.next != u_sink.expect_q.size()) note_error("extra outputs");
    u_src.stop();
    $display("stalls: output ready low %0d%% of cycles at most %0d long, input gaps %0d%%",
             u_sink.stall_pct, u_sink.stall_max, u_src.gap_pct);
  endtask

  // Reset in mid-traffic, then the first shot offered at once
  task automatic reset_mid_stream(input int after, input int len);
    int n0;
    wait_checked(after, stream_limit());
    n0 = u_sink.next;
    $display("rst_n low for %0d cycles after %0d shots out", len, n0);
    assert_reset(len);
    u_src.restart();
    ctl_cycles(RESET_SETTLE);
    u_sink.restart();
    wait_ready_after_reset();
  endtask

  // Reset while an AXI read waits for RREADY, then a read in the first aclk cycle
  task automatic reset_mid_read(input int len, input bit wait_rvalid);
    bit ok;
    logic [31:0] data;
    logic [1:0] resp;
    int n;
    u_axi.read_start(ADDR_ID, ok);
    ctl_cycles(2);
    // Either before RVALID, or with RVALID waiting for RREADY
    n = 0;
    while (wait_rvalid && s_axi_rvalid !== 1'b1 && n < 1000) begin
      ctl_edge();
      n++;
    end
    if (wait_rvalid && s_axi_rvalid !== 1'b1) note_error("no RVALID for the open read");
    $display("rst_n low for %0d cycles with a read open (rvalid %b)", len, s_axi_rvalid);
    assert_reset(len);
    // First aclk cycle after reset
    u_src.restart();
    u_axi.start_now = 1;
    fork
      u_axi.read(ADDR_ID, data, resp, ok);
      begin
        ctl_cycles(RESET_SETTLE);
        u_sink.restart();
        wait_ready_after_reset();
      end
    join
    if (!ok || data !== AXI_ID || resp !== RESP_OKAY) begin
      note_error($sformatf("read in the first aclk cycle after reset: ok %0d data 0x%08h resp %b", ok, data, resp));
    end
    expect_read(ADDR_ID, AXI_ID, RESP_OKAY);
    expect_write(ADDR_CONTROL, 32'h0, 4'hF, 0, RESP_OKAY);
  endtask

  // Run: resets in mid-traffic
  task automatic test_resets();
    power_up();
    load_cfg("workload", 0);
    load_stream("workload");
    wait_stream_start();
    u_sink.restart();
    u_src.restart();
    reset_mid_stream(120, 1);
    reset_mid_stream(100, 37);
    wait_checked(60, stream_limit());
    reset_mid_read(1, 0);
    wait_checked(60, stream_limit());
    reset_mid_read(29, 1);
    // trst_n alone
    wait_checked(200, stream_limit());
    $display("trst_n pulse after %0d shots out", u_sink.next);
    u_tap.trst_pulse();
    wait_checked(u_sink.expect_q.size(), stream_limit());
    ctl_cycles(200);
    if (u_sink.next != u_sink.expect_q.size()) note_error("extra outputs");
  endtask

  // Run: registers
  task automatic test_regs();
    word_q_t rdback;
    word_q_t rresp;
    bit strobe_checked;
    strobe_checked = 0;
    power_up();
    u_axi.ready_delay_max = 4;
    expect_read(ADDR_ID, AXI_ID, RESP_OKAY);
    expect_read(ADDR_STATUS, 32'h0, RESP_OKAY);
    expect_read(ADDR_CONTROL, 32'h0, RESP_OKAY);
    // Control read-write
    expect_write(ADDR_CONTROL, 32'h1, 4'hF, 1, RESP_OKAY);
    expect_read(ADDR_CONTROL, 32'h1, RESP_OKAY);
    expect_write(ADDR_CONTROL, 32'h0, 4'hF, 2, RESP_OKAY);
    expect_read(ADDR_CONTROL, 32'h0, RESP_OKAY);
    // Errors: unmapped, read-only, decay entry 0, partial strobes
    expect_write(16'h0010, 32'h1, 4'hF, 0, RESP_SLVERR);
    expect_read(16'h0010, 32'h0, RESP_SLVERR);
    expect_write(16'h010C, 32'h5, 4'hF, 1, RESP_SLVERR);
    expect_read(16'h010C, 32'h0, RESP_SLVERR);
    expect_write(16'h0200, 32'h7, 4'hF, 2, RESP_SLVERR);
    expect_read(16'h0200, 32'h0, RESP_SLVERR);
    expect_write(16'h2800, 32'h9, 4'hF, 0, RESP_SLVERR);
    expect_read(16'h2800, 32'h0, RESP_SLVERR);
    expect_write(ADDR_ID, 32'h0, 4'hF, 0, RESP_SLVERR);
    expect_read(ADDR_ID, AXI_ID, RESP_OKAY);
    expect_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF, 1, RESP_SLVERR);
    expect_read(ADDR_STATUS, 32'h0, RESP_OKAY);
    expect_write(ADDR_POLE3_DECAY0, 32'h0123, 4'hF, 2, RESP_SLVERR);
    expect_read(ADDR_POLE3_DECAY0, DECAY_ONE, RESP_OKAY);
    expect_write(ADDR_CONTROL, 32'h1, 4'h1, 0, RESP_SLVERR);
    expect_read(ADDR_CONTROL, 32'h0, RESP_OKAY);
    // Writes of the case, in all three channel orders
    load_cfg("regs", 1);
    if (!read_hex({cases_dir, "/regs/rdback.hex"}, rdback)) finish_run();
    if (!read_hex({cases_dir, "/regs/rresp.hex"}, rresp)) finish_run();
    if (rresp.size() != rdback.size()) begin
      note_error($sformatf("regs case: %0d reads but %0d responses", rdback.size(), rresp.size()));
      finish_run();
    end
    // Partial strobes on the first corrector breakpoint change nothing
    for (int i = 0; i < rdback.size(); i++) begin
      if (rdback[i][47:32] == ADDR_CORR0_BP) begin
        expect_write(ADDR_CORR0_BP, ~rdback[i][31:0], 4'h7, 0, RESP_SLVERR);
        expect_write(ADDR_CORR0_BP, ~rdback[i][31:0], 4'h8, 1, RESP_SLVERR);
        expect_write(ADDR_CORR0_BP, ~rdback[i][31:0], 4'h0, 2, RESP_SLVERR);
        strobe_checked = 1;
      end
    end
    if (!strobe_checked) note_error("regs case reads no corrector breakpoint 0");
    // Read-back of every register that the case names
    for (int i = 0; i < rdback.size(); i++) begin
      if (rresp[i][47:32] !== rdback[i][47:32]) begin
        note_error($sformatf("regs case: read response %0d names 0x%04h", i, rresp[i][47:32]));
      end
      expect_read(rdback[i][47:32], rdback[i][31:0], rresp[i][1:0]);
    end
    $display("read back %0d registers", rdback.size());
    $display("AXI: %0d writes, %0d reads, B and R held up to %0d aclk cycles",
             u_axi.writes_done, u_axi.reads_done, u_axi.ready_delay_max);
    // Shots of the case, if it has them
    if (file_exists({cases_dir, "/regs/shots.hex"})) begin
      load_stream("regs");
      run_stream();
    end
  endtask

  // DR check: captured bits, then a marker one after exactly len bits
  task automatic check_dr_length(input string what, input int len,
                                 input logic [63:0] capture, input logic [63:0] care);
    logic [63:0] dout;
    logic [63:0] din;
    din = 64'h1;
    u_tap.shift_dr(DR_PROBE_BITS, din, dout);
    if ((dout & care) !== (capture & care)) begin
      note_error($sformatf("%s: captured 0x%0h, exp 0x%0h (mask 0x%0h)", what, dout & care, capture & care, care));
    end
    if (dout[len] !== 1'b1 || (dout[DR_PROBE_BITS-1:0] >> (len + 1)) !== 64'h0) begin
      note_error($sformatf("%s: data register not %0d bits long (tdo 0x%016h)", what, len, dout));
    end
  endtask

  // Input wrapper hold: with the engine idle, SCAN_CAPTURE and wrap_hold
  // hold the partitions' input wrapper cells, so a configuration write
  // presented meanwhile never reaches them. Out of test mode the old entry
  // reads back; a write then takes effect.
  task automatic wrap_hold_write();
    logic [63:0] dout;
    logic [3:0] cap;
    logic [31:0] old_val;
    logic [31:0] new_val;
    logic [1:0] resp;
    bit ok;
    u_axi.read(ADDR_POLE0_DECAY63, old_val, resp, ok);
    if (!ok) return;
    if (resp !== RESP_OKAY) note_error($sformatf("wrap hold: read resp %b", resp));
    new_val = old_val ^ 32'h0000_1555;
    // Hold on: wrap_hold set, then SCAN_CAPTURE (scan_en low)
    u_tap.shift_ir(IR_TESTCTRL, cap);
    u_tap.shift_dr(16, {48'h0, TESTCTRL_RESET | TESTCTRL_WRAP_HOLD}, dout);
    u_tap.shift_ir(IR_SCAN_CAPTURE, cap);
    ctl_cycles(10);
    expect_write(ADDR_POLE0_DECAY63, new_val, 4'hF, 0, RESP_OKAY);
    ctl_cycles(20);
    // Hold off: leave test mode, wrap_hold cleared
    u_tap.shift_ir(IR_TESTCTRL, cap);
    u_tap.shift_dr(16, {48'h0, TESTCTRL_RESET}, dout);
    ctl_cycles(10);
    expect_read(ADDR_POLE0_DECAY63, old_val, RESP_OKAY);
    // Same write out of test mode takes effect; then the old value back
    expect_write(ADDR_POLE0_DECAY63, new_val, 4'hF, 0, RESP_OKAY);
    expect_read(ADDR_POLE0_DECAY63, new_val, RESP_OKAY);
    expect_write(ADDR_POLE0_DECAY63, old_val, 4'hF, 0, RESP_OKAY);
    expect_read(ADDR_POLE0_DECAY63, old_val, RESP_OKAY);
    $display("TAP: write in SCAN_CAPTURE with wrap_hold checked (entry 0x%04h, write 0x%04h)", old_val[15:0], new_val[15:0]);
  endtask

  // Run: TAP
  task automatic test_tap();
    logic [63:0] dout;
    logic [3:0] cap;
    logic [3:0] ir;
    int len;
    logic [63:0] capture;
    logic [63:0] care;
    power_up();
    load_cfg("workload", 0);
    load_stream("workload");
    wait_stream_start();
    u_sink.restart();
    u_src.restart();
    // IDCODE and BYPASS with shots streaming
    u_tap.shift_dr(32, 64'h0, dout);
    if (dout[31:0] !== TAP_IDCODE) note_error($sformatf("IDCODE after trst_n: 0x%08h", dout[31:0]));
    check_dr_length("IDCODE", 32, TAP_IDCODE, 64'hFFFF_FFFF);
    u_tap.shift_ir(IR_BYPASS, cap);
    if (cap !== IR_CAPTURE) note_error($sformatf("IR capture %b", cap));
    u_tap.shift_dr(64, BYPASS_PATTERN, dout);
    if (dout !== (BYPASS_PATTERN << 1)) note_error($sformatf("BYPASS: tdo 0x%016h", dout));
    check_dr_length("BYPASS", 1, 64'h0, 64'h1);
    u_tap.tms_reset();
    u_tap.shift_dr(32, 64'h0, dout);
    if (dout[31:0] !== TAP_IDCODE) note_error($sformatf("IDCODE after Test-Logic-Reset: 0x%08h", dout[31:0]));
    $display("TAP: IDCODE, BYPASS and Test-Logic-Reset checked with shots streaming");
    wait_checked(u_sink.expect_q.size(), stream_limit());
    u_src.stop();
    wrap_hold_write();
    // TESTCTRL reset value, write, read-back
    u_tap.shift_ir(IR_TESTCTRL, cap);
    u_tap.shift_dr(16, 64'h0203, dout);
    if (dout[15:0] !== TESTCTRL_RESET) note_error($sformatf("TESTCTRL reset value 0x%04h", dout[15:0]));
    u_tap.shift_dr(16, 64'h0105, dout);
    if (dout[15:0] !== 16'h0203) note_error($sformatf("TESTCTRL read-back 0x%04h, exp 0x0203", dout[15:0]));
    u_tap.shift_dr(16, {48'h0, TESTCTRL_RESET}, dout);
    if (dout[15:0] !== 16'h0105) note_error($sformatf("TESTCTRL read-back 0x%04h, exp 0x0105", dout[15:0]));
    $display("TAP: TESTCTRL checked");
    // Hold the engine in reset through the sweep: the scan instructions
    // shift a scan netlist's chains and leave its registers arbitrary
    ctl_edge();
    rst_n = 1'b0;
    quiet_check_en = 0;
    u_src.stop();
    u_sink.check_en = 0;
    u_axi.check_en = 0;
    u_axi.drop();
    // Every instruction code selects its register
    for (int code = 0; code < 16; code++) begin
      ir = 4'(code);
      u_tap.shift_ir(ir, cap);
      if (cap !== IR_CAPTURE) note_error($sformatf("IR capture %b before code %b", cap, ir));
      len = 1;
      capture = 64'h0;
      care = 64'h1;
      if (ir == IR_IDCODE) begin
        len = 32;
        capture = {32'h0, TAP_IDCODE};
        care = 64'hFFFF_FFFF;
      end else if (ir == IR_MBIST) begin
        len = 16;
        care = 64'h0;
      end else if (ir == IR_TESTCTRL) begin
        len = 16;
        capture = {48'h0, TESTCTRL_RESET};
        care = 64'hFFFF;
      end
      check_dr_length($sformatf("instruction %b", ir), len, capture, care);
    end
    $display("TAP: all 16 instruction codes checked");
    u_tap.trst_pulse();
    // Reset, reload the tables and stream the case again
    ctl_cycles(16);
    quiet_check_en = 1;
    rst_n = 1'b1;
    wait_ready_after_reset();
    load_cfg("workload", 0);
    load_stream("workload");
    u_sink.restart();
    u_src.restart();
    wait_checked(u_sink.expect_q.size(), stream_limit());
    $display("TAP: case streamed again after the sweep and a reset");
  endtask

  // One BIST run through the TAP on instance select sel, expecting the
  // fail flags exp_fail. Its length is measured from the Update-DR that
  // starts it to the Capture-DR that first shows done: an upper bound,
  // within one status poll.
  task automatic bist_run(input int sel, input logic [7:0] exp_fail, input int early_addr,
                          output longint run_cycles);
    logic [63:0] dout;
    logic [3:0] cap;
    realtime t_start;
    bit seen_running;
    bit done;
    int polls;
    logic [31:0] status;
    logic [1:0] resp;
    bit ok;
    run_cycles = -1;
    u_tap.shift_ir(IR_TESTCTRL, cap);
    u_tap.shift_dr(16, {48'h0, 7'b0, 6'b111111, 3'(sel)}, dout);
    u_tap.shift_ir(IR_MBIST, cap);
    u_tap.shift_dr(16, 64'h1, dout);
    t_start = u_tap.last_update;
    if (early_addr >= 0) early_status(sel, t_start, early_addr);
    seen_running = 0;
    done = 0;
    polls = 0;
    while (!done) begin
      u_tap.shift_dr(16, 64'h0, dout);
      polls++;
      if (dout[15]) begin
        seen_running = 1;
        if (shot_in_ready !== 1'b0) note_error($sformatf("BIST select %0d running with shot_in_ready high", sel));
      end
      if (dout[15] && polls == 3 && sel == 0) begin
        u_axi.read(ADDR_STATUS, status, resp, ok);
        if (!status[14]) note_error($sformatf("BIST running but status 0x%08h", status));
      end
      if (dout[14] && !dout[15] && seen_running) begin
        done = 1;
        run_cycles = longint'((u_tap.last_capture - t_start) / (period_ns * 1ns));
      end
      if (polls > BIST_LIMIT / 100) begin
        note_error($sformatf("BIST select %0d: not done after %0d polls", sel, polls));
        finish_run();
      end
    end
    if (dout[13] !== (exp_fail != 8'h0) || dout[12:8] !== 5'b0 || dout[7:0] !== exp_fail) begin
      note_error($sformatf("BIST select %0d: status 0x%04h, exp fail flags %08b", sel, dout[15:0], exp_fail));
    end
    $display("BIST select %0d: done, status 0x%04h, fail flags %08b (exp %08b), at most %0d cycles (%0d status polls)",
             sel, dout[15:0], dout[7:0], exp_fail, run_cycles, polls);
    if (run_cycles >= BIST_LIMIT) begin
      note_error($sformatf("BIST select %0d: %0d cycles", sel, run_cycles));
    end
  endtask

  // Early status scan in a run that covers the planted fault's macro.
  // March C- reads word addr first in its first ascending element, after
  // the w0 element's BANK_DEPTH writes and addr (r0, w1) pairs, one
  // operation a cycle, and the collar compares one edge after the read
  // (specification, section Memory BIST). No operation comes before the
  // start request rises at the Update-DR, so a scan captured fewer than
  // BANK_DEPTH + 2 * addr + 1 clk cycles after it shows no fail flag,
  // whatever the pipeline's latency. The scan is placed as late as that
  // bound allows, so that a run that reads the word out of order (a
  // swapped address bit) shows its flag there.
  task automatic early_status(input int sel, input realtime t_start, input int addr);
    logic [63:0] dout;
    realtime tck_period;
    longint bound;
    longint at;
    int n;
    tck_period = 2 * u_tap.TCK_HALF_NS * 1ns;
    bound = BANK_DEPTH + 2 * addr + 1;
    // Count the idle tck cycles before the scan. The agent stands in
    // Run-Test/Idle at a rising edge of tck; after n idle cycles a data scan
    // captures at the (n + 3)th rising edge from now.
    n = 0;
    while ($realtime + (n + 1 + 3) * tck_period - t_start < bound * period_ns * 1ns) n++;
    u_tap.idle(n);
    u_tap.shift_dr(16, 64'h0, dout);
    at = longint'((u_tap.last_capture - t_start) / (period_ns * 1ns));
    if (at >= bound) begin
      note_error($sformatf("BIST select %0d: early status scan at %0d cycles, not before %0d", sel, at, bound));
    end else if (dout[13] !== 1'b0 || dout[7:0] !== 8'h0) begin
      note_error($sformatf("BIST select %0d: status 0x%04h %0d cycles after the start, before March C- reads word %0d (%0d cycles)",
                           sel, dout[15:0], at, addr, bound));
    end
    $display("BIST select %0d: early status 0x%04h %0d cycles after the start (word %0d read from %0d cycles)",
             sel, dout[15:0], at, addr, bound);
  endtask

  // Planted memory fault, from the memory model's +ram_fault plusarg:
  // instance and bank, or -1 with none
  task automatic planted_fault(output int inst, output int bank, output int addr);
    string part;
    inst = -1;
    bank = -1;
    addr = -1;
    if (!$value$plusargs("ram_fault=%s", part)) begin
      $display("BIST: no memory fault planted");
      return;
    end
    if ($sscanf(part, "u_pole%d/gen_bank_%d", inst, bank) != 2
        || inst < 0 || inst > 5 || bank < 0 || bank > 7) begin
      note_error($sformatf("BIST: +ram_fault=%s names no instance and bank", part));
      finish_run();
    end
    if (!$value$plusargs("ram_fault_addr=%d", addr) || addr < 0 || addr >= BANK_DEPTH) begin
      note_error("BIST: +ram_fault names no word address");
      finish_run();
    end
    $display("BIST: memory fault planted in instance %0d bank %0d word %0d", inst, bank, addr);
  endtask

  // Fail flags that select sel must report
  function automatic logic [7:0] bist_expect(input int sel, input int inst, input int bank);
    if (inst < 0) return 8'h0;
    if (sel != inst && sel != 7) return 8'h0;
    return 8'(1 << bank);
  endfunction

  // Run: memory BIST through the TAP
  task automatic test_bist();
    longint c;
    longint first_cycles;
    logic [63:0] dout;
    logic [3:0] cap;
    int inst;
    int bank;
    int addr;
    power_up();
    load_cfg("workload", 0);
    planted_fault(inst, bank, addr);
    // Status after reset, before any start: not running, not done, no fail
    u_tap.shift_ir(IR_MBIST, cap);
    u_tap.shift_dr(16, 64'h0, dout);
    if (dout[15:0] !== 16'h0) note_error($sformatf("BIST status before any run 0x%04h, exp 0x0000", dout[15:0]));
    u_tap.shift_dr(16, 64'h0, dout);
    if (dout[15:0] !== 16'h0) note_error($sformatf("BIST status after writing 0 0x%04h, exp 0x0000", dout[15:0]));
    first_cycles = -1;
    for (int sel = 0; sel < 6; sel++) begin
      bist_run(sel, bist_expect(sel, inst, bank), -1, c);
      if (sel == 0) first_cycles = c;
    end
    // Select 7 covers the fault's instance; select 0 gives the figure
    bist_run(7, bist_expect(7, inst, bank), addr, c);
    $display("FIGURE bist_cycles %0d", first_cycles);
    // Leave MBIST. Shots without a subfield start read every word as the
    // select-7 run left it (specification, section Memory BIST)
    u_tap.shift_ir(IR_BYPASS, cap);
    load_stream("bist_left");
    foreach (u_src.shots[i]) begin
      if (u_src.shots[i][START_BIT] !== 1'b0) note_error($sformatf("bist_left shot %0d has a subfield start", i));
    end
    run_prefix(u_src.shots.size());
    // A subfield start brings the engine back
    load_stream("workload");
    if (u_src.shots[0][START_BIT] !== 1'b1) note_error("the workload's first shot has no subfield start");
    run_prefix(RECOVERY_SHOTS);
  endtask

  // Run: wordshare, then the merge and merge_gaps cases, each after its
  // own reset and configuration. The figure comes from the wordshare case;
  // its goal is the project's (at most 4.08 cycles a shot), judged by the
  // sign-off from the figure.
  task automatic test_wordshare();
    run_case("wordshare");
    print_rate("wordshare_cycles_per_shot", WORDSHARE_MIN_SHOTS);
    run_case("merge");
    run_case("merge_gaps");
  endtask

  // Run: dense
  task automatic test_dense();
    run_case("dense");
    print_rate("dense_cycles_per_shot", 0);
  endtask

  // Stop clk and aclk before the next rising edge and wait until they stand
  task automatic stop_clocks();
    clocks_run = 0;
    wait (clocks_stopped);
  endtask

  // Start clk and aclk; the first rising edge comes half a period later
  task automatic start_clocks();
    clocks_run = 1;
  endtask

  // One cut write: the AW and W handshakes of a write of data to addr at an
  // aclk edge H, BREADY held low, then rst_n low for one clk cycle, sampled
  // low at edge H + lag only. Once the engine is ready again, addr must
  // still read kept: the reset dropped the write (specification, "Resets"),
  // and its response never comes (the AXI agent's monitor).
  task automatic cut_write(input logic [15:0] addr, input logic [31:0] data,
                           input logic [31:0] kept, input int lag);
    bit ok;
    longint handshake;
    u_axi.write_start(addr, data, ok);
    if (!ok) finish_run();
    // cyc counts the edges before this cycle, so the handshake edge is cyc - 1
    handshake = cyc - 1;
    if (lag > 1) ctl_cycles(lag - 1);
    rst_n = 1'b0;
    u_src.stop();
    u_sink.check_en = 0;
    u_axi.check_en = 0;
    u_axi.drop();
    ctl_edge();
    rst_n = 1'b1;
    $display("cut write 0x%08h to 0x%04h: handshakes at edge %0d, rst_n sampled low at edge %0d only (%s edge)",
             data, addr, handshake, rst_first, (lag % 2 == 0) ? "an aclk" : "no aclk");
    if (rst_first != handshake + lag || rst_last != rst_first) begin
      note_error($sformatf("cut write: rst_n sampled low at edges %0d to %0d, exp %0d alone",
                           rst_first, rst_last, handshake + lag));
    end
    wait_ready_after_reset();
    expect_read(addr, kept, RESP_OKAY);
  endtask

  // Run: cut writes. A one-cycle rst_n drops a write whose response is
  // pending, with rst_n sampled low on an aclk edge and off it: the control
  // register, a decay entry and a corrector entry keep their values. Then
  // the workload's tables and the first shots, checked.
  task automatic test_cut_write();
    logic [31:0] decay;
    logic [31:0] corr;
    logic [1:0] resp;
    bit ok;
    power_up();
    expect_read(ADDR_CONTROL, 32'h0, RESP_OKAY);
    for (int lag = CUT_FIRST; lag <= CUT_LAST; lag++) begin
      cut_write(ADDR_CONTROL, 32'h1, 32'h0, lag);
    end
    u_axi.read(ADDR_POLE0_DECAY63, decay, resp, ok);
    if (!ok || resp !== RESP_OKAY) note_error($sformatf("decay entry read: resp %b", resp));
    u_axi.read(ADDR_CORR0_BP, corr, resp, ok);
    if (!ok || resp !== RESP_OKAY) note_error($sformatf("corrector entry read: resp %b", resp));
    for (int lag = CUT_FIRST; lag <= CUT_FIRST + 1; lag++) begin
      cut_write(ADDR_POLE0_DECAY63, decay ^ 32'h0000_1555, decay, lag);
      cut_write(ADDR_CORR0_BP, corr ^ 32'h0000_0001, corr, lag);
    end
    load_cfg("workload", 0);
    load_stream("workload");
    run_prefix(RECOVERY_SHOTS);
  endtask

  // Run: scan entry and exit. SCAN_SHOTS shots, the clocks stopped
  // SCAN_IDLE_EDGES edges after the last write-back; TESTCTRL and then
  // SCAN_SHIFT loaded with the clocks stopped; shift cycles; the clocks
  // stopped again and BYPASS loaded; the clocks started with rst_n low for
  // one clk cycle (test description, "Test ports and clocks" and
  // "Power-up"). Then the workload's tables and first shots, checked.
  task automatic test_scan_cycle();
    logic [63:0] dout;
    logic [3:0] cap;
    longint out_edge;
    power_up();
    load_cfg("workload", 0);
    load_stream("workload");
    u_src.shots = u_src.shots[0:SCAN_SHOTS-1];
    u_sink.expect_q = u_sink.expect_q[0:SCAN_SHOTS-1];
    u_sink.restart();
    u_src.restart();
    wait_checked(SCAN_SHOTS, stream_limit());
    out_edge = cyc - 1;
    u_src.stop();
    ctl_cycles(WRITEBACK_AFTER_OUT + SCAN_IDLE_EDGES);
    stop_clocks();
    $display("scan: last shot out at edge %0d, clocks stopped after edge %0d", out_edge, cyc - 1);
    u_sink.check_en = 0;
    u_axi.check_en = 0;
    u_tap.shift_ir(IR_TESTCTRL, cap);
    u_tap.shift_dr(16, {48'h0, TESTCTRL_RESET}, dout);
    u_tap.shift_ir(IR_SCAN_SHIFT, cap);
    start_clocks();
    ctl_cycles(SCAN_SHIFT_CYCLES);
    stop_clocks();
    u_tap.shift_ir(IR_BYPASS, cap);
    rst_n = 1'b0;
    start_clocks();
    ctl_edge();
    rst_n = 1'b1;
    $display("scan: left with rst_n sampled low at edge %0d only", rst_first);
    if (rst_last != rst_first) note_error($sformatf("scan: rst_n sampled low at edges %0d to %0d", rst_first, rst_last));
    wait_ready_after_reset();
    load_cfg("workload", 0);
    load_stream("workload");
    run_prefix(RECOVERY_SHOTS);
  endtask

  // Dispatch
  initial begin
    rst_n = 1'b0;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("cases=%s", cases_dir));
    $display("run test=%s seed=%0d period_ns=%0.3f cases=%s", test, seed, period_ns, cases_dir);
    setup_agents();
    case (test)
      "workload":  test_workload();
      "dense":     test_dense();
      "wordgap":   run_case("wordgap");
      "edges":     run_case("edges");
      "saturate":  run_case("saturate");
      "subfield":  run_case("subfield");
      "stalls":    test_stalls();
      "resets":    test_resets();
      "regs":      test_regs();
      "tap":       test_tap();
      "bist":      test_bist();
      "wordshare": test_wordshare();
      "merge":     run_case("merge");
      "merge_gaps": run_case("merge_gaps");
      "cut_write": test_cut_write();
      "scan_cycle": test_scan_cycle();
      default:     note_error($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
