// Streaming radix-2^2 single-path delay feedback FFT with a host port and a test clock mux.

module fft_top #(
`ifdef FFT_REDUCED
  parameter LOG2N        = 4,
  parameter WIDTH        = 8,
  parameter TWIDTH       = 8,
  parameter DL_SRAM_MIN  = 1024,
  parameter TW_SRAM_MIN  = 16,
  parameter REORDER_SRAM = 0
`else
  parameter LOG2N        = 10,
  parameter WIDTH        = 16,
  parameter TWIDTH       = 8,
  parameter DL_SRAM_MIN  = 32,
  parameter TW_SRAM_MIN  = 16,
  parameter REORDER_SRAM = 1
`endif
) (
  input  wire             clk,
  input  wire             hclk,
  input  wire             rst_n,
  input  wire             hrst_n,
  input  wire             test_mode,
  input  wire             in_valid,
  output wire             in_ready,
  input  wire [WIDTH-1:0] in_re,
  input  wire [WIDTH-1:0] in_im,
  output wire             out_valid,
  input  wire             out_ready,
  output wire [WIDTH-1:0] out_re,
  output wire [WIDTH-1:0] out_im,
  input  wire             h_sel,
  input  wire             h_write,
  input  wire [3:0]       h_addr,
  input  wire [31:0]      h_wdata,
  output wire [31:0]      h_rdata,
  output wire             h_ready
);

  localparam N = 1 << LOG2N;

  // Latency from the input register to the input of stage STAGE, in steps.
  function integer stage_latency;
    input integer stage;
    integer k;
    begin
      stage_latency = 1;
      for (k = 0; k < stage; k = k + 1) begin
        stage_latency = stage_latency + (N >> (k + 1)) + 1;
        if ((k % 2) == 1 && k < LOG2N - 1)
          stage_latency = stage_latency + 1;
      end
    end
  endfunction

  localparam REORDER_LATENCY = stage_latency(LOG2N);
  localparam TOTAL_LATENCY   = REORDER_LATENCY + N + 2;
  localparam FILL_BITS       = $clog2(TOTAL_LATENCY + 1);

  // CLOCKS
  // In test mode the host clock drives the datapath tree through this mux.
  wire clk_core;
  wire hclk_div2;
  reg  divider_q;

  sg13g2_mux2_2 u_clk_mux (.A0(clk), .A1(hclk), .S(test_mode), .X(clk_core));

  // hclk_div2 is defined on this buffer's output, after the divider register.
  sg13g2_buf_2 u_div_buf (.A(divider_q), .X(hclk_div2));

  // RESETS
  wire rst_core_n;
  wire rst_host_n;
  wire rst_div_n;
  wire rst_transfer_n;

  fft_reset_sync u_rst_core (.clk(clk_core),  .rst_n(rst_n),  .rst_n_sync(rst_core_n));
  fft_reset_sync u_rst_host (.clk(hclk),      .rst_n(hrst_n), .rst_n_sync(rst_host_n));
  fft_reset_sync u_rst_div  (.clk(hclk_div2), .rst_n(hrst_n), .rst_n_sync(rst_div_n));

  // The datapath ends of the host's transfers and the frame count follow the
  // host reset, not rst_n, so that a reset of either domain alone resets both
  // ends of each handshake or neither.
  fft_reset_sync u_rst_transfer (.clk(clk_core), .rst_n(hrst_n), .rst_n_sync(rst_transfer_n));

  always @(posedge hclk or negedge rst_host_n) begin
    if (!rst_host_n)
      divider_q <= 1'b0;
    else
      divider_q <= ~divider_q;
  end

  // HOST READY
  // The port opens once every domain behind it has left the host reset: the
  // datapath end of the transfers through a synchronizer, and the divided
  // domain, whose clock is a phase of hclk, directly.
  wire transfer_ready;
  reg  host_ready_q;

  fft_sync #(.WIDTH(1)) u_sync_ready (.clk(hclk), .rst_n(rst_host_n), .d(rst_transfer_n), .q(transfer_ready));

  always @(posedge hclk or negedge rst_host_n) begin
    if (!rst_host_n)
      host_ready_q <= 1'b0;
    else
      host_ready_q <= transfer_ready & rst_div_n;
  end

  assign h_ready = host_ready_q;

  // HOST PORT
  wire                run;
  wire                request;
  wire [1:0]          transfer_table;
  wire [LOG2N-1:0]    transfer_index;
  wire [2*TWIDTH-1:0] transfer_data;
  wire                ack_host;
  wire                scale_request;
  wire [LOG2N-1:0]    scale;
  wire                scale_ack_host;
  reg  [7:0]          frames_div_q;

  fft_host #(.LOG2N(LOG2N), .TWIDTH(TWIDTH)) u_host (
    .hclk(hclk), .hrst_n(rst_host_n),
    .h_sel(h_sel & host_ready_q), .h_write(h_write), .h_addr(h_addr), .h_wdata(h_wdata), .h_rdata(h_rdata),
    .ack(ack_host), .scale_ack(scale_ack_host), .frames(frames_div_q), .run(run),
    .request(request), .transfer_table(transfer_table), .transfer_index(transfer_index),
    .transfer_data(transfer_data), .scale_request(scale_request), .scale(scale));

  // CROSSINGS INTO THE DATAPATH
  wire run_core;
  wire request_core;
  reg  request_seen;

  // run_core has no reset, so no reset changes it between clock edges. The
  // table write below depends on it. hrst_n clears run, which then crosses
  // like any other change.
  fft_sync #(.WIDTH(1), .RESET(0)) u_sync_run (.clk(clk_core), .rst_n(1'b1), .d(run), .q(run_core));

  fft_sync #(.WIDTH(1)) u_sync_request (.clk(clk_core), .rst_n(rst_transfer_n), .d(request),      .q(request_core));
  fft_sync #(.WIDTH(1)) u_sync_ack     (.clk(hclk),     .rst_n(rst_host_n),     .d(request_seen), .q(ack_host));

  // TABLE WRITE
  // Table writes wait until the stream is stopped, since the tables are
  // single-port and are read at every step while running. The strobe is a
  // register, so that a reset can end a write but never start one, and the
  // address select is a copy of it without reset, so that a reset never
  // moves the address under a write. The acknowledge follows the write.
  reg  table_write_q;
  reg  table_select_q;
  wire table_write_next = (request_core ^ request_seen) & ~run_core & ~table_write_q;

  always @(posedge clk_core or negedge rst_transfer_n) begin
    if (!rst_transfer_n) begin
      request_seen  <= 1'b0;
      table_write_q <= 1'b0;
    end else begin
      table_write_q <= table_write_next;
      if (table_write_q)
        request_seen <= request_core;
    end
  end

  always @(posedge clk_core)
    table_select_q <= table_write_next;

  // SCHEDULE TRANSFER
  // Taken while the stream runs too. SCALE is held in the host until the
  // acknowledge returns, so it is stable when the request arrives.
  wire             scale_request_core;
  reg              scale_seen;
  reg  [LOG2N-1:0] schedule_core;

  fft_sync #(.WIDTH(1)) u_sync_scale_request (.clk(clk_core), .rst_n(rst_transfer_n), .d(scale_request), .q(scale_request_core));
  fft_sync #(.WIDTH(1)) u_sync_scale_ack     (.clk(hclk),     .rst_n(rst_host_n),  .d(scale_seen),    .q(scale_ack_host));

  always @(posedge clk_core or negedge rst_transfer_n) begin
    if (!rst_transfer_n) begin
      scale_seen    <= 1'b0;
      schedule_core <= {LOG2N{1'b1}};
    end else if (scale_request_core ^ scale_seen) begin
      scale_seen    <= scale_request_core;
      schedule_core <= scale;
    end
  end

  // STREAM CONTROL
  wire                 clear = ~run_core;
  reg                  ready_q;
  reg  [1:0]           fifo_count;
  reg  [LOG2N-1:0]     step;
  reg  [FILL_BITS-1:0] fill;
  reg  [WIDTH-1:0]     in_re_q;
  reg  [WIDTH-1:0]     in_im_q;

  assign in_ready = ready_q & run_core;

  wire advance     = in_valid & in_ready;
  wire primed      = (fill == TOTAL_LATENCY[FILL_BITS-1:0]);
  wire push        = advance & primed;
  wire pop         = out_valid & out_ready;
  wire [1:0] count_next = fifo_count + {1'b0, push} - {1'b0, pop};

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      ready_q    <= 1'b0;
      fifo_count <= 2'd0;
      step       <= {LOG2N{1'b0}};
      fill       <= {FILL_BITS{1'b0}};
    end else if (clear) begin
      ready_q    <= 1'b0;
      fifo_count <= 2'd0;
      step       <= {LOG2N{1'b0}};
      fill       <= {FILL_BITS{1'b0}};
    end else begin
      ready_q    <= (count_next <= 2'd1);
      fifo_count <= count_next;
      if (advance) begin
        step <= step + 1'b1;
        if (!primed)
          fill <= fill + 1'b1;
      end
    end
  end

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      in_re_q <= {WIDTH{1'b0}};
      in_im_q <= {WIDTH{1'b0}};
    end else if (advance) begin
      in_re_q <= in_re;
      in_im_q <= in_im;
    end
  end

  // A frame keeps the schedule copied with its first sample.
  reg [LOG2N-1:0] schedule_input;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)
      schedule_input <= {LOG2N{1'b1}};
    else if (advance && step == {LOG2N{1'b0}})
      schedule_input <= schedule_core;
  end

  // FRAME COUNT
  // Counted on the datapath clock under the host reset and passed to the
  // divided host clock in Gray code, so that the code moves one step at a
  // time whatever rst_n does. The frame end comes from the stream, which
  // rst_n clears at any time, so it is sampled twice before it is counted.
  // A reset can only lower it.
  wire       frame_done;
  reg  [7:0] frames_core;
  reg  [7:0] frames_gray_q;
  wire [7:0] frames_gray_div;

  fft_sync #(.WIDTH(1)) u_sync_frame_done (.clk(clk_core), .rst_n(rst_transfer_n), .d(advance & (&step)), .q(frame_done));

  always @(posedge clk_core or negedge rst_transfer_n) begin
    if (!rst_transfer_n) begin
      frames_core   <= 8'd0;
      frames_gray_q <= 8'd0;
    end else begin
      if (frame_done)
        frames_core <= frames_core + 1'b1;
      frames_gray_q <= frames_core ^ (frames_core >> 1);
    end
  end

  fft_sync #(.WIDTH(8)) u_sync_frames (.clk(hclk_div2), .rst_n(rst_div_n), .d(frames_gray_q), .q(frames_gray_div));

  integer gray_bit;
  reg [7:0] frames_binary;
  always @(*) begin
    frames_binary[7] = frames_gray_div[7];
    for (gray_bit = 6; gray_bit >= 0; gray_bit = gray_bit - 1)
      frames_binary[gray_bit] = frames_binary[gray_bit+1] ^ frames_gray_div[gray_bit];
  end

  always @(posedge hclk_div2 or negedge rst_div_n) begin
    if (!rst_div_n)
      frames_div_q <= 8'd0;
    else
      frames_div_q <= frames_binary;
  end

  // PIPELINE
  wire [(LOG2N+1)*WIDTH-1:0] chain_re;
  wire [(LOG2N+1)*WIDTH-1:0] chain_im;
  wire [(LOG2N+1)*LOG2N-1:0] chain_schedule;

  assign chain_re[WIDTH-1:0] = in_re_q;
  assign chain_im[WIDTH-1:0] = in_im_q;
  assign chain_schedule[LOG2N-1:0] = schedule_input;

  genvar stage;
  generate
    for (stage = 0; stage < LOG2N; stage = stage + 1) begin : g_stage
      localparam SPAN        = N >> (stage + 1);
      localparam HAS_MUL     = (stage % 2 == 1) && (stage < LOG2N - 1);
      localparam PAIR        = stage / 2;
      localparam LOG2NS      = LOG2N - 2 * PAIR;
      localparam [LOG2N-1:0] BF_OFFSET  = stage_latency(stage);
      localparam [LOG2N-1:0] MUL_OFFSET = stage_latency(stage) + SPAN + 1;

      wire [LOG2N-1:0] bf_position = step - BF_OFFSET;
      wire [WIDTH-1:0] bf_re;
      wire [WIDTH-1:0] bf_im;
      reg  [LOG2N-1:0] schedule_stage;

      // The stage takes the frame's schedule over with the frame's first
      // sample. Its arithmetic runs only in the second half of a span, so the
      // bit is settled before it is used.
      always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n)
          schedule_stage <= {LOG2N{1'b1}};
        else if (advance && bf_position == {LOG2N{1'b0}})
          schedule_stage <= chain_schedule[stage*LOG2N +: LOG2N];
      end

      assign chain_schedule[(stage+1)*LOG2N +: LOG2N] = schedule_stage;

      fft_bf #(.WIDTH(WIDTH), .LOG2N(LOG2N), .SPAN(SPAN), .ROTATE(stage % 2),
               .USE_SRAM(SPAN >= DL_SRAM_MIN)) u_bf (
        .clk(clk_core), .rst_n(rst_core_n), .clear(clear), .advance(advance),
        .position(bf_position), .scale(schedule_stage[stage]),
        .in_re(chain_re[stage*WIDTH +: WIDTH]), .in_im(chain_im[stage*WIDTH +: WIDTH]),
        .out_re(bf_re), .out_im(bf_im));

      if (HAS_MUL) begin : g_mul
        wire [LOG2N-1:0] mul_position = step - MUL_OFFSET;

        fft_cmul #(.WIDTH(WIDTH), .TWIDTH(TWIDTH), .LOG2N(LOG2N), .LOG2NS(LOG2NS),
                   .USE_SRAM((1 << LOG2NS) >= TW_SRAM_MIN)) u_mul (
          .clk(clk_core), .rst_n(rst_core_n), .advance(advance), .position(mul_position),
          .in_re(bf_re), .in_im(bf_im),
          .table_write(table_write_q && transfer_table == PAIR), .table_select(table_select_q),
          .table_addr(transfer_index[LOG2NS-1:0]), .table_data(transfer_data),
          .out_re(chain_re[(stage+1)*WIDTH +: WIDTH]), .out_im(chain_im[(stage+1)*WIDTH +: WIDTH]));
      end else begin : g_pass
        assign chain_re[(stage+1)*WIDTH +: WIDTH] = bf_re;
        assign chain_im[(stage+1)*WIDTH +: WIDTH] = bf_im;
      end
    end
  endgenerate

  // OUTPUT ORDER
  localparam [LOG2N-1:0] REORDER_OFFSET = REORDER_LATENCY;
  wire [LOG2N-1:0] reorder_position = step - REORDER_OFFSET;
  wire [WIDTH-1:0] result_re;
  wire [WIDTH-1:0] result_im;

  fft_reorder #(.WIDTH(WIDTH), .LOG2N(LOG2N), .USE_SRAM(REORDER_SRAM)) u_reorder (
    .clk(clk_core), .rst_n(rst_core_n), .clear(clear), .advance(advance),
    .position(reorder_position),
    .in_re(chain_re[LOG2N*WIDTH +: WIDTH]), .in_im(chain_im[LOG2N*WIDTH +: WIDTH]),
    .out_re(result_re), .out_im(result_im));

  // OUTPUT QUEUE
  // Two entries, so that in_ready comes from a register and not from out_ready.
  reg [2*WIDTH-1:0] queue_head;
  reg [2*WIDTH-1:0] queue_tail;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      queue_head <= {2*WIDTH{1'b0}};
      queue_tail <= {2*WIDTH{1'b0}};
    end else if (pop) begin
      queue_head <= (fifo_count == 2'd2) ? queue_tail : {result_re, result_im};
      if (push)
        queue_tail <= {result_re, result_im};
    end else if (push) begin
      if (fifo_count == 2'd0)
        queue_head <= {result_re, result_im};
      else
        queue_tail <= {result_re, result_im};
    end
  end

  assign out_valid = (fifo_count != 2'd0);
  assign out_re    = queue_head[2*WIDTH-1:WIDTH];
  assign out_im    = queue_head[WIDTH-1:0];

endmodule
