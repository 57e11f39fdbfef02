include = "signoff/scp_lane.limits.toml"
design = "designs/scp_lane.json"

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

# the bench holds the whole block, pairing memories included
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]
