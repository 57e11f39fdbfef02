import argparse
import json
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--netlist", action="append", required=True)
parser.add_argument("--cells", required=True)
parser.add_argument("--macros", action="append", default=[])
parser.add_argument("--chains", type=int, required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()


def fail(message):
    print("FAIL " + message)
    sys.exit(1)


for path in args.netlist + [args.cells] + args.macros:
    if not os.path.exists(path):
        fail(f"missing file {path}")

# flat view of the netlists, with the cells as black boxes
os.makedirs(args.work, exist_ok=True)
flat = os.path.join(args.work, "flat.json")
script = f"read_verilog -lib {args.cells}\n"
script += "".join(f"read_verilog -sv -lib {path}\n" for path in args.macros)
script += "".join(f"read_verilog {path}\n" for path in args.netlist)
script += f"hierarchy -check -top {args.top}\nflatten\nwrite_json {flat}\n"
result = subprocess.run(["yosys", "-q", "-l", os.path.join(args.work, "yosys.log"), "-p", script],
                        capture_output=True, text=True)
if result.returncode != 0:
    fail("yosys could not read the netlists:\n" + result.stdout[-2000:] + result.stderr[-2000:])

module = json.load(open(flat))["modules"][args.top]
ports = module["ports"]
cells = module["cells"]

for name in ("scan_in", "scan_out", "scan_en"):
    if name not in ports:
        fail(f"{args.top} has no port {name}")
scan_in = ports["scan_in"]["bits"]
scan_out = ports["scan_out"]["bits"]
scan_enable = ports["scan_en"]["bits"][0]
if len(scan_in) != args.chains or len(scan_out) != args.chains:
    fail(f"{args.top} has {len(scan_in)} scan inputs and {len(scan_out)} scan outputs, "
         f"expected {args.chains}")

# drivers
drivers = {}
for name, cell in cells.items():
    directions = cell.get("port_directions", {})
    if cell["connections"] and not directions:
        fail(f"no model for cell type {cell['type']} ({name})")
    for pin, bits in cell["connections"].items():
        if directions.get(pin) == "output":
            for bit in bits:
                if isinstance(bit, int):
                    drivers.setdefault(bit, []).append((name, pin))
inputs = {}
for name, port in ports.items():
    if port["direction"] == "input":
        for index, bit in enumerate(port["bits"]):
            inputs[bit] = (name, index)


def pin_bit(cell_name, pin):
    return cells[cell_name]["connections"][pin][0]


def is_flop(kind):
    return re.match(r"SDF[HL]x", kind) is not None


def is_latch(kind):
    return re.match(r"D[HL]Lx", kind) is not None

# walk back from each scan output
problems = []
chains = []
on_chain = set()
for chain in range(args.chains):
    bit = scan_out[chain]
    flops = []
    latches = []
    inverters = 0
    buffers = 0
    seen = set()
    end = None
    while True:
        if not isinstance(bit, int):
            problems.append(f"chain {chain}: reaches the constant {bit}")
            break
        if bit in seen:
            problems.append(f"chain {chain}: loop")
            break
        seen.add(bit)
        if bit in inputs:
            end = inputs[bit]
            break
        found = drivers.get(bit, [])
        if len(found) != 1:
            problems.append(f"chain {chain}: net with {len(found)} drivers after {len(flops)} flops")
            break
        name, pin = found[0]
        kind = cells[name]["type"]
        if is_flop(kind) and pin == "QN":
            flops.append(name)
            bit = pin_bit(name, "SI")
        elif is_latch(kind) and pin == "Q":
            latches.append((name, len(flops)))
            bit = pin_bit(name, "D")
        elif re.match(r"(BUF|HB)", kind) and pin == "Y":
            buffers += 1
            bit = pin_bit(name, "A")
        elif kind.startswith("INV") and pin == "Y":
            inverters += 1
            bit = pin_bit(name, "A")
        else:
            problems.append(f"chain {chain}: driven by {kind} {name}.{pin} after {len(flops)} flops")
            break
    if end is None:
        chains.append({"chain": chain, "traced": False})
        continue
    if end != ("scan_in", chain):
        problems.append(f"chain {chain}: starts at {end[0]}[{end[1]}]")
    flops.reverse()
    latches = [(name, len(flops) - later) for name, later in reversed(latches)]
    on_chain.update(flops)
    chains.append({"chain": chain, "traced": True, "flops": len(flops), "latches": len(latches),
                   "inverters": inverters, "buffers": buffers,
                   "inverting": (len(flops) + inverters) % 2 == 1,
                   "order": flops, "latch_names": [name for name, _ in latches],
                   "latch_positions": [position for _, position in latches]})



# every scan flop on a chain, and shifted by scan_en
def source(bit):
    while isinstance(bit, int) and bit not in inputs:
        found = drivers.get(bit, [])
        if len(found) != 1 or not re.match(r"(BUF|HB)", cells[found[0][0]]["type"]):
            return None
        bit = pin_bit(found[0][0], "A")
    return bit


scan_flops = [name for name, cell in cells.items() if is_flop(cell["type"])]
other_flops = sorted(name for name, cell in cells.items() if re.match(r"DFF", cell["type"]))
unchained = [name for name in scan_flops if name not in on_chain]
disabled = [name for name in scan_flops if source(pin_bit(name, "SE")) != scan_enable]
if unchained:
    problems.append(f"{len(unchained)} scan flops on no chain, for example {unchained[0]}")
if disabled:
    problems.append(f"{len(disabled)} scan flops whose SE is not scan_en, for example {disabled[0]}")
if other_flops:
    problems.append(f"{len(other_flops)} flops without scan, for example {other_flops[0]}")

report = {"top": args.top, "netlists": args.netlist, "scan_flops": len(scan_flops),
          "ports": {name: [port["direction"], len(port["bits"])] for name, port in ports.items()},
          "chains": chains, "problems": problems}
json.dump(report, open(args.output, "w"), indent=1)

for entry in chains:
    if entry["traced"]:
        after = "".join(f" after flop {position}" for position in entry["latch_positions"])
        print(f"chain {entry['chain']:2}: {entry['flops']:5} flops, {entry['latches']} lockup latches{after}, "
              f"{entry['inverters']} inverters, {entry['buffers']} buffers, "
              f"{'inverting' if entry['inverting'] else 'not inverting'}")
    else:
        print(f"chain {entry['chain']:2}: not traced")
print(f"{len(scan_flops)} scan flops, {len(on_chain)} on the chains")
for problem in problems:
    print("FAIL " + problem)
sys.exit(1 if problems else 0)
