#!/usr/bin/env python3
"""Congestion map

Draws the global router's overflow over the die as a PNG, with the blocks outlined.
"""

import argparse
import re
import struct
import sys
import zlib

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


def read_layout(path):
    die = None
    units = 1000
    blocks = []
    sizes = {}
    for lef in ARGS.lef:
        name = None
        for line in open(lef):
            match = re.match(r"MACRO (\S+)", line)
            if match:
                name = match.group(1)
            match = re.match(r"\s+SIZE ([\d.]+) BY ([\d.]+)", line)
            if match and name:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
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
            if match and match.group(2) in sizes:
                width, height = sizes[match.group(2)]
                if match.group(5) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x = int(match.group(3)) / units
                y = int(match.group(4)) / units
                blocks.append((x, y, x + width, y + height))
    if die is None:
        sys.exit(f"congestion: no DIEAREA in {path}")
    return die, blocks


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", header))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def colour(level):
    # white through yellow to red, for 0 to the top of the scale
    level = max(0.0, min(1.0, level))
    if level < 0.5:
        return (255, 255, int(255 * (1 - 2 * level)))
    return (255, int(255 * (2 - 2 * level)), 0)


def main():
    overflow = read_overflow(ARGS.report)
    die, blocks = read_layout(ARGS.def_file)
    scale = ARGS.width / (die[2] - die[0])
    width = ARGS.width
    height = max(1, int((die[3] - die[1]) * scale))
    heat = [0.0] * (width * height)
    for _, over, x0, y0, x1, y1 in overflow:
        column0 = int((x0 - die[0]) * scale)
        column1 = max(column0 + 1, int((x1 - die[0]) * scale))
        row0 = int((y0 - die[1]) * scale)
        row1 = max(row0 + 1, int((y1 - die[1]) * scale))
        for row in range(max(0, row0), min(height, row1)):
            for column in range(max(0, column0), min(width, column1)):
                heat[row * width + column] += over
    top = ARGS.scale or max(heat + [1.0])
    pixels = bytearray(width * height * 3)
    for row in range(height):
        for column in range(width):
            red, green, blue = colour(heat[row * width + column] / top)
            index = ((height - 1 - row) * width + column) * 3
            pixels[index:index + 3] = bytes((red, green, blue))
    for x0, y0, x1, y1 in blocks:
        column0 = int((x0 - die[0]) * scale)
        column1 = min(width - 1, int((x1 - die[0]) * scale))
        row0 = int((y0 - die[1]) * scale)
        row1 = min(height - 1, int((y1 - die[1]) * scale))
        for column in range(max(0, column0), column1 + 1):
            for row in (row0, row1):
                if 0 <= row < height:
                    index = ((height - 1 - row) * width + column) * 3
                    pixels[index:index + 3] = b"\x40\x40\x40"
        for row in range(max(0, row0), row1 + 1):
            for column in (column0, column1):
                if 0 <= column < width:
                    index = ((height - 1 - row) * width + column) * 3
                    pixels[index:index + 3] = b"\x40\x40\x40"
    write_png(ARGS.output, width, height, pixels)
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
