// Memories with one cycle of read latency, in a kit SRAM or in registers.

module fft_mem_2p #(
  parameter DEPTH    = 16,
  parameter WIDTH    = 32,
  parameter ABITS    = 4,
  parameter USE_SRAM = 0
) (
  input  wire             clk,
  input  wire             write_en,
  input  wire [ABITS-1:0] write_addr,
  input  wire [WIDTH-1:0] write_data,
  input  wire             read_en,
  input  wire [ABITS-1:0] read_addr,
  output wire [WIDTH-1:0] read_data
);

  generate
    if (USE_SRAM) begin : g_sram
      fft_ram_2p #(.DEPTH(DEPTH), .WIDTH(WIDTH), .ABITS(ABITS)) u_ram (
        .clk(clk), .write_en(write_en), .write_addr(write_addr), .write_data(write_data),
        .read_en(read_en), .read_addr(read_addr), .read_data(read_data));
    end else begin : g_regs
      reg [WIDTH-1:0] store [0:DEPTH-1];
      reg [WIDTH-1:0] data_q;

      always @(posedge clk) begin
        if (write_en)
          store[write_addr] <= write_data;
        if (read_en)
          data_q <= store[read_addr];
      end

      assign read_data = data_q;
    end
  endgenerate

endmodule

module fft_mem_1p #(
  parameter DEPTH    = 16,
  parameter WIDTH    = 32,
  parameter ABITS    = 4,
  parameter USE_SRAM = 0
) (
  input  wire             clk,
  input  wire             enable,
  input  wire             write_en,
  input  wire [ABITS-1:0] addr,
  input  wire [WIDTH-1:0] write_data,
  output wire [WIDTH-1:0] read_data
);

  generate
    if (USE_SRAM) begin : g_sram
      fft_ram_1p #(.DEPTH(DEPTH), .WIDTH(WIDTH), .ABITS(ABITS)) u_ram (
        .clk(clk), .enable(enable), .write_en(write_en), .addr(addr),
        .write_data(write_data), .read_data(read_data));
    end else begin : g_regs
      reg [WIDTH-1:0] store [0:DEPTH-1];
      reg [WIDTH-1:0] data_q;

      always @(posedge clk) begin
        if (enable && write_en)
          store[addr] <= write_data;
        if (enable && !write_en)
          data_q <= store[addr];
      end

      assign read_data = data_q;
    end
  endgenerate

endmodule
