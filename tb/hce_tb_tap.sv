// Bench TAP driver
module hce_tb_tap
  import hce_tb_pkg::*;
(
  output logic tck,
  output logic tms,
  output logic tdi,
  output logic trst_n,
  input  logic tdo
);

  // TCK: 20 ns, started at an odd phase to clk
  localparam real TCK_HALF_NS = 10.0;
  localparam real TCK_PHASE_NS = 3.37;

  initial begin
    tck = 1'b0;
    #(TCK_PHASE_NS * 1ns);
    forever begin
      #(TCK_HALF_NS * 1ns);
      tck = ~tck;
    end
  end

  // Times of the last Capture-DR and Update-DR of a data scan
  realtime last_capture = 0;
  realtime last_update = 0;

  // Power-up: trst_n falls just after time 0, so the TAP's asynchronous
  // reset sees an edge whatever its simulated start value
  initial begin
    tms = 1'b1;
    tdi = 1'b0;
    trst_n = 1'b1;
    #(0.1ns);
    trst_n = 1'b0;
  end

  // One TCK cycle: drive on the falling edge, sample TDO on the rising edge
  task automatic step(input logic tms_v, input logic tdi_v, output logic tdo_v);
    @(negedge tck);
    tms = tms_v;
    tdi = tdi_v;
    @(posedge tck);
    tdo_v = tdo;
  endtask

  // Move by TMS alone
  task automatic tms_seq(input int n, input logic [15:0] bits);
    logic dummy;
    for (int i = 0; i < n; i++) begin
      step(bits[i], 1'b0, dummy);
    end
  endtask

  // Asynchronous reset by TRST_N, then Run-Test/Idle
  task automatic trst_pulse();
    @(negedge tck);
    tms = 1'b1;
    #(3.1ns);
    trst_n = 1'b0;
    #(47.0ns);
    trst_n = 1'b1;
    tms_seq(2, 16'b01);
  endtask

  // Test-Logic-Reset by five TMS ones, then Run-Test/Idle
  task automatic tms_reset();
    tms_seq(6, 16'b01_1111);
  endtask

  // Scan the instruction register from Run-Test/Idle back to it
  task automatic shift_ir(input logic [3:0] ir, output logic [3:0] captured);
    logic o;
    // Select-DR, Select-IR, Capture-IR, Shift-IR
    tms_seq(4, 16'b0011);
    for (int i = 0; i < 4; i++) begin
      step(i == 3, ir[i], o);
      captured[i] = o;
    end
    // Update-IR, Run-Test/Idle
    tms_seq(2, 16'b01);
  endtask

  // Scan a data register of up to 64 bits from Run-Test/Idle back to it
  task automatic shift_dr(input int len, input logic [63:0] din, output logic [63:0] dout);
    logic o;
    dout = '0;
    // Select-DR, Capture-DR, Shift-DR
    tms_seq(3, 16'b001);
    last_capture = $realtime;
    for (int i = 0; i < len; i++) begin
      step(i == len - 1, din[i], o);
      dout[i] = o;
    end
    // Update-DR on the falling edge, then Run-Test/Idle
    tms_seq(1, 16'b1);
    last_update = $realtime + TCK_HALF_NS * 1ns;
    tms_seq(1, 16'b0);
  endtask

  // Idle in Run-Test/Idle
  task automatic idle(input int n);
    logic dummy;
    for (int i = 0; i < n; i++) begin
      step(1'b0, 1'b0, dummy);
    end
  endtask

endmodule
