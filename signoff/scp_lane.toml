include = "signoff/scp_lane.limits.toml"
design = "designs/scp_lane.json"

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]
