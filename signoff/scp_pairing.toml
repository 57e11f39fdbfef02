include = "signoff/scp_pairing.limits.toml"
design = "designs/scp_pairing.json"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# the bench holds the whole block, lane memories included
[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]
