# Functional constraints with the hold uncertainty raised by HOLD_RAISE_PS

# The test raises it so that 2.5 ps of hold is left at FF: met, but under
# the specification's 5 ps.
source constraints/vis_cluster.func.sdc
set_clock_uncertainty -hold [expr {8.0 + $::env(HOLD_RAISE_PS)}] [get_clocks core_clk]
