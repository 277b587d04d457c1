# vis_cluster functional mode

# Core clock
set period 1000
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Hold test_mode low, so that the test clock mux passes clk alone
set_case_analysis 0 [get_ports test_mode]
# Hold scan_en low, so that every scan flop takes its functional data
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports -filter "direction == output" {cmd* rsp* scan_out*}]
set_load 8 [get_ports -filter "direction == output" mem_*]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# The registers' mean clock arrival, for the asynchronous inputs' bounds; where
# a session holds several corners (the layout flow's), the latest of them
proc mean_arrival_of {clock} {
  if {![catch {mean_clock_arrival $clock} arrival]} { return $arrival }
  if {![regexp {name one of the corners (.*), or use} $arrival -> corners]} { error $arrival }
  return [tcl::mathfunc::max {*}[lmap corner $corners { mean_clock_arrival $clock $corner }]]
}

# Core and result links
set link_inputs [get_ports -filter "direction == input" {cmd* rsp*}]
set link_outputs [get_ports -filter "direction == output" {cmd* rsp*}]
set_input_delay {*}$outside -max 470 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 470 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# Memory port
set memory_inputs [get_ports -filter "direction == input" mem_*]
set memory_outputs [get_ports -filter "direction == output" mem_*]
set_input_delay {*}$outside -max 590 $memory_inputs
set_input_delay {*}$outside -min 0 $memory_inputs
set_output_delay {*}$outside -max 590 $memory_outputs
set_output_delay {*}$outside -min 0 $memory_outputs

# Test control, scan ends and the idle scan clock
set test_inputs [get_ports {scan_clk test_mode scan_en scan_in*}]
set_input_delay {*}$outside -max 470 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 470 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Reset
set_input_delay {*}$outside -max 470 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
# rst_n is asynchronous to clk and enters through the synchronizer at the west
# column's south end. Bound its wire to the first stage to one period in place
# of a setup check, so that the reset's length in cycles holds to within one.
# The bound counts launch and capture from one reference. The launch is the
# input delay, counted from the registers' mean clock arrival; the capture is
# one period after the first stage's own clock edge, which lies at that mean
# arrival too, but -ignore_clock_latency drops its latency. So the bound is the
# period plus the mean arrival: the outside register's edge, its 470 ps and the
# wire to the first stage take at most one period between the two edges. Before
# the tree the mean arrival is 0 and the bound is the period.
set async_bound [expr {$period + [mean_arrival_of core_clk]}]
set_max_delay $async_bound -ignore_clock_latency -from [get_ports rst_n]
# The first synchronizer stage may take rst_n in either of two cycles, so its hold check has no meaning.
set_false_path -hold -from [get_ports rst_n]

# Idle scan clock
# scan_clk is asynchronous to clk and idle in this mode, and test_mode holds
# the clock mux on clk. Bound its wire into the mux to one period in place of
# a clock gating check, as for any asynchronous input, with the same bound as
# rst_n.
set_max_delay $async_bound -ignore_clock_latency -from [get_ports scan_clk]
# The mux never passes scan_clk while test_mode is 0, so its hold check has no meaning.
set_false_path -hold -from [get_ports scan_clk]
