// Two-flop synchronizers and reset synchronizer for the FFT engine.

module fft_sync #(
  parameter WIDTH = 1,
  parameter RESET = 1
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire [WIDTH-1:0] d,
  output wire [WIDTH-1:0] q
);

  reg [WIDTH-1:0] stage1;
  reg [WIDTH-1:0] stage2;

  generate
    if (RESET) begin : g_reset
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          stage1 <= {WIDTH{1'b0}};
          stage2 <= {WIDTH{1'b0}};
        end else begin
          stage1 <= d;
          stage2 <= stage1;
        end
      end
    end else begin : g_free
      always @(posedge clk) begin
        stage1 <= d;
        stage2 <= stage1;
      end
    end
  endgenerate

  assign q = stage2;

endmodule

// Asserts at once, releases two edges after the raw reset rises.
module fft_reset_sync (
  input  wire clk,
  input  wire rst_n,
  output wire rst_n_sync
);

  reg stage1;
  reg stage2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst_n_sync = stage2;

endmodule
