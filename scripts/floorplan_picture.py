#!/usr/bin/env python3
"""Floorplan picture

Draws a placed or routed layout as a PNG without its wires: blocks as outlines,
standard cells in grey and registers coloured by the unit that holds them.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_png import Canvas, read_def, read_sizes  # noqa: E402

BACKGROUND = (255, 255, 255)
CELL = (200, 200, 200)
BLOCK = (60, 60, 60)
BLOCK_FILL = (225, 232, 245)
UNITS = [
    ("u_front_end", (46, 160, 67)),
    ("u_lateral", (230, 120, 20)),
    ("u_config", (200, 170, 0)),
    ("u_store", (110, 60, 170)),
    ("u_output", (200, 30, 40)),
    ("u_reset", (0, 0, 0)),
]
SKIPPED = re.compile(r"fill|decap|tap|antenna")
REGISTER = re.compile(r"_DFF|sdf|dff")


def main():
    sizes, blocks = read_sizes(ARGS.lef)
    if not sizes:
        sys.exit("picture: no cell sizes in the LEF files")
    die, placed = read_def(ARGS.def_file, sizes, strict=True)
    canvas = Canvas(die, ARGS.width, BACKGROUND)
    for name, master, *box in placed:
        if master in blocks:
            canvas.fill(box, BLOCK_FILL)
            canvas.outline(box, BLOCK)
    counts = {}
    for name, master, *box in placed:
        if master in blocks or SKIPPED.search(master):
            continue
        colour = CELL
        for prefix, unit_colour in UNITS:
            if name.startswith(prefix + ".") and REGISTER.search(name + master):
                colour = unit_colour
                counts[prefix] = counts.get(prefix, 0) + 1
                break
        canvas.fill(box, colour)
    canvas.outline(die, BLOCK)
    canvas.write(ARGS.output)
    drawn = ", ".join(f"{prefix} {count}" for prefix, count in sorted(counts.items()))
    print(f"picture: {len(placed)} instances, registers by unit: {drawn}, wrote {ARGS.output}")


PARSER = argparse.ArgumentParser(description=__doc__)
PARSER.add_argument("def_file", help="the layout")
PARSER.add_argument("output", help="PNG to write")
PARSER.add_argument("--lef", nargs="+", required=True, help="LEF files with the cells' and blocks' sizes")
PARSER.add_argument("--width", type=int, default=1200, help="picture width in pixels")
ARGS = PARSER.parse_args()

if __name__ == "__main__":
    main()
