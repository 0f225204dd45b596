// Case of the clock-path transition check: a BUFx12f drives the clock pins
// of two flops, well under the clock-path cap.
module clock_slew_within (input clk, input d, output q);
  wire gclk;
  wire n0;
  BUFx12f_ASAP7_75t_R clkbuf_strong (.A(clk), .Y(gclk));
  DFFHQNx1_ASAP7_75t_R r0 (.CLK(gclk), .D(d), .QN(n0));
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(gclk), .D(n0), .QN(q));
endmodule
