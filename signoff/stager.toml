include = "signoff/stager.limits.toml"
design = "design.json"

# slice views as the top was built with them: the partition's own, or a
# stand-in before the partition has written them
[vars]
slice_views = "build/stager/slice_views"

[files]
synth = "build/stager/1_synth.v"
def = "build/stager/6_2_final.def"
gds = "build/stager/stager_full.gds"

[[mode]]
name = "func"
sdc = ["constraints/stager.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stager.shift.sdc"]

[[macro]]
name = "stager_slice"
lef = "$slice_views/stager_slice.lef"
gds = "build/stager_slice/stager_slice.gds"
lib = { slow = "$slice_views/stager_slice_ss.lib", typical = "$slice_views/stager_slice_tt.lib", fast = "$slice_views/stager_slice_ff.lib" }

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains are stitched after the first global placement; the slices' chains are wired straight to their ports"

# scan outputs in the functional mode: the west edge's output budget, over
# two cycles by a multicycle path, since only the shift mode reads them
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.50]

# functional ports keep their functional budgets while the chains shift
[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "credit_*"
modes = ["shift"]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "desc_*"
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "array_*"
modes = ["shift"]
output_ns = [0.0, 0.35]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# supplies fed at the bump sites, 50 um apart, each on an M9 strap of its net;
# the lists are written by scripts/bump_sources.py from the top's grid
[power]
sources.VDD = [
  ["M9", 38.364, 25.0], ["M9", 38.364, 75.0], ["M9", 38.364, 125.0], ["M9", 38.364, 175.0],
  ["M9", 88.364, 25.0], ["M9", 88.364, 75.0], ["M9", 88.364, 125.0], ["M9", 88.364, 175.0],
  ["M9", 138.364, 25.0], ["M9", 138.364, 75.0], ["M9", 138.364, 125.0], ["M9", 138.364, 175.0],
  ["M9", 188.364, 25.0], ["M9", 188.364, 75.0], ["M9", 188.364, 125.0], ["M9", 188.364, 175.0],
  ["M9", 238.364, 25.0], ["M9", 238.364, 75.0], ["M9", 238.364, 125.0], ["M9", 238.364, 175.0],
  ["M9", 288.364, 25.0], ["M9", 288.364, 75.0], ["M9", 288.364, 125.0], ["M9", 288.364, 175.0],
  ["M9", 338.364, 25.0], ["M9", 338.364, 75.0], ["M9", 338.364, 125.0], ["M9", 338.364, 175.0],
  ["M9", 388.364, 25.0], ["M9", 388.364, 75.0], ["M9", 388.364, 125.0], ["M9", 388.364, 175.0],
  ["M9", 438.364, 25.0], ["M9", 438.364, 75.0], ["M9", 438.364, 125.0], ["M9", 438.364, 175.0],
  ["M9", 488.364, 25.0], ["M9", 488.364, 75.0], ["M9", 488.364, 125.0], ["M9", 488.364, 175.0],
  ["M9", 538.364, 25.0], ["M9", 538.364, 75.0], ["M9", 538.364, 125.0], ["M9", 538.364, 175.0],
  ["M9", 588.364, 25.0], ["M9", 588.364, 75.0], ["M9", 588.364, 125.0], ["M9", 588.364, 175.0],
  ["M9", 638.364, 25.0], ["M9", 638.364, 75.0], ["M9", 638.364, 125.0], ["M9", 638.364, 175.0],
  ["M9", 688.364, 25.0], ["M9", 688.364, 75.0], ["M9", 688.364, 125.0], ["M9", 688.364, 175.0],
  ["M9", 738.364, 25.0], ["M9", 738.364, 75.0], ["M9", 738.364, 125.0], ["M9", 738.364, 175.0],
  ["M9", 788.364, 25.0], ["M9", 788.364, 75.0], ["M9", 788.364, 125.0], ["M9", 788.364, 175.0],
  ["M9", 838.364, 25.0], ["M9", 838.364, 75.0], ["M9", 838.364, 125.0], ["M9", 838.364, 175.0],
  ["M9", 888.364, 25.0], ["M9", 888.364, 75.0], ["M9", 888.364, 125.0], ["M9", 888.364, 175.0],
  ["M9", 938.364, 25.0], ["M9", 938.364, 75.0], ["M9", 938.364, 125.0], ["M9", 938.364, 175.0],
  ["M9", 988.364, 25.0], ["M9", 988.364, 75.0], ["M9", 988.364, 125.0], ["M9", 988.364, 175.0],
  ["M9", 1038.364, 25.0], ["M9", 1038.364, 75.0], ["M9", 1038.364, 125.0], ["M9", 1038.364, 175.0],
  ["M9", 1088.364, 25.0], ["M9", 1088.364, 75.0], ["M9", 1088.364, 125.0], ["M9", 1088.364, 175.0],
]
sources.VSS = [
  ["M9", 13.364, 25.0], ["M9", 13.364, 75.0], ["M9", 13.364, 125.0], ["M9", 13.364, 175.0],
  ["M9", 63.364, 25.0], ["M9", 63.364, 75.0], ["M9", 63.364, 125.0], ["M9", 63.364, 175.0],
  ["M9", 113.364, 25.0], ["M9", 113.364, 75.0], ["M9", 113.364, 125.0], ["M9", 113.364, 175.0],
  ["M9", 163.364, 25.0], ["M9", 163.364, 75.0], ["M9", 163.364, 125.0], ["M9", 163.364, 175.0],
  ["M9", 213.364, 25.0], ["M9", 213.364, 75.0], ["M9", 213.364, 125.0], ["M9", 213.364, 175.0],
  ["M9", 263.364, 25.0], ["M9", 263.364, 75.0], ["M9", 263.364, 125.0], ["M9", 263.364, 175.0],
  ["M9", 313.364, 25.0], ["M9", 313.364, 75.0], ["M9", 313.364, 125.0], ["M9", 313.364, 175.0],
  ["M9", 363.364, 25.0], ["M9", 363.364, 75.0], ["M9", 363.364, 125.0], ["M9", 363.364, 175.0],
  ["M9", 413.364, 25.0], ["M9", 413.364, 75.0], ["M9", 413.364, 125.0], ["M9", 413.364, 175.0],
  ["M9", 463.364, 25.0], ["M9", 463.364, 75.0], ["M9", 463.364, 125.0], ["M9", 463.364, 175.0],
  ["M9", 513.364, 25.0], ["M9", 513.364, 75.0], ["M9", 513.364, 125.0], ["M9", 513.364, 175.0],
  ["M9", 563.364, 25.0], ["M9", 563.364, 75.0], ["M9", 563.364, 125.0], ["M9", 563.364, 175.0],
  ["M9", 613.364, 25.0], ["M9", 613.364, 75.0], ["M9", 613.364, 125.0], ["M9", 613.364, 175.0],
  ["M9", 663.364, 25.0], ["M9", 663.364, 75.0], ["M9", 663.364, 125.0], ["M9", 663.364, 175.0],
  ["M9", 713.364, 25.0], ["M9", 713.364, 75.0], ["M9", 713.364, 125.0], ["M9", 713.364, 175.0],
  ["M9", 763.364, 25.0], ["M9", 763.364, 75.0], ["M9", 763.364, 125.0], ["M9", 763.364, 175.0],
  ["M9", 813.364, 25.0], ["M9", 813.364, 75.0], ["M9", 813.364, 125.0], ["M9", 813.364, 175.0],
  ["M9", 863.364, 25.0], ["M9", 863.364, 75.0], ["M9", 863.364, 125.0], ["M9", 863.364, 175.0],
  ["M9", 913.364, 25.0], ["M9", 913.364, 75.0], ["M9", 913.364, 125.0], ["M9", 913.364, 175.0],
  ["M9", 963.364, 25.0], ["M9", 963.364, 75.0], ["M9", 963.364, 125.0], ["M9", 963.364, 175.0],
  ["M9", 1013.364, 25.0], ["M9", 1013.364, 75.0], ["M9", 1013.364, 125.0], ["M9", 1013.364, 175.0],
  ["M9", 1063.364, 25.0], ["M9", 1063.364, 75.0], ["M9", 1063.364, 125.0], ["M9", 1063.364, 175.0],
  ["M9", 1113.364, 25.0], ["M9", 1113.364, 75.0], ["M9", 1113.364, 125.0], ["M9", 1113.364, 175.0],
]

# reserved fields of the ring header and of the descriptor, ignored by the
# design (Interface, Header format and Descriptors)
[[allow]]
what = "unread_input"
names = [
  "desc_data[27]", "desc_data[28]", "desc_data[29]", "desc_data[30]", "desc_data[31]", "desc_data[32]",
  "desc_data[33]", "desc_data[34]", "desc_data[35]", "desc_data[36]", "desc_data[37]", "desc_data[38]",
  "desc_data[39]", "desc_data[40]", "desc_data[41]", "desc_data[42]", "desc_data[43]", "desc_data[44]",
  "desc_data[45]", "desc_data[46]", "desc_data[47]", "desc_data[48]", "desc_data[49]", "desc_data[50]",
  "desc_data[51]", "desc_data[52]", "desc_data[53]", "desc_data[54]", "desc_data[55]", "desc_data[56]",
  "desc_data[57]", "desc_data[58]", "desc_data[59]", "desc_data[60]", "desc_data[61]", "desc_data[62]",
  "desc_data[63]", "ring_header[21]", "ring_header[22]", "ring_header[23]", "ring_header[24]", "ring_header[25]",
  "ring_header[26]", "ring_header[27]", "ring_header[28]", "ring_header[29]", "ring_header[30]", "ring_header[31]",
]
reason = "reserved bits: ring_header[31:21] and desc_data[63:27] are ignored by the specification"

# a branch that the built transpose depth never takes
[[coverage.exclude]]
module = "issue_sequencer"
text = ["end else if (block_end && pass_q != LAST_PASS) begin"]
reason = "unreachable at TRANSPOSE_DEPTH 16: pass_q is loaded with 0 at each pick and only this branch would advance it, so it never differs from LAST_PASS (0)"

# clock-domain crossings of the register ring, and the two reset pins
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.reset_acknowledge"]
reason = "the ring node's register request and reset acknowledge, levels of four-phase handshakes, enter clk through u_request_sync and u_reset_acknowledge_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.acknowledge", "u_registers.reset_flag"]
reason = "the core's register acknowledge and core reset flag enter reg_clk through u_acknowledge_sync and u_flag_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_write", "u_ring_node.request_address", "u_ring_node.request_data"]
reason = "held stable from before the request rises until the acknowledge falls, and read by the core only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_registers.read_data"]
reason = "held stable while the acknowledge is high, and read by the ring node only once the synchronized acknowledge is seen"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asynchronous core reset pin, taken in by u_core_reset_sync alone"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
reason = "asynchronous register ring reset pin, taken in by the ring node's u_reset_sync alone"

# The synthesized netlist names each bit of the scoreboard's and the age
# matrix's arrays by all its indices (count_q[entry][generation][bit]),
# where the RTL reader flattens the outer ones (count_q[31][20]), so none of
# these 4,178 registers finds its partner by name. The final netlist is
# proved equal to the synthesized one (equiv), and the placed one to the RTL
# by the project's own proof (make equiv-stager).
[[retimed]]
registers = ["u_control.u_scoreboard.*"]
reason = "the scoreboard's and age matrix's array registers are named by all their indices in the netlists and flattened in the RTL reader, so they cannot be paired by name; equiv proves the final netlist equal to the synthesized one"
