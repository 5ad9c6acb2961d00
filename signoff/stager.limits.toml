# Operand stager top level: limits from the specification.
kind = "block"
kit = "asap7"
cells = 26000                   # twice the planned 13,000 cells of the top's own logic

[timing]
max_slew_ns = 0.150             # data nets, base revision
max_delay_ns = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.005, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.030]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "credit_*"
modes = ["func"]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "array_*"
modes = ["func"]
output_ns = [0.0, 0.35]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[limits]
ir_drop_pct = 1.5               # the top's share of 2.5% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_ring_beats_per_cycle"
min = 1.0

[[goal]]
figure = "bench_rows_per_cycle"
min = 1.0

[[goal]]
figure = "bench_shared_ring_beats_per_cycle"
min = 1.0

[[goal]]
figure = "bench_shared_rows_per_cycle"
min = 0.75

[[goal]]
figure = "bench_chunk_latency_cycles"
max = 12

[[goal]]
figure = "transposed_issue_share"
value = "bench_transposed_rows_per_cycle * 16 / bench_transpose_depth"
min = 1.0

# outline at RTL freeze: about 6:1 on the row of eight slices and seven
# channels, 1,115 x 186 um, with a tenth for "about"
[[goal]]
figure = "die_area_um2"
max = 228000
