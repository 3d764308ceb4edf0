// Wrappers that pick a kit SRAM for a given depth and width.

module fft_ram_2p #(
  parameter DEPTH = 256,
  parameter WIDTH = 32,
  parameter ABITS = 8
) (
  input  wire             clk,
  input  wire             write_en,
  input  wire [ABITS-1:0] write_addr,
  input  wire [WIDTH-1:0] write_data,
  input  wire             read_en,
  input  wire [ABITS-1:0] read_addr,
  output wire [WIDTH-1:0] read_data
);

  localparam MACRO_WIDTH = (WIDTH <= 16) ? 16 : 32;
  localparam MACRO_DEPTH = (DEPTH <= 64 && MACRO_WIDTH == 32) ? 64 :
                           (DEPTH <= 256) ? 256 :
                           (DEPTH <= 512) ? 512 : 1024;
  localparam MACRO_ABITS = (MACRO_DEPTH == 64) ? 6 : (MACRO_DEPTH == 256) ? 8 :
                           (MACRO_DEPTH == 512) ? 9 : 10;

  wire [MACRO_ABITS-1:0] port_a_addr = write_addr;
  wire [MACRO_ABITS-1:0] port_b_addr = read_addr;
  wire [MACRO_WIDTH-1:0] port_a_din  = write_data;
  wire [MACRO_WIDTH-1:0] port_b_dout;
  wire [MACRO_WIDTH-1:0] port_a_dout;
  wire [MACRO_WIDTH-1:0] mask_ones   = {MACRO_WIDTH{1'b1}};
  wire [MACRO_WIDTH-1:0] zero_data   = {MACRO_WIDTH{1'b0}};
  wire [MACRO_ABITS-1:0] zero_addr   = {MACRO_ABITS{1'b0}};

  assign read_data = port_b_dout[WIDTH-1:0];

  // Port A writes and port B reads. BIST inputs are held off and the
  // DLY pins are tied high as the macro datasheet requires.
  generate
    if (MACRO_DEPTH == 64) begin : g_64x32
      RM_IHPSG13_2P_64x32_c2 u_macro (
        .A_CLK(clk), .A_MEN(write_en), .A_WEN(write_en), .A_REN(1'b0),
        .A_ADDR(port_a_addr), .A_DIN(port_a_din), .A_DLY(1'b1), .A_DOUT(port_a_dout),
        .B_CLK(clk), .B_MEN(read_en), .B_WEN(1'b0), .B_REN(read_en),
        .B_ADDR(port_b_addr), .B_DIN(zero_data), .B_DLY(1'b1), .B_DOUT(port_b_dout));
    end else if (MACRO_DEPTH == 256 && MACRO_WIDTH == 32) begin : g_256x32
      RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK(clk), .A_MEN(write_en), .A_WEN(write_en), .A_REN(1'b0),
        .A_ADDR(port_a_addr), .A_DIN(port_a_din), .A_DLY(1'b1), .A_DOUT(port_a_dout),
        .A_BM(mask_ones),
        .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0), .A_BIST_ADDR(zero_addr), .A_BIST_DIN(zero_data), .A_BIST_BM(zero_data),
        .B_CLK(clk), .B_MEN(read_en), .B_WEN(1'b0), .B_REN(read_en),
        .B_ADDR(port_b_addr), .B_DIN(zero_data), .B_DLY(1'b1), .B_DOUT(port_b_dout),
        .B_BM(mask_ones),
        .B_BIST_CLK(1'b0), .B_BIST_EN(1'b0), .B_BIST_MEN(1'b0), .B_BIST_WEN(1'b0),
        .B_BIST_REN(1'b0), .B_BIST_ADDR(zero_addr), .B_BIST_DIN(zero_data), .B_BIST_BM(zero_data));
    end else if (MACRO_DEPTH == 512 && MACRO_WIDTH == 32) begin : g_512x32
      RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
        .A_CLK(clk), .A_MEN(write_en), .A_WEN(write_en), .A_REN(1'b0),
        .A_ADDR(port_a_addr), .A_DIN(port_a_din), .A_DLY(1'b1), .A_DOUT(port_a_dout),
        .A_BM(mask_ones),
        .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0), .A_BIST_ADDR(zero_addr), .A_BIST_DIN(zero_data), .A_BIST_BM(zero_data),
        .B_CLK(clk), .B_MEN(read_en), .B_WEN(1'b0), .B_REN(read_en),
        .B_ADDR(port_b_addr), .B_DIN(zero_data), .B_DLY(1'b1), .B_DOUT(port_b_dout),
        .B_BM(mask_ones),
        .B_BIST_CLK(1'b0), .B_BIST_EN(1'b0), .B_BIST_MEN(1'b0), .B_BIST_WEN(1'b0),
        .B_BIST_REN(1'b0), .B_BIST_ADDR(zero_addr), .B_BIST_DIN(zero_data), .B_BIST_BM(zero_data));
    end else if (MACRO_DEPTH == 1024 && MACRO_WIDTH == 32) begin : g_1024x32
      RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
        .A_CLK(clk), .A_MEN(write_en), .A_WEN(write_en), .A_REN(1'b0),
        .A_ADDR(port_a_addr), .A_DIN(port_a_din), .A_DLY(1'b1), .A_DOUT(port_a_dout),
        .A_BM(mask_ones),
        .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0), .A_BIST_ADDR(zero_addr), .A_BIST_DIN(zero_data), .A_BIST_BM(zero_data),
        .B_CLK(clk), .B_MEN(read_en), .B_WEN(1'b0), .B_REN(read_en),
        .B_ADDR(port_b_addr), .B_DIN(zero_data), .B_DLY(1'b1), .B_DOUT(port_b_dout),
        .B_BM(mask_ones),
        .B_BIST_CLK(1'b0), .B_BIST_EN(1'b0), .B_BIST_MEN(1'b0), .B_BIST_WEN(1'b0),
        .B_BIST_REN(1'b0), .B_BIST_ADDR(zero_addr), .B_BIST_DIN(zero_data), .B_BIST_BM(zero_data));
    end else if (MACRO_DEPTH == 256) begin : g_256x16
      RM_IHPSG13_2P_256x16_c2_bm_bist u_macro (
        .A_CLK(clk), .A_MEN(write_en), .A_WEN(write_en), .A_REN(1'b0),
        .A_ADDR(port_a_addr), .A_DIN(port_a_din), .A_DLY(1'b1), .A_DOUT(port_a_dout),
        .A_BM(mask_ones),
        .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0), .A_BIST_ADDR(zero_addr), .A_BIST_DIN(zero_data), .A_BIST_BM(zero_data),
        .B_CLK(clk), .B_MEN(read_en), .B_WEN(1'b0), .B_REN(read_en),
        .B_ADDR(port_b_addr), .B_DIN(zero_data), .B_DLY(1'b1), .B_DOUT(port_b_dout),
        .B_BM(mask_ones),
        .B_BIST_CLK(1'b0), .B_BIST_EN(1'b0), .B_BIST_MEN(1'b0), .B_BIST_WEN(1'b0),
        .B_BIST_REN(1'b0), .B_BIST_ADDR(zero_addr), .B_BIST_DIN(zero_data), .B_BIST_BM(zero_data));
    end else if (MACRO_DEPTH == 512) begin : g_512x16
      RM_IHPSG13_2P_512x16_c2_bm_bist u_macro (
        .A_CLK(clk), .A_MEN(write_en), .A_WEN(write_en), .A_REN(1'b0),
        .A_ADDR(port_a_addr), .A_DIN(port_a_din), .A_DLY(1'b1), .A_DOUT(port_a_dout),
        .A_BM(mask_ones),
        .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0), .A_BIST_ADDR(zero_addr), .A_BIST_DIN(zero_data), .A_BIST_BM(zero_data),
        .B_CLK(clk), .B_MEN(read_en), .B_WEN(1'b0), .B_REN(read_en),
        .B_ADDR(port_b_addr), .B_DIN(zero_data), .B_DLY(1'b1), .B_DOUT(port_b_dout),
        .B_BM(mask_ones),
        .B_BIST_CLK(1'b0), .B_BIST_EN(1'b0), .B_BIST_MEN(1'b0), .B_BIST_WEN(1'b0),
        .B_BIST_REN(1'b0), .B_BIST_ADDR(zero_addr), .B_BIST_DIN(zero_data), .B_BIST_BM(zero_data));
    end else begin : g_1024x16
      RM_IHPSG13_2P_1024x16_c2_bm_bist u_macro (
        .A_CLK(clk), .A_MEN(write_en), .A_WEN(write_en), .A_REN(1'b0),
        .A_ADDR(port_a_addr), .A_DIN(port_a_din), .A_DLY(1'b1), .A_DOUT(port_a_dout),
        .A_BM(mask_ones),
        .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0), .A_BIST_ADDR(zero_addr), .A_BIST_DIN(zero_data), .A_BIST_BM(zero_data),
        .B_CLK(clk), .B_MEN(read_en), .B_WEN(1'b0), .B_REN(read_en),
        .B_ADDR(port_b_addr), .B_DIN(zero_data), .B_DLY(1'b1), .B_DOUT(port_b_dout),
        .B_BM(mask_ones),
        .B_BIST_CLK(1'b0), .B_BIST_EN(1'b0), .B_BIST_MEN(1'b0), .B_BIST_WEN(1'b0),
        .B_BIST_REN(1'b0), .B_BIST_ADDR(zero_addr), .B_BIST_DIN(zero_data), .B_BIST_BM(zero_data));
    end
  endgenerate

endmodule

module fft_ram_1p #(
  parameter DEPTH = 256,
  parameter WIDTH = 32,
  parameter ABITS = 8
) (
  input  wire             clk,
  input  wire             enable,
  input  wire             write_en,
  input  wire [ABITS-1:0] addr,
  input  wire [WIDTH-1:0] write_data,
  output wire [WIDTH-1:0] read_data
);

  localparam MACRO_WIDTH = (WIDTH <= 16) ? 16 : (DEPTH <= 64) ? 64 : 32;
  localparam MACRO_DEPTH = (DEPTH <= 64 && MACRO_WIDTH == 64) ? 64 : (DEPTH <= 256) ? 256 :
                           (DEPTH <= 512) ? 512 : 1024;
  localparam MACRO_ABITS = (MACRO_DEPTH == 64) ? 6 : (MACRO_DEPTH == 256) ? 8 :
                           (MACRO_DEPTH == 512) ? 9 : 10;

  wire [MACRO_ABITS-1:0] macro_addr = addr;
  wire [MACRO_WIDTH-1:0] macro_din  = write_data;
  wire [MACRO_WIDTH-1:0] macro_dout;
  wire [MACRO_WIDTH-1:0] mask_ones  = {MACRO_WIDTH{1'b1}};
  wire [MACRO_WIDTH-1:0] zero_data  = {MACRO_WIDTH{1'b0}};
  wire [MACRO_ABITS-1:0] zero_addr  = {MACRO_ABITS{1'b0}};
  wire                   read_en    = enable & ~write_en;

  assign read_data = macro_dout[WIDTH-1:0];

  generate
    if (MACRO_DEPTH == 64) begin : g_64x64
      RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
        .A_CLK(clk), .A_MEN(enable), .A_WEN(write_en), .A_REN(read_en),
        .A_ADDR(macro_addr), .A_DIN(macro_din), .A_DLY(1'b1), .A_DOUT(macro_dout),
        .A_BM(mask_ones),
        .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0), .A_BIST_ADDR(zero_addr), .A_BIST_DIN(zero_data), .A_BIST_BM(zero_data));
    end else if (MACRO_DEPTH == 256 && MACRO_WIDTH == 16) begin : g_256x16
      RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (
        .A_CLK(clk), .A_MEN(enable), .A_WEN(write_en), .A_REN(read_en),
        .A_ADDR(macro_addr), .A_DIN(macro_din), .A_DLY(1'b1), .A_DOUT(macro_dout),
        .A_BM(mask_ones),
        .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0), .A_BIST_ADDR(zero_addr), .A_BIST_DIN(zero_data), .A_BIST_BM(zero_data));
    end else if (MACRO_DEPTH == 256) begin : g_256x32
      RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
        .A_CLK(clk), .A_MEN(enable), .A_WEN(write_en), .A_REN(read_en),
        .A_ADDR(macro_addr), .A_DIN(macro_din), .A_DLY(1'b1), .A_DOUT(macro_dout),
        .A_BM(mask_ones),
        .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0), .A_BIST_ADDR(zero_addr), .A_BIST_DIN(zero_data), .A_BIST_BM(zero_data));
    end else if (MACRO_DEPTH == 512 && MACRO_WIDTH == 16) begin : g_512x16
      RM_IHPSG13_1P_512x16_c2_bm_bist u_macro (
        .A_CLK(clk), .A_MEN(enable), .A_WEN(write_en), .A_REN(read_en),
        .A_ADDR(macro_addr), .A_DIN(macro_din), .A_DLY(1'b1), .A_DOUT(macro_dout),
        .A_BM(mask_ones),
        .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0), .A_BIST_ADDR(zero_addr), .A_BIST_DIN(zero_data), .A_BIST_BM(zero_data));
    end else if (MACRO_DEPTH == 512) begin : g_512x32
      RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
        .A_CLK(clk), .A_MEN(enable), .A_WEN(write_en), .A_REN(read_en),
        .A_ADDR(macro_addr), .A_DIN(macro_din), .A_DLY(1'b1), .A_DOUT(macro_dout),
        .A_BM(mask_ones),
        .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0), .A_BIST_ADDR(zero_addr), .A_BIST_DIN(zero_data), .A_BIST_BM(zero_data));
    end else if (MACRO_WIDTH == 16) begin : g_1024x16
      RM_IHPSG13_1P_1024x16_c2_bm_bist u_macro (
        .A_CLK(clk), .A_MEN(enable), .A_WEN(write_en), .A_REN(read_en),
        .A_ADDR(macro_addr), .A_DIN(macro_din), .A_DLY(1'b1), .A_DOUT(macro_dout),
        .A_BM(mask_ones),
        .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0), .A_BIST_ADDR(zero_addr), .A_BIST_DIN(zero_data), .A_BIST_BM(zero_data));
    end else begin : g_1024x32
      RM_IHPSG13_1P_1024x32_c2_bm_bist u_macro (
        .A_CLK(clk), .A_MEN(enable), .A_WEN(write_en), .A_REN(read_en),
        .A_ADDR(macro_addr), .A_DIN(macro_din), .A_DLY(1'b1), .A_DOUT(macro_dout),
        .A_BM(mask_ones),
        .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0), .A_BIST_ADDR(zero_addr), .A_BIST_DIN(zero_data), .A_BIST_BM(zero_data));
    end
  endgenerate

endmodule
