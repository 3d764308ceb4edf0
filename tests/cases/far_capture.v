module far_capture (clk, rst_n, a);
  input clk;
  input rst_n;
  input a;

  wire q0;
  wire d;
  wire ck_leaf;

  sg13g2_dfrbpq_1 src (.CLK(clk), .RESET_B(rst_n), .D(a), .Q(q0));
  sg13g2_buf_1 drv (.A(q0), .X(d));
  sg13g2_buf_4 ckbuf (.A(clk), .X(ck_leaf));
  sg13g2_dfrbpq_1 cap (.CLK(ck_leaf), .RESET_B(rst_n), .D(d), .Q());
endmodule
