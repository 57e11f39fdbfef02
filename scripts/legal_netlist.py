import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--output-dir", required=True)
parser.add_argument("netlists", nargs="+")
args = parser.parse_args()

# Yosys, Verilator and Icarus all reject an instance named like a net, since
# Verilog gives both one name space: such instances are renamed in a copy for
# the checks, and the clash is reported as a failure.
declaration = re.compile(r"^\s*(?:wire|input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*;", re.M)
instance = re.compile(r"^(\s*)([A-Za-z_][\w$]*)(\s+)(\\\S+|[A-Za-z_][\w$]*)(\s*\()", re.M)
keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}

os.makedirs(args.output_dir, exist_ok=True)
clashes = 0
used = []
for path in args.netlists:
    if not os.path.exists(path):
        print(f"FAIL missing file {path}")
        sys.exit(1)
    text = open(path).read()
    modules = re.split(r"(?=^module\s)", text, flags=re.M)
    renamed = []
    for index, module in enumerate(modules):
        nets = set(declaration.findall(module))

        def rename(match):
            kind, name = match.group(2), match.group(4)
            if kind in keywords or name not in nets:
                return match.group(0)
            renamed.append(name)
            return match.group(1) + kind + match.group(3) + name + "_cell" + match.group(5)

        modules[index] = instance.sub(rename, module)
    if renamed:
        clashes += len(renamed)
        copy = os.path.join(args.output_dir, os.path.basename(path))
        open(copy, "w").write("".join(modules))
        print(f"FAIL {path}: {len(renamed)} instances named like a net, for example {renamed[0]}; "
              f"checked as renamed in {copy}")
        used.append(copy)
    else:
        used.append(path)

with open(os.path.join(args.output_dir, "netlists.txt"), "w") as listing:
    listing.write("\n".join(used) + "\n")
sys.exit(3 if clashes else 0)
