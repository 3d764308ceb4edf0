module antenna_long_net (clk, rst_n, d, q);
  input clk;
  input rst_n;
  input d;
  output q;

  wire n0;

  sg13g2_dfrbpq_1 r0 (.CLK(clk), .RESET_B(rst_n), .D(d), .Q(n0));
  sg13g2_dfrbpq_1 r1 (.CLK(clk), .RESET_B(rst_n), .D(n0), .Q(q));
endmodule
