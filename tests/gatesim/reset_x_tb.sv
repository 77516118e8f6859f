// Reset X bench, four-state
// After reset no control output may be unknown. One bench for both levels:
// parameter LEVEL selects the top ("top", hce_top with its six partitions)
// or the partition alone ("pole", hce_pole). The design is RTL or a netlist;
// the bench reads ports only, so it runs on either.
//   1. Every input is driven to a known value from time 0: valids low, AXI
//      idle, tms high, tdi low, scan_en, test_mode and wrap_hold low.
//   2. clk runs at 1.0 ns and aclk at 2.0 ns, rising edges aligned; tck runs
//      at 20 ns, its edges apart from clk's ("Top ports", "Clocks and modes").
//   3. trst_n is low from 0.1 ns to 40.1 ns ("Resets": the ASIC asserts
//      trst_n at power-up); tms stays high, so the TAP rests in
//      Test-Logic-Reset.
//   4. rst_n is low for the first RESET_CYCLES clk edges, then released
//      at the falling edge after the last one. For information, the bench
//      prints the reset edge from which each control output is known.
//   5. The partition alone gets the initial clear from the bench: iss_clear
//      high for one cycle, iss_t 0, as the top issues it ("Subfield start").
//   6. At each of WINDOW_CYCLES clk cycles after the release (cycle 1: the
//      first clk edge that samples rst_n high) every control output is
//      sampled at the falling edge of clk and must be 0 or 1 ($isunknown).
//      At the top the engine must also open (shot_in_ready high) inside
//      the window, so that the window holds the initial clear.
// Reads: nothing but the design. Writes: one line per control output,
//   reset_x: PASS|FAIL OUTPUT: first unknown at cycle N (or none),
// information lines for the data outputs (not judged), and
// "N passed, N failed". A failure ends in $fatal, so the simulator exits 1.
`timescale 1ns / 1ps
module reset_x_tb #(
  parameter string LEVEL = "top"
);

  // Clocks ("Top ports": clk 1.0 GHz; aclk clk divided by 2, rising edges
  // aligned; tck 50 MHz, asynchronous)
  localparam real CLK_HALF_NS = 0.5;
  localparam real TCK_HALF_NS = 10.0;
  localparam real TCK_PHASE_NS = 0.25;

  // Resets. The specification ("Resets") stretches any rst_n pulse to at
  // least three clk cycles; the bench holds it for 16, as the engine
  // bench's power-up does.
  localparam int RESET_CYCLES = 16;
  localparam real TRST_FALL_NS = 0.1;
  localparam real TRST_LOW_NS = 40.0;

  // Check window after the release. The initial clear writes every address
  // at edges 3 to 130 after iss_clear ("Partition ports"); the window runs
  // well past it at both levels.
  localparam int WINDOW_CYCLES = 400;

  // Partition alone: iss_clear driven after this window cycle's clk edge,
  // sampled at the next; the clear's last write is 130 edges later
  localparam int POLE_CLEAR_CYCLE = 4;
  localparam int POLE_CLEAR_LAST_WRITE = 130;

  // Drive point after a clk edge
  localparam real DRIVE_NS = 0.1;

  // Port widths ("Top ports", "Partition ports")
  localparam int SHOT_W = 96;
  localparam int HEAT_W = 12;
  localparam int CFG_ADDR_W = 8;
  localparam int CFG_DATA_W = 16;
  localparam int BANKS = 8;

  // Control outputs judged: 11 at the top, 3 at the partition
  localparam bit IS_POLE = (LEVEL == "pole");
  localparam int CONTROLS = IS_POLE ? 3 : 11;

  // Data outputs, reported but not judged
  localparam int DATA = 2;

  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b0;
  logic tck = 1'b0;
  logic trst_n = 1'b1;
  logic iss_clear = 1'b0;

  // Unknown flag of each control output, and unknown bits of each data output
  logic [CONTROLS-1:0] unknown;
  int data_unknown[DATA];

  // Observation of the top's initial clear
  logic engine_ready;

  // clk and aclk from one process, rising edges aligned
  initial begin
    #(CLK_HALF_NS * 1ns);
    forever begin
      clk = 1'b1;
      aclk = 1'b1;
      #(CLK_HALF_NS * 1ns);
      clk = 1'b0;
      #(CLK_HALF_NS * 1ns);
      clk = 1'b1;
      aclk = 1'b0;
      #(CLK_HALF_NS * 1ns);
      clk = 1'b0;
      #(CLK_HALF_NS * 1ns);
    end
  end

  // tck, edges 0.25 ns off clk's half-ns grid
  initial begin
    #(TCK_PHASE_NS * 1ns);
    forever begin
      #(TCK_HALF_NS * 1ns);
      tck = ~tck;
    end
  end

  // TAP reset at power-up: trst_n falls just after time 0, so the TAP's
  // asynchronous reset sees an edge whatever its start value
  initial begin
    #(TRST_FALL_NS * 1ns);
    trst_n = 1'b0;
    #(TRST_LOW_NS * 1ns);
    trst_n = 1'b1;
  end

  if (LEVEL == "top") begin : g_top
    logic shot_in_ready;
    logic shot_out_valid;
    logic [SHOT_W-1:0] shot_out_data;
    logic s_axi_awready;
    logic s_axi_wready;
    logic s_axi_bvalid;
    logic [1:0] s_axi_bresp;
    logic s_axi_arready;
    logic s_axi_rvalid;
    logic [31:0] s_axi_rdata;
    logic [1:0] s_axi_rresp;
    logic tdo;
    logic [15:0] scan_out;

    hce_top dut (
      .clk(clk),
      .aclk(aclk),
      .rst_n(rst_n),
      .shot_in_valid(1'b0),
      .shot_in_ready(shot_in_ready),
      .shot_in_data('0),
      .shot_out_valid(shot_out_valid),
      .shot_out_ready(1'b0),
      .shot_out_data(shot_out_data),
      .s_axi_awvalid(1'b0),
      .s_axi_awready(s_axi_awready),
      .s_axi_awaddr('0),
      .s_axi_wvalid(1'b0),
      .s_axi_wready(s_axi_wready),
      .s_axi_wdata('0),
      .s_axi_wstrb('0),
      .s_axi_bvalid(s_axi_bvalid),
      .s_axi_bready(1'b0),
      .s_axi_bresp(s_axi_bresp),
      .s_axi_arvalid(1'b0),
      .s_axi_arready(s_axi_arready),
      .s_axi_araddr('0),
      .s_axi_rvalid(s_axi_rvalid),
      .s_axi_rready(1'b0),
      .s_axi_rdata(s_axi_rdata),
      .s_axi_rresp(s_axi_rresp),
      .tck(tck),
      .tms(1'b1),
      .tdi(1'b0),
      .tdo(tdo),
      .trst_n(trst_n),
      .scan_in(16'b0),
      .scan_out(scan_out)
    );

    // Control outputs, in the order of control_name()
    assign unknown[0] = $isunknown(shot_in_ready);
    assign unknown[1] = $isunknown(shot_out_valid);
    assign unknown[2] = $isunknown(s_axi_awready);
    assign unknown[3] = $isunknown(s_axi_wready);
    assign unknown[4] = $isunknown(s_axi_bvalid);
    assign unknown[5] = $isunknown(s_axi_bresp);
    assign unknown[6] = $isunknown(s_axi_arready);
    assign unknown[7] = $isunknown(s_axi_rvalid);
    assign unknown[8] = $isunknown(s_axi_rresp);
    assign unknown[9] = $isunknown(tdo);
    assign unknown[10] = $isunknown(scan_out);

    assign engine_ready = (shot_in_ready === 1'b1);

    always_comb begin
      data_unknown[0] = count_unknown(shot_out_data);
      data_unknown[1] = count_unknown(s_axi_rdata);
    end
  end else if (LEVEL == "pole") begin : g_pole
    logic heat_valid;
    logic [HEAT_W-1:0] heat_value;
    logic [CFG_DATA_W-1:0] cfg_rdata;
    logic [BANKS-1:0] bist_fail;
    logic [7:0] scan_out;

    hce_pole dut (
      .clk(clk),
      .rst_n(rst_n),
      .iss_valid(1'b0),
      .iss_clear(iss_clear),
      .iss_x('0),
      .iss_y('0),
      .iss_t('0),
      .dose_valid(1'b0),
      .dose_value('0),
      .heat_valid(heat_valid),
      .heat_value(heat_value),
      .cfg_we(1'b0),
      .cfg_addr(CFG_ADDR_W'(0)),
      .cfg_wdata('0),
      .cfg_rdata(cfg_rdata),
      .bist_en(1'b0),
      .bist_we(1'b0),
      .bist_re(1'b0),
      .bist_clr(1'b0),
      .bist_addr('0),
      .bist_bg('0),
      .bist_inv(1'b0),
      .bist_fail(bist_fail),
      .scan_en(1'b0),
      .test_mode(1'b0),
      .wrap_hold(1'b0),
      .scan_in(8'b0),
      .scan_out(scan_out)
    );

    assign unknown[0] = $isunknown(heat_valid);
    assign unknown[1] = $isunknown(bist_fail);
    assign unknown[2] = $isunknown(scan_out);

    assign engine_ready = 1'b0;

    always_comb begin
      data_unknown[0] = count_unknown(heat_value);
      data_unknown[1] = count_unknown(cfg_rdata);
    end
  end else begin : g_bad_level
    initial $fatal(1, "reset_x: LEVEL must be \"top\" or \"pole\", not \"%s\"", LEVEL);
  end

  // Unknown bits of a data output, up to 96 bits
  function automatic int count_unknown(input logic [SHOT_W-1:0] value);
    int n;
    n = 0;
    for (int i = 0; i < SHOT_W; i++) begin
      if ($isunknown(value[i])) n++;
    end
    return n;
  endfunction

  // Names of the judged control outputs and of the data outputs
  function automatic string control_name(input int k);
    string top_names[11] = '{"shot_in_ready", "shot_out_valid", "s_axi_awready", "s_axi_wready",
                             "s_axi_bvalid", "s_axi_bresp", "s_axi_arready", "s_axi_rvalid",
                             "s_axi_rresp", "tdo", "scan_out"};
    string pole_names[3] = '{"heat_valid", "bist_fail", "scan_out"};
    return IS_POLE ? pole_names[k] : top_names[k];
  endfunction

  function automatic string data_name(input int k);
    string top_names[DATA] = '{"shot_out_data", "s_axi_rdata"};
    string pole_names[DATA] = '{"heat_value", "cfg_rdata"};
    return IS_POLE ? pole_names[k] : top_names[k];
  endfunction

  // Per output: first unknown cycle (0: none), unknown cycles, samples
  int first_unknown[CONTROLS];
  int unknown_cycles[CONTROLS];
  int last_hold_unknown[CONTROLS];
  int samples = 0;
  int ready_cycle = 0;

  // Stimulus and checks
  initial begin
    int passed;
    int failed;

    foreach (first_unknown[k]) begin
      first_unknown[k] = 0;
      unknown_cycles[k] = 0;
      last_hold_unknown[k] = 0;
    end
    $display("reset_x: level %s, rst_n low for %0d clk edges, window %0d cycles", LEVEL,
             RESET_CYCLES, WINDOW_CYCLES);

    // Reset: rst_n low for edges 1 to RESET_CYCLES, sampled at each falling
    // edge (information only), released after the last one
    for (int edge_n = 1; edge_n <= RESET_CYCLES; edge_n++) begin
      @(posedge clk);
      @(negedge clk);
      for (int k = 0; k < CONTROLS; k++) begin
        if (unknown[k]) last_hold_unknown[k] = edge_n;
      end
    end
    rst_n = 1'b1;

    // Window: sample at the falling edge after each clk edge
    for (int cycle = 1; cycle <= WINDOW_CYCLES; cycle++) begin
      @(posedge clk);
      if (IS_POLE && cycle == POLE_CLEAR_CYCLE) begin
        #(DRIVE_NS * 1ns);
        iss_clear = 1'b1;
      end else if (IS_POLE && cycle == POLE_CLEAR_CYCLE + 1) begin
        #(DRIVE_NS * 1ns);
        iss_clear = 1'b0;
      end
      @(negedge clk);
      samples++;
      for (int k = 0; k < CONTROLS; k++) begin
        if (unknown[k]) begin
          unknown_cycles[k]++;
          if (first_unknown[k] == 0) first_unknown[k] = cycle;
        end
      end
      if (engine_ready && ready_cycle == 0) ready_cycle = cycle;
    end

    // Reset hold, not judged: the last edge at which each output was unknown
    for (int k = 0; k < CONTROLS; k++) begin
      if (last_hold_unknown[k] == 0) begin
        $display("reset_x: hold %s: known from reset edge 1 (not judged)", control_name(k));
      end else if (last_hold_unknown[k] < RESET_CYCLES) begin
        $display("reset_x: hold %s: known from reset edge %0d (not judged)", control_name(k),
                 last_hold_unknown[k] + 1);
      end else begin
        $display("reset_x: hold %s: unknown at reset edge %0d (not judged)", control_name(k),
                 RESET_CYCLES);
      end
    end

    // Verdicts, one per control output
    passed = 0;
    failed = 0;
    for (int k = 0; k < CONTROLS; k++) begin
      if (samples != WINDOW_CYCLES) begin
        $display("reset_x: FAIL %s: %0d of %0d cycles sampled", control_name(k), samples, WINDOW_CYCLES);
        failed++;
      end else if (first_unknown[k] == 0) begin
        $display("reset_x: PASS %s: first unknown at cycle none (cycles 1 to %0d known)",
                 control_name(k), WINDOW_CYCLES);
        passed++;
      end else begin
        $display("reset_x: FAIL %s: first unknown at cycle %0d (%0d of %0d cycles unknown)",
                 control_name(k), first_unknown[k], unknown_cycles[k], WINDOW_CYCLES);
        failed++;
      end
    end

    // The window must cover the initial clear: at the top the engine must
    // have opened (shot_in_ready high) inside it
    if (IS_POLE) begin
      $display("reset_x: iss_clear sampled at cycle %0d, last clear write at cycle %0d, window ends at %0d",
               POLE_CLEAR_CYCLE + 1, POLE_CLEAR_CYCLE + 1 + POLE_CLEAR_LAST_WRITE, WINDOW_CYCLES);
    end else if (ready_cycle != 0) begin
      $display("reset_x: PASS initial clear: shot_in_ready high at cycle %0d, inside the window", ready_cycle);
      passed++;
    end else begin
      $display("reset_x: FAIL initial clear: shot_in_ready never high in %0d cycles", WINDOW_CYCLES);
      failed++;
    end

    // Data outputs at the window's end, not judged
    for (int k = 0; k < DATA; k++) begin
      $display("reset_x: data %s: %0d unknown bits at cycle %0d (not judged)", data_name(k),
               data_unknown[k], WINDOW_CYCLES);
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "reset_x: FAIL");
    $finish;
  end

  // A run that stalls is a failure
  initial begin
    #((RESET_CYCLES + WINDOW_CYCLES + 100) * 2 * CLK_HALF_NS * 1ns);
    $fatal(1, "reset_x: the window did not end in time");
  end

endmodule
