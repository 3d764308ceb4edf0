module adder (clk, rst_n, a, b, ci, co, q1, q2, y);
  input clk;
  input rst_n;
  input a;
  input b;
  input ci;
  output co;
  output q1;
  output q2;
  output y;

  wire ra;
  wire rb;
  wire rc;
  wire s;

  sg13g2_dfrbpq_1 ra_reg (.CLK(clk), .RESET_B(rst_n), .D(a), .Q(ra));
  sg13g2_dfrbpq_1 rb_reg (.CLK(clk), .RESET_B(rst_n), .D(b), .Q(rb));
  sg13g2_dfrbpq_1 rc_reg (.CLK(clk), .RESET_B(rst_n), .D(ci), .Q(rc));
  eco_fa_1 fa (.A(ra), .B(rb), .CI(rc), .CO(co), .S(s));
  sg13g2_dfrbpq_1 r1 (.CLK(clk), .RESET_B(rst_n), .D(co), .Q(q1));
  sg13g2_dfrbpq_1 r2 (.CLK(clk), .RESET_B(rst_n), .D(s), .Q(q2));
  sg13g2_nand2_1 n1 (.A(co), .B(s), .Y(y));
endmodule
