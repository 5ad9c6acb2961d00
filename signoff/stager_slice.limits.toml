# Operand stager slice partition: limits from the specification.
# Port budgets of the partition follow from the top's floorplan and are not held here.
kind = "block"
kit = "asap7"
cells = 52000                   # twice the planned 26,000 cells

[timing]
max_slew_ns = 0.150             # data nets, base revision
max_delay_ns = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.005, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.030]

[limits]
ir_drop_pct = 1.0               # the slice's share of 2.5% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 3.0

# outline at RTL freeze: 52% starting utilization of the synthesized
# 10,071 um2 (SRAMs included) is a core of 127.0 x 152.5 um at 1:1.2, about
# 129.2 x 154.7 um of die with the core margin; within a point of utilization
[[goal]]
figure = "die_area_um2"
min = 19500
max = 20400
