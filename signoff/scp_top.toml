include = ["signoff/scp_top.limits.toml", "signoff/scp_top.bench.toml"]
design = "designs/scp_top.json"

[files]
synth = "build/flow/scp_top/results/1_2_yosys.v"
odb = "build/flow/scp_top_eco/results/6_final.odb"
gds = "build/flow/scp_top_eco/results/6_final.gds"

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

# hardened partitions, from their own runs; their power is their own runs'
[[macro]]
name = "scp_lane"
lef = "build/flow/scp_lane/results/scp_lane.lef"
gds = "build/flow/scp_lane/results/6_final.gds"
lib = { slow = "build/flow/scp_lane/results/scp_lane_slow.lib", typical = "build/flow/scp_lane/results/scp_lane_typical.lib", fast = "build/flow/scp_lane/results/scp_lane_fast.lib" }

[[macro]]
name = "scp_pairing"
lef = "build/flow/scp_pairing/results/scp_pairing.lef"
gds = "build/flow/scp_pairing/results/6_final.gds"
lib = { slow = "build/flow/scp_pairing/results/scp_pairing_slow.lib", typical = "build/flow/scp_pairing/results/scp_pairing_typical.lib", fast = "build/flow/scp_pairing/results/scp_pairing_fast.lib" }

# the top's own chains 10 and 11 are stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the top's scan chains are stitched after placement, and the RTL ties their outputs low"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the register port answers only OKAY (0) and SLVERR (2), so bit 0 of each response is always zero (interface, Registers)"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]",
         "s_axi_wstrb[2]", "s_axi_wstrb[3]",
         "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]",
         "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]",
         "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "address bits 1:0 are ignored, and no register holds a writable bit above bit 15, so bits 31:16 of the write data and their strobes are ignored (interface, Registers)"

[[allow]]
what = "latch"
names = ["scan_lockup_11"]
reason = "lockup latch of chain 11, where it passes from the core clock to the register port's gated clock"

