# the clock pin of the slice's skid_half output register given 55 ps of
# wire delay, which puts it about 43 ps after the mean arrival: inside the
# sign-off's 50 ps port skew rule, beyond the 30 ps of the port budgets
set_assigned_delay -net -from [get_pins clkbuf_leaf_152_clk/Y] -to [get_pins {u_queue.skid_half$_DFF_P_/CLK}] 55
