#!/usr/bin/env python3
"""Floorplan picture

Draws a placed or routed layout as a PNG without its wires: blocks as outlines,
standard cells in grey and registers coloured by the unit that holds them.
"""

import argparse
import re
import struct
import sys
import zlib

BACKGROUND = (255, 255, 255)
CELL = (200, 200, 200)
BLOCK = (60, 60, 60)
MACRO_FILL = (225, 232, 245)
UNITS = [
    ("u_front_end", (46, 160, 67)),
    ("u_lateral", (230, 120, 20)),
    ("u_config", (200, 170, 0)),
    ("u_store", (110, 60, 170)),
    ("u_output", (200, 30, 40)),
    ("u_reset", (0, 0, 0)),
]
SKIPPED = re.compile(r"fill|decap|tap|antenna")


def read_sizes(lefs):
    sizes = {}
    blocks = set()
    for lef in lefs:
        name = None
        for line in open(lef):
            match = re.match(r"MACRO (\S+)", line)
            if match:
                name = match.group(1)
            match = re.match(r"\s+CLASS (BLOCK|RING|PAD)", line)
            if match and name:
                blocks.add(name)
            match = re.match(r"\s+SIZE ([\d.]+) BY ([\d.]+)", line)
            if match and name:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
    if not sizes:
        sys.exit("picture: no cell sizes in the LEF files")
    return sizes, blocks


def read_def(path, sizes):
    units = 1000
    die = None
    placed = []
    unknown = set()
    in_components = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = (numbers[0] / units, numbers[1] / units, numbers[-2] / units, numbers[-1] / units)
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \) (\S+)", line)
            if not match:
                continue
            name, master = match.group(1), match.group(2)
            if master not in sizes:
                unknown.add(master)
                continue
            width, height = sizes[master]
            if match.group(5) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x = int(match.group(3)) / units
            y = int(match.group(4)) / units
            placed.append((name.replace("\\", ""), master, x, y, x + width, y + height))
    if die is None:
        sys.exit(f"picture: no DIEAREA in {path}")
    if unknown:
        sys.exit(f"picture: no LEF size for {', '.join(sorted(unknown)[:5])}")
    return die, placed


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    sizes, blocks = read_sizes(ARGS.lef)
    die, placed = read_def(ARGS.def_file, sizes)
    scale = ARGS.width / (die[2] - die[0])
    width = ARGS.width
    height = max(1, int(round((die[3] - die[1]) * scale)))
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(box, colour, outline=False):
        column0 = max(0, int((box[0] - die[0]) * scale))
        column1 = min(width - 1, int((box[2] - die[0]) * scale))
        row0 = max(0, int((box[1] - die[1]) * scale))
        row1 = min(height - 1, int((box[3] - die[1]) * scale))
        for row in range(row0, row1 + 1):
            for column in range(column0, column1 + 1):
                if outline and row0 < row < row1 and column0 < column < column1:
                    continue
                index = ((height - 1 - row) * width + column) * 3
                pixels[index:index + 3] = bytes(colour)

    counts = {}
    for name, master, *box in placed:
        if master in blocks:
            fill(box, MACRO_FILL)
            fill(box, BLOCK, outline=True)
    for name, master, *box in placed:
        if master in blocks or SKIPPED.search(master):
            continue
        colour = CELL
        for prefix, unit_colour in UNITS:
            if name.startswith(prefix + ".") and re.search(r"_DFF|sdf|dff", name + master):
                colour = unit_colour
                counts[prefix] = counts.get(prefix, 0) + 1
                break
        fill(box, colour)
    fill(die, BLOCK, outline=True)
    write_png(ARGS.output, width, height, pixels)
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
