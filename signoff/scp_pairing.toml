include = "signoff/scp_pairing.limits.toml"
design = "designs/scp_pairing.json"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]
