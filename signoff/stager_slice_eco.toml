# written by scripts/eco_config.py from signoff/stager_slice.toml; edit that script, not this file
include = "signoff/stager_slice.limits.toml"
design = "designs/stager_slice.json"

[files]
synth = "build/stager_slice/1_synth.v"
def = "build/eco/stager_slice/6_2_final.def"
gds = "build/eco/stager_slice/stager_slice.gds"

[[mode]]
name = "func"
sdc = ["build/eco/stager_slice/stager_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/stager_slice/stager_slice.shift.sdc"]

# port budgets, derived in Slice constraints (Port budgets)
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "wr_*"
input_ns = [0.0, 0.50]

[[timing.port]]
name = "rd_*"
input_ns = [0.0, 0.50]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.50]

[[timing.port]]
name = "commit_count*"
output_ns = [0.0, 0.50]

[[timing.port]]
name = "skid_half"
output_ns = [0.0, 0.50]

[[timing.port]]
name = "array_*"
output_ns = [0.0, 0.40]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the chains are stitched after the first global placement"

[[allow]]
what = "unread_input"
names = ["rd_pass"]
reason = "the pass index selects a half of the row only at a transpose depth of 8; at the built depth of 16 the array loads the whole row in one pass, and the port stays so that the top wires every depth alike"

[[macro]]
name = "fakeram_256x64"

# ECO revision: the hold uncertainty at 10 ps in the modes whose clocks the
# locked limits name with "*", where a named entry tightens it. Where they
# name the clock itself, that entry binds first, and the patched constraints'
# 10 ps is what the timing reports show.
[[timing.clock]]
name = "clk"
modes = ["shift"]
uncertainty_ns = [0.010, 0.030]


# function, pins, the clock tree and the placed cells stay as in the base
[frozen]
start = "build/stager_slice/6_2_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement"]

# cells added or resized: at most 3% of the base layout's 37,728
# standard cells
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_resized"
max = 1131
