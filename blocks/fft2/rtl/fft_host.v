// Host register port of the FFT engine, in the hclk domain.

module fft_host #(
  parameter LOG2N  = 10,
  parameter TWIDTH = 16
) (
  input  wire                hclk,
  input  wire                hrst_n,
  input  wire                h_sel,
  input  wire                h_write,
  input  wire [3:0]          h_addr,
  input  wire [31:0]         h_wdata,
  output reg  [31:0]         h_rdata,
  input  wire                ack,
  input  wire                scale_ack,
  input  wire [7:0]          frames,
  output reg                 run,
  output reg                 request,
  output reg  [1:0]          transfer_table,
  output reg  [LOG2N-1:0]    transfer_index,
  output reg  [2*TWIDTH-1:0] transfer_data,
  output reg                 scale_request,
  output reg  [LOG2N-1:0]    scale
);

  localparam ADDR_CTRL    = 4'd0;
  localparam ADDR_STATUS  = 4'd1;
  localparam ADDR_TW_ADDR = 4'd2;
  localparam ADDR_TW_DATA = 4'd3;
  localparam ADDR_SCALE   = 4'd4;

  reg  [1:0]       table_select;
  reg  [LOG2N-1:0] table_index;
  reg              overrun;
  wire             busy       = request ^ ack;
  wire             scale_busy = scale_request ^ scale_ack;

  wire write_ctrl    = h_sel && h_write && h_addr == ADDR_CTRL;
  wire write_tw_addr = h_sel && h_write && h_addr == ADDR_TW_ADDR;
  wire write_tw_data = h_sel && h_write && h_addr == ADDR_TW_DATA;
  wire write_scale   = h_sel && h_write && h_addr == ADDR_SCALE;

  // CONTROL REGISTERS
  always @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      run          <= 1'b0;
      request      <= 1'b0;
      table_select <= 2'd0;
      table_index  <= {LOG2N{1'b0}};
      overrun      <= 1'b0;
    end else begin
      if (write_ctrl) begin
        run     <= h_wdata[0];
        overrun <= 1'b0;
      end
      if (write_tw_addr) begin
        table_index  <= h_wdata[LOG2N-1:0];
        table_select <= h_wdata[17:16];
      end
      if (write_tw_data) begin
        if (busy) begin
          overrun <= 1'b1;
        end else begin
          request     <= ~request;
          table_index <= table_index + 1'b1;
        end
      end
      if (write_scale && scale_busy)
        overrun <= 1'b1;
    end
  end

  // SCALING SCHEDULE
  // SCALE is also the held data of the schedule transfer, so it changes only
  // while no transfer is pending.
  always @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      scale_request <= 1'b0;
      scale         <= {LOG2N{1'b1}};
    end else if (write_scale && !scale_busy) begin
      scale_request <= ~scale_request;
      scale         <= h_wdata[LOG2N-1:0];
    end
  end

  // TRANSFER HOLDING REGISTER
  // No reset, so the word stays put while a host reset ends a table write
  // that is taking it.
  always @(posedge hclk) begin
    if (write_tw_data && !busy) begin
      transfer_table <= table_select;
      transfer_index <= table_index;
      transfer_data  <= h_wdata[2*TWIDTH-1:0];
    end
  end

  // READ DATA
  always @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n)
      h_rdata <= 32'd0;
    else if (h_sel && !h_write) begin
      case (h_addr)
        ADDR_CTRL:    h_rdata <= {31'd0, run};
        ADDR_STATUS:  h_rdata <= {16'd0, frames, 4'd0, scale_busy, overrun, run, busy};
        ADDR_TW_ADDR: h_rdata <= {14'd0, table_select, {(16-LOG2N){1'b0}}, table_index};
        ADDR_SCALE:   h_rdata <= {{(32-LOG2N){1'b0}}, scale};
        default:      h_rdata <= 32'd0;
      endcase
    end
  end

endmodule
