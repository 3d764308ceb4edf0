module quiet_chain (clk, rst_n, a, b, c, y, w, x, qs, ql);
  input clk;
  input rst_n;
  input a;
  input b;
  input c;
  output y;
  output w;
  output x;
  output qs;
  output ql;

  wire q0;
  wire n0;
  wire n1;
  wire qb;
  wire nb;
  wire ky1;
  wire ky2;
  wire ky3;
  wire ky4;
  wire ky5;
  wire ky6;

  sg13g2_dfrbpq_1 src (.CLK(clk), .RESET_B(rst_n), .D(a), .Q(q0));
  sg13g2_buf_8 drv (.A(q0), .X(n0));
  sg13g2_inv_16 k1 (.A(n0), .Y(ky1));
  sg13g2_inv_16 k2 (.A(n0), .Y(ky2));
  sg13g2_inv_16 k3 (.A(n0), .Y(ky3));
  sg13g2_inv_16 k4 (.A(n0), .Y(ky4));
  sg13g2_inv_16 k5 (.A(n0), .Y(ky5));
  sg13g2_inv_16 k6 (.A(n0), .Y(ky6));
  sg13g2_inv_1 i1 (.A(n0), .Y(n1));
  sg13g2_inv_1 i2 (.A(n1), .Y(y));
  sg13g2_dfrbpq_1 snk (.CLK(clk), .RESET_B(rst_n), .D(y), .Q(qs));

  sg13g2_dfrbpq_1 srb (.CLK(clk), .RESET_B(rst_n), .D(b), .Q(qb));
  sg13g2_inv_1 f1 (.A(qb), .Y());
  sg13g2_inv_1 f2 (.A(qb), .Y());
  sg13g2_inv_1 f3 (.A(qb), .Y());
  sg13g2_inv_1 f4 (.A(qb), .Y());
  sg13g2_buf_1 rep (.A(qb), .X(nb));
  sg13g2_inv_1 f5 (.A(nb), .Y());
  sg13g2_inv_1 f6 (.A(nb), .Y());
  sg13g2_inv_1 f7 (.A(nb), .Y());
  sg13g2_inv_1 f8 (.A(nb), .Y());
  sg13g2_dfrbpq_1 ld (.CLK(clk), .RESET_B(rst_n), .D(nb), .Q(ql));

  sg13g2_buf_8 wbuf (.A(c), .X(w));
  sg13g2_buf_1 xbuf (.A(c), .X(x));
endmodule
