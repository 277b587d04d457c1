# vis_cluster: sign-off configuration
include = ["signoff/vis_cluster.limits.toml", "flow/bumps/vis_cluster_sources.toml"]
design = "designs/vis_cluster.json"

[files]
synth = "build/vis_cluster/synth.v"
def = "build/vis_cluster/final.def"
gds = "build/vis_cluster/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vis_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vis_cluster.shift.sdc"]

[[macro]]
name = "vis_tile"
lef = "build/vis_tile/vis_tile.lef"
gds = "build/vis_tile/final.gds"
lib = { slow = "build/vis_tile/vis_tile_SS.lib", fast = "build/vis_tile/vis_tile_FF.lib", typical = "build/vis_tile/vis_tile_TT.lib" }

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
