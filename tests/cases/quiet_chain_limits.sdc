# SLEW LIMIT
# Between the slow-corner slews of y before (about 0.08 ns) and after
# (about 0.11 ns) drv is cut to sg13g2_buf_1, and below n1's 0.24 ns after it.
set_max_transition 0.095 [current_design]
