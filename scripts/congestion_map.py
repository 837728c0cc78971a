#!/usr/bin/env python3
"""Congestion map

Draws the global router's overflow over the die as a PNG, with the blocks outlined.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_png import Canvas, read_def, read_sizes  # noqa: E402

VIOLATION = re.compile(
    r"violation type: (\w+) congestion.*?congestion:(\d+).*?"
    r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)",
    re.S,
)


def read_overflow(path):
    text = open(path).read()
    found = [
        (kind, int(over), float(x0), float(y0), float(x1), float(y1))
        for kind, over, x0, y0, x1, y1 in VIOLATION.findall(text)
    ]
    if "violation type:" in text and not found:
        sys.exit(f"congestion: no violation could be read in {path}")
    return found


def colour(level):
    # white through yellow to red, for 0 to the top of the scale
    level = max(0.0, min(1.0, level))
    if level < 0.5:
        return (255, 255, int(255 * (1 - 2 * level)))
    return (255, int(255 * (2 - 2 * level)), 0)


def main():
    overflow = read_overflow(ARGS.report)
    sizes, blocks = read_sizes(ARGS.lef)
    die, placed = read_def(ARGS.def_file, sizes, strict=False)
    canvas = Canvas(die, ARGS.width, (255, 255, 255))
    heat = [0.0] * (canvas.width * canvas.height)
    for _, over, x0, y0, x1, y1 in overflow:
        # A gcell covers its pixels up to, not including, the next gcell's first.
        column0, column1, row0, row1 = canvas.span((x0, y0, x1, y1))
        for row in range(row0, max(row0 + 1, row1)):
            for column in range(column0, max(column0 + 1, column1)):
                heat[row * canvas.width + column] += over
    top = ARGS.scale or max(heat + [1.0])
    for row in range(canvas.height):
        for column in range(canvas.width):
            canvas.put(column, row, colour(heat[row * canvas.width + column] / top))
    for name, master, *box in placed:
        if master in blocks:
            canvas.outline(box, (64, 64, 64))
    canvas.write(ARGS.output)
    total = sum(over for _, over, *_ in overflow)
    print(f"congestion: {len(overflow)} edges over capacity, {total} tracks, scale top {top:g}, wrote {ARGS.output}")


PARSER = argparse.ArgumentParser(description=__doc__)
PARSER.add_argument("report", help="the router's congestion report")
PARSER.add_argument("def_file", help="the layout, for the die and the blocks")
PARSER.add_argument("output", help="PNG to write")
PARSER.add_argument("--lef", nargs="+", default=[], help="LEF files that give the blocks' sizes")
PARSER.add_argument("--width", type=int, default=1400, help="picture width in pixels")
PARSER.add_argument("--scale", type=float, default=0.0, help="overflow drawn at full red, per pixel")
ARGS = PARSER.parse_args()

if __name__ == "__main__":
    main()
