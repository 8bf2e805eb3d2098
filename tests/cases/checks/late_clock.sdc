# Setup uncertainty of half the functional period, far beyond the specification, to see the slack checks fail.
set_clock_uncertainty -setup 500 [get_clocks clk]
