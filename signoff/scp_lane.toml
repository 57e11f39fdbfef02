include = ["signoff/scp_lane.limits.toml", "signoff/scp_lane.bench.toml"]
design = "designs/scp_lane.json"

[files]
synth = "build/flow/scp_lane/results/1_2_yosys.v"
odb = "build/flow/scp_lane/results/6_final.odb"
gds = "build/flow/scp_lane/results/6_final.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "both scan chains are stitched after placement, and scan_out, tied low in the RTL, is driven from the last flop of its chain"

[[allow]]
what = "unread_input"
names = ["hit_data[57]", "hit_data[58]", "hit_data[59]", "hit_data[60]", "hit_data[61]", "hit_data[62]", "hit_data[63]",
         "hit_data[121]", "hit_data[122]", "hit_data[123]", "hit_data[124]", "hit_data[125]", "hit_data[126]", "hit_data[127]",
         "hit_data[141]", "hit_data[142]", "hit_data[143]"]
reason = "reserved bits of each hit (63:57) and of the sideband (143:141), which the hit format tells the receiver to ignore"

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

# the bench holds the whole block, pairing memories included
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/scp_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scp_lane_shift.sdc"]

# partition budgets, doc/plan.rst, Partition budgets

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.61]
output_ns = [-0.02, 0.61]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [-0.02, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
