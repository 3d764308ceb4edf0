# Test mode: the clock mux puts hclk on the datapath tree.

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
# The clock mux passes hclk to the datapath tree. The former crossings are
# then paths within hclk and are timed like any other.
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# STREAM AND HOST PORTS (hclk)
set data_inputs  [get_ports {in_valid in_re[*] in_im[*] out_ready h_sel h_write h_addr[*] h_wdata[*]}]
set data_outputs [get_ports {in_ready out_valid out_re[*] out_im[*] h_rdata[*] h_ready}]
set outside [at_mean_arrival hclk]
set_input_delay  {*}$outside -max [expr {0.25 * $hclk_period}] $data_inputs
set_input_delay  {*}$outside -min 0.10 $data_inputs
set_output_delay {*}$outside -max [expr {0.25 * $hclk_period}] $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs

# RESETS
# Both resets are asynchronous and enter reset synchronizers, so each gets a
# bound instead of a clocked budget.
set_max_delay $hclk_period -ignore_clock_latency -from [get_ports {rst_n hrst_n}]
set_false_path -hold -from [get_ports {rst_n hrst_n}]
