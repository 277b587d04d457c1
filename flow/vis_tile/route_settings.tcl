# vis_tile settings after placement

# Clock tree
# The tile's own tree is planned at 250 ps of insertion at SS and 50 ps of
# skew. Its wires are estimated as M5, where the tree is routed, because the
# kit's default clock wire is nearly three times as resistive.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_wire_layer M5
set clock_skew_limit 50
set clock_sink_slew 60
set clock_cluster_size 20
set clock_buffer_pattern clkbuf_*

# Each register file entry's clock gate drives its eight flops alone. An
# ICGx1 behind which the tree builder put a BUFx12f took 124 ps and put the
# gated flops 160 ps after the rest. An ICGx2 drives them in 67 ps at 34 ps
# of slew, with no buffer.
set clock_gate_cell ICGx2_ASAP7_75t_L
set clock_gate_direct 8

# Each group gate of the register file drives the sixteen entry gates of its
# group, about 34 fF of clock pins and the group's wire.
set group_gate_cell ICGx8DC_ASAP7_75t_L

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
# The scan enable's buffers stand in the issue strip, and their nets run up
# to 60 um south to the RVT entry flops, whose enable pins allow 320 ps of
# slew at SS. Sign-off's extraction read 326 ps on 19 of them where the
# flow's estimate read 247 ps, so design repair holds every net to 200 ps.
set repair_max_slew 200
# The kit's hold cells are barred with the weak cells during placement, and
# freed for hold repair, where one stands in for several buffers.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# The specification keeps 5 ps of flat hold at FF. The tile repairs to 10 ps,
# because flat timing reads hold inside a block a few ps worse than the block
# alone, and sign-off's extraction a little worse than the flow's.
set setup_margin 10
set hold_margin 10

# Scan hops from one register file entry to the next run from one clock gate
# to another, 20 to 40 ps apart, and about 3,000 of them need a hold buffer.
# The repair's default cap of 20% of the cells stopped it short of them.
set hold_buffer_percent 40

# Routing
set routing_adjustment 0.15
set route_repair_design 1

# Finish
# Each threshold voltage has its own fill, since the implant layers differ
set filler_cells {}
foreach flavor {R L SL} {
  lappend filler_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
