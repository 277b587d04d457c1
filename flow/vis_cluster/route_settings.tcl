# vis_cluster settings after placement

# Clock trunk
# The trunk runs from the test clock mux at the southwest corner north in the
# west column to the spine, then east to the spine's middle. There it splits
# into a branch for each half of the spine and one back to the west column.
set trunk_buffer BUFx24_ASAP7_75t_L
set tap_buffer BUFx12f_ASAP7_75t_L
set trunk_step 90.0

# Near taps are delayed to match the far ones with a chain of these buffers,
# each worth about delay_step ps at SS, until every tap is within
# tap_tolerance ps of the latest. Each round closes the closing share of
# the gap that is left.
set delay_buffer BUFx4_ASAP7_75t_L
set delay_step 24.0
set tap_tolerance 8.0
set balance_rounds 8
set closing 0.7

# Trees below the taps
# The skew limit is the top's share of the cluster's 100 ps.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_wire_layer M5
set clock_skew_limit 50
set clock_sink_slew 60
set clock_cluster_size 20

# Clock gates of up to clock_gate_direct registers drive them without a tree,
# as in the tile. Larger ones get a tree of their own below the gate.
set clock_gate_cell ICGx2_ASAP7_75t_L
set clock_gate_direct 8

# Scan order after the tree
# Each chain is ordered again in windows of about chain_window flops, from
# late clock to early. A hop that still misses hold by the placement's
# estimate at FF gets a lock-up latch. Hops between two register file
# entries cross two clock gates whose early and late delays differ by about
# 20 ps, and about 3,000 of the tile's hold buffers sat on them when the
# chains followed location alone.
set chain_window 48
set lockup_slack 10
set lockup_cell DLLx1_ASAP7_75t_R

# Timing repair
# The kit's hold cells are barred with the weak cells during placement, and
# freed for hold repair, where one stands in for several buffers.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# The functional constraints give scan_clk an input delay, so the timer checks
# it as data that gates clk in the test clock mux. No buffer on a data path
# mends that check, and the repair spent 8,800 hold buffers chasing it, so
# the repair leaves scan_clk alone. The final report still times it.
set repair_false_from {scan_clk}

# The shift constraints give clk an input delay in turn, for the same mux.
set shift_repair_false_from {clk}
# The repair works on every path under setup_margin ps. At 10 ps it left the
# load port's hart decode at +64 ps at sign-off, behind the hold cells that
# its input takes, under release 1.1's +83.7 ps; at 100 ps the repair reaches
# it, and sign-off read +120 ps (area-recovery record).
set setup_margin 100

# The command links' input registers hang on the trunk's return branch and the
# port budgets count from a register on the spine branch, so at FF their hold
# carries the early and late derates of about 300 ps of unshared clock path.
# Those ends take the kit's hold cells, three or four a bit. The margin is
# 8 ps, 3 ps over the specification's flat 5 ps, since sign-off's
# extraction read scan hops 1 to 2 ps worse than the flow's.
set hold_margin 8
set hold_buffer_percent 40

# Routing
# No design repair after global routing. The router's repair buffers every
# net into or over a tile against crosstalk, which no limit asks for, and
# put 6,213 buffers into 6,123 nets. Slew and load are repaired after the tree.
set routing_adjustment 0.15
set route_repair_design 0

# Finish
# Each threshold voltage has its own fill, since the implant layers differ
set filler_cells {}
foreach flavor {R L SL} {
  lappend filler_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
