# 100 ps of hold uncertainty on the core clock, several times the hold slack
# of the routed slice
set_clock_uncertainty -hold 100 [get_clocks clk]
