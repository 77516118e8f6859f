// Heating correction engine
module hce_top
  import hce_pkg::*;
(
  input  logic              clk,
  input  logic              aclk,
  input  logic              rst_n,

  input  logic              shot_in_valid,
  output logic              shot_in_ready,
  input  logic [SHOT_W-1:0] shot_in_data,
  output logic              shot_out_valid,
  input  logic              shot_out_ready,
  output logic [SHOT_W-1:0] shot_out_data,

  input  logic              s_axi_awvalid,
  output logic              s_axi_awready,
  input  logic [15:0]       s_axi_awaddr,
  input  logic              s_axi_wvalid,
  output logic              s_axi_wready,
  input  logic [31:0]       s_axi_wdata,
  input  logic [3:0]        s_axi_wstrb,
  output logic              s_axi_bvalid,
  input  logic              s_axi_bready,
  output logic [1:0]        s_axi_bresp,
  input  logic              s_axi_arvalid,
  output logic              s_axi_arready,
  input  logic [15:0]       s_axi_araddr,
  output logic              s_axi_rvalid,
  input  logic              s_axi_rready,
  output logic [31:0]       s_axi_rdata,
  output logic [1:0]        s_axi_rresp,

  input  logic              tck,
  input  logic              tms,
  input  logic              tdi,
  output logic              tdo,
  input  logic              trst_n,

  // scan_in[7:0] feed the top chains, which the flow stitches.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]       scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]       scan_out
);

  localparam int POLES = 6;
  localparam int CHAINS = 8;

  // Resets
  logic core_rst_n;
  logic axi_rst_n;
  logic both_out;
  logic core_open;
  logic axi_open;
  logic init_done;

  hce_rst u_rst (
    .clk(clk),
    .aclk(aclk),
    .rst_n(rst_n),
    .init_done(init_done),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .both_out(both_out),
    .core_open(core_open),
    .axi_open(axi_open)
  );

  // Test access
  logic test_mode;
  logic scan_en;
  logic bist_mode;
  logic [2:0] inst_sel;
  logic [5:0] scan_mask;
  logic wrap_hold;
  logic bist_start_req;
  logic bist_running;
  logic bist_done;
  logic [7:0] bist_fail_sel;

  // Arm the checks once reset has acted
  logic checks_armed;

  hce_check_arm u_check_arm (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .armed(checks_armed)
  );

  hce_tap u_tap (
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .trst_n(trst_n),
    .tdo(tdo),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .bist_mode(bist_mode),
    .inst_sel(inst_sel),
    .scan_mask(scan_mask),
    .wrap_hold(wrap_hold),
    .bist_start_req(bist_start_req),
    .bist_running(bist_running),
    .bist_done(bist_done),
    .bist_fail(bist_fail_sel)
  );

  // Bring the BIST start and mode into clk
  logic start_sync;
  logic start_seen;
  logic bist_start;
  logic bist_mode_sync;
  logic bist_busy;

  hce_sync u_start_sync (
    .clk(clk),
    .d(bist_start_req),
    .q(start_sync)
  );

  hce_sync u_mode_sync (
    .clk(clk),
    .d(bist_mode),
    .q(bist_mode_sync)
  );

  // The last seen level follows the synchronizer in reset too, so a request
  // left from before the reset starts nothing.
  always_ff @(posedge clk) begin
    start_seen <= start_sync;
  end

  assign bist_start = core_rst_n & start_sync & !start_seen;
  assign bist_busy = bist_mode_sync | bist_running;

  // Memory BIST
  logic [POLES-1:0] bist_en;
  logic bist_we;
  logic bist_re;
  logic bist_clr;
  logic [BANK_ADDR_W-1:0] bist_addr;
  logic [BIST_BG_W-1:0] bist_bg;
  logic bist_inv;
  logic [POLES*8-1:0] bist_fail;

  hce_mbist u_mbist (
    .clk(clk),
    .rst_n(core_rst_n),
    .start(bist_start),
    .inst_sel(inst_sel),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_clr(bist_clr),
    .bist_addr(bist_addr),
    .bist_bg(bist_bg),
    .bist_inv(bist_inv),
    .bist_fail(bist_fail),
    .running(bist_running),
    .done(bist_done),
    .fail(bist_fail_sel)
  );

  // AXI slave
  // Valids into the slave and readies and valids out of it are closed
  // together, so both sides of the port see the same handshakes.
  logic awready;
  logic wready;
  logic bvalid;
  logic arready;
  logic rvalid;
  logic req_valid;
  logic req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic req_ack;
  logic resp_err;
  logic [31:0] resp_rdata;

  hce_axi u_axi (
    .aclk(aclk),
    .axi_rst_n(axi_rst_n),
    .s_axi_awvalid(s_axi_awvalid & axi_open),
    .s_axi_awready(awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid & axi_open),
    .s_axi_wready(wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(bvalid),
    .s_axi_bready(s_axi_bready & axi_open),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid & axi_open),
    .s_axi_arready(arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(rvalid),
    .s_axi_rready(s_axi_rready & axi_open),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .req_valid(req_valid),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .req_ack(req_ack),
    .resp_err(resp_err),
    .resp_rdata(resp_rdata)
  );

  assign s_axi_awready = awready & axi_open;
  assign s_axi_wready = wready & axi_open;
  assign s_axi_bvalid = bvalid & axi_open;
  assign s_axi_arready = arready & axi_open;
  assign s_axi_rvalid = rvalid & axi_open;

  // Registers
  logic halt;
  logic [SEGMENTS*SUM_W-1:0] seg_bp;
  logic [SEGMENTS*FACTOR_W-1:0] seg_slope;
  logic [SEGMENTS*FACTOR_W-1:0] seg_offset;
  logic [POLES-1:0] cfg_we;
  logic [CFG_ADDR_W-1:0] cfg_addr;
  logic [CFG_DATA_W-1:0] cfg_wdata;
  logic [POLES*CFG_DATA_W-1:0] cfg_rdata;
  logic [4:0] inq_level;
  logic [4:0] outq_level;
  logic [2:0] inflight;
  logic clear_busy;

  // Register requests from the AXI side
  // A one-cycle rst_n lets the register file leave reset before the aclk
  // side has dropped a request that the reset cut: the clk side runs from
  // the fourth edge after rst_n is sampled low, and the aclk side is reset
  // at the next aclk edge, so a request can still stand in between. The
  // register file takes a request only once both domains are out of
  // reset: both_out rises one clk cycle after axi_rst_n, when the aclk
  // side has been reset and holds no request from before the reset.
  logic regs_req_valid;

  assign regs_req_valid = req_valid & both_out;

  hce_regs u_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .req_valid(regs_req_valid),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .req_ack(req_ack),
    .resp_err(resp_err),
    .resp_rdata(resp_rdata),
    .halt(halt),
    .seg_bp(seg_bp),
    .seg_slope(seg_slope),
    .seg_offset(seg_offset),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .stat_inq_level(inq_level),
    .stat_outq_level(outq_level),
    .stat_inflight(inflight),
    .stat_clear_busy(clear_busy),
    .stat_bist_busy(bist_busy)
  );

  // Input queue
  logic head_valid;
  logic [SHOT_W-1:0] head_data;
  logic head_pop;

  hce_shotq u_shotq (
    .clk(clk),
    .rst_n(core_rst_n),
    .check_en(checks_armed),
    .scan_en(scan_en),
    .open(core_open),
    .bist_busy(bist_busy),
    .in_valid(shot_in_valid),
    .in_ready(shot_in_ready),
    .in_data(shot_in_data),
    .head_valid(head_valid),
    .head_data(head_data),
    .pop(head_pop),
    .level(inq_level)
  );

  // Scheduler
  logic iss_valid;
  logic iss_clear;
  logic [COORD_W-1:0] iss_x;
  logic [COORD_W-1:0] iss_y;
  logic [TIME_W-1:0] iss_t;
  logic [DOSE_W-1:0] fly_dose;
  logic done_valid;
  logic [SHOT_W-1:0] done_shot;
  logic out_pop;

  hce_sched u_sched (
    .clk(clk),
    .rst_n(core_rst_n),
    .check_en(checks_armed),
    .scan_en(scan_en),
    .both_out(both_out),
    .halt(halt),
    .bist_busy(bist_busy),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_pop(head_pop),
    .out_pop(out_pop),
    .iss_valid(iss_valid),
    .iss_clear(iss_clear),
    .iss_x(iss_x),
    .iss_y(iss_y),
    .iss_t(iss_t),
    .fly_dose(fly_dose),
    .done_valid(done_valid),
    .done_shot(done_shot),
    .init_done(init_done),
    .clear_busy(clear_busy),
    .inflight(inflight)
  );

  // Pole partitions
  logic [POLES-1:0] heat_valid;
  logic [POLES*HEAT_W-1:0] heat_value;
  logic dose_valid;
  logic [DOSE_W-1:0] dose_value;
  logic [POLES*CHAINS-1:0] pole_scan_in;
  logic [POLES*CHAINS-1:0] pole_scan_out;

  hce_pole u_pole0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .iss_valid(iss_valid),
    .iss_clear(iss_clear),
    .iss_x(iss_x),
    .iss_y(iss_y),
    .iss_t(iss_t),
    .dose_valid(dose_valid),
    .dose_value(dose_value),
    .heat_valid(heat_valid[0]),
    .heat_value(heat_value[0*HEAT_W +: HEAT_W]),
    .cfg_we(cfg_we[0]),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata[0*CFG_DATA_W +: CFG_DATA_W]),
    .bist_en(bist_en[0]),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_clr(bist_clr),
    .bist_addr(bist_addr),
    .bist_bg(bist_bg),
    .bist_inv(bist_inv),
    .bist_fail(bist_fail[0*8 +: 8]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .wrap_hold(wrap_hold),
    .scan_in(pole_scan_in[0*CHAINS +: CHAINS]),
    .scan_out(pole_scan_out[0*CHAINS +: CHAINS])
  );

  hce_pole u_pole1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .iss_valid(iss_valid),
    .iss_clear(iss_clear),
    .iss_x(iss_x),
    .iss_y(iss_y),
    .iss_t(iss_t),
    .dose_valid(dose_valid),
    .dose_value(dose_value),
    .heat_valid(heat_valid[1]),
    .heat_value(heat_value[1*HEAT_W +: HEAT_W]),
    .cfg_we(cfg_we[1]),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata[1*CFG_DATA_W +: CFG_DATA_W]),
    .bist_en(bist_en[1]),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_clr(bist_clr),
    .bist_addr(bist_addr),
    .bist_bg(bist_bg),
    .bist_inv(bist_inv),
    .bist_fail(bist_fail[1*8 +: 8]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .wrap_hold(wrap_hold),
    .scan_in(pole_scan_in[1*CHAINS +: CHAINS]),
    .scan_out(pole_scan_out[1*CHAINS +: CHAINS])
  );

  hce_pole u_pole2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .iss_valid(iss_valid),
    .iss_clear(iss_clear),
    .iss_x(iss_x),
    .iss_y(iss_y),
    .iss_t(iss_t),
    .dose_valid(dose_valid),
    .dose_value(dose_value),
    .heat_valid(heat_valid[2]),
    .heat_value(heat_value[2*HEAT_W +: HEAT_W]),
    .cfg_we(cfg_we[2]),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata[2*CFG_DATA_W +: CFG_DATA_W]),
    .bist_en(bist_en[2]),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_clr(bist_clr),
    .bist_addr(bist_addr),
    .bist_bg(bist_bg),
    .bist_inv(bist_inv),
    .bist_fail(bist_fail[2*8 +: 8]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .wrap_hold(wrap_hold),
    .scan_in(pole_scan_in[2*CHAINS +: CHAINS]),
    .scan_out(pole_scan_out[2*CHAINS +: CHAINS])
  );

  hce_pole u_pole3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .iss_valid(iss_valid),
    .iss_clear(iss_clear),
    .iss_x(iss_x),
    .iss_y(iss_y),
    .iss_t(iss_t),
    .dose_valid(dose_valid),
    .dose_value(dose_value),
    .heat_valid(heat_valid[3]),
    .heat_value(heat_value[3*HEAT_W +: HEAT_W]),
    .cfg_we(cfg_we[3]),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata[3*CFG_DATA_W +: CFG_DATA_W]),
    .bist_en(bist_en[3]),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_clr(bist_clr),
    .bist_addr(bist_addr),
    .bist_bg(bist_bg),
    .bist_inv(bist_inv),
    .bist_fail(bist_fail[3*8 +: 8]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .wrap_hold(wrap_hold),
    .scan_in(pole_scan_in[3*CHAINS +: CHAINS]),
    .scan_out(pole_scan_out[3*CHAINS +: CHAINS])
  );

  hce_pole u_pole4 (
    .clk(clk),
    .rst_n(core_rst_n),
    .iss_valid(iss_valid),
    .iss_clear(iss_clear),
    .iss_x(iss_x),
    .iss_y(iss_y),
    .iss_t(iss_t),
    .dose_valid(dose_valid),
    .dose_value(dose_value),
    .heat_valid(heat_valid[4]),
    .heat_value(heat_value[4*HEAT_W +: HEAT_W]),
    .cfg_we(cfg_we[4]),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata[4*CFG_DATA_W +: CFG_DATA_W]),
    .bist_en(bist_en[4]),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_clr(bist_clr),
    .bist_addr(bist_addr),
    .bist_bg(bist_bg),
    .bist_inv(bist_inv),
    .bist_fail(bist_fail[4*8 +: 8]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .wrap_hold(wrap_hold),
    .scan_in(pole_scan_in[4*CHAINS +: CHAINS]),
    .scan_out(pole_scan_out[4*CHAINS +: CHAINS])
  );

  hce_pole u_pole5 (
    .clk(clk),
    .rst_n(core_rst_n),
    .iss_valid(iss_valid),
    .iss_clear(iss_clear),
    .iss_x(iss_x),
    .iss_y(iss_y),
    .iss_t(iss_t),
    .dose_valid(dose_valid),
    .dose_value(dose_value),
    .heat_valid(heat_valid[5]),
    .heat_value(heat_value[5*HEAT_W +: HEAT_W]),
    .cfg_we(cfg_we[5]),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata[5*CFG_DATA_W +: CFG_DATA_W]),
    .bist_en(bist_en[5]),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_clr(bist_clr),
    .bist_addr(bist_addr),
    .bist_bg(bist_bg),
    .bist_inv(bist_inv),
    .bist_fail(bist_fail[5*8 +: 8]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .wrap_hold(wrap_hold),
    .scan_in(pole_scan_in[5*CHAINS +: CHAINS]),
    .scan_out(pole_scan_out[5*CHAINS +: CHAINS])
  );

  // Pole sum
  logic sum_valid;
  logic [SUM_W-1:0] sum_value;

  hce_sum u_sum (
    .clk(clk),
    .rst_n(core_rst_n),
    .check_en(checks_armed),
    .heat_valid(heat_valid),
    .heat_value(heat_value),
    .sum_valid(sum_valid),
    .sum_value(sum_value)
  );

  // Corrector
  logic dose_load;
  logic [DOSE_W-1:0] dose_next;

  hce_pwl u_pwl (
    .clk(clk),
    .rst_n(core_rst_n),
    .sum_valid(sum_valid),
    .sum_value(sum_value),
    .seg_bp(seg_bp),
    .seg_slope(seg_slope),
    .seg_offset(seg_offset),
    .shot_dose(fly_dose),
    .dose_load(dose_load),
    .dose_next(dose_next),
    .dose_valid(dose_valid),
    .dose_value(dose_value)
  );

  // Output queue
  // The shot enters at edge 18 with the corrected dose that the partitions
  // receive at the same edge.
  logic [SHOT_W-1:0] out_shot;

  always_comb begin
    out_shot = done_shot;
    out_shot[DOSE_LSB +: DOSE_W] = dose_next;
  end

  hce_outq u_outq (
    .clk(clk),
    .rst_n(core_rst_n),
    .check_en(checks_armed),
    .scan_en(scan_en),
    .open(core_open),
    .push(done_valid),
    .push_data(out_shot),
    .out_valid(shot_out_valid),
    .out_ready(shot_out_ready),
    .out_data(shot_out_data),
    .pop(out_pop),
    .level(outq_level)
  );

  // Check that the dose returns with its shot
  always_ff @(posedge clk) begin
    if (core_rst_n && checks_armed) begin
      assert (done_valid == dose_load)
        else $error("hce_top: corrected dose and shot out of step");
    end
  end

  // Check that no memory is used while a test_mode change is on its way
  // test_mode reaches every memory's chip enable through the collars with no
  // synchroniser. The TAP changes it on a tck falling edge, at Update-IR or
  // in Test-Logic-Reset, or at trst_n, and the test description has the
  // clocks stopped while an instruction that changes it is loaded. The
  // flow's constraints bound its path from u_tap.u_test_mode_buf to every
  // memory at TEST_MODE_SETTLE_PS, which they read from this file. A clk
  // edge at which a memory is used must lie at least that long after a
  // change, and a change at least that long after such an edge, so that the
  // rule does not depend on the path's early arrival either. Both are
  // measured in time, since clk may stop between them.
  //
  // A memory counts as used at a clk edge while a shot issues or is in
  // flight, a subfield clear runs, or BIST runs or enables a partition. The
  // initial clear counts from its issue: after a core reset, clear_busy is
  // high while the clear waits for its slot, with no memory access. A core
  // reset clears these at its first edge, but the partitions' memory
  // requests registered before it still reach the memories at the next
  // MEMORY_TAIL edges, which count as used too. The check starts once the
  // checks have been armed and stays on in test mode, since the RTL keeps
  // its state through it.
  //
  // Yosys reads the RTL without assertions, so the times live only in the
  // assertions' statements: the stamps are written by their pass actions.
  // These variables have no load outside the assertions and vanish in
  // synthesis.
  // 9,090 ps: ten periods of the 909 ps clk
  localparam longint TEST_MODE_SETTLE_PS = 9090;
  localparam int MEMORY_TAIL = 1;

  logic memory_work;
  logic memory_use;

  /* verilator lint_off PROCASSINIT */
  logic       tm_known = 1'b0;
  logic       tm_clear_issued = 1'b0;
  logic [1:0] tm_tail = '0;
  longint     tm_change_ps = 0;
  longint     tm_use_ps = 0;
  /* verilator lint_on PROCASSINIT */

  assign memory_work = iss_valid || iss_clear || inflight != '0
                    || (clear_busy && tm_clear_issued)
                    || bist_running || bist_en != '0;
  assign memory_use = memory_work || (!core_rst_n && tm_tail != '0);

  // Initial clear issued since the last core reset; edges of the tail
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      tm_clear_issued <= 1'b0;
    end else if (iss_clear) begin
      tm_clear_issued <= 1'b1;
    end
    if (memory_work) begin
      tm_tail <= 2'(MEMORY_TAIL);
    end else if (tm_tail != '0) begin
      tm_tail <= tm_tail - 2'd1;
    end
    if (checks_armed) begin
      tm_known <= 1'b1;
    end
  end

  // A change: long enough after the last clk edge that used a memory
  always @(test_mode) begin
    if (tm_known) begin
      assert (longint'($realtime / 1ps) - tm_use_ps >= TEST_MODE_SETTLE_PS)
        tm_change_ps = longint'($realtime / 1ps);
      else $error("hce_top: test_mode changed to %b within %0d ps of a clk edge that used the memories",
                  test_mode, TEST_MODE_SETTLE_PS);
    end
  end

  // A clk edge that uses a memory: long enough after the last change
  always_ff @(posedge clk) begin
    if (tm_known && memory_use) begin
      assert (longint'($realtime / 1ps) - tm_change_ps >= TEST_MODE_SETTLE_PS)
        tm_use_ps <= longint'($realtime / 1ps);
      else $error("hce_top: memories in use within %0d ps after test_mode changed",
                  TEST_MODE_SETTLE_PS);
    end
  end

  // Test control fan-out
  hce_testctl u_testctl (
    .scan_en(scan_en),
    .scan_in_part(scan_in[15:8]),
    .scan_mask(scan_mask),
    .inst_sel(inst_sel),
    .pole_scan_out(pole_scan_out),
    .pole_scan_in(pole_scan_in),
    .scan_out_part(scan_out[15:8])
  );

  // The top chains are stitched in the flow.
  assign scan_out[7:0] = '0;

endmodule
