// Fixed delay of LENGTH advancing steps, in registers or in a two-port SRAM.

module fft_delay #(
  parameter LENGTH   = 8,
  parameter WIDTH    = 32,
  parameter USE_SRAM = 0
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             clear,
  input  wire             advance,
  input  wire [WIDTH-1:0] din,
  output wire [WIDTH-1:0] dout
);

  localparam ABITS = (LENGTH <= 2) ? 1 : $clog2(LENGTH);

  generate
    if (USE_SRAM) begin : g_sram
      // A read passes the SRAM's own output stage, read_q and out_q, so it
      // is issued three steps ahead of its use: read address = write address + 3.
      reg  [ABITS-1:0] write_ptr;
      wire [ABITS-1:0] read_ptr = write_ptr + 2'd3;
      wire [WIDTH-1:0] ram_data;
      reg  [WIDTH-1:0] read_q;
      reg  [WIDTH-1:0] out_q;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          write_ptr <= {ABITS{1'b0}};
        else if (clear)
          write_ptr <= {ABITS{1'b0}};
        else if (advance)
          write_ptr <= write_ptr + 1'b1;
      end

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          read_q <= {WIDTH{1'b0}};
          out_q  <= {WIDTH{1'b0}};
        end else if (advance) begin
          read_q <= ram_data;
          out_q  <= read_q;
        end
      end

      fft_mem_2p #(.DEPTH(LENGTH), .WIDTH(WIDTH), .ABITS(ABITS), .USE_SRAM(1)) u_mem (
        .clk(clk), .write_en(advance), .write_addr(write_ptr), .write_data(din),
        .read_en(advance), .read_addr(read_ptr), .read_data(ram_data));

      assign dout = out_q;
    end else begin : g_regs
      reg [WIDTH-1:0] taps [0:LENGTH-1];
      integer index;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          for (index = 0; index < LENGTH; index = index + 1)
            taps[index] <= {WIDTH{1'b0}};
        end else if (advance) begin
          taps[0] <= din;
          for (index = 1; index < LENGTH; index = index + 1)
            taps[index] <= taps[index-1];
        end
      end

      assign dout = taps[LENGTH-1];
    end
  endgenerate

endmodule