# The bump array feeds the M9 straps: 16 um pads on a 40 um pitch for each
# supply, the rows of the two supplies 20 um apart, each pad centred on an M9
# strap of its own supply and taken as five points along it.
[power]
sources.VDD = [
  ["M9", 29.08, 12.0], ["M9", 29.08, 16.0], ["M9", 29.08, 20.0], ["M9", 29.08, 24.0], ["M9", 29.08, 28.0],
  ["M9", 69.08, 12.0], ["M9", 69.08, 16.0], ["M9", 69.08, 20.0], ["M9", 69.08, 24.0], ["M9", 69.08, 28.0],
  ["M9", 109.08, 12.0], ["M9", 109.08, 16.0], ["M9", 109.08, 20.0], ["M9", 109.08, 24.0], ["M9", 109.08, 28.0],
  ["M9", 149.08, 12.0], ["M9", 149.08, 16.0], ["M9", 149.08, 20.0], ["M9", 149.08, 24.0], ["M9", 149.08, 28.0],
  ["M9", 189.08, 12.0], ["M9", 189.08, 16.0], ["M9", 189.08, 20.0], ["M9", 189.08, 24.0], ["M9", 189.08, 28.0],
  ["M9", 229.08, 12.0], ["M9", 229.08, 16.0], ["M9", 229.08, 20.0], ["M9", 229.08, 24.0], ["M9", 229.08, 28.0],
  ["M9", 269.08, 12.0], ["M9", 269.08, 16.0], ["M9", 269.08, 20.0], ["M9", 269.08, 24.0], ["M9", 269.08, 28.0],
  ["M9", 29.08, 52.0], ["M9", 29.08, 56.0], ["M9", 29.08, 60.0], ["M9", 29.08, 64.0], ["M9", 29.08, 68.0],
  ["M9", 69.08, 52.0], ["M9", 69.08, 56.0], ["M9", 69.08, 60.0], ["M9", 69.08, 64.0], ["M9", 69.08, 68.0],
  ["M9", 109.08, 52.0], ["M9", 109.08, 56.0], ["M9", 109.08, 60.0], ["M9", 109.08, 64.0], ["M9", 109.08, 68.0],
  ["M9", 149.08, 52.0], ["M9", 149.08, 56.0], ["M9", 149.08, 60.0], ["M9", 149.08, 64.0], ["M9", 149.08, 68.0],
  ["M9", 189.08, 52.0], ["M9", 189.08, 56.0], ["M9", 189.08, 60.0], ["M9", 189.08, 64.0], ["M9", 189.08, 68.0],
  ["M9", 229.08, 52.0], ["M9", 229.08, 56.0], ["M9", 229.08, 60.0], ["M9", 229.08, 64.0], ["M9", 229.08, 68.0],
  ["M9", 269.08, 52.0], ["M9", 269.08, 56.0], ["M9", 269.08, 60.0], ["M9", 269.08, 64.0], ["M9", 269.08, 68.0],
  ["M9", 29.08, 92.0], ["M9", 29.08, 96.0], ["M9", 29.08, 100.0], ["M9", 29.08, 104.0], ["M9", 29.08, 108.0],
  ["M9", 69.08, 92.0], ["M9", 69.08, 96.0], ["M9", 69.08, 100.0], ["M9", 69.08, 104.0], ["M9", 69.08, 108.0],
  ["M9", 109.08, 92.0], ["M9", 109.08, 96.0], ["M9", 109.08, 100.0], ["M9", 109.08, 104.0], ["M9", 109.08, 108.0],
  ["M9", 149.08, 92.0], ["M9", 149.08, 96.0], ["M9", 149.08, 100.0], ["M9", 149.08, 104.0], ["M9", 149.08, 108.0],
  ["M9", 189.08, 92.0], ["M9", 189.08, 96.0], ["M9", 189.08, 100.0], ["M9", 189.08, 104.0], ["M9", 189.08, 108.0],
  ["M9", 229.08, 92.0], ["M9", 229.08, 96.0], ["M9", 229.08, 100.0], ["M9", 229.08, 104.0], ["M9", 229.08, 108.0],
  ["M9", 269.08, 92.0], ["M9", 269.08, 96.0], ["M9", 269.08, 100.0], ["M9", 269.08, 104.0], ["M9", 269.08, 108.0],
  ["M9", 29.08, 132.0], ["M9", 29.08, 136.0], ["M9", 29.08, 140.0], ["M9", 29.08, 144.0], ["M9", 29.08, 148.0],
  ["M9", 69.08, 132.0], ["M9", 69.08, 136.0], ["M9", 69.08, 140.0], ["M9", 69.08, 144.0], ["M9", 69.08, 148.0],
  ["M9", 109.08, 132.0], ["M9", 109.08, 136.0], ["M9", 109.08, 140.0], ["M9", 109.08, 144.0], ["M9", 109.08, 148.0],
  ["M9", 149.08, 132.0], ["M9", 149.08, 136.0], ["M9", 149.08, 140.0], ["M9", 149.08, 144.0], ["M9", 149.08, 148.0],
  ["M9", 189.08, 132.0], ["M9", 189.08, 136.0], ["M9", 189.08, 140.0], ["M9", 189.08, 144.0], ["M9", 189.08, 148.0],
  ["M9", 229.08, 132.0], ["M9", 229.08, 136.0], ["M9", 229.08, 140.0], ["M9", 229.08, 144.0], ["M9", 229.08, 148.0],
  ["M9", 269.08, 132.0], ["M9", 269.08, 136.0], ["M9", 269.08, 140.0], ["M9", 269.08, 144.0], ["M9", 269.08, 148.0],
  ["M9", 29.08, 172.0], ["M9", 29.08, 176.0], ["M9", 29.08, 180.0], ["M9", 29.08, 184.0], ["M9", 29.08, 188.0],
  ["M9", 69.08, 172.0], ["M9", 69.08, 176.0], ["M9", 69.08, 180.0], ["M9", 69.08, 184.0], ["M9", 69.08, 188.0],
  ["M9", 109.08, 172.0], ["M9", 109.08, 176.0], ["M9", 109.08, 180.0], ["M9", 109.08, 184.0], ["M9", 109.08, 188.0],
  ["M9", 149.08, 172.0], ["M9", 149.08, 176.0], ["M9", 149.08, 180.0], ["M9", 149.08, 184.0], ["M9", 149.08, 188.0],
  ["M9", 189.08, 172.0], ["M9", 189.08, 176.0], ["M9", 189.08, 180.0], ["M9", 189.08, 184.0], ["M9", 189.08, 188.0],
  ["M9", 229.08, 172.0], ["M9", 229.08, 176.0], ["M9", 229.08, 180.0], ["M9", 229.08, 184.0], ["M9", 229.08, 188.0],
  ["M9", 269.08, 172.0], ["M9", 269.08, 176.0], ["M9", 269.08, 180.0], ["M9", 269.08, 184.0], ["M9", 269.08, 188.0],
]
sources.VSS = [
  ["M9", 25.08, 32.0], ["M9", 25.08, 36.0], ["M9", 25.08, 40.0], ["M9", 25.08, 44.0], ["M9", 25.08, 48.0],
  ["M9", 65.08, 32.0], ["M9", 65.08, 36.0], ["M9", 65.08, 40.0], ["M9", 65.08, 44.0], ["M9", 65.08, 48.0],
  ["M9", 105.08, 32.0], ["M9", 105.08, 36.0], ["M9", 105.08, 40.0], ["M9", 105.08, 44.0], ["M9", 105.08, 48.0],
  ["M9", 145.08, 32.0], ["M9", 145.08, 36.0], ["M9", 145.08, 40.0], ["M9", 145.08, 44.0], ["M9", 145.08, 48.0],
  ["M9", 185.08, 32.0], ["M9", 185.08, 36.0], ["M9", 185.08, 40.0], ["M9", 185.08, 44.0], ["M9", 185.08, 48.0],
  ["M9", 225.08, 32.0], ["M9", 225.08, 36.0], ["M9", 225.08, 40.0], ["M9", 225.08, 44.0], ["M9", 225.08, 48.0],
  ["M9", 265.08, 32.0], ["M9", 265.08, 36.0], ["M9", 265.08, 40.0], ["M9", 265.08, 44.0], ["M9", 265.08, 48.0],
  ["M9", 25.08, 72.0], ["M9", 25.08, 76.0], ["M9", 25.08, 80.0], ["M9", 25.08, 84.0], ["M9", 25.08, 88.0],
  ["M9", 65.08, 72.0], ["M9", 65.08, 76.0], ["M9", 65.08, 80.0], ["M9", 65.08, 84.0], ["M9", 65.08, 88.0],
  ["M9", 105.08, 72.0], ["M9", 105.08, 76.0], ["M9", 105.08, 80.0], ["M9", 105.08, 84.0], ["M9", 105.08, 88.0],
  ["M9", 145.08, 72.0], ["M9", 145.08, 76.0], ["M9", 145.08, 80.0], ["M9", 145.08, 84.0], ["M9", 145.08, 88.0],
  ["M9", 185.08, 72.0], ["M9", 185.08, 76.0], ["M9", 185.08, 80.0], ["M9", 185.08, 84.0], ["M9", 185.08, 88.0],
  ["M9", 225.08, 72.0], ["M9", 225.08, 76.0], ["M9", 225.08, 80.0], ["M9", 225.08, 84.0], ["M9", 225.08, 88.0],
  ["M9", 265.08, 72.0], ["M9", 265.08, 76.0], ["M9", 265.08, 80.0], ["M9", 265.08, 84.0], ["M9", 265.08, 88.0],
  ["M9", 25.08, 112.0], ["M9", 25.08, 116.0], ["M9", 25.08, 120.0], ["M9", 25.08, 124.0], ["M9", 25.08, 128.0],
  ["M9", 65.08, 112.0], ["M9", 65.08, 116.0], ["M9", 65.08, 120.0], ["M9", 65.08, 124.0], ["M9", 65.08, 128.0],
  ["M9", 105.08, 112.0], ["M9", 105.08, 116.0], ["M9", 105.08, 120.0], ["M9", 105.08, 124.0], ["M9", 105.08, 128.0],
  ["M9", 145.08, 112.0], ["M9", 145.08, 116.0], ["M9", 145.08, 120.0], ["M9", 145.08, 124.0], ["M9", 145.08, 128.0],
  ["M9", 185.08, 112.0], ["M9", 185.08, 116.0], ["M9", 185.08, 120.0], ["M9", 185.08, 124.0], ["M9", 185.08, 128.0],
  ["M9", 225.08, 112.0], ["M9", 225.08, 116.0], ["M9", 225.08, 120.0], ["M9", 225.08, 124.0], ["M9", 225.08, 128.0],
  ["M9", 265.08, 112.0], ["M9", 265.08, 116.0], ["M9", 265.08, 120.0], ["M9", 265.08, 124.0], ["M9", 265.08, 128.0],
  ["M9", 25.08, 152.0], ["M9", 25.08, 156.0], ["M9", 25.08, 160.0], ["M9", 25.08, 164.0], ["M9", 25.08, 168.0],
  ["M9", 65.08, 152.0], ["M9", 65.08, 156.0], ["M9", 65.08, 160.0], ["M9", 65.08, 164.0], ["M9", 65.08, 168.0],
  ["M9", 105.08, 152.0], ["M9", 105.08, 156.0], ["M9", 105.08, 160.0], ["M9", 105.08, 164.0], ["M9", 105.08, 168.0],
  ["M9", 145.08, 152.0], ["M9", 145.08, 156.0], ["M9", 145.08, 160.0], ["M9", 145.08, 164.0], ["M9", 145.08, 168.0],
  ["M9", 185.08, 152.0], ["M9", 185.08, 156.0], ["M9", 185.08, 160.0], ["M9", 185.08, 164.0], ["M9", 185.08, 168.0],
  ["M9", 225.08, 152.0], ["M9", 225.08, 156.0], ["M9", 225.08, 160.0], ["M9", 225.08, 164.0], ["M9", 225.08, 168.0],
  ["M9", 265.08, 152.0], ["M9", 265.08, 156.0], ["M9", 265.08, 160.0], ["M9", 265.08, 164.0], ["M9", 265.08, 168.0],
  ["M9", 25.08, 192.0], ["M9", 25.08, 196.0], ["M9", 25.08, 200.0], ["M9", 25.08, 204.0], ["M9", 25.08, 208.0],
  ["M9", 65.08, 192.0], ["M9", 65.08, 196.0], ["M9", 65.08, 200.0], ["M9", 65.08, 204.0], ["M9", 65.08, 208.0],
  ["M9", 105.08, 192.0], ["M9", 105.08, 196.0], ["M9", 105.08, 200.0], ["M9", 105.08, 204.0], ["M9", 105.08, 208.0],
  ["M9", 145.08, 192.0], ["M9", 145.08, 196.0], ["M9", 145.08, 200.0], ["M9", 145.08, 204.0], ["M9", 145.08, 208.0],
  ["M9", 185.08, 192.0], ["M9", 185.08, 196.0], ["M9", 185.08, 200.0], ["M9", 185.08, 204.0], ["M9", 185.08, 208.0],
  ["M9", 225.08, 192.0], ["M9", 225.08, 196.0], ["M9", 225.08, 200.0], ["M9", 225.08, 204.0], ["M9", 225.08, 208.0],
  ["M9", 265.08, 192.0], ["M9", 265.08, 196.0], ["M9", 265.08, 200.0], ["M9", 265.08, 204.0], ["M9", 265.08, 208.0],
]
