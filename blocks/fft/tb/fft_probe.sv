`timescale 1ns / 1ps

module fft_probe #(
  parameter int LOG2N = 4
);

  localparam int PAIRS = (LOG2N - 1) / 2;

  // TABLE WRITES
  // The write enable of each multiplier's table, as the table sees it
  wire [PAIRS-1:0] table_writes;

  genvar pair;
  generate
    for (pair = 0; pair < PAIRS; pair++) begin : g_pair
      assign table_writes[pair] = dut.g_stage[2*pair+1].g_mul.u_mul.table_write;
    end
  endgenerate

  // HOLDING REGISTER AND PENDING WORDS
  // Every word taken allows one table write. A host reset drops a pending
  // word, written or not, by the time h_ready rises.
  logic [63:0] holding_before = '0;
  int          words_allowed  = 0;

  wire [63:0] holding = 64'({dut.u_host.transfer_table, dut.u_host.transfer_index,
                             dut.u_host.transfer_data});

  initial
    fft_tb.probe_present = 1'b1;

  always @(posedge dut.hclk)
    if (dut.u_host.write_tw_data && !dut.u_host.busy)
      words_allowed++;

  always @(posedge fft_tb.h_ready)
    words_allowed = 0;

  always @(posedge dut.clk_core) begin
    if (|table_writes) begin
      if (holding != holding_before)
        fft_tb.report_failure($sformatf(
            "table write at %0.2f ns in the cycle the holding register changed (0x%0h to 0x%0h)",
            $realtime, holding_before, holding));
      if (words_allowed == 0)
        fft_tb.report_failure($sformatf("table write at %0.2f ns with no word pending", $realtime));
      else
        words_allowed--;
    end
    holding_before = holding;
  end

endmodule

bind fft_tb fft_probe #(.LOG2N(LOG2N)) u_probe ();
