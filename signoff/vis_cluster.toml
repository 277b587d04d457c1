# vis_cluster: sign-off configuration
include = ["signoff/vis_cluster.limits.toml", "signoff/vis_cluster${suffix}.outline.toml", "flow/bumps/vis_cluster${suffix}_sources.toml"]
design = "designs/vis_cluster.json"
name = "vis_cluster$suffix"

[vars]                             # -D suffix=-column signs off the column variant's layout
suffix = ""

[files]
synth = "build/vis_cluster$suffix/synth.v"
def = "build/vis_cluster$suffix/final.def"
gds = "build/vis_cluster$suffix/final.gds"

[[goal]]                           # the project's own: the 1 GHz grade, so that a run at a longer period fails
figure = "period_ns"
max = 1.000

[[goal]]                           # the project's own: workload power at 1 GHz, eight tiles at 2.80 mW and the top's own cells at about 10.1 mW
figure = "power_mw"
max = 32.5

[[mode]]
name = "func"
sdc = ["constraints/vis_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vis_cluster.shift.sdc"]

[[macro]]
name = "vis_tile"
lef = "build/vis_tile$suffix/vis_tile.lef"
gds = "build/vis_tile$suffix/final.gds"
lib = { slow = "build/vis_tile$suffix/vis_tile_SS.lib", fast = "build/vis_tile$suffix/vis_tile_FF.lib", typical = "build/vis_tile$suffix/vis_tile_TT.lib" }

[[crossing]]                       # the reset pin is asynchronous to core_clk
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is an asynchronous pin, taken through a two-flop synchronizer"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow after the floorplan"

[power]                            # the sustained workload's steady window
from_ns = "window_start_ns"
to_ns = "window_end_ns"

[[allow]]
what = "unread_input"
names = [
  "cmd0_data[8]", "cmd0_data[9]", "cmd0_data[10]", "cmd0_data[11]", "cmd0_data[12]", "cmd0_data[13]",
  "cmd0_data[14]", "cmd0_data[15]", "cmd0_data[16]", "cmd0_data[17]", "cmd0_data[18]", "cmd0_data[19]",
  "cmd0_data[20]", "cmd0_data[21]", "cmd0_data[22]", "cmd0_data[23]", "cmd0_data[24]", "cmd0_data[25]",
  "cmd0_data[26]", "cmd0_data[27]", "cmd0_data[28]", "cmd0_data[29]", "cmd0_data[30]", "cmd0_data[31]",
  "cmd1_data[8]", "cmd1_data[9]", "cmd1_data[10]", "cmd1_data[11]", "cmd1_data[12]", "cmd1_data[13]",
  "cmd1_data[14]", "cmd1_data[15]", "cmd1_data[16]", "cmd1_data[17]", "cmd1_data[18]", "cmd1_data[19]",
  "cmd1_data[20]", "cmd1_data[21]", "cmd1_data[22]", "cmd1_data[23]", "cmd1_data[24]", "cmd1_data[25]",
  "cmd1_data[26]", "cmd1_data[27]", "cmd1_data[28]", "cmd1_data[29]", "cmd1_data[30]", "cmd1_data[31]",
  "cmd2_data[8]", "cmd2_data[9]", "cmd2_data[10]", "cmd2_data[11]", "cmd2_data[12]", "cmd2_data[13]",
  "cmd2_data[14]", "cmd2_data[15]", "cmd2_data[16]", "cmd2_data[17]", "cmd2_data[18]", "cmd2_data[19]",
  "cmd2_data[20]", "cmd2_data[21]", "cmd2_data[22]", "cmd2_data[23]", "cmd2_data[24]", "cmd2_data[25]",
  "cmd2_data[26]", "cmd2_data[27]", "cmd2_data[28]", "cmd2_data[29]", "cmd2_data[30]", "cmd2_data[31]",
  "cmd3_data[8]", "cmd3_data[9]", "cmd3_data[10]", "cmd3_data[11]", "cmd3_data[12]", "cmd3_data[13]",
  "cmd3_data[14]", "cmd3_data[15]", "cmd3_data[16]", "cmd3_data[17]", "cmd3_data[18]", "cmd3_data[19]",
  "cmd3_data[20]", "cmd3_data[21]", "cmd3_data[22]", "cmd3_data[23]", "cmd3_data[24]", "cmd3_data[25]",
  "cmd3_data[26]", "cmd3_data[27]", "cmd3_data[28]", "cmd3_data[29]", "cmd3_data[30]", "cmd3_data[31]",
  "cmd1_data[40]", "cmd1_data[41]", "cmd1_data[42]", "cmd1_data[43]", "cmd1_data[44]", "cmd1_data[45]",
  "cmd1_data[46]", "cmd1_data[47]", "cmd2_data[40]", "cmd2_data[41]", "cmd2_data[42]", "cmd2_data[43]",
  "cmd2_data[44]", "cmd2_data[45]", "cmd2_data[46]", "cmd2_data[47]", "cmd3_data[40]", "cmd3_data[41]",
  "cmd3_data[42]", "cmd3_data[43]", "cmd3_data[44]", "cmd3_data[45]", "cmd3_data[46]", "cmd3_data[47]",
]
reason = "scalar bits 31:8 carry configuration data alone, and the configuration registers hold at most 5 bits; harts 1 to 3 take no configuration packet, so their address field is never read"

[[crossing]]                       # the idle scan clock in the functional mode
scheme = "other"
from = ["scan_clk"]
modes = ["func"]
reason = "scan_clk reaches only the test clock mux, whose select test_mode holds at 0 in the functional mode; no register captures it"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches that the layout flow puts on scan hops into a later clock, so that a shifted bit reaches the next flop half a cycle after its edge; each opens while its launching flop's clock is low"

[[fault]]                          # first unlisted address 0x0A taken as listed
patch = "tests/faults/unlisted_0a.patch"
fails = "bench"

[[fault]]                          # 0x0A to 0x0F listed with ENABLE and PARAMS
patch = "tests/faults/unlisted_0f.patch"
fails = "bench"

[[fault]]                          # 0x10 aliased to 0x00
patch = "tests/faults/unlisted_10.patch"
fails = "bench"

[[fault]]                          # PARAMS answered with error
patch = "tests/faults/params_unlisted.patch"
fails = "bench"

[[fault]]                          # REV read as 1
patch = "tests/faults/rev_one.patch"
fails = "bench"

[[fault]]                          # store and scalar path in the lanes' weighted order
patch = "tests/faults/shared_lane_order.patch"
fails = "bench"

[[fault]]                          # register file group clock on its neighbour's write
patch = "tests/faults/group_gate_neighbour.patch"
fails = "bench"

[[fault]]                          # register file write data zeroed for the written group
patch = "tests/faults/group_data_zero.patch"
fails = "bench"
