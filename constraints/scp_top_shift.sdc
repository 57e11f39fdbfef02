# clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan shift holds scan_en high, so the clock gate passes every clk pulse and
# the register port shifts on clk itself.
set_case_analysis 1 [get_ports scan_en]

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

# every port, scan and functional alike
set inputs [get_ports {rst_n axi_phase hit_valid hit_data[*] pair_ready s_axi_aresetn s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready scan_en scan_in[*]}]
set_input_delay {*}$core_clock -max 4000 $inputs
set_input_delay {*}$core_clock -min 0 $inputs

set outputs [get_ports {hit_credit pair_valid pair_data[*] s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*] scan_out[*]}]
set_output_delay {*}$core_clock -max 4000 $outputs
set_output_delay {*}$core_clock -min 0 $outputs
