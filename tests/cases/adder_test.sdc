create_clock -name clk -period 8.0 [get_ports clk]
set_input_delay 0.5 -clock clk [get_ports {a b ci rst_n}]
set_output_delay 0.5 -clock clk [get_ports {co q1 q2 y}]

# EXCEPTIONS
set_false_path -through [get_pins n1/A]
