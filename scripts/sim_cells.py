import argparse
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--libs", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                   "platforms/asap7/lib/NLDM"))
parser.add_argument("--output", required=True)
args = parser.parse_args()

groups = ["AO_{vt}_SS_nldm_211120.lib.gz", "INVBUF_{vt}_SS_nldm_220122.lib.gz",
          "OA_{vt}_SS_nldm_211120.lib.gz", "SEQ_{vt}_SS_nldm_220123.lib",
          "SIMPLE_{vt}_SS_nldm_211120.lib.gz"]
flavors = {"LVT": "L", "RVT": "R", "SLVT": "SL"}

libs = []
for vt in flavors:
    for group in groups:
        path = os.path.join(args.libs, "asap7sc7p5t_" + group.format(vt=vt))
        if not os.path.exists(path):
            sys.exit(f"missing Liberty file {path}")
        libs.append(path)

# logic cells and flops
# The models are written under names of this process and renamed at the
# end, because the scan shift and the reset simulation can build them at
# the same time.
functional = f"{args.output}.{os.getpid()}.liberty.v"
partial = f"{args.output}.{os.getpid()}"
script = "".join(f"read_liberty -ignore_miss_func {path}\n" for path in libs)
script += f"write_verilog -noattr {functional}\n"
result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
if result.returncode != 0:
    sys.exit(result.stdout + result.stderr)

# clock gates: read_liberty leaves out cells described by a state table
with open(os.path.join(args.libs, "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib")) as lib:
    gates = sorted(set(re.findall(r"cell\s*\(\s*\"?(ICG\w+)_ASAP7_75t_R", lib.read())))
if not gates:
    sys.exit("no clock gate found in the Liberty files")

# physical cells, present in a final netlist but not in Liberty
physical = ["TAPCELL", "TAPCELL_WITH_FILLER", "FILLER", "FILLERxp5",
            "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"]

with open(partial, "w") as out:
    out.write("`timescale 1ns/1ps\n\n")
    out.write(open(functional).read())
    for suffix in flavors.values():
        for gate in gates:
            out.write(f"\nmodule {gate}_ASAP7_75t_{suffix} (CLK, ENA, SE, GCLK);\n"
                      "  input CLK, ENA, SE;\n"
                      "  output GCLK;\n"
                      "  reg enable_latched;\n"
                      "  always @(CLK or ENA or SE)\n"
                      "    if (!CLK) enable_latched = ENA | SE;\n"
                      "  assign GCLK = CLK & enable_latched;\n"
                      "endmodule\n")
        for cell in physical:
            out.write(f"\nmodule {cell}_ASAP7_75t_{suffix};\nendmodule\n")
os.remove(functional)
os.replace(partial, args.output)

count = len(re.findall(r"^module ", open(args.output).read(), re.M))
print(f"{count} cell models from {len(libs)} Liberty files: {args.output}")
