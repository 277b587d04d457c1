# vis_tile: the lane tile, hardened once and placed eight times in vis_cluster
kind = "block"
kit = "asap7"
cells = 44000                      # twice the tile's estimate of 22,000 cells

[limits]
ir_drop_pct = 0.8                  # the tile's share of 2.4% (3% at 1.25 times the workload's power)

[power]
corner = "SS"                      # the targets stand at SS, 0.63 V, 100 C

[routing]
top_layer = "M6"                   # tiles route on M1 to M6
top_supply_layer = "M6"            # M7 and above belong to the cluster

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.176                  # 850 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0                   # 100 MHz scan shift
uncertainty_ns = [0.008, 0.035]

[[goal]]                           # outline fixed at RTL freeze: 71.712 x 71.820 um, 52% utilization
figure = "die_area_um2"
max = 5150.4
