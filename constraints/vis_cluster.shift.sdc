# vis_cluster scan shift mode

# Scan clock
set period 10000
create_clock -name scan_clk -period $period [get_ports scan_clk]
set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Hold test_mode high, so that the test clock mux passes scan_clk alone
set_case_analysis 1 [get_ports test_mode]
# Hold scan_en high, so that every scan flop takes its chain input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports -filter "direction == output" {cmd* rsp* scan_out*}]
set_load 8 [get_ports -filter "direction == output" mem_*]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# The registers' mean clock arrival, for the reset's bound; where a session
# holds several corners (the layout flow's), the latest of them
proc mean_arrival_of {clock} {
  if {![catch {mean_clock_arrival $clock} arrival]} { return $arrival }
  if {![regexp {name one of the corners (.*), or use} $arrival -> corners]} { error $arrival }
  return [tcl::mathfunc::max {*}[lmap corner $corners { mean_clock_arrival $clock $corner }]]
}

# Every port but the scan clock, with the idle core clock among them
set shift_inputs [get_ports -filter "direction == input" {clk rst_n cmd* rsp* mem_* test_mode scan_en scan_in*}]
set_input_delay {*}$outside -max 4000 $shift_inputs
set_input_delay {*}$outside -min 0 $shift_inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Reset
# rst_n is asynchronous to scan_clk too and still enters through the
# synchronizer. Bound its path to the first stage to one scan clock period in
# place of a setup check, launch and capture counted from the registers' mean
# clock arrival as in the functional mode.
set_max_delay [expr {$period + [mean_arrival_of scan_clk]}] -ignore_clock_latency -from [get_ports rst_n]
# The first synchronizer stage may take rst_n in either of two cycles, so its hold check has no meaning.
set_false_path -hold -from [get_ports rst_n]
