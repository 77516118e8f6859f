--- a/tb/hce_tb.sv
+++ b/tb/hce_tb.sv
@@ -4,14 +4,18 @@
 // written by model/gen_cases.py. Writes no file; prints the checks, the
 // FIGURE lines and, last, BENCH PASS or BENCH FAIL. +test=NAME selects
 // the run (see tb/README.rst, "Runs").
+// Revision 2: the limit events register and the identification values of
+// revision 2 (specification, sections "Limit events register" and
+// "Revisions"); the register operations of each case's ops.hex.
 module hce_tb;
   import hce_tb_pkg::*;
 
   // Figures from the specification
   localparam int LANES = hce_pkg::LANES;
   localparam int CLEAR_CYCLES = hce_pkg::CLEAR_CYCLES;
-  localparam logic [31:0] AXI_ID = 32'h4843_4501;
-  localparam logic [31:0] TAP_IDCODE = 32'h1EC0_6001;
+  // Identification values, revision 2 (section "Revisions")
+  localparam logic [31:0] AXI_ID = 32'h4843_4502;
+  localparam logic [31:0] TAP_IDCODE = 32'h2EC0_6001;
   localparam logic [3:0] IR_CAPTURE = 4'b0001;
   localparam logic [3:0] IR_IDCODE = 4'b0001;
   localparam logic [3:0] IR_SCAN_SHIFT = 4'b0010;
@@ -24,6 +28,19 @@
   localparam logic [15:0] ADDR_ID = 16'h0000;
   localparam logic [15:0] ADDR_CONTROL = 16'h0004;
   localparam logic [15:0] ADDR_STATUS = 16'h0008;
+  // Limit events register, revision 2 (section "Limit events register"):
+  // [0] low, [1] high, [31:16] count; write 1 to bit 0, 1 or 2 to clear
+  localparam logic [15:0] ADDR_LIMIT = 16'h000C;
+  // Corrector segment 0's offset: with the limit corrector of the limit
+  // cases (breakpoints 1 to 15 above every sum, slope 0) it is the factor
+  localparam logic [15:0] ADDR_SEG0_OFFSET = 16'h0108;
+  localparam logic [31:0] FACTOR_LOW = 32'h0000_0000;
+  localparam logic [31:0] FACTOR_HIGH = 32'h0000_FFFF;
+  localparam logic [15:0] COUNT_MAX = 16'hFFFF;
+  localparam logic [2:0] CLEAR_LOW = 3'b001;
+  localparam logic [2:0] CLEAR_HIGH = 3'b010;
+  localparam logic [2:0] CLEAR_COUNT = 3'b100;
+  localparam logic [2:0] CLEAR_ALL = 3'b111;
   localparam logic [15:0] ADDR_CORR0_BP = 16'h0100;
   localparam logic [15:0] ADDR_POLE3_DECAY0 = 16'h1C00;
   localparam logic [15:0] ADDR_POLE0_DECAY63 = 16'h10FC;
@@ -85,6 +102,8 @@
   int unsigned seed = 1;
   // Case folder (+cases=DIR)
   string cases_dir = "tests/cases";
+  // Revision 2: the limit_count case in the limits run (+limit_count=1)
+  int limit_count_on = 0;
 
   // Clocks and resets
   logic clk;
@@ -295,6 +314,31 @@
     cyc <= cyc + 1;
   end
 
+  // Port monitors for the limit events tests (revision 2): the edges of
+  // the last AW, W and AR handshakes, the first edge that samples BVALID
+  // high, and the last input handshake. AXI handshakes are taken at aclk
+  // edges; an edge is named by cyc as the clk edge of the same time.
+  longint aw_hs_cyc = -1;
+  longint w_hs_cyc = -1;
+  longint ar_hs_cyc = -1;
+  longint b_rise_cyc = -1;
+  longint in_hs_cyc = -1;
+  logic   bvalid_seen = 1'b0;
+  int     aclk_parity = 0;
+
+  always @(posedge aclk) begin
+    aclk_parity = int'(cyc % 2);
+    if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1) aw_hs_cyc = cyc;
+    if (s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1) w_hs_cyc = cyc;
+    if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1) ar_hs_cyc = cyc;
+    if (s_axi_bvalid === 1'b1 && bvalid_seen !== 1'b1) b_rise_cyc = cyc;
+    bvalid_seen = s_axi_bvalid;
+  end
+
+  always @(posedge clk) begin
+    if (shot_in_valid === 1'b1 && shot_in_ready === 1'b1) in_hs_cyc = cyc;
+  end
+
   // Watchdog
   initial begin
     #(period_ns * 1ns);
@@ -415,6 +459,8 @@
 
   // Load a case's table writes over AXI; orders rotate if asked.
   // Expected responses come from wresp.hex where the case has one, else OKAY.
+  word_q_t last_cfg;
+
   task automatic load_cfg(input string name, input bit rotate);
     word_q_t cfg;
     word_q_t wresp;
@@ -450,6 +496,7 @@
       end
     end
     $display("loaded %0d cfg writes", cfg.size());
+    last_cfg = cfg;
   endtask
 
   // Load a case's shots and expected outputs into the agents
@@ -495,6 +542,50 @@
     $display("case %s: timed by the model, %0d stall windows", name, stalls.size());
   endtask
 
