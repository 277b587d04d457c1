# vis_tile: sign-off configuration
include = "signoff/vis_tile.limits.toml"
design = "designs/vis_tile.json"
name = "vis_tile$suffix"

[vars]                             # -D suffix=-column signs off the column variant's layout
suffix = ""

[files]
synth = "build/vis_tile$suffix/synth.v"
def = "build/vis_tile$suffix/final.def"
gds = "build/vis_tile$suffix/final.gds"

[[goal]]                           # the project's own: the 1 GHz grade, so that a run at a longer period fails
figure = "period_ns"
max = 1.000

[[goal]]                           # the project's own: workload power at 1 GHz, so that eight tiles and the top's 10.1 mW fit the cluster's 32.5 mW
figure = "power_mw"
max = 2.80

[[mode]]
name = "func"
sdc = ["constraints/vis_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vis_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow after the floorplan"

[[timing.port]]                    # spine bank to tile input register
name = ["rst_n", "slot_data*", "lane_sel*", "load_data*"]
modes = ["func"]
input_ns = [0.0, 0.39]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

[[timing.port]]                    # tile output register to return bank
name = ["out_data*", "out_valid*"]
modes = ["func"]
output_ns = [0.0, 0.27]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

[[timing.port]]                    # scan ends and the clock, over the tile on M7 to the cluster edge
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

[[timing.port]]                    # every port in scan shift
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

[power]                            # the sustained workload's steady window
from_ns = "window_start_ns"
to_ns = "window_end_ns"

[[allow]]
what = "unread_input"
names = ["slot_data[0]", "slot_data[33]", "slot_data[34]", "slot_data[67]", "slot_data[68]", "slot_data[101]", "slot_data[102]", "slot_data[135]"]
reason = "each slot's valid and spare bits travel with the slot to every tile; a lane runs on its own lane select, so the tile reads neither"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches that the layout flow puts on scan hops into a later clock, so that a shifted bit reaches the next flop half a cycle after its edge; each opens while its launching flop's clock is low"

[[fault]]                          # register file group clock on its neighbour's write
patch = "tests/faults/group_gate_neighbour.patch"
fails = "bench"

[[fault]]                          # register file write data zeroed for the written group
patch = "tests/faults/group_data_zero.patch"
fails = "bench"
