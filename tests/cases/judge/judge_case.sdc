set period $::env(CASE_PERIOD_NS)

# CLOCKS
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.05 [get_clocks clk]
set_clock_uncertainty -hold 0.02 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# PORTS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {rst_n in_a}]
set_load 0.005 [all_outputs]
set_input_delay -clock clk 0.1 [get_ports {rst_n in_a}]
set_output_delay -clock clk 0.1 [all_outputs]

# LIMITS
set_max_transition 1.0 [current_design]
