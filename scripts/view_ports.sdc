# Cluster port arcs for the view check

# Core clock at the pin, with no outside latency
create_clock -name core_clk -period 1000 [get_ports clk]

# Functional mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Loads of the functional constraints, and no driving cell
set_load 4 [get_ports -filter "direction == output" {cmd* rsp* scan_out*}]
set_load 8 [get_ports -filter "direction == output" mem_*]

# Data ports at the clock edge, so that each slack gives the port's arc
# rst_n and scan_clk are left out, because the functional constraints bound
# them by a maximum delay in place of a clocked check.
set_input_delay 0 -clock core_clk [get_ports -filter "direction == input" {cmd* rsp* mem_* scan_in*}]
set_output_delay 0 -clock core_clk [all_outputs]
