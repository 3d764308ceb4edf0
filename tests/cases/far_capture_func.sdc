create_clock -name clk -period 0.47 [get_ports clk]
set_input_delay 0.2 -clock clk [get_ports {a rst_n}]
