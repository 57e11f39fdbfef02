# clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan shift holds scan_en high
set_case_analysis 1 [get_ports scan_en]

# electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 4 [all_outputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM has only a typical view, so its read data gets twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# every port, scan and functional alike
set inputs [get_ports {rst_n scan_en scan_in[*] hit_valid hit_data[*] cfg_* chain_ready}]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs

set outputs [get_ports {scan_out[*] hit_ready chain_valid chain_last chain_data[*] hits_dropped[*] chains_dropped[*]}]
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min -20 $outputs
