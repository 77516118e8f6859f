// Bench AXI4-Lite master
module hce_tb_axi
  import hce_tb_pkg::*;
(
  input  logic        aclk,
  output logic        awvalid,
  input  logic        awready,
  output logic [15:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [15:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  // Settings, written by the bench top
  real         skew_ns = 0.2;
  bit          check_en = 0;
  int          ready_delay_max = 0;
  int          timeout_cycles = 2000;
  int unsigned seed = 32'h1234_5678;
  bit          start_now = 0;

  // Transaction state, read by the monitor
  bit          write_open = 0;
  bit          read_open = 0;
  int unsigned writes_done = 0;
  int unsigned reads_done = 0;

  localparam int ORDER_TOGETHER = 0;
  localparam int ORDER_AW_FIRST = 1;
  localparam int ORDER_W_FIRST = 2;

  // Idle outputs
  initial begin
    drop();
  end

  // Release every channel
  task automatic drop();
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    bready = 1'b0;
    rready = 1'b0;
    awaddr = '0;
    araddr = '0;
    wdata = '0;
    wstrb = '0;
    write_open = 0;
    read_open = 0;
  endtask

  // Drive point after an aclk edge
  task automatic edge_then_skew();
    @(posedge aclk);
    #(skew_ns * 1ns);
  endtask

  // Drive point of a new request: the next one, or now if the top asks
  task automatic request_point();
    if (start_now) begin
      start_now = 0;
    end else begin
      edge_then_skew();
    end
  endtask

  // Random hold of a ready, in aclk cycles
  function automatic int ready_hold();
    if (ready_delay_max == 0) return 0;
    return int'(next_rand(seed) % (ready_delay_max + 1));
  endfunction

  // One write; order: 0 together, 1 AW first, 2 W first
  task automatic write(input logic [15:0] addr, input logic [31:0] data,
                       input logic [3:0] strb, input int order,
                       output logic [1:0] resp, output bit ok);
    bit aw_done;
    bit w_done;
    bit aw_hs;
    bit w_hs;
    int lag;
    int n;
    int hold;
    aw_done = 0;
    w_done = 0;
    ok = 0;
    resp = 2'bxx;
    lag = 1 + int'(next_rand(seed) % 3);
    write_open = 1;
    request_point();
    awaddr = addr;
    wdata = data;
    wstrb = strb;
    awvalid = (order != ORDER_W_FIRST);
    wvalid = (order != ORDER_AW_FIRST);
    // Address and data channels
    n = 0;
    while (!(aw_done && w_done)) begin
      @(posedge aclk);
      aw_hs = awvalid && awready;
      w_hs = wvalid && wready;
      #(skew_ns * 1ns);
      n++;
      if (aw_hs) begin
        awvalid = 1'b0;
        aw_done = 1;
      end
      if (w_hs) begin
        wvalid = 1'b0;
        w_done = 1;
      end
      // The second channel follows after a lag, not after a handshake
      if (n == lag && order == ORDER_AW_FIRST && !w_done) wvalid = 1'b1;
      if (n == lag && order == ORDER_W_FIRST && !aw_done) awvalid = 1'b1;
      if (n > timeout_cycles) begin
        note_error($sformatf("AXI write 0x%04h: no AW/W handshake in %0d aclk cycles", addr, n));
        drop();
        return;
      end
    end
    // Response channel, with back-pressure
    n = 0;
    while (!bvalid) begin
      @(posedge aclk);
      #(skew_ns * 1ns);
      n++;
      if (n > timeout_cycles) begin
        note_error($sformatf("AXI write 0x%04h: no BVALID in %0d aclk cycles", addr, n));
        drop();
        return;
      end
    end
    hold = ready_hold();
    repeat (hold) edge_then_skew();
    bready = 1'b1;
    forever begin
      @(posedge aclk);
      if (bvalid && bready) begin
        resp = bresp;
        break;
      end
      n++;
      if (n > timeout_cycles) begin
        note_error($sformatf("AXI write 0x%04h: BVALID dropped before BREADY", addr));
        drop();
        return;
      end
    end
    #(skew_ns * 1ns);
    bready = 1'b0;
    write_open = 0;
    writes_done++;
    ok = 1;
  endtask

  // Present a write with AW and W together and wait for both handshakes.
  // BREADY stays low, so the response is pending until the top takes it or
  // drops the transaction. Returns after the edge of the later handshake.
  task automatic write_start(input logic [15:0] addr, input logic [31:0] data,
                             output bit ok);
    bit aw_done;
    bit w_done;
    int n;
    aw_done = 0;
    w_done = 0;
    ok = 0;
    write_open = 1;
    request_point();
    awaddr = addr;
    wdata = data;
    wstrb = 4'hF;
    awvalid = 1'b1;
    wvalid = 1'b1;
    n = 0;
    while (!(aw_done && w_done)) begin
      @(posedge aclk);
      if (awvalid && awready) aw_done = 1;
      if (wvalid && wready) w_done = 1;
      #(skew_ns * 1ns);
      if (aw_done) awvalid = 1'b0;
      if (w_done) wvalid = 1'b0;
      n++;
      if (n > timeout_cycles) begin
        note_error($sformatf("AXI write 0x%04h: no AW/W handshake in %0d aclk cycles", addr, n));
        drop();
        return;
      end
    end
    ok = 1;
  endtask

  // Present a read address and wait for its handshake
  task automatic read_start(input logic [15:0] addr, output bit ok);
    int n;
    ok = 0;
    read_open = 1;
    request_point();
    araddr = addr;
    arvalid = 1'b1;
    n = 0;
    forever begin
      @(posedge aclk);
      if (arvalid && arready) break;
      n++;
      if (n > timeout_cycles) begin
        note_error($sformatf("AXI read 0x%04h: no AR handshake in %0d aclk cycles", addr, n));
        drop();
        return;
      end
    end
    #(skew_ns * 1ns);
    arvalid = 1'b0;
    ok = 1;
  endtask

  // Take the read data, with back-pressure
  task automatic read_finish(output logic [31:0] data, output logic [1:0] resp,
                             output bit ok);
    int n;
    int hold;
    ok = 0;
    data = 'x;
    resp = 2'bxx;
    n = 0;
    while (!rvalid) begin
      @(posedge aclk);
      #(skew_ns * 1ns);
      n++;
      if (n > timeout_cycles) begin
        note_error($sformatf("AXI read 0x%04h: no RVALID in %0d aclk cycles", araddr, n));
        drop();
        return;
      end
    end
    hold = ready_hold();
    repeat (hold) edge_then_skew();
    rready = 1'b1;
    forever begin
      @(posedge aclk);
      if (rvalid && rready) begin
        data = rdata;
        resp = rresp;
        break;
      end
      n++;
      if (n > timeout_cycles) begin
        note_error($sformatf("AXI read 0x%04h: RVALID dropped before RREADY", araddr));
        drop();
        return;
      end
    end
    #(skew_ns * 1ns);
    rready = 1'b0;
    read_open = 0;
    reads_done++;
    ok = 1;
  endtask

  // One read
  task automatic read(input logic [15:0] addr, output logic [31:0] data,
                      output logic [1:0] resp, output bit ok);
    read_start(addr, ok);
    if (!ok) return;
    read_finish(data, resp, ok);
  endtask

  // Slave output rules, on every aclk edge
  logic       bvalid_q = 1'b0;
  logic       bready_q = 1'b0;
  logic [1:0] bresp_q;
  logic       rvalid_q = 1'b0;
  logic       rready_q = 1'b0;
  logic [31:0] rdata_q;
  logic [1:0] rresp_q;

  always @(posedge aclk) begin
    if (check_en) begin
      if ($isunknown({awready, wready, bvalid, arready, rvalid})) begin
        note_error("AXI: unknown value on a ready or valid output");
      end
      if (bvalid_q && !bready_q && (!bvalid || bresp !== bresp_q)) begin
        note_error("AXI: BVALID or BRESP changed while waiting for BREADY");
      end
      if (rvalid_q && !rready_q && (!rvalid || rdata !== rdata_q || rresp !== rresp_q)) begin
        note_error("AXI: RVALID, RDATA or RRESP changed while waiting for RREADY");
      end
      if (bvalid && !write_open) note_error("AXI: BVALID with no write open");
      if (rvalid && !read_open) note_error("AXI: RVALID with no read open");
    end
    bvalid_q <= bvalid;
    bready_q <= bready;
    bresp_q <= bresp;
    rvalid_q <= rvalid;
    rready_q <= rready;
    rdata_q <= rdata;
    rresp_q <= rresp;
  end

endmodule
