# one transpose element's clock gate given 150 ps of delay, about 100 ps more
# than its own, which puts its 16 registers that far behind the rest of the tree
set_assigned_delay -cell -from [get_pins {u_transpose.g_square[0].g_row[0].g_element[0].u_gate.u_icg/CLK}] \
  -to [get_pins {u_transpose.g_square[0].g_row[0].g_element[0].u_gate.u_icg/GCLK}] 150
