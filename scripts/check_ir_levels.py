import argparse
import json
import re
import sys
from pathlib import Path

RAILS = ("VDD", "VSS")
PARTITIONS = ("scp_lane", "scp_pairing")
PARTITION_LIMIT = 1.0
TOP_LIMIT = 2.0
TOTAL_LIMIT = 3.0


def drops(report_path):
    """The static drop of each rail in percent of the supply, from one level's sign-off report."""
    if not report_path.is_file():
        raise ValueError(f"missing input {report_path}")
    report = json.loads(report_path.read_text())
    check = report.get("checks", {}).get("ir")
    if not check:
        raise ValueError(f"{report_path} has no ir check (verdict {report.get('verdict')})")
    found = {}
    for item in check.get("items", []):
        match = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        if not match:
            continue
        if item.get("status") not in ("pass", "fail"):
            raise ValueError(f"{report_path}: {item['name']} was not measured: {item.get('text')}")
        figure = re.match(r"\s*([-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?) %", item.get("text", ""))
        if not figure:
            raise ValueError(f"{report_path}: cannot read the drop in {item['name']}: {item.get('text')!r}")
        found[match.group(1)] = float(figure.group(1))
    missing = [rail for rail in RAILS if rail not in found]
    if missing:
        raise ValueError(f"{report_path} has no drop for {', '.join(missing)} (status {check.get('status')})")
    return found


def main():
    parser = argparse.ArgumentParser(description="static IR drop added over the partition and the top")
    parser.add_argument("--signoff-dir", default=Path(__file__).resolve().parent.parent / "build" / "signoff", type=Path)
    parser.add_argument("--top", default="scp_top")
    parser.add_argument("--partitions", nargs="+", default=list(PARTITIONS))
    arguments = parser.parse_args()

    try:
        top = drops(arguments.signoff_dir / arguments.top / "report.json")
        partitions = {name: drops(arguments.signoff_dir / name / "report.json") for name in arguments.partitions}
    except (ValueError, OSError, json.JSONDecodeError) as error:
        print(f"error: {error}")
        print("CHECK ir_drop_levels FAIL no figure")
        return 1

    passed = True
    figures = []
    for rail in RAILS:
        worst_name, worst = max(((name, found[rail]) for name, found in partitions.items()), key=lambda entry: entry[1])
        total = worst + top[rail]
        passed &= worst <= PARTITION_LIMIT and top[rail] <= TOP_LIMIT and total <= TOTAL_LIMIT
        for name, found in partitions.items():
            print(f"{rail} {name} {found[rail]:.3f}%")
        print(f"{rail} {arguments.top} {top[rail]:.3f}%")
        figures.append(f"{rail} {worst:.2f}% ({worst_name}) + {top[rail]:.2f}% (top) = {total:.2f}%")
    limits = f"at most {PARTITION_LIMIT:g}% + {TOP_LIMIT:g}% = {TOTAL_LIMIT:g}%"
    print(f"CHECK ir_drop_levels {'PASS' if passed else 'FAIL'} {', '.join(figures)} ({limits})")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
