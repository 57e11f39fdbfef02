include = ["signoff/scp_top.limits.toml", "signoff/scp_top.bench.toml"]
design = "designs/scp_top.json"

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/scp_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scp_top_shift.sdc"]

# hardened partitions; their views come from their own runs
[[macro]]
name = "scp_lane"

[[macro]]
name = "scp_pairing"
