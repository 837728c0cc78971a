#!/usr/bin/env python3
# Hold buffer share of cell area

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("lefs", nargs="+")
parser.add_argument("--limit-pct", type=float, default=10.0)
parser.add_argument("--prefix", nargs="+", default=["hold", "hold_end"])
args = parser.parse_args()


def fail(text):
    print(f"check hold_share FAIL {text}")
    sys.exit(1)


# read cell sizes
sizes = {}
blocks = set()
for path in args.lefs:
    macro = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = float(words[1]) * float(words[3].rstrip(";"))
            elif macro and words[:2] == ["CLASS", "BLOCK"]:
                blocks.add(macro)
            elif macro and words[:2] == ["END", macro]:
                macro = None
if not sizes:
    fail("no cell sizes in the LEF files")

# sum the instances
# Fill, decap and antenna cells are physical only and stay out of the cell area.
physical = re.compile(r"_(fill|decap|antenna)")
hold_name = re.compile(rf"^({'|'.join(map(re.escape, args.prefix))})[0-9]+$")
instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[^\s(]+)\s*\(")
cell_area = 0.0
hold_area = 0.0
hold_count = 0
unknown = set()
with open(args.netlist) as stream:
    for line in stream:
        match = instance.match(line)
        if not match or match.group(1) in ("module", "input", "output", "wire"):
            continue
        master, name = match.groups()
        if master not in sizes:
            unknown.add(master)
            continue
        if master in blocks or physical.search(master):
            continue
        cell_area += sizes[master]
        if hold_name.match(name.lstrip("\\")):
            hold_area += sizes[master]
            hold_count += 1
if unknown:
    fail(f"cells without a LEF size: {' '.join(sorted(unknown)[:5])}")
if cell_area == 0.0:
    fail(f"no standard cells in {args.netlist}")

# report against the limit
share = 100.0 * hold_area / cell_area
text = (f"{share:.2f}% ({hold_count} hold cells, {hold_area:.1f} of {cell_area:.1f} um2), "
        f"limit {args.limit_pct:.1f}%")
if share > args.limit_pct:
    fail(text)
print(f"check hold_share PASS {text}")
