#!/usr/bin/env python3
# Top mutant 5 in a copy of the RTL

import argparse
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("folder", help="copy of the RTL to change in place")
args = parser.parse_args()


def change(name, old, new):
    path = os.path.join(args.folder, name)
    with open(path) as handle:
        text = handle.read()
    if text.count(old) != 1:
        print(f"mutant: FAIL {name} holds {text.count(old)} copies of the line to change, not 1")
        sys.exit(1)
    with open(path, "w") as handle:
        handle.write(text.replace(old, new))


# hold bit 2 of candidate -1's normalised term at 0, in the east direction only
change("rpo_lateral_step.v",
       "    parameter WINDOW = `RPO_WINDOW\n) (",
       "    parameter WINDOW = `RPO_WINDOW,\n    parameter MUTANT = 0\n) (")
change("rpo_lateral_step.v",
       "            assign capped[index*8 +: 8] = over ? large_penalty : excess[7:0];",
       "            wire [7:0] kept = (MUTANT && index == 0) ? (excess[7:0] & 8'hfb) : excess[7:0];\n"
       "            assign capped[index*8 +: 8] = over ? large_penalty : kept;")
change("rpo_lateral.v",
       "rpo_lateral_step #(.WINDOW(WINDOW)) u_east (",
       "rpo_lateral_step #(.WINDOW(WINDOW), .MUTANT(1)) u_east (")
print(f"mutant: u_lateral.u_east.g_cap[0].excess[2] held at 0 in {args.folder}")
