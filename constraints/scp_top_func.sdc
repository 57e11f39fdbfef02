# clocks
create_clock -name clk -period 938 [get_ports clk]

# The register port's clock is clk gated by axi_phase, which is high in every
# second cycle, so it is defined on the clock gate's output pin.
set axi_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_axi_clock_gate*]
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} \
  [get_pins -of_objects $axi_gate -filter "direction == output"]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional operation holds scan_en low
set_case_analysis 0 [get_ports scan_en]

# Bits 6:0 of every pair output record are zero. The pairing partition ties
# them low inside, which its Liberty view cannot express, so they are held at
# 0 here instead of standing as outputs without a path.
set_case_analysis 0 [get_pins {u_pairing/pair_data[0] u_pairing/pair_data[1] u_pairing/pair_data[2] u_pairing/pair_data[3] u_pairing/pair_data[4] u_pairing/pair_data[5] u_pairing/pair_data[6]}]

# electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 4 [all_outputs]

# the library's limit, which the partitions' pins lack in their views
set_max_transition 320 [current_design]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival axi_clk]

# clock gate enable and reset
set control_inputs [get_ports {rst_n axi_phase}]
set_input_delay {*}$core_clock -max 420 $control_inputs
set_input_delay {*}$core_clock -min 0 $control_inputs

# hit port, driven from across the seeding cluster
set_input_delay {*}$core_clock -max 610 [get_ports {hit_valid hit_data[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {hit_valid hit_data[*]}]
set_output_delay {*}$core_clock -max 610 [get_ports hit_credit]
set_output_delay {*}$core_clock -min 0 [get_ports hit_credit]

# pair output
set_output_delay {*}$core_clock -max 420 [get_ports {pair_valid pair_data[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {pair_valid pair_data[*]}]
set_input_delay {*}$core_clock -max 420 [get_ports pair_ready]
set_input_delay {*}$core_clock -min 0 [get_ports pair_ready]

# register port
set register_inputs [get_ports {s_axi_aresetn s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set register_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$register_clock -max 940 $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max 940 $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs

# scan
set_input_delay {*}$core_clock -max 420 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core_clock -max 420 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]
