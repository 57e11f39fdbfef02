name,figure,value
scp_lane,bench_credit_latency_max,9
scp_lane,bench_cycles_per_pair,32
scp_lane,bench_cycles_per_pair16,77.97
scp_lane,bench_cycles_per_pair_shapes,32
scp_lane,cell_area_um2,3220.04
scp_lane,core_area_um2,9405.89
scp_lane,die_area_um2,9841.24
scp_lane,excepted_endpoints,0
scp_lane,exceptions,2
scp_lane,hold_slack_ns,0.016479
scp_lane,period_ns,0.938
scp_lane,power_mw,46.9412
scp_lane,setup_slack_ns,0.022418
scp_lane,synth_cells,21108
scp_lane,timed_endpoints,14822
scp_lane,wire_length_um,120495
scp_pairing,bench_credit_latency_max,9
scp_pairing,bench_cycles_per_pair,32
scp_pairing,bench_cycles_per_pair16,77.97
scp_pairing,bench_cycles_per_pair_shapes,32
scp_pairing,cell_area_um2,5597.01
scp_pairing,core_area_um2,15018.6
scp_pairing,die_area_um2,15635.6
scp_pairing,excepted_endpoints,0
scp_pairing,exceptions,2
scp_pairing,hold_slack_ns,0.009294
scp_pairing,period_ns,0.938
scp_pairing,power_mw,38.8623
scp_pairing,setup_slack_ns,0.033563
scp_pairing,synth_cells,34090
scp_pairing,timed_endpoints,28492
scp_pairing,wire_length_um,215288
scp_top,bench_credit_latency_max,9
scp_top,bench_cycles_per_pair,32
scp_top,bench_cycles_per_pair16,77.97
scp_top,bench_cycles_per_pair_shapes,32
scp_top,cell_area_um2,2019.8
scp_top,core_area_um2,65635.2
scp_top,die_area_um2,66760.1
scp_top,excepted_endpoints,0
scp_top,exceptions,4
scp_top,hold_slack_ns,0.007715
scp_top,period_ns,0.938
scp_top,power_mw,234.3
scp_top,setup_slack_ns,0.027692
scp_top,synth_cells,9464
scp_top,timed_endpoints,12184
scp_top,wire_length_um,271495
