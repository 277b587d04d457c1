# Functional constraints with 400 ps of setup uncertainty

# No flat path has that much slack, so the flat timing must fail at SS.
source constraints/vis_cluster.func.sdc
set_clock_uncertainty -setup 400 [get_clocks core_clk]
