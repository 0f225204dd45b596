// Case of the clock-path transition check: a BUFx2 drives the clock pins
// of sixteen flops, which takes its output over the clock-path cap.
module clock_slew_over (input clk, input d, output q);
  wire gclk;
  wire [15:0] n;
  BUFx2_ASAP7_75t_R clkbuf_weak (.A(clk), .Y(gclk));
  DFFHQNx1_ASAP7_75t_R r0 (.CLK(gclk), .D(d), .QN(n[0]));
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(gclk), .D(n[0]), .QN(n[1]));
  DFFHQNx1_ASAP7_75t_R r2 (.CLK(gclk), .D(n[1]), .QN(n[2]));
  DFFHQNx1_ASAP7_75t_R r3 (.CLK(gclk), .D(n[2]), .QN(n[3]));
  DFFHQNx1_ASAP7_75t_R r4 (.CLK(gclk), .D(n[3]), .QN(n[4]));
  DFFHQNx1_ASAP7_75t_R r5 (.CLK(gclk), .D(n[4]), .QN(n[5]));
  DFFHQNx1_ASAP7_75t_R r6 (.CLK(gclk), .D(n[5]), .QN(n[6]));
  DFFHQNx1_ASAP7_75t_R r7 (.CLK(gclk), .D(n[6]), .QN(n[7]));
  DFFHQNx1_ASAP7_75t_R r8 (.CLK(gclk), .D(n[7]), .QN(n[8]));
  DFFHQNx1_ASAP7_75t_R r9 (.CLK(gclk), .D(n[8]), .QN(n[9]));
  DFFHQNx1_ASAP7_75t_R r10 (.CLK(gclk), .D(n[9]), .QN(n[10]));
  DFFHQNx1_ASAP7_75t_R r11 (.CLK(gclk), .D(n[10]), .QN(n[11]));
  DFFHQNx1_ASAP7_75t_R r12 (.CLK(gclk), .D(n[11]), .QN(n[12]));
  DFFHQNx1_ASAP7_75t_R r13 (.CLK(gclk), .D(n[12]), .QN(n[13]));
  DFFHQNx1_ASAP7_75t_R r14 (.CLK(gclk), .D(n[13]), .QN(n[14]));
  DFFHQNx1_ASAP7_75t_R r15 (.CLK(gclk), .D(n[14]), .QN(n[15]));
  assign q = n[15];
endmodule
