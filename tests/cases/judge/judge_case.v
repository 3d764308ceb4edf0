module judge_case (clk, rst_n, in_a, out_y, out_z);
  input clk;
  input rst_n;
  input in_a;
  output out_y;
  output out_z;
  wire q1;
  wire d1;
  wire d2;
  wire d3;
  wire d4;
  wire q3;
  wire ck1;
  wire ck2;
  wire fan;

  sg13g2_dfrbpq_1 r1 (.CLK(clk), .D(in_a), .RESET_B(rst_n), .Q(q1));

  sg13g2_dlygate4sd3_1 c1 (.A(q1), .X(d1));
  sg13g2_dlygate4sd3_1 c2 (.A(d1), .X(d2));
  sg13g2_dlygate4sd3_1 c3 (.A(d2), .X(d3));
  sg13g2_dlygate4sd3_1 c4 (.A(d3), .X(d4));
  sg13g2_dfrbpq_1 r2 (.CLK(clk), .D(d4), .RESET_B(rst_n), .Q());
  sg13g2_dfrbpq_1 r3 (.CLK(clk), .D(d4), .RESET_B(rst_n), .Q(q3));
  sg13g2_buf_1 u_out (.A(q3), .X(out_y));

  sg13g2_dlygate4sd3_1 k1 (.A(clk), .X(ck1));
  sg13g2_dlygate4sd3_1 k2 (.A(ck1), .X(ck2));
  sg13g2_dfrbpq_1 r4 (.CLK(ck2), .D(q1), .RESET_B(rst_n), .Q());

  sg13g2_buf_1 u_fan (.A(q1), .X(fan));
  sg13g2_inv_1 i1 (.A(fan), .Y());
  sg13g2_inv_1 i2 (.A(fan), .Y());
  sg13g2_inv_1 i3 (.A(fan), .Y());
  sg13g2_inv_1 i4 (.A(fan), .Y());
  sg13g2_inv_1 i5 (.A(fan), .Y());
  sg13g2_inv_1 i6 (.A(fan), .Y());
  sg13g2_inv_1 i7 (.A(fan), .Y());
  sg13g2_inv_1 i8 (.A(fan), .Y());
  sg13g2_inv_1 i9 (.A(fan), .Y());

  sg13g2_buf_1 u_heavy (.A(q1), .X(out_z));
endmodule
