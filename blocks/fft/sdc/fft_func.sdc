# Functional mode: clk runs the datapath, hclk the host port.

current_design fft_top
source /opt/signoff/sdc.tcl

set clk_period  $::env(FFT_PERIOD_NS)
set hclk_period $::env(FFT_PERIOD_NS)

# CLOCKS
create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

# Divided host clock, defined on the buffer after the divider register.
create_generated_clock -name hclk_div2 -source [get_ports hclk] -divide_by 2 [get_pins u_div_buf/X]

set_clock_uncertainty -setup 0.15 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# MODE
# The clock mux passes clk to the datapath tree.
set_case_analysis 0 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# STREAM PORTS (clk)
set stream_inputs  [get_ports {in_valid in_re[*] in_im[*] out_ready}]
set stream_outputs [get_ports {in_ready out_valid out_re[*] out_im[*]}]
set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -max [expr {0.25 * $clk_period}] $stream_inputs
set_input_delay  {*}$outside -min 0.10 $stream_inputs
set_output_delay {*}$outside -max [expr {0.25 * $clk_period}] $stream_outputs
set_output_delay {*}$outside -min 0.0 $stream_outputs

# HOST PORT (hclk)
set host_inputs  [get_ports {h_sel h_write h_addr[*] h_wdata[*]}]
set host_outputs [get_ports {h_rdata[*] h_ready}]
set outside [at_mean_arrival hclk]
set_input_delay  {*}$outside -max [expr {0.25 * $hclk_period}] $host_inputs
set_input_delay  {*}$outside -min 0.10 $host_inputs
set_output_delay {*}$outside -max [expr {0.25 * $hclk_period}] $host_outputs
set_output_delay {*}$outside -min 0.0 $host_outputs

# RESETS
# Both resets are asynchronous and enter reset synchronizers, so each gets a
# bound instead of a clocked budget.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n hrst_n}]
set_false_path -hold -from [get_ports {rst_n hrst_n}]

# CROSSINGS
# clk and hclk are asynchronous. Every crossing enters a two-flop
# synchronizer, or is held data qualified by one, so it gets a bound of one
# clk period and no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks {hclk hclk_div2}]
set_false_path -hold -from [get_clocks clk] -to [get_clocks {hclk hclk_div2}]