+  // Register operations of a case (revision 2), from ops.hex:
+  // {after[31:0], kind[3:0], wstrb[3:0], resp[7:0], addr[15:0], data[31:0]},
+  // kind 0 a read expecting data, 1 a write of data; resp is the expected
+  // response. Each is made once the first after shots have left at
+  // shot_out, in file order; the next shot must not be accepted before it
+  // ends. Every shot case ends with a read of the limit events register.
+  word_q_t ops_q;
+
+  task automatic load_ops(input string name);
+    if (!read_hex({cases_dir, "/", name, "/ops.hex"}, ops_q)) finish_run();
+    if (ops_q.size() == 0 || ops_q[ops_q.size() - 1][47:32] !== ADDR_LIMIT
+        || ops_q[ops_q.size() - 1][63:60] !== 4'd0) begin
+      note_error($sformatf("case %s: ops.hex does not end with a read of the limit events register", name));
+      finish_run();
+    end
+    $display("case %s: %0d register operations", name, ops_q.size());
+  endtask
+
+  task automatic run_ops();
+    int after;
+    logic [95:0] op;
+    for (int i = 0; i < ops_q.size(); i++) begin
+      op = ops_q[i];
+      after = int'(op[95:64]);
+      // Wait until the first after shots are out (wait_checked, beside
+      // it, bounds the wait), then act at the next control point
+      wait (u_sink.next >= after);
+      ctl_edge();
+      if (op[63:60] == 4'd0) begin
+        expect_read(op[47:32], op[31:0], op[49:48]);
+      end else begin
+        expect_write(op[47:32], op[31:0], op[59:56], 0, op[49:48]);
+      end
+      // The operation ended before the next shot was accepted
+      if (u_src.next > after) begin
+        note_error($sformatf("register operation %0d after shot %0d ended after shot %0d was accepted",
+                             i, after, u_src.next - 1));
+      end
+    end
+    if (ops_q.size() > 0) begin
+      $display("%0d register operations made, the last read 0x%08h", ops_q.size(), ops_q[ops_q.size() - 1][31:0]);
+    end
+  endtask
+
   // Wait for the stream start; fail if the configuration writes ran past it
   task automatic wait_stream_start();
     longint origin;
@@ -536,7 +627,11 @@
     u_sink.restart();
     if (u_src.gaps_on) u_sink.start_windows();
     u_src.restart();
-    wait_checked(n, stream_limit());
+    fork
+      wait_checked(n, stream_limit());
+      run_ops();
+    join
+    ops_q = {};
     // No extra output after the last
     ctl_cycles(200);
     if (u_sink.next != n) note_error($sformatf("%0d outputs for %0d shots", u_sink.next, n));
@@ -605,6 +700,7 @@
     load_cfg(name, 0);
     load_stream(name);
     load_timing(name);
+    load_ops(name);
     wait_stream_start();
     run_stream();
   endtask
@@ -869,6 +965,12 @@
     expect_read(ADDR_ID, AXI_ID, RESP_OKAY);
     expect_read(ADDR_STATUS, 32'h0, RESP_OKAY);
     expect_read(ADDR_CONTROL, 32'h0, RESP_OKAY);
+    // Revision 2: the limit events register reads 0 after reset; a clear
+    // gets OKAY, a partial wstrb SLVERR
+    expect_read(ADDR_LIMIT, 32'h0, RESP_OKAY);
+    expect_write(ADDR_LIMIT, 32'h7, 4'hF, 1, RESP_OKAY);
+    expect_write(ADDR_LIMIT, 32'h7, 4'h3, 2, RESP_SLVERR);
+    expect_read(ADDR_LIMIT, 32'h0, RESP_OKAY);
     // Control read-write
     expect_write(ADDR_CONTROL, 32'h1, 4'hF, 1, RESP_OKAY);
     expect_read(ADDR_CONTROL, 32'h1, RESP_OKAY);
@@ -1191,8 +1293,10 @@
     int inst;
     int bank;
     int addr;
+    logic [31:0] limit_v;
     power_up();
-    load_cfg("workload", 0);
+    // Revision 2: low events pending before BIST
+    limit_events_before_bist(limit_v);
     planted_fault(inst, bank, addr);
     // Status after reset, before any start: not running, not done, no fail
     u_tap.shift_ir(IR_MBIST, cap);
@@ -1208,6 +1312,8 @@
     // Select 7 covers the fault's instance; select 0 gives the figure
     bist_run(7, bist_expect(7, inst, bank), addr, c);
     $display("FIGURE bist_cycles %0d", first_cycles);
+    // Revision 2: BIST mode and the runs kept the register (item 13)
+    expect_read(ADDR_LIMIT, limit_v, RESP_OKAY);
     // Leave MBIST. Shots without a subfield start read every word as the
     // select-7 run left it (specification, section Memory BIST)
     u_tap.shift_ir(IR_BYPASS, cap);
@@ -1220,6 +1326,11 @@
     load_stream("workload");
     if (u_src.shots[0][START_BIT] !== 1'b1) note_error("the workload's first shot has no subfield start");
     run_prefix(RECOVERY_SHOTS);
+    // Revision 2: the shots after BIST, the subfield start and the
+    // workload's shots kept it too (item 11). The workload's corrector gives
+    // no factor of 0 or 65535 for any sum, which the generator checks.
+    expect_read(ADDR_LIMIT, limit_v, RESP_OKAY);
+    $display("limit events 0x%08h kept through BIST and a subfield start", limit_v);
   endtask
 
   // Run: wordshare, then the merge and merge_gaps cases, each after its
@@ -1239,6 +1350,526 @@
     print_rate("dense_cycles_per_shot", 0);
   endtask
 
+  // ------------------------------------------------------------------
+  // Revision 2: limit events register (specification, section "Limit
+  // events register")
+  // ------------------------------------------------------------------
+
+  // Register rules of items 4 and 6, for the bench's own assertions: an
+  // event sets its flag (ev 1 low, 2 high) and counts, saturating at 65535;
+  // a clear bit clears its field
+  function automatic logic [31:0] limit_event_on(input logic [31:0] v, input int ev);
+    logic [31:0] r;
+    r = v;
+    if (ev == 1) r[0] = 1'b1;
+    if (ev == 2) r[1] = 1'b1;
+    if (ev != 0 && r[31:16] != COUNT_MAX) r[31:16] = r[31:16] + 16'd1;
+    return r;
+  endfunction
+
+  function automatic logic [31:0] limit_clear_on(input logic [31:0] v, input logic [2:0] clr);
+    logic [31:0] r;
+    r = v;
+    if (clr[0]) r[0] = 1'b0;
+    if (clr[1]) r[1] = 1'b0;
+    if (clr[2]) r[31:16] = 16'd0;
+    return r;
+  endfunction
+
+  // Edges of the shot and the write that a one-edge trial names
+  // Event edge: issue + 18 (section "Stage table"); with the output queue
+  // empty and shot_out_ready high, the output handshake is at issue + 20
+  // (section "Issue timing": edge 20 at the earliest; the model's out.hex
+  // gives 20 in free flow, which the timed runs check at the ports)
+  localparam int ISSUE_TO_EVENT = 18;
+  localparam int ISSUE_TO_OUT = 20;
+  // A shot accepted at edge e issues at the first slot phase 0 after e
+  localparam int SLOT = 4;
+  // Offsets d = event edge - write handshake edge tried
+  localparam int EDGE_D_LO = -2;
+  localparam int EDGE_D_HI = 16;
+  // Room before a trial's first planned edge, in cycles
+  localparam int EDGE_LEAD = 40;
+  localparam int EDGE_TYPES = 7;
+
+  // Learnt from the ports in each reset phase: the slot phase (issue
+  // edges mod 4), the cycles from the aclk edge after which a write is
+  // presented to its handshake, and from its handshake to BVALID
+  int     edge_slot_phase = -1;
+  int     edge_hs_lat = -1;
+  int     edge_b_lat = -1;
+  int     edge_b_lat_min = 1 << 30;
+  int     edge_b_lat_max = -1;
+  logic [31:0] edge_factor = 32'hFFFF_FFFF;
+  int     edge_shot_no = 0;
+  // Results, per type and offset d (index d - EDGE_D_LO): 0 not tried,
+  // 1 event-first outcome, 2 clear-first outcome, 3 both outcomes equal
+  int     edge_seen [EDGE_TYPES][EDGE_D_HI - EDGE_D_LO + 1];
+  int     edge_seen_phase [EDGE_TYPES][EDGE_D_HI - EDGE_D_LO + 1];
+  int     edge_trials = 0;
+
+  // Trial types: the event (1 low, 2 high) and the clear bits written.
+  // Types 0, 1, 5 and 6 tell the orders apart by the count too, so a flag
+  // or a count that loses to the clear at one edge gives an outcome of
+  // neither order. Types 2 and 3 clear the flag alone: the count must rise
+  // in either order. Type 4 clears the other flag.
+  function automatic int edge_type_event(input int t);
+    case (t)
+      0: return 1;
+      1: return 2;
+      2: return 1;
+      3: return 2;
+      4: return 1;
+      5: return 1;
+      default: return 2;
+    endcase
+  endfunction
+
+  function automatic logic [2:0] edge_type_clear(input int t);
+    case (t)
+      0: return CLEAR_LOW | CLEAR_COUNT;
+      1: return CLEAR_HIGH | CLEAR_COUNT;
+      2: return CLEAR_LOW;
+      3: return CLEAR_HIGH;
+      4: return CLEAR_HIGH;
+      5: return CLEAR_COUNT;
+      default: return CLEAR_ALL;
+    endcase
+  endfunction
+
+  // A shot that changes no cell: dose 0, so its output equals its input
+  // at any factor. Positions step across the grid.
+  function automatic logic [95:0] idle_shot(input int k);
+    logic [95:0] w;
+    w = '0;
+    w[11:6] = 6'(4 + 8 * (k % 7));
+    w[23:18] = 6'(4 + 8 * ((k / 7) % 7));
+    w[95:73] = 23'(k);
+    return w;
+  endfunction
+
+  // Set the factor by segment 0's offset, if it differs
+  task automatic set_factor(input logic [31:0] factor);
+    if (edge_factor !== factor) begin
+      expect_write(ADDR_SEG0_OFFSET, factor, 4'hF, 0, RESP_OKAY);
+      edge_factor = factor;
+    end
+  endtask
+
+  // Read the limit events register
+  task automatic read_limit(output logic [31:0] v);
+    logic [1:0] resp;
+    bit ok;
+    u_axi.read(ADDR_LIMIT, v, resp, ok);
+    if (!ok) finish_run();
+    if (resp !== RESP_OKAY || $isunknown(v) || v[15:2] !== 14'd0) begin
+      note_error($sformatf("limit events read 0x%08h resp %b: unknown or reserved bits set", v, resp));
+    end
+  endtask
+
+  // Offer one idle shot to be accepted at edge accept_at (or at once, -1);
+  // the sink expects it back unchanged
+  task automatic offer_idle_shot(input longint accept_at);
+    word_q_t one;
+    longint wait_cycles;
+    one = {idle_shot(edge_shot_no)};
+    edge_shot_no++;
+    u_src.shots = one;
+    u_sink.expect_q = one;
+    u_src.gaps_on = 1;
+    wait_cycles = (accept_at < 0) ? 0 : accept_at - cyc;
+    if (wait_cycles < 0) begin
+      note_error($sformatf("one-edge trial planned in the past (%0d)", wait_cycles));
+      wait_cycles = 0;
+    end
+    u_src.gaps = {96'(wait_cycles)};
+    u_sink.restart();
+    u_src.restart();
+  endtask
+
+  // Wait until the idle shot is out; return its output handshake edge
+  task automatic wait_idle_shot(output longint out_cyc);
+    wait_checked(1, 500);
+    out_cyc = u_sink.hs_cyc[0];
+    u_src.stop();
+  endtask
+
+  // One idle shot with an event of the current factor; wait until out
+  task automatic event_shot(output longint out_cyc);
+    offer_idle_shot(-1);
+    wait_idle_shot(out_cyc);
+  endtask
+
+  // Learn the slot phase and the write latencies after a reset
+  task automatic edge_calibrate();
+    longint out_cyc;
+    longint g;
+    logic [1:0] resp;
+    bit ok;
+    set_factor(FACTOR_LOW);
+    event_shot(out_cyc);
+    edge_slot_phase = int'((out_cyc - ISSUE_TO_OUT) % SLOT);
+    // A write of 0 to the register changes nothing
+    ctl_cycles(3);
+    while (int'((cyc - 1) % 2) != aclk_parity) ctl_edge();
+    g = cyc - 1;
+    u_axi.start_now = 1;
+    u_axi.write(ADDR_LIMIT, 32'h0, 4'hF, 0, resp, ok);
+    if (!ok || resp !== RESP_OKAY) note_error($sformatf("limit events write of 0: ok %0d resp %b", ok, resp));
+    edge_hs_lat = int'(((aw_hs_cyc > w_hs_cyc) ? aw_hs_cyc : w_hs_cyc) - g);
+    edge_b_lat = int'(b_rise_cyc - ((aw_hs_cyc > w_hs_cyc) ? aw_hs_cyc : w_hs_cyc));
+    $display("one-edge trials: issue edges at phase %0d mod %0d, aclk edges at %0d mod 2, write handshake %0d cycles after its aclk edge, BVALID %0d cycles after the handshake",
+             edge_slot_phase, SLOT, aclk_parity, edge_hs_lat, edge_b_lat);
+  endtask
+
+  // One trial of type t at offset d: the shot's event edge E and the
+  // write's handshake edge H planned so that E - H = d; both measured at
+  // the ports afterwards. The outcome must be that of the event before
+  // the write edge, or that of the clear before the event (which the
+  // specification gives when they meet); where E is at or before the
+  // handshake it must be the first, where E is at or after BVALID's
+  // first edge the second. Returns 0 if d cannot be planned in this
+  // reset phase.
+  task automatic edge_trial(input int t, input int d, input int phase, output bit done);
+    logic [31:0] r0;
+    logic [31:0] r1;
+    logic [31:0] ef;
+    logic [31:0] cf;
+    logic [2:0] clr;
+    longint g;
+    longint h;
+    longint e;
+    longint a;
+    longint out_cyc;
+    longint h_meas;
+    longint e_meas;
+    int d_meas;
+    int ev;
+    int slot;
+    logic [1:0] resp;
+    bit ok;
+    done = 0;
+    ev = edge_type_event(t);
+    clr = edge_type_clear(t);
+    // Type 4 clears the other flag: set high first
+    if (t == 4) begin
+      set_factor(FACTOR_HIGH);
+      event_shot(out_cyc);
+    end
+    set_factor(ev == 1 ? FACTOR_LOW : FACTOR_HIGH);
+    ctl_cycles(4);
+    read_limit(r0);
+    // Plan: the write presented after aclk edge g, handshake h, event e,
+    // accept edge a = issue - 1
+    g = cyc + EDGE_LEAD;
+    if (int'(g % 2) != aclk_parity) g++;
+    h = g + edge_hs_lat;
+    e = h + d;
+    slot = int'((e - ISSUE_TO_EVENT - edge_slot_phase) % SLOT);
+    if (slot < 0) slot += SLOT;
+    if (slot == 2) begin
+      g += 2;
+      h += 2;
+      e += 2;
+      slot = 0;
+    end
+    if (slot != 0) return;
+    a = e - ISSUE_TO_EVENT - 1;
+    if (a <= cyc + 2) begin
+      g += SLOT * ((cyc + 6 - a) / SLOT + 1);
+      h = g + edge_hs_lat;
+      e = h + d;
+      a = e - ISSUE_TO_EVENT - 1;
+    end
+    done = 1;
+    offer_idle_shot(a);
+    fork
+      begin
+        while (cyc < g + 1) ctl_edge();
+        u_axi.start_now = 1;
+        u_axi.write(ADDR_LIMIT, {29'd0, clr}, 4'hF, 0, resp, ok);
+        if (!ok || resp !== RESP_OKAY) note_error($sformatf("one-edge trial write: ok %0d resp %b", ok, resp));
+      end
+      wait_idle_shot(out_cyc);
+    join
+    ctl_cycles(4);
+    read_limit(r1);
+    // Measured edges
+    h_meas = (aw_hs_cyc > w_hs_cyc) ? aw_hs_cyc : w_hs_cyc;
+    e_meas = out_cyc - (ISSUE_TO_OUT - ISSUE_TO_EVENT);
+    d_meas = int'(e_meas - h_meas);
+    if (b_rise_cyc - h_meas < edge_b_lat_min) edge_b_lat_min = int'(b_rise_cyc - h_meas);
+    if (b_rise_cyc - h_meas > edge_b_lat_max) edge_b_lat_max = int'(b_rise_cyc - h_meas);
+    if (in_hs_cyc != a || d_meas != d) begin
+      $display("one-edge trial type %0d: planned accept %0d d %0d, measured accept %0d d %0d",
+               t, a, d, in_hs_cyc, d_meas);
+    end
+    ef = limit_clear_on(limit_event_on(r0, ev), clr);
+    cf = limit_event_on(limit_clear_on(r0, clr), ev);
+    edge_trials++;
+    if (r1 !== ef && r1 !== cf) begin
+      note_error($sformatf("one-edge trial type %0d (event %0d, clear %b) at event - handshake %0d: 0x%08h before, 0x%08h after; event first gives 0x%08h, clear first (or both at one edge) 0x%08h",
+                           t, ev, clr, d_meas, r0, r1, ef, cf));
+    end else if (e_meas <= h_meas && r1 !== ef) begin
+      note_error($sformatf("one-edge trial type %0d: event at edge %0d, write handshake at %0d, yet the clear acted first (0x%08h)",
+                           t, e_meas, h_meas, r1));
+    end else if (e_meas >= b_rise_cyc && r1 !== cf) begin
+      note_error($sformatf("one-edge trial type %0d: event at edge %0d, BVALID at %0d, yet the event acted first (0x%08h)",
+                           t, e_meas, b_rise_cyc, r1));
+    end
+    if (d_meas >= EDGE_D_LO && d_meas <= EDGE_D_HI) begin
+      edge_seen[t][d_meas - EDGE_D_LO] = (ef === cf) ? 3 : ((r1 === ef) ? 1 : 2);
+      edge_seen_phase[t][d_meas - EDGE_D_LO] = phase;
+    end
+  endtask
+
+  // Reset with edge 0 on an aclk edge (phase 0) or one clk edge later
+  // (phase 1), so that the write edges, which follow aclk, and the event
+  // edges, which follow the slot, meet at every offset across the two.
+  // Tables and corrector keep their contents through the reset.
+  task automatic reset_phase(input int phase);
+    ctl_edge();
+    rst_n = 1'b0;
+    u_src.stop();
+    u_sink.check_en = 0;
+    u_axi.check_en = 0;
+    u_axi.drop();
+    ctl_cycles(POWER_UP_CYCLES);
+    while (aclk !== 1'b0) ctl_edge();
+    if (phase == 1) ctl_edge();
+    rst_n = 1'b1;
+    wait_ready_after_reset();
+    edge_factor = 32'hFFFF_FFFF;
+  endtask
+
+  // Test c: a clear meeting an event at one edge, by steering the write's
+  // handshake against the shot's acceptance over every offset. The write
+  // edge itself is not seen at the ports: the specification places it
+  // after the handshake and before BVALID, so when every offset over that
+  // span is tried, one trial of each type has the write edge on the event
+  // edge. The checks: each outcome is that of one order or the other; the
+  // outcomes of each type go from event-first to clear-first once as the
+  // event moves later, at the same offset for every type in a reset phase;
+  // and every offset over the span was tried for each type.
+  task automatic test_limit_edge();
+    bit done;
+    int tried;
+    int cf_at [EDGE_TYPES][2];
+    for (int t = 0; t < EDGE_TYPES; t++) begin
+      for (int i = 0; i <= EDGE_D_HI - EDGE_D_LO; i++) begin
+        edge_seen[t][i] = 0;
+        edge_seen_phase[t][i] = -1;
+      end
+    end
+    u_sink.windows_on = 0;
+    u_sink.hold = 0;
+    for (int phase = 0; phase < 2; phase++) begin
+      reset_phase(phase);
+      edge_calibrate();
+      for (int t = 0; t < EDGE_TYPES; t++) begin
+        for (int d = EDGE_D_LO; d <= EDGE_D_HI; d++) begin
+          edge_trial(t, d, phase, done);
+        end
+      end
+    end
+    $display("one-edge trials: %0d, BVALID %0d to %0d cycles after the write handshake",
+             edge_trials, edge_b_lat_min, edge_b_lat_max);
+    if (edge_b_lat_min != edge_b_lat_max) begin
+      note_error("one-edge trials: the write's handshake-to-BVALID time varies, so the span of offsets is not fixed");
+    end
+    for (int t = 0; t < EDGE_TYPES; t++) begin
+      // Coverage: every offset over the span of the write edge
+      tried = 0;
+      for (int d = 1; d < edge_b_lat_min; d++) begin
+        if (d > EDGE_D_HI || edge_seen[t][d - EDGE_D_LO] == 0) begin
+          note_error($sformatf("one-edge trials: type %0d never tried at event - handshake %0d", t, d));
+        end else begin
+          tried++;
+        end
+      end
+      // One change of order per reset phase: the first clear-first offset
+      for (int phase = 0; phase < 2; phase++) begin
+        cf_at[t][phase] = EDGE_D_HI + 1;
+        for (int d = EDGE_D_LO; d <= EDGE_D_HI; d++) begin
+          if (edge_seen_phase[t][d - EDGE_D_LO] != phase) continue;
+          if (edge_seen[t][d - EDGE_D_LO] == 2 && cf_at[t][phase] > EDGE_D_HI) cf_at[t][phase] = d;
+          if (edge_seen[t][d - EDGE_D_LO] == 1 && cf_at[t][phase] <= EDGE_D_HI) begin
+            note_error($sformatf("one-edge trials: type %0d event-first at offset %0d after clear-first at %0d",
+                                 t, d, cf_at[t][phase]));
+          end
+        end
+      end
+      $display("one-edge trials: type %0d (event %0d, clear %b): %0d offsets over the write-edge span, clear-first from offset %0d (reset phase 0) and %0d (phase 1)",
+               t, edge_type_event(t), edge_type_clear(t), tried, cf_at[t][0], cf_at[t][1]);
+    end
+    // The same change for every type whose two orders differ (not type 4)
+    for (int t = 1; t < EDGE_TYPES; t++) begin
+      if (t == 4) continue;
+      for (int phase = 0; phase < 2; phase++) begin
+        if (cf_at[t][phase] != cf_at[0][phase]) begin
+          note_error($sformatf("one-edge trials: reset phase %0d, type %0d turns clear-first at offset %0d, type 0 at %0d",
+                               phase, t, cf_at[t][phase], cf_at[0][phase]));
+        end
+      end
+    end
+  endtask
+
+  // Test e: the core reset alone (rst_n, not trst_n) in mid-traffic with
+  // events pending, then an AXI access in the first aclk cycle after it
+  // ends (section "Resets": the slave takes it only once both domains
+  // have left reset and the initial clear has ended). A read returns 0
+  // while no shot issued after the reset has reached edge 18 (item 9); a
+  // clear then gets OKAY; afterwards the register counts only the shots
+  // issued after the reset (item 10).
+  localparam int RESET_STREAM_SHOTS = 40;
+  localparam int RESET_AFTER_OUT = 20;
+  localparam int RESET_RECOUNT_SHOTS = 12;
+
+  // Stream n idle shots at full rate; the sink expects them unchanged
+  task automatic stream_idle_shots(input int n);
+    word_q_t shots;
+    shots = {};
+    for (int k = 0; k < n; k++) shots.push_back(idle_shot(edge_shot_no + k));
+    edge_shot_no += n;
+    u_src.shots = shots;
+    u_sink.expect_q = shots;
+    u_src.gaps_on = 0;
+    u_src.gap_pct = 0;
+    u_sink.restart();
+    u_src.restart();
+  endtask
+
+  // The first access after a reset: a read or a write of the register
+  task automatic access_after_reset(input bit write, output logic [31:0] v,
+                                    output logic [1:0] resp, output bit ok);
+    longint released;
+    released = cyc;
+    u_axi.start_now = 1;
+    fork
+      begin
+        if (write) begin
+          u_axi.write(ADDR_LIMIT, {29'd0, CLEAR_ALL}, 4'hF, 0, resp, ok);
+          v = 32'h0;
+        end else begin
+          u_axi.read(ADDR_LIMIT, v, resp, ok);
+        end
+      end
+      begin
+        ctl_cycles(RESET_SETTLE);
+        wait_ready_after_reset();
+      end
+    join
+    if ((write ? aw_hs_cyc : ar_hs_cyc) < released + CLEAR_CYCLES) begin
+      note_error($sformatf("AXI %s presented in the first cycle after reset taken %0d cycles after the release",
+                           write ? "write" : "read", (write ? aw_hs_cyc : ar_hs_cyc) - released));
+    end
+  endtask
+
+  task automatic test_limit_reset();
+    logic [31:0] v;
+    logic [1:0] resp;
+    bit ok;
+    longint out_cyc;
+    set_factor(FACTOR_LOW);
+    // Events pending, shots in flight: every shot is a low event
+    stream_idle_shots(RESET_STREAM_SHOTS);
+    wait_checked(RESET_AFTER_OUT, 2000);
+    read_limit(v);
+    if (v[0] !== 1'b1 || v[31:16] == 16'd0) begin
+      note_error($sformatf("limit events 0x%08h before the reset: no low event pending", v));
+    end
+    $display("limit events 0x%08h with %0d of %0d shots out: rst_n low for 1 cycle",
+             v, u_sink.next, RESET_STREAM_SHOTS);
+    assert_reset(1);
+    // A read in the first aclk cycle after the reset; no shot offered
+    access_after_reset(0, v, resp, ok);
+    if (!ok || v !== 32'h0 || resp !== RESP_OKAY) begin
+      note_error($sformatf("limit events read in the first cycle after reset: ok %0d data 0x%08h resp %b, exp 0x00000000 OKAY",
+                           ok, v, resp));
+    end
+    // Shots after the reset count alone
+    stream_idle_shots(RESET_RECOUNT_SHOTS);
+    wait_checked(RESET_RECOUNT_SHOTS, 2000);
+    u_src.stop();
+    ctl_cycles(4);
+    expect_read(ADDR_LIMIT, {16'(RESET_RECOUNT_SHOTS), 16'h0001}, RESP_OKAY);
+    // Again, with a clear in the first aclk cycle after the reset
+    stream_idle_shots(RESET_STREAM_SHOTS);
+    wait_checked(RESET_AFTER_OUT, 2000);
+    assert_reset(1);
+    access_after_reset(1, v, resp, ok);
+    if (!ok || resp !== RESP_OKAY) begin
+      note_error($sformatf("limit events clear in the first cycle after reset: ok %0d resp %b", ok, resp));
+    end
+    expect_read(ADDR_LIMIT, 32'h0, RESP_OKAY);
+    event_shot(out_cyc);
+    ctl_cycles(4);
+    expect_read(ADDR_LIMIT, 32'h0001_0001, RESP_OKAY);
+    $display("limit events: core reset in mid-traffic and the first access after it checked");
+  endtask
+
+  // Continue with a case whose writes equal the last loaded ones, without
+  // a reset: its shots and operations, with its gaps but not its timing
+  // (the model times it from a reset). The case's first shot has start
+  // set, its shots share no word with the shots before (a property that
+  // the generator checks), and the register reads 0 when it starts.
+  task automatic continue_case(input string name);
+    word_q_t cfg;
+    word_q_t gaps;
+    bit same;
+    if (!read_hex({cases_dir, "/", name, "/cfg.hex"}, cfg)) finish_run();
+    same = cfg.size() == last_cfg.size();
+    for (int i = 0; same && i < cfg.size(); i++) same = cfg[i] === last_cfg[i];
+    if (!same) begin
+      note_error($sformatf("case %s: its writes differ from the last loaded", name));
+      finish_run();
+    end
+    load_stream(name);
+    if (!read_hex({cases_dir, "/", name, "/gaps.hex"}, gaps)) finish_run();
+    if (gaps.size() != u_src.shots.size()) begin
+      note_error($sformatf("case %s: %0d gaps for %0d shots", name, gaps.size(), u_src.shots.size()));
+      finish_run();
+    end
+    u_src.gaps = gaps;
+    u_src.gaps_on = 1;
+    u_sink.windows = {};
+    load_ops(name);
+    expect_read(ADDR_LIMIT, 32'h0, RESP_OKAY);
+    $display("case %s: after the case before, without its timing", name);
+    run_stream();
+  endtask
+
+  // Revision 2, bist run: low events pending before BIST. The case
+  // limit_bist has the workload's writes; its operations set the factor to
+  // 0 for its shots and then restore the workload's corrector. Returns the
+  // register's value at the end of the case, the model's.
+  task automatic limit_events_before_bist(output logic [31:0] v);
+    load_cfg("limit_bist", 0);
+    load_stream("limit_bist");
+    load_timing("limit_bist");
+    load_ops("limit_bist");
+    v = ops_q[ops_q.size() - 1][31:0];
+    wait_stream_start();
+    run_stream();
+  endtask
+
+  // Run: limit events register. The saturate case (clamped factors, both
+  // flags), the limits case (each flag alone, both, clears of one field,
+  // writes and reads that change nothing, subfield starts), with
+  // +limit_count=1 the limit_count case (count to 65535 and held), the
+  // one-edge trials and the core reset.
+  task automatic test_limits();
+    run_case("saturate");
+    run_case("limits");
+    if (limit_count_on) begin
+      continue_case("limit_count");
+    end else begin
+      $display("case limit_count: not in this run (+limit_count=1 adds it, +test=limit_count runs it alone)");
+    end
+    test_limit_edge();
+    test_limit_reset();
+  endtask
+
   // Stop clk and aclk before the next rising edge and wait until they stand
   task automatic stop_clocks();
     clocks_run = 0;
@@ -1359,6 +1990,7 @@
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("period_ns=%f", period_ns));
     void'($value$plusargs("cases=%s", cases_dir));
+    void'($value$plusargs("limit_count=%d", limit_count_on));
     $display("run test=%s seed=%0d period_ns=%0.3f cases=%s", test, seed, period_ns, cases_dir);
     setup_agents();
     case (test)
@@ -1376,6 +2008,20 @@
       "wordshare": test_wordshare();
       "merge":     run_case("merge");
       "merge_gaps": run_case("merge_gaps");
+      // Revision 2: limit events register; the parts of "limits" alone
+      "limits":    test_limits();
+      "limit_flags": run_case("limits");
+      "limit_count": run_case("limit_count");
+      "limit_edge": begin
+        power_up();
+        load_cfg("limits", 0);
+        test_limit_edge();
+      end
+      "limit_reset": begin
+        power_up();
+        load_cfg("limits", 0);
+        test_limit_reset();
+      end
       "cut_write": test_cut_write();
       "scan_cycle": test_scan_cycle();
       default:     note_error($sformatf("unknown test %s", test));
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -15,6 +15,13 @@
 number of values. ``+cases=DIR`` reads the cases from ``DIR`` in place of
 ``tests/cases``.
 
+This is the bench of revision 2 (specification, section "Revisions"). It
+expects the identification values 0x4843_4502 and 0x2EC0_6001, makes each
+case's register operations (``ops.hex``, below), and tests the limit events
+register (see "Limit events tests"). It is made as an engineering change
+order: the repository's bench is revision 1, and ``eco/tb.patch`` changes
+it in a copy (see ``eco/README.rst``).
+
 Files
 =====
 
@@ -92,7 +99,12 @@
 ``+test=dense``        Dense case. Figure ``dense_cycles_per_shot``.
 ``+test=wordgap``      Wordgap case (design review DR-1 and DR-3).
 ``+test=edges``        Edges case.
-``+test=saturate``     Saturate case.
+``+test=limits``       Revision 2, in place of ``+test=saturate``: the
+                       saturate case (timed, with its end-of-case read:
+                       both flags, from clamped factors), the limits case
+                       (timed), with ``+limit_count=1`` the limit_count
+                       case after it, the one-edge trials and the core
+                       reset test. See "Limit events tests".
 ``+test=subfield``     Subfield case: subfield starts with shots in flight.
 ``+test=stalls``       Status register, then the workload with stalls. With
                        ``shot_out_ready`` held low: 13 shots offered with halt
@@ -113,7 +125,9 @@
                        register is presented in the first ``aclk`` cycle; both
                        complete, and the stream restarts exact. Then a
                        ``trst_n`` pulse in traffic; the stream stays exact.
-``+test=regs``         Identification, status and control registers;
+``+test=regs``         Identification, status and control registers; the
+                       limit events register after reset (0), a clear (OKAY)
+                       and a partial ``wstrb`` (SLVERR);
                        SLVERR on unmapped addresses, read-only registers, decay
                        entry 0 and partial ``wstrb``; the regs case's writes in
                        rotating channel order with its expected responses;
@@ -141,7 +155,10 @@
                        the memory words that the run leaves, checked against
                        the model. Then 150 workload shots from a subfield
                        start, checked. Figure ``bist_cycles``. Without ``+ram_fault`` every
-                       select must report no fail flag.
+                       select must report no fail flag. Revision 2: the
+                       limit_bist case first (timed), which leaves low set
+                       and a count of 8; the register reads the same after
+                       the BIST runs and after the shots that follow them.
 ``+test=wordshare``    Three cases in turn, each after its own ``rst_n``
                        pulse (see "Timing", item 7) and configuration.
                        First the wordshare case: figure
@@ -160,6 +177,11 @@
 sign-off's rules for benches allow twelve runs at most, so the merge cases
 run inside the ``wordshare`` run. ``+test=merge`` and ``+test=merge_gaps``
 still run one of them alone, for debugging; they are not in the list.
+Revision 2 keeps twelve runs: ``+test=limits`` takes the place of
+``+test=saturate`` and runs the saturate case first. ``+test=saturate``,
+``+test=limit_flags`` (limits case), ``+test=limit_count`` (limit_count
+case, timed, after its own reset), ``+test=limit_edge`` and
+``+test=limit_reset`` run one part alone; ``eco/mutants.py`` uses them.
 
 Two more runs stand outside the design description, for the same reason.
 ``make sim`` runs them after the twelve, with ``eco/bench_run.sh`` on the
@@ -239,8 +261,12 @@
 of merge_gaps' 859 shots; see "Known limits" for the rest.
 
 Runs timed by the model, with the port timing check: ``workload``,
-``dense``, ``wordgap``, ``edges``, ``saturate``, ``subfield``, and the three
-cases of ``wordshare`` (wordshare, merge and merge_gaps).
+``dense``, ``wordgap``, ``edges``, ``subfield``, the three cases of
+``wordshare`` (wordshare, merge and merge_gaps), and in revision 2 the
+saturate and limits cases of ``limits`` and the limit_bist case of
+``bist``. In ``limits``, limit_count follows the limits case without a
+reset, with its gaps but without the port timing check (see "Limit events
+tests").
 
 Runs that the model does not time: ``stalls`` (halt, status polls, random
 gaps and stalls), ``resets`` (``rst_n`` during traffic), ``tap`` (TAP
@@ -270,6 +296,89 @@
    data check first fails at output shot 724. With that copy's ``in.hex``
    and ``out.hex`` alone, only the timing check fails.
 
+Limit events tests
+==================
+
+Revision 2 (specification, section "Limit events register").
+
+Register operations (``ops.hex``). Every case run by ``run_case`` has them.
+Each operation is made once the first ``after`` shots have left at
+``shot_out``; the model gives the expected read data and responses. The
+case's gaps leave room, and the run fails if the next shot is accepted
+before the operation ends. So no event can reach the register between the
+model's point and the read. Every shot case ends with a read of 0x000C:
+the end-of-case value.
+
+The ``limits`` run, in order:
+
+1. Saturate case: its end-of-case read, 0x0057_0003, both flags from
+   factors that the corrector clamps (test a, both together).
+2. Limits case (see ``tests/cases/README.rst``): each flag alone and both
+   (test a); a clear of one field while the others stay (test d); two
+   reads in a row, and writes of bits [31:3] only, of 0 and with
+   ``wstrb`` 4'b0111, that change nothing; a subfield start with events
+   pending, with no event of its own, and a start shot with an event
+   (test f). All values are the model's.
+3. With ``+limit_count=1``: the limit_count case, after the limits case
+   without a reset: 65,600 shots, every one an event; reads at counts
+   65,534 and 65,535, after 55 more events, after 10 high events (count
+   held, high set) and after clears (test b). Before it the bench checks
+   that its writes equal the limits case's and that the register reads 0.
+   Its shots share no word with the 7 before them, so its outputs do not
+   depend on timing; the port timing check is off. ``+test=limit_count``
+   runs it alone, timed by the model, after its own reset and writes. The
+   design description's ``limits`` run leaves it out (see "Known limits",
+   item 10); ``make eco-bench`` runs ``+test=limit_count`` after the twelve
+   runs.
+4. One-edge trials (test c), by steering, with no probe inside the design.
+   The factor is set to 0 or 65535 by segment 0's offset. Each trial reads
+   the register, offers one shot with ``dose`` 0 (its output equals its
+   input) and presents a clear write, then reads the register again. The
+   shot's event edge ``E`` is its output handshake edge minus 2 (the
+   specification's edges 18 and 20; the timed runs check edge 20 at the
+   ports). The write's handshake edge ``H`` and the first edge that samples
+   ``BVALID`` high, ``B``, are taken at the ports. The write edge ``W`` is
+   not visible: the specification places it after ``H`` and before
+   ``BVALID`` rises. The bench plans ``d = E - H`` from -2 to 16 for seven
+   types (event low or high; clear of its flag and the count, of its flag
+   alone, of the count alone, of the other flag, of all), in two reset
+   phases: edge 0 on an ``aclk`` edge, and one ``clk`` edge later. Write
+   edges follow ``aclk`` and event edges follow the slot, so the two
+   phases give every integer ``d``. Checks:
+
+   a. Each outcome is that of the event before the write edge, or that of
+      the clear before the event, which the specification also gives when
+      both meet (the event wins over a clear of its flag; a count clear
+      with an event leaves 1).
+   b. Where ``E <= H`` it is the event-first outcome; where ``E >= B`` the
+      clear-first one.
+   c. Every ``d`` from 1 to ``B - H - 1`` was tried for each type, so one
+      trial of each type had ``W = E``; ``B - H`` must not vary.
+   d. Per type and reset phase, the outcomes change from event-first to
+      clear-first once, at the same ``d`` for every type whose two
+      outcomes differ.
+
+   A flag or a count that loses to the clear at one edge gives, in the
+   types that clear a flag and the count together, an outcome of neither
+   order (check a). An event lost at a write edge leaves the count
+   unchanged where a flag alone is cleared, which neither order gives.
+   On this RTL ``B - H`` is 12, the write edge is ``H + 7``, and the
+   outcome turns clear-first at ``d`` = 7 (phase 1) and 8 (phase 0).
+5. Core reset (test e): low events pending and shots in flight,
+   ``rst_n`` low for one cycle (``trst_n`` not asserted); a read of 0x000C
+   presented in the first ``aclk`` cycle after the reset. The slave must not
+   take it before the initial clear has ended (the reset window check and
+   an explicit check of the AR handshake edge); it returns 0 with OKAY (no
+   shot is offered until it ends; item 9). Then 12 shots: the register
+   shows low and count 12, the shots after the reset alone (item 10).
+   Again with a clear presented in the first cycle after the reset: OKAY,
+   then 0, then one event.
+
+Test f, BIST: the ``bist`` run. Test g: ``regs`` and ``resets`` read the
+identification 0x4843_4502 over AXI, ``tap`` shifts the IDCODE
+0x2EC0_6001 after ``trst_n``, after Test-Logic-Reset, and in the sweep of
+all 16 instruction codes.
+
 Status register test
 ====================
 
@@ -646,3 +755,23 @@
    only case with stall windows.
 7. The model does not time halt, BIST mode or a reset during traffic, so
    the runs that use them are not checked cycle by cycle (see "Timing").
+8. Revision 2. The one-edge trials see the write edge only through its
+   bounds (after the handshake, before ``BVALID``). A change that moves
+   every clear of the register, or every event, by the same number of
+   edges keeps all four checks; the specification does not fix the write
+   edge's distance from the handshake. The absolute event edge (18) is not
+   checked at the ports: the bench takes it as the output edge minus 2.
+9. Revision 2. No test makes a read's sample edge meet an event edge, nor
+   an event meet the first edge of the core reset, nor an event and a
+   count clear meet with the count at 65,535 (the model's tests cover that
+   row; the RTL forms it from the same terms as the count clear at any
+   count).
+10. Revision 2. The count's top needs 65,535 events, one a shot, and
+    shots issue one a slot: about 262,000 cycles. ``+test=limit_count``
+    took 16.5 s to 17.5 s in Verilator on the build machine. The twelve runs of revision 1 take about
+    20 s of the sign-off's 40 s for all runs, so the design description's
+    ``limits`` run leaves limit_count out (about 4.5 s). ``+test=limits
+    +limit_count=1`` takes about 19 s, and the twelve runs with it 37 s to
+    42 s. The sign-off's own bench, coverage and mutant checks therefore do
+    not see the count reach 65,535; ``make eco-bench`` and ``make
+    eco-mutants`` do.
--- a/design.json
+++ b/design.json
@@ -87,7 +87,7 @@
       "+test=dense",
       "+test=wordgap",
       "+test=edges",
-      "+test=saturate",
+      "+test=limits",
       "+test=subfield",
       "+test=stalls",
       "+test=resets",
