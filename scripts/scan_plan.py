import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--plan", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--level", required=True, choices=["scp_top", "scp_lane", "scp_pairing"])
args = parser.parse_args()


def fail(message):
    print("FAIL " + message)
    sys.exit(1)


# the Scan section and its tables
lines = open(args.plan).read().splitlines()
start = None
for index in range(len(lines) - 1):
    if lines[index].strip() == "Scan" and re.fullmatch(r"-{4,}", lines[index + 1].strip()):
        start = index + 2
        break
if start is None:
    fail(f"{args.plan} has no Scan section")
end = len(lines)
for index in range(start, len(lines) - 1):
    if lines[index].strip() and re.fullmatch(r"-{4,}", lines[index + 1].strip()):
        end = index
        break
section = lines[start:end]

tables = []
rows = None
for line in section:
    if ".. list-table::" in line:
        rows = []
        tables.append(rows)
    elif rows is not None and re.match(r"\s*\* - ", line):
        rows.append([line.split("* - ", 1)[1].strip()])
    elif rows is not None and rows and re.match(r"\s+- ", line):
        rows[-1].append(line.split("- ", 1)[1].strip())
    elif rows is not None and rows and line.strip() and not line.strip().startswith(":") \
            and re.match(r"\s{7,}\S", line):
        rows[-1][-1] += " " + line.strip()


def level_of(text):
    text = text.lower()
    for level, word in (("scp_pairing", "pairing"), ("scp_lane", "lane"), ("scp_top", "top")):
        if word in text:
            return level
    return None


def latch_count(text):
    match = re.search(r"(\w+)\s+lockup\s+latch", text.lower())
    if not match:
        return 0
    words = {"a": 1, "an": 1, "one": 1, "two": 2, "three": 3, "four": 4}
    word = match.group(1)
    return int(word) if word.isdigit() else words.get(word, 1)


def number(text):
    text = text.replace(",", "").replace("\u2009", "")
    match = re.search(r"\d+", text)
    return int(match.group(0)) if match else 0


# expected figures by level and chain as the level numbers its own chains
expected = {}
for rows in tables:
    if len(rows) < 2:
        continue
    header = [cell.lower() for cell in rows[0]]
    columns = {}
    for position, title in enumerate(header):
        for key, words in (("level", ("level", "partition", "block")), ("output", ("scan_out",)),
                           ("chain", ("chain",)), ("flops", ("flop",)), ("latches", ("latch", "lockup"))):
            if key not in columns and any(word in title for word in words):
                columns[key] = position
    if "chain" not in columns or "flops" not in columns:
        continue
    for row in rows[1:]:
        if len(row) <= max(columns.values()):
            continue
        level = level_of(row[columns["level"]]) if "level" in columns else None
        chain_text = row[columns["chain"]]
        if level is None:
            level = level_of(chain_text)
        chain_numbers = [int(value) for value in re.findall(r"\d+", re.sub(r"\[[^\]]*\]", "", chain_text))]
        if level is None or not chain_numbers:
            continue
        flops = number(row[columns["flops"]])
        if "latches" in columns:
            latches = number(row[columns["latches"]])
        else:
            latches = latch_count(row[columns["flops"]])
        inverted = "inverted" in row[columns["output"]] if "output" in columns else None
        for chain in chain_numbers:
            if level == "scp_lane":
                chain %= 2
            elif level == "scp_pairing" and chain >= 8:
                chain -= 8
            expected[(level, chain)] = (flops, latches, inverted)

if not expected:
    fail(f"no chain figures found in the Scan section of {args.plan}")


def figures(chain):
    if args.level != "scp_top":
        return expected.get((args.level, chain))
    if chain < 8:
        inner = expected.get(("scp_lane", chain % 2))
    elif chain < 10:
        inner = expected.get(("scp_pairing", chain - 8))
    else:
        return expected.get(("scp_top", chain))
    if inner is None:
        return None
    outer = expected.get(("scp_top", chain), (0, 0, None))
    inverted = None
    if inner[2] is not None:
        inverted = inner[2] ^ (outer[2] if outer[2] is not None else outer[0] % 2 == 1)
    return (inner[0] + outer[0], inner[1] + outer[1], inverted)


report = json.load(open(args.chains))
failed = 0
for entry in report["chains"]:
    chain = entry["chain"]
    planned = figures(chain)
    if planned is None:
        print(f"FAIL chain {chain}: no figure in the plan")
        failed += 1
        continue
    if not entry["traced"]:
        print(f"FAIL chain {chain}: not traced")
        failed += 1
        continue
    found = (entry["flops"], entry["latches"], entry["inverting"] if planned[2] is not None else None)
    verdict = "match" if found == planned else "MISMATCH"
    if found != planned:
        failed += 1
    polarity = {True: ", inverting", False: ", not inverting", None: ""}
    print(f"chain {chain:2}: netlist {found[0]} flops, {found[1]} latches{polarity[found[2]]}; "
          f"plan {planned[0]}, {planned[1]}{polarity[planned[2]]}: {verdict}")
if failed:
    print(f"FAIL {failed} chains differ from the plan")
sys.exit(1 if failed else 0)
