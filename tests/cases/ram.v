module ram_top (clk, rst_n, din, dout);
  input clk;
  input rst_n;
  input din;
  output dout;

  wire d0;
  wire q0;

  sg13g2_dfrbpq_1 r0 (.CLK(clk), .RESET_B(rst_n), .D(din), .Q(d0));
  eco_ram mem (.CLK(clk), .D(d0), .Q(q0));
  sg13g2_dfrbpq_1 r3 (.CLK(clk), .RESET_B(rst_n), .D(q0), .Q(dout));
endmodule
