create_clock -name clk -period 2.0 [get_ports clk]
set_input_delay 0.2 -clock clk [get_ports {a b c rst_n}]
set_output_delay 0.2 -clock clk [get_ports {y w x qs ql}]

# PORT LOADS
set_load 0.45 [get_ports {w x}]
set_load 0.005 [get_ports y]
