# Activ fill of the top's GDS outside every cell

import argparse
import sys
import time

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("top")
parser.add_argument("report")
parser.add_argument("--blocks", nargs="*", default=[])
parser.add_argument("--edge", type=float, default=2.0)
args = parser.parse_args()
start = time.time()

# spacing of the fill, from the kit's rules AFil.a to AFil.i
SIZE = 5.0
GAP = 0.42
LEAST = 1.0
OFF_CELL = 1.1
OFF_BLOCK = 1.6
OFF_NWELL = 1.0
ACTIV = (1, 0)
FILL = (1, 22)
NWELL = (31, 0)


def fail(message):
    print(f"activ fill: FAIL {message}")
    sys.exit(1)


# read the streamed top
layout = kdb.Layout()
layout.read(args.gds)
dbu = layout.dbu
cells_by_name = {cell.name: cell for cell in layout.each_cell()}
if args.top not in cells_by_name:
    fail(f"{args.gds} has no cell {args.top}")
top = cells_by_name[args.top]


def um(value):
    return round(value / dbu)


def mm2(region):
    return region.area() * dbu * dbu / 1e6


die = kdb.Region(top.bbox())
fill_index = layout.find_layer(*FILL)
if fill_index is not None and not top.shapes(fill_index).is_empty():
    fail(f"{args.gds} holds Activ fill already")

# outlines of the cells, macros and partitions
# The kit's cells, the SRAMs and the partitions draw their own Activ, GatPoly, wells and blocks
# inside their outlines, so the fill keeps a rule's spacing from each outline instead.
cells = kdb.Region()
blocks = kdb.Region()
found = set()
for instance in top.each_inst():
    cell = instance.cell
    if cell.name in args.blocks or cell.name.startswith("RM_"):
        blocks.insert(instance.bbox())
        found.add(cell.name)
    else:
        cells.insert(instance.bbox())
missing = sorted(set(args.blocks) - found)
if missing:
    fail(f"{args.gds} places no {' '.join(missing)}")
nwell = kdb.Region(top.begin_shapes_rec(layout.layer(*NWELL)))

# room for fill: off the die's edge, the outlines and the n-wells
room = die.sized(-um(args.edge)) - cells.sized(um(OFF_CELL)) - blocks.sized(um(OFF_BLOCK)) - nwell.sized(um(OFF_NWELL))
room.merge()
print(f"activ fill: room {mm2(room):.4f} mm2 outside cells ({time.time() - start:.0f} s)")

# cut the room into squares of at most 5 um, 0.42 um apart
# Only whole rectangles at least 1 um on each side are kept, so that every piece meets the
# least width and the grid alone sets the spacing between pieces.
box = room.bbox()
pitch = um(SIZE + GAP)
grid = kdb.Region()
for x in range(box.left + um(SIZE), box.right, pitch):
    grid.insert(kdb.Box(x, box.bottom, x + um(GAP), box.top))
for y in range(box.bottom + um(SIZE), box.top, pitch):
    grid.insert(kdb.Box(box.left, y, box.right, y + um(GAP)))
pieces = kdb.Region()
for polygon in (room - grid).merged().rectangles().each():
    piece = polygon.bbox()
    if min(piece.width(), piece.height()) >= um(LEAST):
        pieces.insert(piece)

# hold the pieces to the fill rules before writing them
narrow = pieces.width_check(um(LEAST)).count()
close = pieces.space_check(um(GAP)).count()
wide = sum(1 for polygon in pieces.each() if min(polygon.bbox().width(), polygon.bbox().height()) > um(SIZE))
if narrow or close or wide:
    fail(f"{narrow} narrow, {close} close and {wide} wide pieces")

# write the fill into the top cell
top.shapes(layout.layer(*FILL)).insert(pieces)
activ = kdb.Region(top.begin_shapes_rec(layout.layer(*ACTIV)))
activ.merge()
before = 100.0 * mm2(activ) / mm2(die)
after = 100.0 * (mm2(activ) + mm2(pieces)) / mm2(die)
save = kdb.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
save.select_cell(top.cell_index())
layout.write(args.gds, save)

lines = [f"die {mm2(die):.4f} mm2",
         f"room {mm2(room):.4f} mm2",
         f"fill {pieces.count()} pieces {mm2(pieces):.4f} mm2",
         f"activ {before:.2f}% drawn, {after:.2f}% with fill"]
with open(args.report, "w") as stream:
    stream.write("\n".join(lines) + "\n")
for line in lines:
    print(f"activ fill: {line}")
print(f"activ fill: wrote {args.gds} ({time.time() - start:.0f} s)")
