// Bit-reversal reorder in one frame of memory, read and rewritten in place.

module fft_reorder #(
  parameter WIDTH    = 16,
  parameter LOG2N    = 10,
  parameter USE_SRAM = 0
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             clear,
  input  wire             advance,
  input  wire [LOG2N-1:0] position,
  input  wire [WIDTH-1:0] in_re,
  input  wire [WIDTH-1:0] in_im,
  output reg  [WIDTH-1:0] out_re,
  output reg  [WIDTH-1:0] out_im
);

  // Frames alternate between natural and bit-reversed addresses. Each step
  // reads the previous frame's word and rewrites the same address one step
  // later, so a read never meets the write to its own address.
  reg              reversed;
  reg [LOG2N-1:0]  write_addr_q;
  reg [WIDTH-1:0]  write_re_q;
  reg [WIDTH-1:0]  write_im_q;
  wire [LOG2N-1:0] position_reversed;
  wire [2*WIDTH-1:0] read_word;

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < LOG2N; bit_index = bit_index + 1) begin : g_reverse
      assign position_reversed[bit_index] = position[LOG2N-1-bit_index];
    end
  endgenerate

  wire [LOG2N-1:0] read_addr = reversed ? position_reversed : position;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      reversed <= 1'b0;
    else if (clear)
      reversed <= 1'b0;
    else if (advance && &position)
      reversed <= ~reversed;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_addr_q <= {LOG2N{1'b0}};
      write_re_q   <= {WIDTH{1'b0}};
      write_im_q   <= {WIDTH{1'b0}};
      out_re       <= {WIDTH{1'b0}};
      out_im       <= {WIDTH{1'b0}};
    end else if (advance) begin
      write_addr_q <= read_addr;
      write_re_q   <= in_re;
      write_im_q   <= in_im;
      out_re       <= read_word[2*WIDTH-1:WIDTH];
      out_im       <= read_word[WIDTH-1:0];
    end
  end

  // FRAME MEMORY
  fft_mem_2p #(.DEPTH(1 << LOG2N), .WIDTH(2*WIDTH), .ABITS(LOG2N), .USE_SRAM(USE_SRAM)) u_mem (
    .clk(clk), .write_en(advance), .write_addr(write_addr_q), .write_data({write_re_q, write_im_q}),
    .read_en(advance), .read_addr(read_addr), .read_data(read_word));

endmodule
