"""Layout reading and PNG writing for the project's pictures"""

import re
import struct
import sys
import zlib

COMPONENT = re.compile(r"\s*- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \) (\S+)")


def read_sizes(lefs):
    """Each macro's size, and the names of the blocks, from LEF files."""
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
    return sizes, blocks


def read_def(path, sizes, strict):
    """The die and each placed component as (name, master, x0, y0, x1, y1) in um.

    With strict set, a component whose master has no size stops the script;
    otherwise it is left out.
    """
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
            match = COMPONENT.match(line)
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
    if strict and unknown:
        sys.exit(f"picture: no LEF size for {', '.join(sorted(unknown)[:5])}")
    return die, placed


class Canvas:
    """An RGB picture of the die, with y up."""

    def __init__(self, die, width, background):
        self.die = die
        self.scale = width / (die[2] - die[0])
        self.width = width
        self.height = max(1, int(round((die[3] - die[1]) * self.scale)))
        self.pixels = bytearray(bytes(background) * (self.width * self.height))

    def span(self, box):
        column0 = max(0, int((box[0] - self.die[0]) * self.scale))
        column1 = min(self.width - 1, max(column0, int((box[2] - self.die[0]) * self.scale)))
        row0 = max(0, int((box[1] - self.die[1]) * self.scale))
        row1 = min(self.height - 1, max(row0, int((box[3] - self.die[1]) * self.scale)))
        return column0, column1, row0, row1

    def put(self, column, row, colour):
        index = ((self.height - 1 - row) * self.width + column) * 3
        self.pixels[index:index + 3] = bytes(colour)

    def fill(self, box, colour):
        column0, column1, row0, row1 = self.span(box)
        for row in range(row0, row1 + 1):
            for column in range(column0, column1 + 1):
                self.put(column, row, colour)

    def outline(self, box, colour):
        column0, column1, row0, row1 = self.span(box)
        for column in range(column0, column1 + 1):
            self.put(column, row0, colour)
            self.put(column, row1, colour)
        for row in range(row0, row1 + 1):
            self.put(column0, row, colour)
            self.put(column1, row, colour)

    def write(self, path):
        width = self.width
        rows = b"".join(b"\x00" + bytes(self.pixels[row * width * 3:(row + 1) * width * 3])
                        for row in range(self.height))

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        with open(path, "wb") as stream:
            stream.write(b"\x89PNG\r\n\x1a\n")
            stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, self.height, 8, 2, 0, 0, 0)))
            stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
            stream.write(chunk(b"IEND", b""))
