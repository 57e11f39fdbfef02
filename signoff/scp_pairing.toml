include = ["signoff/scp_pairing.limits.toml", "signoff/scp_pairing.bench.toml"]
design = "designs/scp_pairing.json"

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
