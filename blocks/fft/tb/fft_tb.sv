// Self-checking smoke bench for fft_top against a bit-exact frame model.

`timescale 1ns / 1ps

`ifndef FFT_DROP
`define FFT_DROP 1
`endif

module fft_tb;

  // SIZES
  // The design takes its size from the same define, and keeps its defaults.
`ifdef FFT_REDUCED
  localparam int LOG2N  = 4;
  localparam int WIDTH  = 8;
  localparam int TWIDTH = 8;
`else
  localparam int LOG2N  = 10;
  localparam int WIDTH  = 16;
  localparam int TWIDTH = 8;
`endif

  localparam int N    = 1 << LOG2N;
  localparam int DROP = `FFT_DROP;

  localparam logic [3:0] ADDR_CTRL    = 4'd0;
  localparam logic [3:0] ADDR_STATUS  = 4'd1;
  localparam logic [3:0] ADDR_TW_ADDR = 4'd2;
  localparam logic [3:0] ADDR_TW_DATA = 4'd3;
  localparam logic [3:0] ADDR_SCALE   = 4'd4;

  // DESIGN
  logic             clk       = 1'b0;
  logic             hclk      = 1'b0;
  logic             rst_n     = 1'b0;
  logic             hrst_n    = 1'b0;
  logic             test_mode = 1'b0;
  logic             in_valid  = 1'b0;
  logic [WIDTH-1:0] in_re     = '0;
  logic [WIDTH-1:0] in_im     = '0;
  logic             out_ready = 1'b0;
  logic             h_sel     = 1'b0;
  logic             h_write   = 1'b0;
  logic [3:0]       h_addr    = '0;
  logic [31:0]      h_wdata   = '0;
  wire              in_ready;
  wire              out_valid;
  wire  [WIDTH-1:0] out_re;
  wire  [WIDTH-1:0] out_im;
  wire  [31:0]      h_rdata;
  wire              h_ready;

  fft_top dut (
    .clk(clk), .hclk(hclk), .rst_n(rst_n), .hrst_n(hrst_n), .test_mode(test_mode),
    .in_valid(in_valid), .in_ready(in_ready), .in_re(in_re), .in_im(in_im),
    .out_valid(out_valid), .out_ready(out_ready), .out_re(out_re), .out_im(out_im),
    .h_sel(h_sel), .h_write(h_write), .h_addr(h_addr), .h_wdata(h_wdata),
    .h_rdata(h_rdata), .h_ready(h_ready));

  `include "fft_model.svh"

  // OPTIONS
  // Every variable has its start value written out, because gate-level runs
  // start the bench's own variables at random as well.
  string test_list       = "smoke";
  string test_name       = "smoke";
  string tests [$];
  int    seed            = 1;
  int    frames_per_run  = 0;
  int    timeout_cycles  = 0;
  bit    verbose         = 1'b0;
  bit    corrupt_twiddle = 1'b0;
  bit    corrupt_scale   = 1'b0;
  bit    corrupt_latency = 1'b0;

  // CLOCKS
  // clk runs at +period_ns and hclk at +hclk_ratio times that (1.4 unless
  // told), starting a third of a period later. In test mode clk is held
  // still so that any use of it shows up as a stuck stream.
  real period_ns      = 10.0;
  real hclk_ratio     = 1.4;
  real start_ratio    = 1.4;
  bit  clk_enable     = 1'b1;
  bit  clocks_parked  = 1'b0;
  bit  clk_stopped    = 1'b0;
  bit  hclk_stopped   = 1'b0;
  real clk_restart_ns = 0.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("hclk_ratio=%f", hclk_ratio));
    start_ratio = hclk_ratio;
    fork
      forever begin
        #(period_ns / 2.0);
        if (clk_enable)
          clk = ~clk;
        if (clocks_parked && !clk) begin
          clk_stopped = 1'b1;
          wait (!clocks_parked);
          #(clk_restart_ns);
          clk_stopped = 1'b0;
        end
      end
      begin
        #(0.33 * period_ns);
        forever begin
          #(hclk_ratio * period_ns / 2.0);
          hclk = ~hclk;
          if (clocks_parked && !hclk) begin
            hclk_stopped = 1'b1;
            wait (!clocks_parked);
            hclk_stopped = 1'b0;
          end
        end
      end
    join
  end

  // Both clocks stop low and start again with clk rising clk_phase_ns after
  // hclk, so that a sequence counted in hclk cycles from here meets clk at a
  // known phase. Only for a stopped stream.
  task automatic set_clocks(real ratio, real clk_phase_ns);
    real hclk_half = ratio * period_ns / 2.0;
    clocks_parked = 1'b1;
    wait (clk_stopped && hclk_stopped);
    hclk_ratio     = ratio;
    clk_restart_ns = hclk_half + clk_phase_ns - period_ns / 2.0;
    while (clk_restart_ns < 0.0)
      clk_restart_ns += period_ns;
    clocks_parked = 1'b0;
    wait (!clk_stopped && !hclk_stopped);
    @(posedge hclk);
  endtask

  wire stream_clock = test_mode ? hclk : clk;

  // Edge records for the latency and first-cycle checks
  longint clk_edges      = 0;
  longint hclk_clk_edges = 0;
  real    hclk_rise_ns   = 0.0;
  real    stream_rise_ns = 0.0;

  always @(posedge clk)
    clk_edges++;

  always @(posedge hclk) begin
    hclk_rise_ns   = $realtime;
    hclk_clk_edges = clk_edges;
  end

  always @(posedge stream_clock)
    stream_rise_ns = $realtime;

  // RANDOM NUMBERS
  // A local generator keeps runs repeatable from +seed on any simulator.
  int unsigned random_state = 32'h9e37_79b9;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic real random_fraction();
    return real'(random_below(1 << 20)) / real'(1 << 20);
  endfunction

  // FAILURES
  int fail_count = 0;

  function automatic void report_failure(string message);
    fail_count++;
    if (fail_count <= 40)
      $display("BENCH FAIL %s", message);
    else if (fail_count == 41)
      $display("BENCH FAIL further failures not shown");
  endfunction

  // FRAME SOURCES
  localparam int MIX_RANDOM = 0;
  localparam int MIX_TONE   = 1;
  localparam int MIX_SMALL  = 2;
  localparam int MIX_FULL   = 3;
  localparam int MIX_CORNER = 4;

  localparam int FULL_KINDS [5] = '{16, 10, 15, 7, 13};

  int frame_mix = MIX_RANDOM;
  int small_limit = 0;
  int full_count = 0;

  function automatic int clamp_sample(int value);
    return limit_width(longint'(value));
  endfunction

  function automatic int random_sample();
    return MOST_NEGATIVE + random_below(1 << WIDTH);
  endfunction

  function automatic int random_within(int limit);
    return random_below(2 * limit + 1) - limit;
  endfunction

  function automatic int random_full_scale();
    return (random_below(2) == 1) ? MOST_POSITIVE : MOST_NEGATIVE;
  endfunction

  function automatic void add_tone(inout int re [N], inout int im [N], input real amplitude);
    int  bin   = random_below(N);
    real phase = 2.0 * PI * random_fraction();
    for (int index = 0; index < N; index++) begin
      real angle = 2.0 * PI * real'((bin * index) % N) / real'(N) + phase;
      re[index] = clamp_sample(re[index] + $rtoi($floor(amplitude * $cos(angle) + 0.5)));
      im[index] = clamp_sample(im[index] + $rtoi($floor(amplitude * $sin(angle) + 0.5)));
    end
  endfunction

  // Full-scale random frames can saturate the multipliers; the scaled ones
  // cannot, and keep the float comparison meaningful. The corner frame
  // drives the stage-1 rotation into its saturating case, the reversed one
  // the rounded difference of +max and -max in stage 0. Small frames stay
  // below small_limit; full ones take their kinds in turn, so that even a
  // short run meets a constant at full scale.
  function automatic void make_frame(output int re [N], output int im [N]);
    int  kind;
    int  limit     = MOST_POSITIVE * 7 / 10;
    real amplitude = (0.2 + 0.7 * random_fraction()) * real'(MOST_POSITIVE);
    for (int index = 0; index < N; index++) begin
      re[index] = 0;
      im[index] = 0;
    end
    case (frame_mix)
      MIX_TONE:   kind = random_below(10);
      MIX_SMALL:  kind = 20 + random_below(3);
      MIX_FULL:   kind = FULL_KINDS[full_count % 5];
      MIX_CORNER: kind = 15;
      default:    kind = 10 + random_below(5);
    endcase
    if (frame_mix == MIX_FULL)
      full_count++;
    case (kind)
      0, 1, 2, 3: add_tone(re, im, amplitude);
      4: begin
        add_tone(re, im, amplitude / 2.0);
        add_tone(re, im, amplitude / 2.0);
      end
      5: begin
        int position = random_below(N);
        re[position] = random_sample();
        im[position] = random_sample();
      end
      6, 16: begin
        int level_re = (kind == 6) ? random_sample() : random_full_scale();
        int level_im = (kind == 6) ? random_sample() : random_full_scale();
        for (int index = 0; index < N; index++) begin
          re[index] = level_re;
          im[index] = level_im;
        end
      end
      7, 15: begin
        int early = (kind == 7) ? MOST_NEGATIVE : MOST_POSITIVE;
        int late  = (kind == 7) ? MOST_POSITIVE : MOST_NEGATIVE;
        for (int index = 0; index < N; index++) begin
          re[index] = (index < N / 2) ? early : late;
          im[index] = (index < N / 2) ? early : late;
        end
      end
      8: ;
      10: begin
        for (int index = 0; index < N; index++) begin
          re[index] = random_full_scale();
          im[index] = random_full_scale();
        end
      end
      11, 12, 20, 21: begin
        int bound = (kind < 20) ? limit : small_limit;
        for (int index = 0; index < N; index++) begin
          re[index] = random_within(bound);
          im[index] = random_within(bound);
        end
      end
      22: add_tone(re, im, real'(small_limit) * (0.3 + 0.7 * random_fraction()));
      default: begin
        for (int index = 0; index < N; index++) begin
          re[index] = random_sample();
          im[index] = random_sample();
        end
      end
    endcase
  endfunction

  // STREAM STATE
  localparam int EPOCH_NONE    = 0;
  localparam int EPOCH_RESTART = 1;
  localparam int EPOCH_RESET   = 2;

  typedef struct {
    bit clipped;
    bit either;
    int shift;
  } frame_note_t;

  bit  feeding = 1'b0;
  bit  hold_offer = 1'b0;
  bit  pause_at_frame = 1'b0;
  bit  loose_enable = 1'b1;
  int  epoch_request = 0;
  int  stall_in_percent = 0;
  int  stall_out_percent = 0;
  int  stall_in_burst = 0;
  int  stall_out_burst = 0;
  int  sample_index = 0;
  int  dut_step = 0;
  int  frames_total = 0;
  bit  count_held = 1'b0;
  bit  count_settled = 1'b0;
  bit  timing_frames = 1'b0;
  int  frame_end_count [$];
  real frame_end_ns [$];
  int  frames_checked = 0;
  int  frame_errors = 0;
  int  output_index = 0;
  int  feed_re [N];
  int  feed_im [N];
  int  got_re [N];
  int  got_im [N];
  int  expected_re [$];
  int  expected_im [$];
  int  alternate_re [$];
  int  alternate_im [$];
  real reference_re [$];
  real reference_im [$];
  frame_note_t frame_notes [$];
  int  loose_skipped = 0;
  int  input_held_off = 0;
  int  output_held_off = 0;
  real loose_worst = 0.0;

  // The schedule the model gives a frame that starts now, and while a change
  // crosses, the other one that frame may have
  int  model_schedule = ALL_STAGES;
  int  pending_schedule = 0;
  bit  schedule_open = 1'b0;
  int  feed_schedule = 0;
  int  feed_alternate = 0;
  bit  feed_either = 1'b0;
  bit  match_expected  = 1'b1;
  bit  match_alternate = 1'b1;
  bit  switched = 1'b0;
  int  either_old = 0;
  int  either_new = 0;
  int  either_same = 0;

  bit             seen_in_ready = 1'b0;
  bit             seen_out_valid = 1'b0;
  logic [WIDTH-1:0] seen_out_re = '0;
  logic [WIDTH-1:0] seen_out_im = '0;

  function automatic bit stall(int percent, inout int burst);
    if (burst > 0) begin
      burst--;
      return 1'b1;
    end
    if (percent == 0)
      return 1'b0;
    if (random_below(100) == 0) begin
      burst = 4 + random_below(20);
      return 1'b1;
    end
    return random_below(100) < percent;
  endfunction

  // FRAME BOOKKEEPING
  function automatic void finish_input_frame();
    int  model_re [N];
    int  model_im [N];
    int  other_re [N];
    int  other_im [N];
    real float_re [N];
    real float_im [N];
    int  clipped_before = multiply_saturations + butterfly_saturations;
    frame_note_t note;
    model_frame(feed_re, feed_im, feed_schedule, model_re, model_im);
    note.clipped = (multiply_saturations + butterfly_saturations != clipped_before);
    note.either  = feed_either;
    note.shift   = scaled_stages(feed_schedule);
    frame_notes.push_back(note);
    other_re = model_re;
    other_im = model_im;
    if (feed_either)
      model_frame(feed_re, feed_im, feed_alternate, other_re, other_im);
    reference_dft(feed_re, feed_im, note.shift, float_re, float_im);
    for (int index = 0; index < N; index++) begin
      expected_re.push_back(model_re[index]);
      expected_im.push_back(model_im[index]);
      alternate_re.push_back(other_re[index]);
      alternate_im.push_back(other_im[index]);
      reference_re.push_back(float_re[index]);
      reference_im.push_back(float_im[index]);
    end
  endfunction

  function automatic void take_input();
    if (sample_index == 0) begin
      feed_schedule  = model_schedule;
      feed_alternate = pending_schedule;
      feed_either    = schedule_open;
    end
    if (dut_step == N - 1 && !count_held) begin
      frames_total++;
      if (timing_frames) begin
        frame_end_count.push_back(frames_total % 256);
        frame_end_ns.push_back(stream_rise_ns);
      end
    end
    dut_step = (dut_step + 1) % N;
    sample_index++;
    if (sample_index == N) begin
      finish_input_frame();
      sample_index = 0;
      make_frame(feed_re, feed_im);
    end
  endfunction

  // Compares against the float DFT divided by the stages' gain too, loosely,
  // to show the model itself is an FFT; twiddles of TWIDTH bits limit how
  // close it can be, and every stage that does not scale doubles the error
  // power that reaches it. Frames that saturate, and frames that may have
  // either of two schedules, are left to the exact check alone.
  function automatic void check_loose();
    frame_note_t note = frame_notes.pop_front();
    bit  clipped = note.clipped;
    real error_power = 0.0;
    real signal_power = 0.0;
    real error_rms;
    real signal_rms;
    real allowed;
    for (int index = 0; index < N; index++) begin
      real ref_re = reference_re.pop_front();
      real ref_im = reference_im.pop_front();
      real diff_re = real'(got_re[index]) - ref_re;
      real diff_im = real'(got_im[index]) - ref_im;
      error_power  += diff_re * diff_re + diff_im * diff_im;
      signal_power += ref_re * ref_re + ref_im * ref_im;
    end
    error_rms  = $sqrt(error_power / real'(N));
    signal_rms = $sqrt(signal_power / real'(N));
    allowed    = (1.0 + 0.5 * real'(LOG2N)) * $sqrt(real'(1 << (LOG2N - note.shift)))
               + 0.05 * signal_rms;
    if (verbose)
      $display("%0t frame %0d: float rms %0.2f, error rms %0.3f, allowed %0.3f%0s",
               $realtime, frames_checked, signal_rms, error_rms, allowed,
               clipped ? ", saturated" : "");
    if (clipped || note.either || !loose_enable) begin
      loose_skipped++;
      return;
    end
    if (error_rms / allowed > loose_worst)
      loose_worst = error_rms / allowed;
    if (error_rms > allowed)
      report_failure($sformatf("frame %0d is %0.3f rms from the float DFT/N, above %0.3f",
                               frames_checked, error_rms, allowed));
  endfunction

  // A frame that may have either schedule must match one of them in full,
  // and none may go back to the old one after a frame has shown the new.
  function automatic void settle_either();
    if (match_expected && match_alternate) begin
      either_same++;
    end else if (match_alternate) begin
      either_new++;
      switched = 1'b1;
    end else if (match_expected) begin
      either_old++;
      if (switched)
        report_failure($sformatf("frame %0d has the old schedule after a frame had the new one",
                                 frames_checked));
    end else begin
      report_failure($sformatf("frame %0d matches neither schedule in full", frames_checked));
    end
    match_expected  = 1'b1;
    match_alternate = 1'b1;
  endfunction

  function automatic void take_output(int hw_re, int hw_im);
    int want_re;
    int want_im;
    int other_re;
    int other_im;
    if (expected_re.size() == 0) begin
      report_failure($sformatf("output (%0d, %0d) with no complete input frame behind it",
                               hw_re, hw_im));
      return;
    end
    want_re  = expected_re.pop_front();
    want_im  = expected_im.pop_front();
    other_re = alternate_re.pop_front();
    other_im = alternate_im.pop_front();
    if (frame_notes[0].either) begin
      match_expected  &= (hw_re == want_re && hw_im == want_im);
      match_alternate &= (hw_re == other_re && hw_im == other_im);
    end else if (hw_re != want_re || hw_im != want_im) begin
      frame_errors++;
      if (frame_errors <= 8)
        report_failure($sformatf("frame %0d bin %0d: got (%0d, %0d), model (%0d, %0d)",
                                 frames_checked, output_index, hw_re, hw_im, want_re, want_im));
    end
    got_re[output_index] = hw_re;
    got_im[output_index] = hw_im;
    output_index++;
    if (output_index == N) begin
      if (frame_notes[0].either)
        settle_either();
      check_loose();
      if (frame_errors > 0)
        report_failure($sformatf("frame %0d has %0d wrong bins", frames_checked, frame_errors));
      frames_checked++;
      frame_errors = 0;
      output_index = 0;
    end
  endfunction

  function automatic void start_epoch();
    expected_re.delete();
    expected_im.delete();
    alternate_re.delete();
    alternate_im.delete();
    reference_re.delete();
    reference_im.delete();
    frame_notes.delete();
    match_expected  = 1'b1;
    match_alternate = 1'b1;
    output_index = 0;
    frame_errors = 0;
    sample_index = 0;
    dut_step     = 0;
    make_frame(feed_re, feed_im);
    hold_offer = 1'b1;
  endfunction

  // STREAM DRIVER AND MONITOR
  // Drive and sample on the falling edge, so that no bench access races the
  // rising-edge logic behind the derived test-mode clock. A handshake seen at
  // one falling edge took effect at the rising edge after it. Resets change
  // just after a rising edge for the same reason. Edges at time 0 are left
  // out: a gate run that starts every variable at random or at all ones sees
  // clk fall to its declared 0 there, before the monitor's own variables
  // have their declared values.
  always @(negedge stream_clock)
    if ($realtime > 0.0)
      monitor_step();

  task automatic monitor_step();
    bit accepted;
    bit refill;
    accepted = in_valid && seen_in_ready;
    refill   = !in_valid || accepted;

    if (seen_out_valid && out_ready)
      take_output(int'($signed(seen_out_re)), int'($signed(seen_out_im)));
    if (feeding && in_valid && !seen_in_ready)
      input_held_off++;
    if (feeding && seen_out_valid && !out_ready)
      output_held_off++;

    if (accepted) begin
      hold_offer = 1'b0;
      take_input();
    end

    if (epoch_request != EPOCH_NONE) begin
      start_epoch();
      epoch_request = EPOCH_NONE;
      refill        = 1'b1;
    end

    seen_in_ready  = in_ready;
    seen_out_valid = out_valid;
    seen_out_re    = out_re;
    seen_out_im    = out_im;

    // Offers held until taken
    if (refill) begin
      in_valid = hold_offer || (feeding && !(pause_at_frame && sample_index == 0)
                                && !stall(stall_in_percent, stall_in_burst));
      in_re    = feed_re[sample_index][WIDTH-1:0];
      in_im    = feed_im[sample_index][WIDTH-1:0];
    end

    out_ready = !stall(stall_out_percent, stall_out_burst);
  endtask

  // PORTS IN RESET
  function automatic void check_reset_ports();
    if (!rst_n && in_ready)
      report_failure("in_ready is high while rst_n is low");
    if (!rst_n && out_valid)
      report_failure("out_valid is high while rst_n is low");
    if (!hrst_n && h_ready)
      report_failure("h_ready is high while hrst_n is low");
  endfunction

  // A picosecond after the edge, so that a reset falling in the same time
  // step has reached the flops
  always @(negedge clk)
    if ($realtime > 0.0) begin
      #0.001;
      check_reset_ports();
    end

  always @(negedge hclk)
    if ($realtime > 0.0) begin
      #0.001;
      check_reset_ports();
    end

  always @(negedge rst_n) begin
    #0.1;
    check_reset_ports();
  end

  always @(negedge hrst_n) begin
    #0.1;
    check_reset_ports();
  end

  // TWIDDLE TRANSFER STATE
  // A word is pending from the write that took it until a STATUS read shows
  // busy at 0, and is then in its table.
  bit          word_pending    = 1'b0;
  bit          request_toggle  = 1'b0;
  int          pending_pair    = 0;
  int          pending_index   = 0;
  logic [31:0] pending_word    = '0;
  bit          touched [4][N]  = '{default: '{default: 1'b0}};
  bit          probe_present   = 1'b0;
  real         core_release_ns = 0.0;
  real         port_open_ns    = 0.0;

  // HOST PORT
  // Accesses are driven on the falling edge and complete on the first rising
  // edge that finds h_ready high; read data is taken one falling edge later.
  // The bench keeps its own copy of run and TW_ADDR as written.
  bit     host_waited      = 1'b0;
  bit     host_run         = 1'b0;
  int     host_pair        = 0;
  int     host_index       = 0;
  real    access_ns        = 0.0;
  longint access_clk_edges = 0;

  task automatic host_access(input bit write, input logic [3:0] addr, input logic [31:0] data,
                             output logic [31:0] read_data);
    @(negedge hclk);
    host_present(write, addr, data, read_data);
  endtask

  // Drives the access at once, so hclk must be low. Called again as soon as
  // it returns, it takes the next host cycle.
  task automatic host_present(input bit write, input logic [3:0] addr, input logic [31:0] data,
                              output logic [31:0] read_data);
    bit ready;
    h_sel       = 1'b1;
    h_write     = write;
    h_addr      = addr;
    h_wdata     = data;
    host_waited = 1'b0;
    ready       = h_ready;
    while (!ready) begin
      host_waited = 1'b1;
      @(negedge hclk);
      ready = h_ready;
    end
    @(negedge hclk);
    h_sel            = 1'b0;
    h_write          = 1'b0;
    read_data        = h_rdata;
    access_ns        = hclk_rise_ns;
    access_clk_edges = hclk_clk_edges;
    if (write && addr == ADDR_CTRL)
      host_run = data[0];
    if (write && addr == ADDR_TW_ADDR) begin
      host_pair  = int'(data[17:16]);
      host_index = int'(data[LOG2N-1:0]);
    end
  endtask

  // The first host cycle after now
  task automatic await_host_slot();
    if (hclk)
      @(negedge hclk);
  endtask

  // The last access must have been taken on the first rising hclk edge
  // after since_ns
  function automatic void check_first_cycle(real since_ns, string what);
    if (access_ns <= since_ns || access_ns - since_ns > hclk_ratio * period_ns + 0.001)
      report_failure($sformatf("%0s was taken at %0.3f ns, not in the first host cycle after %0.3f ns",
                               what, access_ns, since_ns));
  endfunction

  task automatic host_write(input logic [3:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    host_access(1'b1, addr, data, unused);
  endtask

  task automatic host_read(input logic [3:0] addr, output logic [31:0] data);
    host_access(1'b0, addr, 32'd0, data);
  endtask

  task automatic expect_read(input logic [3:0] addr, input logic [31:0] mask,
                             input logic [31:0] expected, input string what);
    logic [31:0] data;
    host_read(addr, data);
    if ((data & mask) != (expected & mask))
      report_failure($sformatf("%s: read 0x%08x, expected 0x%08x under mask 0x%08x",
                               what, data, expected, mask));
  endtask

  task automatic wait_status_clear(int status_bit, string name);
    logic [31:0] status;
    int polls = 0;
    do begin
      host_read(ADDR_STATUS, status);
      polls++;
    end while (status[status_bit] && polls < 1000);
    if (status[status_bit])
      report_failure($sformatf("STATUS %0s never cleared", name));
  endtask

  task automatic wait_not_busy();
    wait_status_clear(0, "busy");
  endtask

  task automatic wait_scale_idle();
    wait_status_clear(3, "scale_busy");
  endtask

  // HOST RESET
  // The frame count restarts from 0 and holds until the port opens again, so
  // a frame that ends while run is still crossing is not counted. The
  // datapath's schedule returns to all ones, and a pending twiddle word is
  // dropped.
  always @(negedge hrst_n) begin
    frames_total   = 0;
    count_held     = 1'b1;
    host_run       = 1'b0;
    host_pair      = 0;
    host_index     = 0;
    word_pending   = 1'b0;
    request_toggle = 1'b0;
    if (DROP == 2)
      model_schedule = ALL_STAGES;
  end

  always @(posedge h_ready) begin
    count_held   = 1'b0;
    port_open_ns = $realtime;
  end

  always @(posedge rst_n)
    core_release_ns = $realtime;

  // TWIDDLE LOADING
  // With +corrupt_twiddle one word reaches the design flipped while the model
  // keeps the true value; the run must then fail.
  task automatic load_pair(int pair);
    int size = N >> (2 * pair);
    host_write(ADDR_TW_ADDR, 32'(pair) << 16);
    for (int index = 0; index < size; index++) begin
      logic [31:0] word = twiddle_word(pair, index);
      if (corrupt_twiddle && pair == 0 && index == size / 8 + 1)
        word = word ^ 32'h0000_4040;
      host_write(ADDR_TW_DATA, word);
      wait_not_busy();
    end
  endtask

  task automatic load_twiddles();
    for (int pair = 0; pair < MULTIPLIERS; pair++)
      load_pair(pair);
  endtask

  // STREAM CONTROL
  task automatic wait_stream(int cycles);
    repeat (cycles) @(negedge stream_clock);
  endtask

  task automatic restart_epoch(int kind);
    epoch_request = kind;
    wait (epoch_request == EPOCH_NONE);
  endtask

  task automatic set_stalls(int stall_in, int stall_out);
    stall_in_percent  = stall_in;
    stall_out_percent = stall_out;
  endtask

  task automatic stream_frames(int count);
    int target = frames_checked + count;
    feeding = 1'b1;
    wait (frames_checked >= target);
  endtask

  task automatic stop_stream();
    feeding = 1'b0;
    wait_stream(4);
  endtask

  // The count crosses in Gray code into the divided host clock, so it needs
  // a few of its cycles to settle.
  task automatic check_frame_counter(string what);
    repeat (24) @(negedge hclk);
    expect_read(ADDR_STATUS, 32'h0000_ff00, 32'(frames_total % 256) << 8, what);
  endtask

  task automatic wait_mid_frame();
    wait_stream(1 + random_below(N));
  endtask

  // TRANSFER RULES
  // Every STATUS read of the reset tests goes through check_status: busy
  // only while a word is pending, never overrun, run as written, and once
  // the stream has settled the frame count of the model.
  function automatic void land_word();
    twiddle_re[pending_pair][pending_index] = int'($signed(pending_word[2*TWIDTH-1:TWIDTH]));
    twiddle_im[pending_pair][pending_index] = int'($signed(pending_word[TWIDTH-1:0]));
    word_pending = 1'b0;
  endfunction

  function automatic void check_status(logic [31:0] status, string when);
    if (status[0] && !word_pending)
      report_failure($sformatf("%0s: STATUS busy with no transfer pending", when));
    if (!status[0] && word_pending)
      land_word();
    if (status[1] != host_run)
      report_failure($sformatf("%0s: STATUS run %0d, written %0d", when, status[1], host_run));
    if (status[2])
      report_failure($sformatf("%0s: STATUS overrun", when));
    if (count_settled && int'(status[15:8]) != frames_total % 256)
      report_failure($sformatf("%0s: STATUS frames %0d, expected %0d", when, status[15:8],
                               frames_total % 256));
  endfunction

  task automatic present_status(string when);
    logic [31:0] status;
    host_present(1'b0, ADDR_STATUS, 32'd0, status);
    check_status(status, when);
  endtask

  task automatic read_status(string when);
    @(negedge hclk);
    present_status(when);
  endtask

  task automatic poll_done(string when);
    int polls = 0;
    while (word_pending && polls < 200) begin
      read_status(when);
      polls++;
    end
    if (word_pending)
      report_failure($sformatf("%0s: busy did not clear in %0d polls", when, polls));
  endtask

  // STATUS in every host cycle for a full round trip of the transfer after
  // a word is shown done, so that busy coming back is seen
  task automatic watch_idle(string when);
    real until_ns = $realtime + 10.0 * period_ns + 4.0 * hclk_ratio * period_ns;
    @(negedge hclk);
    while ($realtime < until_ns)
      present_status(when);
  endtask

  task automatic present_address(int pair, int index);
    logic [31:0] unused;
    host_present(1'b1, ADDR_TW_ADDR, (32'(pair) << 16) | 32'(index), unused);
  endtask

  task automatic write_address(int pair, int index);
    @(negedge hclk);
    present_address(pair, index);
  endtask

  // Nothing is pending, so the write must be taken and the index advance
  task automatic present_word(logic [31:0] word);
    logic [31:0] unused;
    int size = N >> (2 * host_pair);
    host_present(1'b1, ADDR_TW_DATA, word, unused);
    word_pending  = 1'b1;
    pending_pair  = host_pair;
    pending_index = host_index % size;
    pending_word  = word;
    touched[pending_pair][pending_index] = 1'b1;
    host_index     = (host_index + 1) % N;
    request_toggle = ~request_toggle;
  endtask

  task automatic write_word(logic [31:0] word);
    @(negedge hclk);
    present_word(word);
  endtask

  task automatic check_address(string when);
    expect_read(ADDR_TW_ADDR, 32'h0003_ffff, (32'(host_pair) << 16) | 32'(host_index),
                $sformatf("%0s: TW_ADDR", when));
  endtask

  // At least one word, done, and the request toggle left at the value given
  task automatic words_to_toggle(bit toggle, string when);
    int pair;
    int index;
    do begin
      pick_entry(pair, index);
      write_address(pair, index);
      write_word(fresh_word(pair, index));
      poll_done(when);
      watch_idle(when);
    end while (request_toggle != toggle);
  endtask

  function automatic void pick_entry(output int pair, output int index);
    pair  = random_below(MULTIPLIERS);
    index = random_below(N >> (2 * pair));
  endfunction

  // Flips the second bit from the top of both halves at least, so that a
  // frame shows whether the table holds the old word or the new one.
  function automatic logic [31:0] fresh_word(int pair, int index);
    logic [TWIDTH-1:0] flip_re = TWIDTH'(random_word()) | TWIDTH'(1 << (TWIDTH - 2));
    logic [TWIDTH-1:0] flip_im = TWIDTH'(random_word()) | TWIDTH'(1 << (TWIDTH - 2));
    return twiddle_word(pair, index) ^ 32'({flip_re, flip_im});
  endfunction

  task automatic settle_count();
    repeat (24) @(negedge hclk);
    count_settled = 1'b1;
  endtask

  // Frames computed from here on follow the model's tables bit for bit
  task automatic check_by_frames(int count);
    count_settled = 1'b0;
    restart_epoch(EPOCH_RESTART);
    host_write(ADDR_CTRL, 32'd1);
    stream_frames(count);
    host_write(ADDR_CTRL, 32'd0);
    stop_stream();
    settle_count();
  endtask

  // A host reset first, so that the bench knows the request toggle
  task automatic begin_reset_test(real ratio);
    stop_stream();
    host_write(ADDR_CTRL, 32'd0);
    wait_not_busy();
    loose_enable = 1'b0;
    set_stalls(20, 20);
    set_clocks(ratio, 0.5 * period_ns);
    @(posedge hclk);
    #1;
    hrst_n = 1'b0;
    repeat (4) @(posedge hclk);
    #1;
    hrst_n = 1'b1;
    wait (h_ready);
    settle_count();
  endtask

  // The tables go back to the loaded words and the frames are held to the
  // float DFT again
  task automatic end_reset_test();
    build_twiddles();
    for (int pair = 0; pair < MULTIPLIERS; pair++) begin
      for (int index = 0; index < (N >> (2 * pair)); index++) begin
        if (touched[pair][index]) begin
          write_address(pair, index);
          write_word(twiddle_word(pair, index));
          poll_done("restoring the tables");
          touched[pair][index] = 1'b0;
        end
      end
    end
    loose_enable = 1'b1;
    set_clocks(start_ratio, 0.5 * period_ns);
    check_by_frames(2);
    count_settled = 1'b0;
    restart_epoch(EPOCH_RESTART);
    host_write(ADDR_CTRL, 32'd1);
  endtask

  // A datapath reset of width_ns, falling fall_ns after now
  task automatic pulse_core_reset_at(real fall_ns, real width_ns);
    #(fall_ns);
    rst_n = 1'b0;
    #(width_ns);
    rst_n = 1'b1;
  endtask

  // TESTS
  task automatic test_smoke();
    set_stalls(0, 0);
    stream_frames(frames_per_run < 2 ? frames_per_run : 2);
    stop_stream();
    check_frame_counter("frame count after smoke frames");
  endtask

  task automatic test_random();
    set_stalls(25, 25);
    stream_frames(frames_per_run);
    set_stalls(5, 60);
    stream_frames(1 + frames_per_run / 4);
    set_stalls(60, 5);
    stream_frames(1 + frames_per_run / 4);
    stop_stream();
    check_frame_counter("frame count after random frames");
  endtask

  task automatic test_tone();
    frame_mix = MIX_TONE;
    set_stalls(20, 20);
    stream_frames(frames_per_run);
    stop_stream();
  endtask

  task automatic test_twiddle();
    logic [31:0] word;
    int last_pair = MULTIPLIERS - 1;
    int last_size = N >> (2 * last_pair);
    int probe     = 5 % last_size;
    int held      = 7;

    // Address readback and auto-increment
    expect_read(ADDR_TW_ADDR, 32'h0003_ffff, (32'(last_pair) << 16) | 32'(last_size % N),
                "TW_ADDR after the load");
    host_write(ADDR_CTRL, 32'd0);
    wait_stream(8);
    host_write(ADDR_TW_ADDR, (32'(last_pair) << 16) | 32'(probe));
    expect_read(ADDR_TW_ADDR, 32'h0003_ffff, (32'(last_pair) << 16) | 32'(probe),
                "TW_ADDR written");

    // Overrun while busy
    word = twiddle_word(last_pair, probe);
    host_write(ADDR_TW_DATA, word);
    host_write(ADDR_TW_DATA, ~word);
    expect_read(ADDR_STATUS, 32'h0000_0004, 32'h0000_0004, "STATUS overrun after a write while busy");
    expect_read(ADDR_TW_ADDR, 32'h0003_ffff, (32'(last_pair) << 16) | 32'((probe + 1) % N),
                "TW_ADDR after an ignored write");
    wait_not_busy();
    host_write(ADDR_CTRL, 32'd0);
    expect_read(ADDR_STATUS, 32'h0000_0004, 32'h0000_0000, "STATUS overrun after a CTRL write");
    restart_epoch(EPOCH_RESTART);
    host_write(ADDR_CTRL, 32'd1);
    expect_read(ADDR_CTRL, 32'h0000_0001, 32'h0000_0001, "CTRL run");
    set_stalls(20, 20);
    stream_frames(2);

    // Held while running
    host_write(ADDR_TW_ADDR, 32'(held));
    word = twiddle_word(0, held) ^ 32'h0000_2121;
    host_write(ADDR_TW_DATA, word);
    stream_frames(2);
    expect_read(ADDR_STATUS, 32'h0000_0003, 32'h0000_0003, "STATUS busy and run while running");
    host_write(ADDR_CTRL, 32'd0);
    wait_not_busy();
    stop_stream();

    // Model follows the landed word
    twiddle_re[0][held] = int'($signed(word[2*TWIDTH-1:TWIDTH]));
    twiddle_im[0][held] = int'($signed(word[TWIDTH-1:0]));
    loose_enable = 1'b0;
    restart_epoch(EPOCH_RESTART);
    host_write(ADDR_CTRL, 32'd1);
    stream_frames(2);
    host_write(ADDR_CTRL, 32'd0);
    stop_stream();

    // Restored
    build_twiddles();
    host_write(ADDR_TW_ADDR, 32'(held));
    host_write(ADDR_TW_DATA, twiddle_word(0, held));
    wait_not_busy();
    wait_stream(4);
    loose_enable = 1'b1;
    restart_epoch(EPOCH_RESTART);
    host_write(ADDR_CTRL, 32'd1);
    stream_frames(2);
    stop_stream();
  endtask

  task automatic test_reset_core();
    logic [31:0] status;
    set_stalls(20, 20);
    for (int round = 0; round < 2; round++) begin
      stream_frames(1);
      wait_mid_frame();

      // Reset mid-frame
      @(posedge stream_clock);
      #1;
      rst_n = 1'b0;
      restart_epoch(EPOCH_RESET);
      expect_read(ADDR_CTRL, 32'h1, 32'h1, "CTRL run during a datapath reset");
      wait_stream(6);

      // Release with a sample held, and a host access in the first hclk
      // cycle after it
      @(posedge stream_clock);
      #1;
      rst_n = 1'b1;
      await_host_slot();
      if (round == 0) begin
        host_present(1'b0, ADDR_STATUS, 32'd0, status);
        check_first_cycle(core_release_ns, "STATUS after a datapath reset");
        if (status[2:0] != 3'b010)
          report_failure($sformatf("STATUS after a datapath reset: overrun, run, busy %b, expected 010",
                                   status[2:0]));
      end else begin
        host_present(1'b1, ADDR_TW_ADDR, 32'h0000_0003, status);
        check_first_cycle(core_release_ns, "TW_ADDR after a datapath reset");
        expect_read(ADDR_TW_ADDR, 32'h0003_ffff, 32'h0000_0003,
                    "TW_ADDR written in the first host cycle after a datapath reset");
      end
      stream_frames(2);
    end
    stop_stream();
    check_frame_counter("frame count across datapath resets");
  endtask

  // The first host access after each host reset is presented while still in
  // reset, so it completes on the first cycle h_ready is high.
  task automatic host_reset_pulse(input logic [3:0] addr, input logic [31:0] data);
    // Reset mid-frame
    @(posedge hclk);
    #1;
    hrst_n = 1'b0;
    wait_stream(8);
    restart_epoch(EPOCH_RESTART);

    // Access across the release
    fork
      host_write(addr, data);
      begin
        repeat (6) @(posedge hclk);
        #1;
        hrst_n = 1'b1;
      end
    join
    if (!host_waited)
      report_failure("the first host access did not wait for h_ready");
  endtask

  task automatic test_reset_host();
    set_stalls(20, 20);
    stream_frames(1);
    wait_mid_frame();
    host_reset_pulse(ADDR_TW_ADDR, 32'h0001_0003);
    expect_read(ADDR_TW_ADDR, 32'h0003_ffff, 32'h0001_0003, "TW_ADDR written in the first host cycle");
    expect_read(ADDR_CTRL, 32'h1, 32'h0, "CTRL run after a host reset");
    host_write(ADDR_CTRL, 32'd1);
    stream_frames(2);

    wait_mid_frame();
    host_reset_pulse(ADDR_CTRL, 32'd1);
    stream_frames(2);
    stop_stream();
    check_frame_counter("frame count after host resets");
  endtask

  task automatic test_restart();
    set_stalls(20, 20);
    for (int round = 0; round < 2; round++) begin
      stream_frames(1);
      wait_mid_frame();
      host_write(ADDR_CTRL, 32'd0);
      wait_stream(8);
      restart_epoch(EPOCH_RESTART);
      expect_read(ADDR_STATUS, 32'h2, 32'h0, "STATUS run after clearing run");
      host_write(ADDR_CTRL, 32'd1);
      stream_frames(2);
    end
    stop_stream();
    check_frame_counter("frame count across restarts");
  endtask

  task automatic test_test_mode();
    if (!test_mode)
      report_failure("test_mode must be the first test of its run");
    set_stalls(20, 20);
    stream_frames(frames_per_run < 2 ? 2 : frames_per_run);
    stop_stream();
    check_frame_counter("frame count in test mode");
  endtask

  // Reads while streaming must never run ahead of the frames fed, nor go
  // backwards. Each read is followed by up to most_gap idle hclk cycles.
  task automatic stream_polling(int count, int most_gap);
    logic [31:0] status;
    int previous = -1;
    int target   = frames_checked + count;
    feeding = 1'b1;
    while (frames_checked < target) begin
      int lag;
      int step;
      host_read(ADDR_STATUS, status);
      lag  = (frames_total - int'(status[15:8]) + 256) % 256;
      step = (int'(status[15:8]) - previous + 256) % 256;
      if (lag > 2)
        report_failure($sformatf("STATUS frames %0d while %0d frames were fed",
                                 status[15:8], frames_total));
      if (previous >= 0 && step > 128)
        report_failure($sformatf("STATUS frames went back from %0d to %0d", previous, status[15:8]));
      previous = int'(status[15:8]);
      repeat (random_below(most_gap)) @(negedge hclk);
    end
  endtask

  // With small frames the count wraps past 255
  task automatic test_frames();
    int count = (N <= 64) ? 260 : frames_per_run;
    int first = frames_total;
    set_stalls(10, 10);
    stream_polling(count, 40);
    stop_stream();
    check_frame_counter("frame count after many frames");
    if (frames_total - first < count)
      report_failure($sformatf("only %0d frames were fed", frames_total - first));
  endtask

  // The power run: frames back to back, both ends never stalled, and the
  // host polling STATUS. The window starts once the first frame is out, so
  // that it holds the datapath full.
  task automatic test_workload();
    set_stalls(0, 0);
    stream_frames(1);
    $display("FIGURE workload_from_ns %0.1f", $realtime);
    stream_polling(frames_per_run, 64);
    $display("FIGURE workload_to_ns %0.1f", $realtime);
    stop_stream();
    check_frame_counter("frame count after the workload");
  endtask

  // SCHEDULES
  // Only with the stream held, since the model takes the new schedule for
  // every frame that starts from here on.
  task automatic write_schedule(int schedule);
    host_write(ADDR_SCALE, 32'(schedule));
    wait_scale_idle();
    model_schedule = corrupt_scale ? schedule ^ 1 : schedule;
  endtask

  // Each stage that does not scale doubles the magnitude; the complex
  // magnitude and the twiddles need about 1.5 more.
  function automatic int safe_limit(int schedule);
    int growth = 1 << (LOG2N - scaled_stages(schedule));
    int limit  = MOST_POSITIVE * 2 / (3 * growth) - 1;
    return (limit < 1) ? 1 : limit;
  endfunction

  task automatic run_schedule(int schedule, int mix, int count);
    stop_stream();
    host_write(ADDR_CTRL, 32'd0);
    wait_stream(8);
    write_schedule(schedule);
    frame_mix   = mix;
    small_limit = safe_limit(schedule);
    full_count  = 0;
    restart_epoch(EPOCH_RESTART);
    host_write(ADDR_CTRL, 32'd1);
    stream_frames(count);
  endtask

  // Small frames must not saturate, so that all of them reach the float check.
  task automatic run_small(int schedule, int count);
    int clipped_before = multiply_saturations + butterfly_saturations;
    int skipped_before = loose_skipped;
    run_schedule(schedule, MIX_SMALL, count);
    if (multiply_saturations + butterfly_saturations != clipped_before)
      report_failure($sformatf("schedule 0x%0x: small frames saturated in the model", schedule));
    if (loose_skipped != skipped_before)
      report_failure($sformatf("schedule 0x%0x: small frames left out of the float check", schedule));
  endtask

  task automatic expect_saturation(int schedule, int mix, int count, string what);
    int saturations_before = butterfly_saturations;
    run_schedule(schedule, mix, count);
    if (butterfly_saturations == saturations_before)
      report_failure($sformatf("%0s: no butterfly saturated in the model", what));
  endtask

  function automatic bit second_drop();
    if (DROP != 2)
      report_failure($sformatf("%0s needs the second drop", test_name));
    return DROP == 2;
  endfunction

  task automatic test_schedules();
    int count = (frames_per_run < 8) ? 2 : frames_per_run / 4;
    int mixed [6];
    mixed = '{32'h5555 & ALL_STAGES, 32'haaaa & ALL_STAGES, ALL_STAGES >> (LOG2N / 2),
              ALL_STAGES & ~(ALL_STAGES >> (LOG2N / 2)), ALL_STAGES & ~1, ALL_STAGES >> 1};
    set_stalls(20, 20);

    // Every stage scales
    run_schedule(ALL_STAGES, MIX_RANDOM, count);
    run_schedule(ALL_STAGES, MIX_TONE, count);

    // No stage scales, small inputs
    run_small(0, count);

    // Mixed
    foreach (mixed[index])
      run_small(mixed[index], count);
    for (int round = 0; round < 2; round++)
      run_small(random_below(ALL_STAGES + 1), count);
    stop_stream();
  endtask

  task automatic test_scale_change();
    int turns [6];
    turns = '{ALL_STAGES & ~1, ALL_STAGES >> 1, 32'h5555 & ALL_STAGES, ALL_STAGES,
              32'haaaa & ALL_STAGES, ALL_STAGES & ~2};
    set_stalls(20, 20);

    // Held at a frame boundary
    for (int round = 0; round < 3; round++) begin
      stream_frames(1);
      pause_at_frame = 1'b1;
      wait (sample_index == 0 && !in_valid);
      wait_stream(random_below(8));
      write_schedule(turns[round]);
      pause_at_frame = 1'b0;
      stream_frames(3);
    end

    // Changed while streaming, a few samples before a frame starts, so that
    // the start falls inside the crossing
    for (int round = 3; round < 12; round++) begin
      int target = N - 1 - random_below(8);
      stream_frames(2);
      wait (sample_index == target);
      pending_schedule = turns[round % 6];
      switched         = 1'b0;
      schedule_open    = 1'b1;
      host_write(ADDR_SCALE, 32'(pending_schedule));
      wait_scale_idle();
      model_schedule = pending_schedule;
      schedule_open  = 1'b0;
    end
    stream_frames(3);
    stop_stream();
  endtask

  task automatic test_saturation();
    int count = (frames_per_run < 8) ? 2 : frames_per_run / 4;
    set_stalls(20, 20);

    // Unscaled stages, full-scale inputs
    expect_saturation(0, MIX_FULL, count, "no stage scales");
    expect_saturation(ALL_STAGES & ~1, MIX_FULL, count, "stage 0 does not scale");
    expect_saturation(ALL_STAGES >> 1, MIX_FULL, count, "the last stage does not scale");

    // Rounded difference of +max and -max
    expect_saturation(ALL_STAGES, MIX_CORNER, count, "every stage scales");
    stop_stream();
  endtask

  task automatic test_scale_readback();
    logic [31:0] patterns [6];
    logic [31:0] first  = 32'h5555_5555 & ALL_STAGES;
    logic [31:0] second = 32'haaaa_aaaa & ALL_STAGES;
    patterns = '{32'h0000_0000, 32'hffff_ffff, 32'h5555_5555, 32'haaaa_aaaa, 32'h0000_0001,
                 random_word()};

    // Reset value
    expect_read(ADDR_SCALE, 32'hffff_ffff, ALL_STAGES, "SCALE at reset");
    expect_read(ADDR_STATUS, 32'h0000_000c, 32'h0000_0000, "STATUS scale_busy and overrun at reset");

    // Written values, upper bits at 0
    foreach (patterns[index]) begin
      host_write(ADDR_SCALE, patterns[index]);
      expect_read(ADDR_STATUS, 32'h0000_0009, 32'h0000_0008,
                  "STATUS scale_busy and not busy just after a SCALE write");
      expect_read(ADDR_SCALE, 32'hffff_ffff, patterns[index] & ALL_STAGES,
                  "SCALE while its transfer is pending");
      wait_scale_idle();
      expect_read(ADDR_SCALE, 32'hffff_ffff, patterns[index] & ALL_STAGES, "SCALE written");
    end

    // Ignored while busy
    host_write(ADDR_SCALE, first);
    host_write(ADDR_SCALE, second);
    expect_read(ADDR_STATUS, 32'h0000_0004, 32'h0000_0004, "STATUS overrun after a SCALE write while scale_busy");
    expect_read(ADDR_SCALE, 32'hffff_ffff, first, "SCALE after an ignored write");
    wait_scale_idle();
    expect_read(ADDR_SCALE, 32'hffff_ffff, first, "SCALE once the transfer is done");
    host_write(ADDR_CTRL, 32'd1);
    expect_read(ADDR_STATUS, 32'h0000_0004, 32'h0000_0000, "STATUS overrun after a CTRL write");

    // Only the taken value reached the datapath
    model_schedule = corrupt_scale ? first ^ 1 : first;
    set_stalls(20, 20);
    stream_frames(2);
    stop_stream();
  endtask

  task automatic test_scale_reset_host();
    int first  = 32'h5555 & ALL_STAGES;
    int second = ALL_STAGES >> 1;
    set_stalls(20, 20);
    write_schedule(first);
    stream_frames(1);

    // Schedule written in the first host cycle
    wait_mid_frame();
    host_reset_pulse(ADDR_SCALE, 32'(second));
    expect_read(ADDR_SCALE, 32'hffff_ffff, 32'(second), "SCALE written in the first host cycle");
    wait_scale_idle();
    model_schedule = second;
    host_write(ADDR_CTRL, 32'd1);
    stream_frames(2);

    // Reset value in both domains
    wait_mid_frame();
    host_reset_pulse(ADDR_CTRL, 32'd1);
    expect_read(ADDR_SCALE, 32'hffff_ffff, ALL_STAGES, "SCALE after a host reset");
    stream_frames(2);

    // Reset with a transfer pending
    wait_mid_frame();
    host_write(ADDR_SCALE, 32'(first));
    repeat (random_below(6)) @(negedge hclk);
    host_reset_pulse(ADDR_CTRL, 32'd1);
    repeat (16) @(negedge hclk);
    expect_read(ADDR_STATUS, 32'h0000_0008, 32'h0000_0000,
                "STATUS scale_busy after a host reset with a transfer pending");
    expect_read(ADDR_SCALE, 32'hffff_ffff, ALL_STAGES,
                "SCALE after a host reset with a transfer pending");
    stream_frames(2);
    stop_stream();
    check_frame_counter("frame count after host resets");
  endtask

  task automatic pulse_core_reset(bit value);
    @(posedge stream_clock);
    #1;
    rst_n = value;
  endtask

  task automatic test_scale_reset_core();
    int first  = 32'haaaa & ALL_STAGES;
    int second = ALL_STAGES & ~1;
    set_stalls(20, 20);
    write_schedule(first);
    stream_frames(1);

    // Kept through a datapath reset
    wait_mid_frame();
    pulse_core_reset(1'b0);
    restart_epoch(EPOCH_RESET);
    expect_read(ADDR_SCALE, 32'hffff_ffff, 32'(first), "SCALE during a datapath reset");
    wait_stream(6);
    pulse_core_reset(1'b1);
    stream_frames(2);

    // Taken during a datapath reset
    wait_mid_frame();
    pulse_core_reset(1'b0);
    restart_epoch(EPOCH_RESET);
    write_schedule(second);
    wait_stream(6);
    pulse_core_reset(1'b1);
    stream_frames(2);
    stop_stream();
    check_frame_counter("frame count since the datapath reset");
  endtask

  // RESETS UNDER THE TWIDDLE TRANSFER
  // A TW_DATA write with rst_n falling offset_ns after the edge that takes
  // it and held for two clk cycles, then STATUS from the first host cycle
  // after the release until busy reads 0. The write is driven at a falling
  // hclk edge, so the edge that takes it is half an hclk period away.
  task automatic core_reset_word(logic [31:0] word, int offset_ns, string when);
    real half = hclk_ratio * period_ns / 2.0;
    @(negedge hclk);
    fork
      present_word(word);
      pulse_core_reset_at(half + real'(offset_ns), 2.0 * period_ns);
    join
    await_host_slot();
    present_status(when);
    check_first_cycle(core_release_ns, $sformatf("%0s: STATUS", when));
    poll_done(when);
  endtask

  // TW_ADDR, then TW_DATA in the next host cycle with rst_n falling from
  // 10 ns before to 30 ns after it. Each offset gets two words, so the
  // request toggle is at 1 before one of them.
  task automatic test_twiddle_core_reset();
    begin_reset_test(2.39);
    for (int offset = -10; offset <= 30; offset += 2) begin
      for (int turn = 0; turn < 2; turn++) begin
        int pair;
        int index;
        pick_entry(pair, index);
        write_address(pair, index);
        core_reset_word(fresh_word(pair, index), offset,
                        $sformatf("rst_n %0d ns after TW_DATA, word %0d", offset, turn));
        watch_idle($sformatf("rst_n %0d ns after TW_DATA, word %0d", offset, turn));
        check_address($sformatf("rst_n %0d ns after TW_DATA, word %0d", offset, turn));
        check_by_frames(1);
      end
    end
    end_reset_test();
  endtask

  // A sequential load, each word followed by rst_n 0 to 126 ns after it and
  // the next word written as soon as busy reads 0
  task automatic test_twiddle_core_sweep();
    int pair;
    int start;
    int words = 0;
    begin_reset_test(2.39);
    pick_entry(pair, start);
    write_address(pair, start);
    for (int offset = 0; offset <= 126; offset += 2) begin
      for (int turn = 0; turn < 2; turn++) begin
        core_reset_word(fresh_word(pair, host_index % (N >> (2 * pair))), offset,
                        $sformatf("rst_n %0d ns after TW_DATA, word %0d", offset, turn));
        words++;
        if (words % (N >> (2 * pair)) == 0) begin
          check_address($sformatf("after %0d words", words));
          check_by_frames(1);
        end
      end
    end
    check_address($sformatf("after %0d words", words));
    check_by_frames(1);
    end_reset_test();
  endtask

  // rst_n of 1 to 3 clk cycles while streaming, with a word done before it
  // and the request toggle at either value. STATUS is read in the first host
  // cycle after the release and TW_DATA written in the next. That word must
  // wait for run to clear and then land.
  task automatic test_twiddle_core_running();
    begin_reset_test(1.03);
    for (int round = 0; round < 24; round++) begin
      int    width  = 1 + round % 3;
      bit    toggle = (round / 3) % 2 == 0;
      real   phase  = real'(round / 6) * period_ns / 4.0 + 0.4;
      string when   = $sformatf("rst_n for %0d clk cycles while running, toggle at %0d, round %0d",
                                width, toggle, round);
      int    pair;
      int    index;

      // Words done
      set_clocks(1.03, phase);
      words_to_toggle(toggle, when);
      pick_entry(pair, index);
      write_address(pair, index);

      // Reset mid-frame
      count_settled = 1'b0;
      restart_epoch(EPOCH_RESTART);
      host_write(ADDR_CTRL, 32'd1);
      stream_frames(1);
      wait_mid_frame();
      @(posedge stream_clock);
      #((0.1 + 0.3 * random_fraction()) * period_ns);
      rst_n         = 1'b0;
      epoch_request = EPOCH_RESET;
      #(real'(width) * period_ns);
      rst_n = 1'b1;

      // Accesses right after the release
      await_host_slot();
      present_status(when);
      check_first_cycle(core_release_ns, $sformatf("%0s: STATUS", when));
      present_word(fresh_word(pair, index));
      present_status(when);
      check_address(when);
      stream_frames(1);

      // Landed once run is 0
      host_write(ADDR_CTRL, 32'd0);
      stop_stream();
      poll_done(when);
      watch_idle(when);
      check_by_frames(1);
    end
    end_reset_test();
  endtask

  // Words done up to the given request toggle, then hrst_n low for width
  // hclk cycles at the given clk phase, with TW_ADDR and TW_DATA taken in
  // the first two host cycles after h_ready and STATUS in the third
  task automatic host_reset_word(int width, bit toggle, real phase, string when);
    int pair;
    int index;
    bit waited;
    words_to_toggle(toggle, when);

    set_clocks(0.51, phase);
    @(posedge hclk);
    #(0.1 * hclk_ratio * period_ns);
    hrst_n = 1'b0;
    pick_entry(pair, index);
    fork
      begin
        @(negedge hclk);
        present_address(pair, index);
        waited = host_waited;
        check_first_cycle(port_open_ns, $sformatf("%0s: TW_ADDR", when));
        present_word(fresh_word(pair, index));
        present_status(when);
      end
      begin
        #(real'(width) * hclk_ratio * period_ns);
        hrst_n = 1'b1;
      end
    join
    if (!waited)
      report_failure($sformatf("%0s: TW_ADDR did not wait for h_ready", when));
    check_address(when);
    poll_done(when);
    watch_idle(when);
  endtask

  // A word written and hrst_n falling delay hclk cycles later, before, while
  // or after the datapath takes it. The word may or may not have landed, so
  // it is written again in the first host cycles after h_ready. No other
  // entry may change.
  task automatic host_reset_pending(int delay, real phase, string when);
    int          pair;
    int          index;
    logic [31:0] word;
    pick_entry(pair, index);
    word = fresh_word(pair, index);
    set_clocks(0.51, phase);
    write_address(pair, index);
    write_word(word);
    repeat (delay) @(posedge hclk);
    #(0.1 * hclk_ratio * period_ns);
    hrst_n = 1'b0;
    fork
      begin
        @(negedge hclk);
        present_address(pair, index);
        present_word(word);
        present_status(when);
      end
      begin
        #(2.0 * hclk_ratio * period_ns);
        hrst_n = 1'b1;
      end
    join
    check_address(when);
    poll_done(when);
    watch_idle(when);
  endtask

  // At full size the frames are checked after every fourth word, to stay
  // within the watchdog
  task automatic test_twiddle_host_reset();
    int interval = (N <= 64) ? 1 : 4;
    begin_reset_test(0.51);
    for (int round = 0; round < 48; round++) begin
      int  width  = (round >= 40 && round < 44) ? 30 : 1 + round % 2;
      bit  toggle = (round < 40) || round % 2 == 1;
      real phase  = real'(round % 40 / 2) * 0.5;
      host_reset_word(width, toggle, phase,
                      $sformatf("hrst_n for %0d hclk cycles at clk phase %0.2f ns, toggle at %0d",
                                width, phase, toggle));
      if (round % interval == interval - 1)
        check_by_frames(1);
    end
    for (int delay = 0; delay < 16; delay++) begin
      host_reset_pending(delay, real'(delay) * 0.6,
                         $sformatf("hrst_n %0d hclk cycles after TW_DATA", delay));
      if (delay % interval == interval - 1)
        check_by_frames(1);
    end
    end_reset_test();
  endtask

  // The probe, when built in, fails any table write in a clk cycle where the
  // holding register has just changed, and any write with no word pending.
  task automatic test_twiddle_holding();
    begin_reset_test(0.51);
    if (!probe_present)
      $display("%0s: built without fft_probe.sv, so the holding register is not watched",
               test_name);
    for (int round = 0; round < 40; round++) begin
      real phase = real'(round) * 0.25;
      host_reset_word(1, 1'b1, phase,
                      $sformatf("hrst_n for 1 hclk cycle at clk phase %0.2f ns", phase));
      check_by_frames(1);
    end
    end_reset_test();
  endtask

  // Frames streamed and run cleared, then hrst_n low for 1 to 4 hclk cycles
  // and sixteen STATUS reads from the first host cycle after h_ready, each
  // showing a count of 0
  task automatic test_frames_host_reset();
    begin_reset_test(0.77);
    for (int round = 0; round < 16; round++) begin
      int    width = 1 + round % 4;
      real   phase = real'(round / 4) * period_ns / 4.0 + 0.3;
      string when  = $sformatf("read after hrst_n for %0d hclk cycles", width);
      check_by_frames(5);
      read_status("before the host reset");
      set_clocks(0.77, phase);
      @(posedge hclk);
      #(0.1 * hclk_ratio * period_ns);
      hrst_n = 1'b0;
      fork
        begin
          @(negedge hclk);
          present_status(when);
          check_first_cycle(port_open_ns, $sformatf("%0s: the first STATUS", when));
          repeat (15)
            present_status(when);
        end
        begin
          #(real'(width) * hclk_ratio * period_ns);
          hrst_n = 1'b1;
        end
      join
    end
    end_reset_test();
  endtask

  // LATENCY
  // Each figure is the worst over sixteen clk phases per clock ratio, or two
  // at full size, where a frame takes a thousand cycles. Run changes are
  // counted in clk edges after the hclk edge of the CTRL write, the rest in
  // ns.
  localparam int LATENCY_IN_READY_FALL  = 0;
  localparam int LATENCY_OUT_VALID_FALL = 1;
  localparam int LATENCY_IN_READY_RISE  = 2;
  localparam int LATENCY_BUSY           = 3;
  localparam int LATENCY_SCALE_BUSY     = 4;
  localparam int LATENCY_FRAME          = 5;
  localparam int LATENCY_H_READY        = 6;
  localparam int LATENCY_KINDS          = 7;

  localparam string LATENCY_NAMES [LATENCY_KINDS] = '{
    "in_ready fall after run cleared", "out_valid fall after run cleared",
    "in_ready rise after run set", "busy clear after TW_DATA", "scale_busy clear after SCALE",
    "frame count at STATUS after the last sample", "h_ready rise after hrst_n"};

  real    latency_worst [LATENCY_KINDS] = '{default: 0.0};
  real    latency_bound [LATENCY_KINDS] = '{default: 0.0};
  longint in_ready_rose_edge  = -1;
  longint in_ready_fell_edge  = -1;
  longint out_valid_fell_edge = -1;

  always @(posedge in_ready)
    in_ready_rose_edge = clk_edges;

  always @(negedge in_ready)
    in_ready_fell_edge = clk_edges;

  always @(negedge out_valid)
    out_valid_fell_edge = clk_edges;

  // With +corrupt_latency every bound is halved, and the run must fail
  function automatic void note_latency(int kind, real value, real bound, string when);
    if (corrupt_latency)
      bound = bound / 2.0;
    if (value > latency_worst[kind])
      latency_worst[kind] = value;
    latency_bound[kind] = bound;
    if (value > bound)
      report_failure($sformatf("%0s: %0s took %0.2f, above its bound of %0.2f", when,
                               LATENCY_NAMES[kind], value, bound));
  endfunction

  function automatic real edges_since(longint edge_count, longint start);
    return (edge_count < 0) ? 1.0e9 : real'(edge_count - start);
  endfunction

  task automatic measure_latency(int step_index);
    real   clk_ns  = period_ns;
    real   hclk_ns = hclk_ratio * period_ns;
    real   ready_bound = (6.0 * hclk_ns > 2.0 * clk_ns + 3.0 * hclk_ns) ? 6.0 * hclk_ns
                                                                    : 2.0 * clk_ns + 3.0 * hclk_ns;
    real   write_ns;
    real   rise_ns;
    string when = $sformatf("hclk_ratio %0.2f, phase %0d", hclk_ratio, step_index);
    logic [31:0] status;
    int    pair;
    int    index;
    int    polls;
    int    target;

    // run set, then cleared while streaming
    set_stalls(0, 0);
    restart_epoch(EPOCH_RESTART);
    in_ready_rose_edge = -1;
    host_write(ADDR_CTRL, 32'd1);
    repeat (8) @(negedge clk);
    note_latency(LATENCY_IN_READY_RISE, edges_since(in_ready_rose_edge, access_clk_edges), 4.0, when);
    stream_frames(2);
    if (!out_valid || !in_ready)
      report_failure($sformatf("%0s: the stream was not flowing when run was cleared", when));
    in_ready_fell_edge  = -1;
    out_valid_fell_edge = -1;
    host_write(ADDR_CTRL, 32'd0);
    repeat (8) @(negedge clk);
    note_latency(LATENCY_IN_READY_FALL, edges_since(in_ready_fell_edge, access_clk_edges), 3.0, when);
    note_latency(LATENCY_OUT_VALID_FALL, edges_since(out_valid_fell_edge, access_clk_edges), 4.0, when);
    stop_stream();

    // busy, rewriting the word the entry holds
    pick_entry(pair, index);
    write_address(pair, index);
    write_word(twiddle_word(pair, index));
    write_ns = access_ns;
    polls    = 0;
    while (word_pending && polls < 200) begin
      present_status(when);
      polls++;
    end
    note_latency(LATENCY_BUSY, access_ns - write_ns, 5.0 * clk_ns + 3.0 * hclk_ns, when);

    // scale_busy, rewriting the schedule in use
    if (DROP == 2) begin
      host_write(ADDR_SCALE, 32'(model_schedule));
      write_ns = access_ns;
      polls    = 0;
      do begin
        host_present(1'b0, ADDR_STATUS, 32'd0, status);
        polls++;
      end while (status[3] && polls < 200);
      note_latency(LATENCY_SCALE_BUSY, access_ns - write_ns, 4.0 * clk_ns + 3.0 * hclk_ns, when);
    end

    // Frame count, with STATUS read in every host cycle
    restart_epoch(EPOCH_RESTART);
    host_write(ADDR_CTRL, 32'd1);
    frame_end_count.delete();
    frame_end_ns.delete();
    timing_frames = 1'b1;
    feeding       = 1'b1;
    target        = frames_checked + 3;
    polls         = 0;
    @(negedge hclk);
    while ((timing_frames || frame_end_ns.size() > 0) && polls < 5000) begin
      host_present(1'b0, ADDR_STATUS, 32'd0, status);
      polls++;
      if (frames_checked >= target)
        timing_frames = 1'b0;
      while (frame_end_ns.size() > 0
             && (int'(status[15:8]) - frame_end_count[0] + 256) % 256 < 128) begin
        note_latency(LATENCY_FRAME, access_ns - frame_end_ns[0], 3.0 * clk_ns + 8.0 * hclk_ns, when);
        void'(frame_end_count.pop_front());
        void'(frame_end_ns.pop_front());
      end
    end
    if (frame_end_ns.size() > 0)
      report_failure($sformatf("%0s: %0d frames never reached STATUS", when, frame_end_ns.size()));
    timing_frames = 1'b0;
    host_write(ADDR_CTRL, 32'd0);
    stop_stream();

    // h_ready, from a host reset that ends at a varying hclk phase
    @(posedge hclk);
    #((real'((step_index * 3) % 8) + 0.5) / 8.0 * hclk_ns);
    hrst_n = 1'b0;
    #(3.0 * hclk_ns);
    hrst_n  = 1'b1;
    rise_ns = $realtime;
    wait (h_ready);
    note_latency(LATENCY_H_READY, $realtime - rise_ns, ready_bound, when);
  endtask

  task automatic test_latency();
    real ratios [5] = '{0.4, 0.7, 1.0, 1.4, 2.4};
    int  phases = (N <= 64) ? 16 : 2;
    begin_reset_test(1.0);
    foreach (ratios[ratio_index]) begin
      for (int kind = 0; kind < LATENCY_KINDS; kind++)
        latency_worst[kind] = 0.0;
      for (int step_index = 0; step_index < phases; step_index++) begin
        set_clocks(ratios[ratio_index], (real'(step_index) + 0.5) * period_ns / real'(phases));
        measure_latency(step_index);
      end
      for (int kind = 0; kind < LATENCY_KINDS; kind++)
        if (DROP == 2 || kind != LATENCY_SCALE_BUSY)
          $display("LATENCY hclk_ratio %0.2f: %0s worst %0.2f, bound %0.2f %0s", ratios[ratio_index],
                   LATENCY_NAMES[kind], latency_worst[kind], latency_bound[kind],
                   (kind <= LATENCY_IN_READY_RISE) ? "clk cycles" : "ns");
    end
    end_reset_test();
  endtask

  // FINISH
  task automatic finish_bench();
    $display("%0s: %0d frames checked exactly, %0d also against float, worst at %0.2f of its bound",
             test_list, frames_checked, frames_checked - loose_skipped, loose_worst);
    $display("%0s: model saturations rotate %0d multiply %0d; cycles held off: input %0d, output %0d",
             test_list, rotate_saturations, multiply_saturations, input_held_off, output_held_off);
    if (DROP == 2)
      $display("%0s: second drop, butterfly saturations %0d; frames with either schedule: old %0d, new %0d, alike %0d",
               test_list, butterfly_saturations, either_old, either_new, either_same);
    if (frames_checked == 0)
      report_failure("no frame was checked");
    if (fail_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d failures in %0s", fail_count, test_list);
      $fatal(1, "bench failed");
    end
  endtask

  initial begin
    int cycles;
    cycles = 0;
    wait (timeout_cycles > 0);
    while (cycles < timeout_cycles) begin
      @(posedge hclk);
      cycles++;
    end
    report_failure($sformatf("watchdog after %0d hclk cycles", timeout_cycles));
    finish_bench();
  end

  // A run's tests are listed with commas between them, and run in turn on
  // one design.
  function automatic void split_tests();
    int start = 0;
    for (int index = 0; index <= test_list.len(); index++) begin
      if (index == test_list.len() || test_list[index] == ",") begin
        tests.push_back(test_list.substr(start, index - 1));
        start = index + 1;
      end
    end
  endfunction

  task automatic run_test();
    case (test_name)
      "workload":   test_workload();
      "smoke":      test_smoke();
      "random":     test_random();
      "tone":       test_tone();
      "twiddle":    test_twiddle();
      "reset_core": test_reset_core();
      "reset_host": test_reset_host();
      "restart":    test_restart();
      "test_mode":  test_test_mode();
      "frames":     test_frames();
      "twiddle_core_reset":   test_twiddle_core_reset();
      "twiddle_core_sweep":   test_twiddle_core_sweep();
      "twiddle_core_running": test_twiddle_core_running();
      "twiddle_host_reset":   test_twiddle_host_reset();
      "twiddle_holding":      test_twiddle_holding();
      "frames_host_reset":    test_frames_host_reset();
      "latency":              test_latency();
      "schedules":        if (second_drop()) test_schedules();
      "scale_change":     if (second_drop()) test_scale_change();
      "saturation":       if (second_drop()) test_saturation();
      "scale_readback":   if (second_drop()) test_scale_readback();
      "scale_reset_host": if (second_drop()) test_scale_reset_host();
      "scale_reset_core": if (second_drop()) test_scale_reset_core();
      default:      report_failure($sformatf("unknown test %0s", test_name));
    endcase
  endtask

  // MAIN
  initial begin
    // Plusargs
    void'($value$plusargs("test=%s", test_list));
    split_tests();
    test_name = tests[0];
    void'($value$plusargs("seed=%d", seed));
    frames_per_run = (N <= 64) ? 24 : 4;
    void'($value$plusargs("frames=%d", frames_per_run));
    verbose         = $test$plusargs("verbose");
    corrupt_twiddle = $test$plusargs("corrupt_twiddle");
    corrupt_scale   = $test$plusargs("corrupt_scale");
    corrupt_latency = $test$plusargs("corrupt_latency");
    random_state    = random_state ^ (32'(seed) * 32'd2654435761);
    if (random_state == 0)
      random_state = 32'h1;

    // Test set-up
    build_twiddles();

    frame_mix  = (test_name == "tone") ? MIX_TONE : MIX_RANDOM;
    test_mode  = (test_name == "test_mode");
    clk_enable = !test_mode;

    // Watchdog budget
    timeout_cycles = tests.size() * (20 * N + 40 * N * (frames_per_run + 8) + (N <= 64 ? 400000 : 0));
    void'($value$plusargs("timeout=%d", timeout_cycles));

    // Start-up
    repeat (4) @(posedge hclk);
    #1;
    rst_n  = 1'b1;
    hrst_n = 1'b1;
    restart_epoch(EPOCH_RESET);
    load_twiddles();
    host_write(ADDR_CTRL, 32'd1);

    // Test body
    foreach (tests[index]) begin
      test_name = tests[index];
      run_test();
    end
    finish_bench();
  end

endmodule
