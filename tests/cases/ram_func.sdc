create_clock -name clk -period 5.0 [get_ports clk]
set_input_delay 0.5 -clock clk [get_ports {din rst_n}]

# The output path sets WNS, so delay before the RAM leaves WNS where it is.
set_output_delay 4.5 -clock clk [get_ports dout]
