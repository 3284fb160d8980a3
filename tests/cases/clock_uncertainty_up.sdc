# 0.5 ns more setup uncertainty on clk than the constraints hold
set_clock_uncertainty -setup 0.75 [get_clocks clk]
