// Reset-skew bench for the synthesized fft_top: twiddle table writes and the frame count.

`timescale 1ns / 1ps

module fft_skew_tb;

  localparam logic [3:0] ADDR_CTRL    = 4'd0;
  localparam logic [3:0] ADDR_STATUS  = 4'd1;
  localparam logic [3:0] ADDR_TW_ADDR = 4'd2;
  localparam logic [3:0] ADDR_TW_DATA = 4'd3;

  localparam int  ENTRIES   = 16;
  localparam real CLK_NS    = 10.0;
  localparam real SETUP_NS  = 1.0;    // the kit SRAM model's setup check on every input
  localparam int  HOLD_CLKS = 4;

  // DESIGN
  logic        clk       = 1'b0;
  logic        hclk      = 1'b0;
  logic        rst_n     = 1'b1;
  logic        hrst_n    = 1'b1;
  logic        in_valid  = 1'b0;
  logic [7:0]  in_re     = 8'd0;
  logic [7:0]  in_im     = 8'd0;
  logic        h_sel     = 1'b0;
  logic        h_write   = 1'b0;
  logic [3:0]  h_addr    = 4'd0;
  logic [31:0] h_wdata   = 32'd0;
  wire         in_ready;
  wire         out_valid;
  wire  [7:0]  out_re;
  wire  [7:0]  out_im;
  wire  [31:0] h_rdata;
  wire         h_ready;

  fft_top dut (
    .clk(clk), .hclk(hclk), .rst_n(rst_n), .hrst_n(hrst_n), .test_mode(1'b0),
    .in_valid(in_valid), .in_ready(in_ready), .in_re(in_re), .in_im(in_im),
    .out_valid(out_valid), .out_ready(1'b1), .out_re(out_re), .out_im(out_im),
    .h_sel(h_sel), .h_write(h_write), .h_addr(h_addr), .h_wdata(h_wdata),
    .h_rdata(h_rdata), .h_ready(h_ready));

  // SRAM pins, its storage and the divided clock, named as in the netlist
  `include "fft_skew_probes.svh"

  // OPTIONS
  string plan_file  = "";
  int    seed       = 1;
  int    point      = 0;    // every reset delay is drawn again when it changes
  real   hclk_ns    = 7.7;
  real   hclk_phase = 0.0;

  // CLOCKS
  // clk rises at 5 ns and every 10 ns after. hclk rises at 5 ns plus the
  // phase plus whole periods. Each rise is placed from the absolute time, so
  // a new period and phase take effect from the next rise, and they are only
  // changed while both resets are asserted.
  initial
    forever begin
      #(CLK_NS / 2.0) clk = 1'b1;
      #(CLK_NS / 2.0) clk = 1'b0;
    end

  initial
    forever begin : hclk_cycle
      real first;
      real rise;
      first = CLK_NS / 2.0 + hclk_phase;
      rise  = first + hclk_ns * $ceil(($realtime + hclk_ns / 2.0 - first) / hclk_ns - 1.0e-6);
      #(rise - $realtime) hclk = 1'b1;
      #(hclk_ns / 2.0) hclk = 1'b0;
    end

  // RANDOM NUMBERS
  int unsigned random_state = 32'h9e37_79b9;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // FAILURES
  // A point collects the classes of its failures and keeps its first message.
  bit    point_failed  = 1'b0;
  string failed_classes = "";
  string first_message  = "";

  function automatic void fail(string failure_class, string message);
    if (!point_failed)
      first_message = $sformatf("%0s: %0s", failure_class, message);
    point_failed = 1'b1;
    if (failed_classes.len() == 0)
      failed_classes = failure_class;
    else if (!has_class(failure_class))
      failed_classes = {failed_classes, ",", failure_class};
  endfunction

  function automatic bit has_class(string failure_class);
    string padded = {",", failed_classes, ","};
    string wanted = {",", failure_class, ","};
    for (int index = 0; index + wanted.len() <= padded.len(); index++)
      if (padded.substr(index, index + wanted.len() - 1) == wanted)
        return 1'b1;
    return 1'b0;
  endfunction

  // HOST RESETS
  int host_resets = 0;

  always @(negedge hrst_n)
    host_resets++;

  // STREAM
  // Samples are offered on the falling edge of clk and counted on the rising
  // edge that takes them. Their values do not matter here, and zeros keep the
  // datapath quiet, which makes the runs about three times faster.
  bit streaming      = 1'b0;
  int sample_target  = 0;
  int samples_taken  = 0;

  always @(posedge clk)
    if (in_valid === 1'b1 && in_ready === 1'b1)
      samples_taken++;

  always @(negedge clk)
    in_valid = streaming && samples_taken < sample_target;

  // HOST PORT
  // An access is driven on the falling edge of hclk and is taken on the
  // first rising edge that finds h_ready high. Read data is taken on the
  // next falling edge, and only counts if no host reset came in between.
  bit          read_valid;
  logic [31:0] read_data;
  real         access_end = -1.0;

  task automatic host_access(input bit write, input logic [3:0] addr, input logic [31:0] data);
    int resets_before;
    int waited = 0;
    if ($realtime != access_end)
      @(negedge hclk);
    h_sel   = 1'b1;
    h_write = write;
    h_addr  = addr;
    h_wdata = data;
    @(posedge hclk);
    while (h_ready !== 1'b1 && waited < 400) begin
      waited++;
      @(posedge hclk);
    end
    resets_before = host_resets;
    if (waited >= 400)
      fail("setup", $sformatf("h_ready stayed low for 400 hclk cycles at %0.3f ns", $realtime));
    if (write)
      host_taken(addr, data);
    @(negedge hclk);
    h_sel      = 1'b0;
    h_write    = 1'b0;
    read_data  = h_rdata;
    read_valid = !write && waited < 400 && hrst_n === 1'b1 && host_resets == resets_before;
    access_end = $realtime;
    if (read_valid && addr == ADDR_STATUS)
      status_seen(read_data);
  endtask

  task automatic host_write(input logic [3:0] addr, input logic [31:0] data);
    host_access(1'b1, addr, data);
  endtask

  task automatic host_read(input logic [3:0] addr);
    host_access(1'b0, addr, 32'd0);
  endtask

  task automatic wait_not_busy(input string what);
    int polls = 0;
    do begin
      host_read(ADDR_STATUS);
      polls++;
    end while (!(read_valid && read_data[0] === 1'b0) && polls < 200);
    if (!(read_valid && read_data[0] === 1'b0))
      fail(what, $sformatf("busy did not clear within 200 STATUS reads (last 0x%08x)", read_data));
  endtask

  task automatic wait_host_ready();
    int waited = 0;
    while (h_ready !== 1'b1 && waited < 400) begin
      waited++;
      @(posedge hclk);
    end
    if (h_ready !== 1'b1)
      fail("setup", "h_ready did not rise within 400 hclk cycles");
  endtask

  // TABLE MODEL
  // latest holds the word that the host wrote last at each index, pending
  // the index of a transfer that was still waiting at the reset.
  logic [15:0] latest [ENTRIES];
  logic [15:0] previous [ENTRIES];
  bit          known  [ENTRIES];
  logic [3:0]  table_index = 4'd0;
  int          pending = -1;

  task automatic host_taken(input logic [3:0] addr, input logic [31:0] data);
    if (addr == ADDR_TW_ADDR)
      table_index = data[3:0];
    if (addr == ADDR_TW_DATA) begin
      previous[table_index] = latest[table_index];
      latest[table_index] = data[15:0];
      known[table_index]  = 1'b1;
      table_index++;
    end
  endtask

  // SRAM WRITES
  // The model writes on the rising edge of A_CLK with A_MEN and A_WEN high.
  // A write must have its enable, address and data steady for the model's
  // setup time and must carry a word the host wrote, at its index. A write
  // whose enable falls inside that time is a write cut short: it is judged
  // like a whole one, and the table check decides what it left. The edge is
  // judged 10 ps after it, so that a change in the same time step as the
  // edge counts, whichever order the simulator runs them in. Hold beyond
  // that is not checked, since no input here moves less than one cell delay
  // after the clock edge that moves it.
  localparam real EDGE_NS = 0.01;

  bit  sram_armed     = 1'b0;
  int  sram_writes    = 0;
  real request_rise   = -1.0e9;
  real request_fall   = -1.0e9;
  real address_change = -1.0e9;
  real data_change    = -1.0e9;
  wire sram_request   = sram_men & sram_wen;

  always @(sram_request)
    if (sram_request === 1'b0)
      request_fall = $realtime;
    else
      request_rise = $realtime;

  always @(sram_addr)
    address_change = $realtime;

  always @(sram_din)
    data_change = $realtime;

  always @(posedge sram_clk)
    if (sram_armed) begin : edge_check
      real  edge_time;
      logic sampled;
      edge_time = $realtime;
      sampled   = sram_request;
      #(EDGE_NS);
      check_sram_edge(edge_time, sampled);
    end

  task automatic check_sram_edge(input real edge_time, input logic sampled);
    real window  = edge_time - SETUP_NS;
    bit  writing = sampled === 1'b1;
    bit  touched = writing || request_rise >= window || request_fall >= window;
    if (sampled !== 1'b0 && sampled !== 1'b1) begin
      fail("write", $sformatf("A_MEN & A_WEN is %b at the clock edge at %0.3f ns", sampled, edge_time));
      return;
    end
    if (!touched)
      return;
    if (writing)
      sram_writes++;
    if (request_rise >= window)
      fail("write", $sformatf("write enable rose %0.3f ns %0s the clock edge at %0.3f ns (address 0x%02x, data 0x%04x)",
                              abs_ns(edge_time - request_rise), request_rise > edge_time ? "after" : "before",
                              edge_time, sram_addr, sram_din));
    else if (address_change >= window)
      fail("write", $sformatf("address moved %0.3f ns %0s the clock edge at %0.3f ns under a write (now 0x%02x)",
                              abs_ns(edge_time - address_change), address_change > edge_time ? "after" : "before",
                              edge_time, sram_addr));
    else if (data_change >= window)
      fail("write", $sformatf("data moved %0.3f ns %0s the clock edge at %0.3f ns under a write",
                              abs_ns(edge_time - data_change), data_change > edge_time ? "after" : "before",
                              edge_time));
    else if (^{sram_addr, sram_din} === 1'bx || sram_addr[7:4] != 4'd0 || !known[sram_addr[3:0]] ||
             sram_din !== latest[sram_addr[3:0]])
      fail("write", $sformatf("%0s write of 0x%04x at address 0x%02x at %0.3f ns, which no host write asked for",
                              writing ? "a" : "a cut", sram_din, sram_addr, edge_time));
  endtask

  function automatic real abs_ns(input real value);
    return value < 0.0 ? -value : value;
  endfunction

  // FRAME COUNT
  // After the count has settled at frames_held, the synchronizer output and
  // frames_div_q are sampled on every rising edge of hclk while hrst_n is
  // high, and every STATUS read that completes is judged the same way.
  bit       frames_armed  = 1'b0;
  bit       frames_host   = 1'b0;
  int       frames_held   = 0;
  int       status_frames = -1;
  bit [2:0] zero_seen     = 3'b000;
  int       judged [3];

  function automatic logic [7:0] gray_to_binary(input logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int bit_index = 6; bit_index >= 0; bit_index--)
      binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    return binary;
  endfunction

  task automatic frames_seen(input int source, input string name, input logic [7:0] value);
    if (!frames_armed)
      return;
    judged[source]++;
    if (^value === 1'bx)
      fail("count", $sformatf("%0s is %b at %0.3f ns", name, value, $realtime));
    else if (value != frames_held[7:0] && value != 8'd0)
      fail("count", $sformatf("%0s shows %0d at %0.3f ns while the count holds %0d, a skipped code or a step back",
                              name, value, $realtime, frames_held));
    else if (value == 8'd0 && !frames_host)
      fail("cleared", $sformatf("%0s shows 0 at %0.3f ns after rst_n alone (held %0d)",
                                name, $realtime, frames_held));
    else if (value == 8'd0)
      zero_seen[source] = 1'b1;
    else if (zero_seen[source])
      fail("stale", $sformatf("%0s shows %0d again at %0.3f ns after it read 0 following hrst_n",
                              name, value, $realtime));
  endtask

  task automatic status_seen(input logic [31:0] status);
    status_frames = status[15:8];
    frames_seen(2, "STATUS", status[15:8]);
  endtask

  always @(posedge hclk)
    if (hrst_n === 1'b1) begin
      frames_seen(0, "the hclk_div2 synchronizer output", gray_to_binary(frames_gray_sync));
      frames_seen(1, "frames_div_q", frames_div);
    end

  // RESETS
  task automatic reset_both(input real period, input real phase);
    sram_armed   = 1'b0;
    frames_armed = 1'b0;
    streaming    = 1'b0;
    @(negedge clk);
    rst_n      = 1'b0;
    hrst_n     = 1'b0;
    hclk_ns    = period;
    hclk_phase = phase;
    repeat (HOLD_CLKS) @(negedge clk);
    repeat (HOLD_CLKS) @(negedge hclk);
    rst_n  = 1'b1;
    hrst_n = 1'b1;
    wait_host_ready();
    repeat (4) @(negedge clk);
  endtask

  // Asserts one reset at the current time and holds it for HOLD_CLKS cycles
  // of the slower clock.
  task automatic pulse_reset(input bit host);
    real hold = HOLD_CLKS * (hclk_ns > CLK_NS ? hclk_ns : CLK_NS);
    if (host)
      hrst_n = 1'b0;
    else
      rst_n = 1'b0;
    #(hold);
    rst_n  = 1'b1;
    hrst_n = 1'b1;
  endtask

  // TABLE POINTS
  // Every point starts from the full reset, which leaves both toggles of the
  // transfer at 0, and from a table that holds what the model says: all 16
  // entries are loaded in the first table point of a run and again after a
  // point fails, and otherwise carried over from the point before.
  // idle: one word written and done with run at 0, so both toggles are at 1,
  // and the reset falls offset ns after a rising edge of clk.
  // waiting: one word written while the stream runs, so that it waits for
  // run to fall, and the reset as for idle.
  // writing: one word written with run at 0, and the reset falls offset ns
  // after its write enable rises at the SRAM.
  localparam int IDLE    = 0;
  localparam int WAITING = 1;
  localparam int WRITING = 2;

  bit table_loaded = 1'b0;

  task automatic write_word(input int index);
    host_write(ADDR_TW_ADDR, index);
    host_write(ADDR_TW_DATA, random_word() & 32'h0000_ffff);
  endtask

  task automatic run_table_point(input int mode, input bit host, input real offset);
    logic [15:0] stored;
    int          words = 0;
    int          cycles = 0;
    sram_armed = 1'b1;
    if (!table_loaded) begin
      for (int index = 0; index < ENTRIES; index++) begin
        write_word(index);
        wait_not_busy("setup");
        words++;
      end
      // An even number of words leaves the toggles at 0 again.
      table_loaded = 1'b1;
    end
    if (mode == IDLE) begin
      write_word(random_word() % ENTRIES);
      wait_not_busy("setup");
      words++;
    end
    if (sram_writes != words)
      fail("setup", $sformatf("the SRAM pins showed %0d writes for %0d words", sram_writes, words));

    if (mode == WAITING) begin
      host_write(ADDR_CTRL, 32'd1);
      sample_target = 1 << 30;
      streaming     = 1'b1;
      repeat (8) @(negedge clk);
    end
    if (mode != IDLE) begin
      pending = random_word() % ENTRIES;
      write_word(pending);
    end
    if (mode == WAITING) begin
      repeat (4) @(negedge clk);
      host_read(ADDR_STATUS);
      if (!(read_valid && read_data[1:0] === 2'b11))
        fail("setup", $sformatf("STATUS 0x%08x with a word waiting, expected run and busy", read_data));
    end

    if (mode == WRITING) begin
      while (sram_request !== 1'b1 && cycles < 400) begin
        cycles++;
        @(sram_request or negedge clk);
      end
      if (sram_request !== 1'b1)
        fail("setup", "the last word never reached the SRAM's write enable");
    end else
      @(posedge clk);
    #(offset);
    pulse_reset(host);
    wait_host_ready();
    repeat (4) @(negedge clk);

    // A transfer pending at rst_n alone is still performed once run is 0.
    if (mode == WAITING && !host)
      host_write(ADDR_CTRL, 32'd0);
    streaming = 1'b0;
    wait_not_busy("transfer");
    repeat (8) @(negedge clk);

    // The entry of a transfer dropped by hrst_n may hold either word, and the
    // model takes the one it holds.
    for (int index = 0; index < ENTRIES; index++) begin
      stored = table_entry(index);
      if (host && index == pending) begin
        if (stored !== latest[index] && stored !== previous[index])
          fail("table", $sformatf("entry %0d holds 0x%04x, neither the word pending at hrst_n (0x%04x) nor the one before (0x%04x)",
                                  index, stored, latest[index], previous[index]));
        latest[index] = stored;
      end else if (stored !== latest[index])
        fail("table", $sformatf("entry %0d holds 0x%04x after the reset, 0x%04x was written", index, stored, latest[index]));
    end
    sram_armed = 1'b0;
  endtask

  // FRAME COUNT POINTS
  // The stream runs until frames_held frames are in, and STATUS is read until
  // it shows that count. The reset then falls offset ns from a rising edge
  // of hclk_div2, and STATUS is read for 32 more hclk cycles after h_ready.
  task automatic run_frames_point(input int frames, input bit host, input real offset, input bit carried);
    int reads = 0;
    int cycles = 0;
    bit pulsed = 1'b0;
    sram_armed = 1'b1;
    if (!carried) begin
      host_write(ADDR_CTRL, 32'd1);
      samples_taken = 0;
      sample_target = frames * ENTRIES;
      streaming     = 1'b1;
      while (samples_taken < sample_target && cycles < 2 * sample_target + 100) begin
        cycles++;
        @(negedge clk);
      end
      streaming = 1'b0;
      if (samples_taken < sample_target) begin
        fail("setup", $sformatf("the stream took %0d of %0d samples in %0d clk cycles",
                                samples_taken, sample_target, cycles));
        sram_armed = 1'b0;
        return;
      end
    end

    frames_held = frames % 256;
    frames_host = host;
    zero_seen   = 3'b000;
    for (int source = 0; source < 3; source++)
      judged[source] = 0;
    do begin
      host_read(ADDR_STATUS);
      reads++;
    end while (!(read_valid && read_data[15:8] == frames_held) && reads < 100);
    if (!(read_valid && read_data[15:8] == frames_held)) begin
      fail("setup", $sformatf("STATUS did not reach %0d frames (last 0x%08x)", frames_held, read_data));
      sram_armed = 1'b0;
      return;
    end
    frames_armed = 1'b1;

    @(posedge hclk_div2);
    fork
      begin
        #(2.0 * hclk_ns + offset);
        pulse_reset(host);
        pulsed = 1'b1;
      end
      // STATUS is read without a break across the reset.
      while (!pulsed)
        host_read(ADDR_STATUS);
    join
    wait_host_ready();
    repeat (32) host_read(ADDR_STATUS);

    if (judged[0] == 0 || judged[1] == 0 || judged[2] == 0)
      fail("setup", $sformatf("values judged: %0d from the synchronizer, %0d from frames_div_q, %0d STATUS reads",
                              judged[0], judged[1], judged[2]));
    if (host && status_frames != 0)
      fail("stale", $sformatf("STATUS shows %0d frames at the end, 0 after hrst_n", status_frames));
    if (!host && status_frames != frames_held)
      fail("cleared", $sformatf("STATUS shows %0d frames at the end, %0d before rst_n", status_frames, frames_held));
    frames_armed = 1'b0;
    sram_armed   = 1'b0;
  endtask

  // WATCHDOG
  // No point needs anywhere near 200 us, so a stuck one ends the run, which
  // then reports fewer points than its plan.
  real point_start = 0.0;

  always #(1000.0)
    if ($realtime - point_start > 200000.0) begin
      $display("SKEW STUCK point %0d at %0.3f ns", point, $realtime);
      $finish;
    end

  // POINTS
  // Each line of the plan is: id case reset hclk_ns phase_ns offset_ns, where
  // case is table_idle, table_waiting, table_writing or frames_N and reset is
  // rst_n or hrst_n. A frame count point after rst_n alone that ended with the count
  // intact hands it on to the next point if that point repeats it with the
  // same clocks, which then starts without the full reset and the stream.
  initial begin
    int    plan;
    int    id;
    int    frames;
    int    points;
    string case_name;
    string reset_name;
    string carry_case;
    real   period;
    real   phase;
    real   offset;
    bit    host;
    bit    carried;

    points       = 0;
    carry_case   = "";
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("plan=%s", plan_file)) begin
      $display("SKEW ERROR no +plan file given");
      $finish;
    end
    random_state = random_state ^ (seed * 32'h85eb_ca6b);
    plan = $fopen(plan_file, "r");
    if (plan == 0) begin
      $display("SKEW ERROR cannot open %0s", plan_file);
      $finish;
    end

    while ($fscanf(plan, "%d %s %s %f %f %f\n", id, case_name, reset_name, period, phase, offset) == 6) begin
      point          = id;
      point_start    = $realtime;
      point_failed   = 1'b0;
      failed_classes = "";
      first_message  = "";
      random_state   = random_state ^ (id * 32'h27d4_eb2f);
      host           = reset_name == "hrst_n";
      pending        = -1;
      if (reset_name != "hrst_n" && reset_name != "rst_n") begin
        $display("SKEW ERROR point %0d: unknown reset %0s", id, reset_name);
        continue;
      end
      carried = !host && case_name == carry_case && period == hclk_ns && phase == hclk_phase;
      carry_case = "";
      if (!carried)
        reset_both(period, phase);

      if (case_name == "table_idle")
        run_table_point(IDLE, host, offset);
      else if (case_name == "table_waiting")
        run_table_point(WAITING, host, offset);
      else if (case_name == "table_writing")
        run_table_point(WRITING, host, offset);
      else if ($sscanf(case_name, "frames_%d", frames) == 1) begin
        run_frames_point(frames, host, offset, carried);
        if (!host && !point_failed)
          carry_case = case_name;
      end else begin
        $display("SKEW ERROR point %0d: unknown case %0s", id, case_name);
        continue;
      end

      points++;
      if (point_failed) begin
        table_loaded = 1'b0;
        $display("SKEW FAIL %0d %0s %0s hclk=%0.2f phase=%0.2f offset=%0.2f classes=%0s writes=%0d | %0s",
                 id, case_name, reset_name, hclk_ns, hclk_phase, offset, failed_classes, sram_writes, first_message);
      end else
        $display("SKEW PASS %0d %0s %0s hclk=%0.2f phase=%0.2f offset=%0.2f writes=%0d",
                 id, case_name, reset_name, hclk_ns, hclk_phase, offset, sram_writes);
      sram_writes = 0;
    end
    $display("SKEW DONE %0d", points);
    $finish;
  end

endmodule

// Delays the fall of a flip-flop's RESET_B by 0 to 1.5 ns, drawn for each
// instance and each point of the sweep from the bench's seed. The rise is
// not delayed. Every reset in the sweep is held far longer than 1.5 ns.
module fft_skew_reset_delay (
  input  wire reset_b,
  output reg  reset_b_late
);

  int unsigned name_hash;
  real         fall_ns = 0.0;

  initial begin : hash_name
    string name;
    name      = $sformatf("%m");
    name_hash = 32'h811c_9dc5;
    for (int index = 0; index < name.len(); index++)
      name_hash = (name_hash ^ name[index]) * 32'h0100_0193;
  end

  always @(fft_skew_tb.point or fft_skew_tb.seed) begin : draw
    int unsigned mixed;
    mixed = name_hash ^ (fft_skew_tb.seed * 32'h9e37_79b9) ^ (fft_skew_tb.point * 32'h85eb_ca6b);
    mixed = (mixed ^ (mixed >> 15)) * 32'h2c1b_3c6d;
    mixed = (mixed ^ (mixed >> 12)) * 32'h297a_2d39;
    mixed = mixed ^ (mixed >> 15);
    fall_ns = (mixed % 1501) / 1000.0;
  end

  always @(reset_b)
    if (reset_b === 1'b1)
      reset_b_late = 1'b1;
    else
      reset_b_late <= #(fall_ns) reset_b;

endmodule
