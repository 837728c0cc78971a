#!/usr/bin/env python3
# Heavy input net in a SPEF

import re
import sys

if len(sys.argv) != 5:
    sys.exit("usage: spef_heavy_input.py IN.spef OUT.spef NET ADDED_FF")
source, target, net, added_ff = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])

# read the unit and the name map
text = open(source).read().split("\n")
unit_ff = None
names = {}
for line in text:
    match = re.match(r"\*C_UNIT\s+([0-9.]+)\s+(PF|FF)", line)
    if match:
        unit_ff = float(match.group(1)) * (1000.0 if match.group(2) == "PF" else 1.0)
    match = re.match(r"(\*\d+)\s+(\S+)$", line)
    if match:
        names[match.group(2).replace("\\", "")] = match.group(1)
if unit_ff is None:
    sys.exit("case: no *C_UNIT in " + source)
key = names.get(net, net)

# add the capacitance to the net's first ground capacitor
added = added_ff / unit_ff
state = "search"
changed = False
for index, line in enumerate(text):
    fields = line.split()
    if state == "search" and len(fields) == 3 and fields[0] == "*D_NET" and fields[1] == key:
        fields[2] = "%g" % (float(fields[2]) + added)
        text[index] = " ".join(fields)
        state = "net"
    elif state == "net" and line.startswith("*CAP"):
        state = "cap"
    elif state == "cap" and len(fields) == 3:
        fields[2] = "%g" % (float(fields[2]) + added)
        text[index] = " ".join(fields)
        changed = True
        break
    elif state != "search" and line.startswith("*END"):
        break
if not changed:
    sys.exit("case: no ground capacitor of net %s in %s" % (net, source))
open(target, "w").write("\n".join(text))
print("case: added %.1f fF to net %s" % (added_ff, net))
