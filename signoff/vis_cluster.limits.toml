# vis_cluster: the shared vector issue and lane cluster, the top level
kind = "block"
kit = "asap7"
cells = 28000                      # twice the top's own estimate of 14,000 cells

[limits]
ir_drop_pct = 1.6                  # the top's share of 2.4% (3% at 1.25 times the workload's power)

[power]
corner = "SS"                      # the targets stand at SS, 0.63 V, 100 C

[routing]
top_layer = "M7"                   # the top routes on M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry power only

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.176                  # 850 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0                   # 100 MHz scan shift, asynchronous to core_clk
uncertainty_ns = [0.008, 0.035]

[[timing.port]]                    # core and result links: the cores are adjacent
name = ["cmd*", "rsp*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]                    # memory port: shared memory is across the cluster row
name = ["mem_*"]
modes = ["func"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

[[timing.port]]                    # clocks, reset, test control and scan in the functional mode
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]                    # every port in scan shift
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]                           # peak rate: 32 element operations a cycle at four lanes a tile, sustained
figure = "bench_ops_per_cycle"
min = 32.0

[[goal]]                           # outline fixed at RTL freeze: 347.328 x 177.660 um, from 52% tiles
figure = "die_area_um2"
max = 61706.3
