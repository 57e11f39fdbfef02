# clocks
create_clock -name clk -period 938 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 4 [all_outputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM has only a typical view, so its read data gets twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# reset
set_input_delay {*}$outside -max 610 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# chain buses from the four lanes
set chain_inputs [get_ports {chain_valid[*] chain_last[*] chain_data[*]}]
set_input_delay {*}$outside -max 610 $chain_inputs
set_input_delay {*}$outside -min 0 $chain_inputs
set_output_delay {*}$outside -max 610 [get_ports {chain_ready[*]}]
set_output_delay {*}$outside -min -20 [get_ports {chain_ready[*]}]

# pair output, which leaves the top right beside the partition's edge
set_output_delay {*}$outside -max 460 [get_ports {pair_valid pair_data[*]}]
set_output_delay {*}$outside -min -20 [get_ports {pair_valid pair_data[*]}]
set_input_delay {*}$outside -max 460 [get_ports pair_ready]
set_input_delay {*}$outside -min 0 [get_ports pair_ready]

# scan
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 610 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 610 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -20 [get_ports {scan_out[*]}]

# scan_en changes only while the chains shift at a tenth of the clock rate,
# so its fan-out gets ten cycles instead of a buffer tree sized for one
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold -end 9 -from [get_ports scan_en]
