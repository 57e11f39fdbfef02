include = ["signoff/scp_pairing.limits.toml", "signoff/scp_pairing.bench.toml"]
design = "designs/scp_pairing.json"

[files]
synth = "build/flow/scp_pairing/results/1_2_yosys.v"
odb = "build/flow/scp_pairing/results/6_final.odb"
gds = "build/flow/scp_pairing/results/6_final.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "both scan chains are stitched after placement, and scan_out, tied low in the RTL, is driven from the last flop of its chain"

[[allow]]
what = "constant_output"
names = ["pair_data[0]", "pair_data[1]", "pair_data[2]", "pair_data[3]", "pair_data[4]", "pair_data[5]", "pair_data[6]"]
reason = "no record type lists bits 6:0 of the pair output, and unlisted bits are sent as zero (interface, Pair output)"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# the bench holds the whole block, lane memories included
[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/scp_pairing_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scp_pairing_shift.sdc"]

# partition budgets, doc/plan.rst, Partition budgets
[[timing.port]]
name = "pair_*"
modes = ["func"]
input_ns = [0.0, 0.46]
output_ns = [-0.02, 0.46]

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
