// Test case of scripts/flat_sta.tcl: one ASAP7 integrated clock gate and two
// flops. u_launch is clocked by clk; u_capture is clocked through u_icg and
// captures u_launch. Written by hand; see README.rst.
module flat_icg (clk, en, se, d, q);
  input clk;
  input en;
  input se;
  input d;
  output q;

  wire gclk;
  wire launch_qn;

  DFFHQNx1_ASAP7_75t_R u_launch (.CLK(clk), .D(d), .QN(launch_qn));
  ICGx1_ASAP7_75t_R u_icg (.CLK(clk), .ENA(en), .SE(se), .GCLK(gclk));
  DFFHQNx1_ASAP7_75t_R u_capture (.CLK(gclk), .D(launch_qn), .QN(q));
endmodule
