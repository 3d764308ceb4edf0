// Twiddle multiplier between radix-2^2 stages, with its host-loaded table.

module fft_cmul #(
  parameter WIDTH    = 16,
  parameter TWIDTH   = 16,
  parameter LOG2N    = 10,
  parameter LOG2NS   = 10,
  parameter USE_SRAM = 0
) (
  input  wire                clk,
  input  wire                rst_n,
  input  wire                advance,
  input  wire [LOG2N-1:0]    position,
  input  wire [WIDTH-1:0]    in_re,
  input  wire [WIDTH-1:0]    in_im,
  input  wire                table_write,
  input  wire                table_select,
  input  wire [LOG2NS-1:0]   table_addr,
  input  wire [2*TWIDTH-1:0] table_data,
  output reg  [WIDTH-1:0]    out_re,
  output reg  [WIDTH-1:0]    out_im
);

  // TWIDDLE TABLE
  // The table output is registered once, so each read is issued two steps
  // ahead of the sample that uses it.
  wire [LOG2NS-1:0]   read_index = position[LOG2NS-1:0] + 2'd2;
  wire [2*TWIDTH-1:0] table_out;
  reg  [2*TWIDTH-1:0] twiddle_q;

  fft_mem_1p #(.DEPTH(1 << LOG2NS), .WIDTH(2*TWIDTH), .ABITS(LOG2NS), .USE_SRAM(USE_SRAM)) u_table (
    .clk(clk), .enable(advance | table_write), .write_en(table_write),
    .addr(table_select ? table_addr : read_index), .write_data(table_data),
    .read_data(table_out));

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      twiddle_q <= {2*TWIDTH{1'b0}};
    else if (advance)
      twiddle_q <= table_out;
  end

  // COMPLEX PRODUCT
  wire signed [WIDTH-1:0]  a = in_re;
  wire signed [WIDTH-1:0]  b = in_im;
  wire signed [TWIDTH-1:0] c = twiddle_q[2*TWIDTH-1:TWIDTH];
  wire signed [TWIDTH-1:0] d = twiddle_q[TWIDTH-1:0];

  // Three real products: re = k1 - k3, im = k1 + k2.
  wire signed [WIDTH:0]        a_plus_b  = a + b;
  wire signed [TWIDTH:0]       d_minus_c = d - c;
  wire signed [TWIDTH:0]       c_plus_d  = c + d;
  wire signed [WIDTH+TWIDTH:0] k1;
  wire signed [WIDTH+TWIDTH:0] k2;
  wire signed [WIDTH+TWIDTH:0] k3;

  // Booth multipliers in place of the synthesis ones, which took about 950
  // cells a product and put the block over its cell range. The narrow factor
  // gives the digits.
  fft_mul #(.XWIDTH(WIDTH+1), .YWIDTH(TWIDTH))   u_mul_k1 (.x(a_plus_b), .y(c),         .product(k1));
  fft_mul #(.XWIDTH(WIDTH),   .YWIDTH(TWIDTH+1)) u_mul_k2 (.x(a),        .y(d_minus_c), .product(k2));
  fft_mul #(.XWIDTH(WIDTH),   .YWIDTH(TWIDTH+1)) u_mul_k3 (.x(b),        .y(c_plus_d),  .product(k3));

  wire signed [WIDTH+TWIDTH:0] prod_re = k1 - k3;
  wire signed [WIDTH+TWIDTH:0] prod_im = k1 + k2;

  // Q1.(TWIDTH-1) twiddles: drop the fraction bits, then saturate.
  wire signed [WIDTH+1:0] scaled_re = prod_re[WIDTH+TWIDTH:TWIDTH-1];
  wire signed [WIDTH+1:0] scaled_im = prod_im[WIDTH+TWIDTH:TWIDTH-1];

  localparam signed [WIDTH+1:0] MAX_VALUE = (1 << (WIDTH-1)) - 1;
  localparam signed [WIDTH+1:0] MIN_VALUE = -(1 << (WIDTH-1));

  wire [WIDTH-1:0] sat_re = (scaled_re > MAX_VALUE) ? MAX_VALUE[WIDTH-1:0] :
                            (scaled_re < MIN_VALUE) ? MIN_VALUE[WIDTH-1:0] : scaled_re[WIDTH-1:0];
  wire [WIDTH-1:0] sat_im = (scaled_im > MAX_VALUE) ? MAX_VALUE[WIDTH-1:0] :
                            (scaled_im < MIN_VALUE) ? MIN_VALUE[WIDTH-1:0] : scaled_im[WIDTH-1:0];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_re <= {WIDTH{1'b0}};
      out_im <= {WIDTH{1'b0}};
    end else if (advance) begin
      out_re <= sat_re;
      out_im <= sat_im;
    end
  end

endmodule
