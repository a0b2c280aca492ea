# Setup uncertainty of 600 ps on clk, which leaves too little of the period for the paths
set_clock_uncertainty -setup 600 [get_clocks clk]
