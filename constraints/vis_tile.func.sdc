# vis_tile functional mode

# Core clock
create_clock -name core_clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Hold scan_en low, so that every scan flop takes its functional data and every
# register file clock gate follows its write enable
set_case_analysis 0 [get_ports scan_en]

# Spine repeaters and channel wire
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

# Spine to tile, registered at the pins
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set spine_inputs [get_ports {rst_n slot_data* lane_sel* load_data*}]
set_input_delay {*}$outside -max 390 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs

# Tile to return bank
set return_outputs [get_ports {out_data* out_valid*}]
set_output_delay {*}$outside -max 270 $return_outputs
set_output_delay {*}$outside -min 0 $return_outputs

# Scan ends, over the tile on M7 to the cluster edge
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max 600 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 600 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
