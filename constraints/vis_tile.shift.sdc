# vis_tile scan shift mode

# Scan clock, which the cluster's test clock mux passes to clk
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Hold scan_en high, so that every scan flop takes its chain input and every
# register file clock gate is open
set_case_analysis 1 [get_ports scan_en]

# Spine repeaters and channel wire
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

# Every port, behind the cluster's 4,000 ps scan budget
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set tile_inputs [get_ports {rst_n scan_en scan_in* slot_data* lane_sel* load_data*}]
set_input_delay {*}$outside -max 4200 $tile_inputs
set_input_delay {*}$outside -min 0 $tile_inputs
set_output_delay {*}$outside -max 4200 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
