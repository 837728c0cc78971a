# Partition input on a long top wire
import sys

import pya

# the kit's layer numbers
ACTIV, GATPOLY, CONT, METAL1, PSD, NWELL = (1, 0), (5, 0), (6, 0), (8, 0), (14, 0), (31, 0)
METALS = [METAL1, (10, 0), (30, 0), (50, 0), (67, 0)]
VIAS = [(19, 0), (29, 0), (49, 0), (66, 0)]
TOPVIA1, TOPMETAL1, RECOG_DIODE = (125, 0), (126, 0), (99, 31)
METAL4, METAL5 = METALS[3], METALS[4]

# The wire runs 600 um on Metal5 from the pin to the driver, over three times the
# ratio of 200 on the partition's 0.18 um2 gate.
WIRE_END = 610.0
WIRE_Y = 21.0


def fail(message):
    print(f"antenna partition case: FAIL {message}")
    sys.exit(1)


# Exit with a number on a bad setting, because KLayout ends with status 0 on a SystemExit
# that carries a message.
if "out" not in globals():
    fail("no output given, run with -rd out=FILE.gds")
diode = globals().get("diode", "0")
if diode not in ("0", "1"):
    fail(f"diode={diode}, give 0 or 1")

layout = pya.Layout()
layout.dbu = 0.001


def box(cell, layer, x1, y1, x2, y2):
    cell.shapes(layout.layer(*layer)).insert(pya.DBox(x1, y1, x2, y2))


def square(cell, layer, x, y, half):
    box(cell, layer, x - half, y - half, x + half, y + half)


# draw vias and pads from one metal up to another
def stack(cell, x, y, lowest, highest):
    for level in range(lowest, highest):
        square(cell, METALS[level], x, y, 0.2)
        square(cell, VIAS[level], x, y, 0.095)
        square(cell, METALS[level + 1], x, y, 0.2)


# sum a layer's merged area under a cell
def area(cell, layer):
    region = pya.Region(cell.begin_shapes_rec(layout.layer(*layer)))
    return region.merged().area() * layout.dbu ** 2


# draw the partition: one input gate and its short wires up to a Metal4 pin
partition = layout.create_cell("partition")
box(partition, ACTIV, 2.0, 2.0, 2.8, 3.2)
box(partition, GATPOLY, 2.325, 1.82, 2.475, 3.6)
box(partition, GATPOLY, 2.2, 3.5, 2.6, 3.9)
square(partition, CONT, 2.4, 3.7, 0.08)
box(partition, METAL1, 2.25, 3.55, 5.2, 3.85)
stack(partition, 5.0, 3.7, 0, 1)
box(partition, METALS[1], 4.9, 3.7, 5.1, 15.0)
stack(partition, 5.0, 15.0, 1, 2)
box(partition, METALS[2], 5.0, 14.9, 10.0, 15.1)
stack(partition, 10.0, 15.0, 2, 3)
box(partition, METAL4, 9.9, 15.0, 10.1, 20.0)

# draw the top: the partition and the wire from its pin
top = layout.create_cell("antenna_partition_case")
top.insert(pya.DCellInstArray(partition.cell_index(), pya.DTrans()))
box(top, METAL4, 9.9, 19.28, 10.1, WIRE_Y)
stack(top, 10.0, WIRE_Y, 3, 4)
box(top, METAL5, 10.0, WIRE_Y - 0.1, WIRE_END, WIRE_Y + 0.1)

# Join the driver's drain through TopMetal1 only, as the router does when it hops over a
# blockage. The kit's deck then counts the drain as a diode for the whole net.
box(top, ACTIV, WIRE_END - 0.5, 29.7, WIRE_END + 0.5, 30.3)
square(top, CONT, WIRE_END, 30.0, 0.08)
stack(top, WIRE_END, 30.0, 0, 4)
for y in (WIRE_Y, 30.0):
    square(top, METAL5, WIRE_END, y, 0.31)
    square(top, TOPVIA1, WIRE_END, y, 0.21)
box(top, TOPMETAL1, WIRE_END - 0.82, WIRE_Y - 0.82, WIRE_END + 0.82, 30.82)

# mend the input with a two-diode antenna cell beside the pin, joined up to the wire
if diode == "1":
    cell = layout.create_cell("antenna_diode")
    box(cell, ACTIV, 0.35, 0.49, 1.13, 1.27)
    box(cell, RECOG_DIODE, 0.33, 0.47, 1.15, 1.29)
    box(cell, NWELL, -0.24, 1.75, 1.68, 4.17)
    box(cell, PSD, -0.07, 1.76, 1.51, 3.6)
    box(cell, ACTIV, 0.215, 2.06, 1.265, 3.4)
    box(cell, RECOG_DIODE, 0.215, 2.06, 1.265, 3.4)
    for y in (0.88, 2.73):
        square(cell, CONT, 0.74, y, 0.08)
    box(cell, METAL1, 0.59, 0.73, 0.89, 2.88)
    top.insert(pya.DCellInstArray(cell.cell_index(), pya.DTrans(pya.DVector(12.0, 22.0))))
    stack(top, 12.74, 23.8, 0, 4)
    box(top, METAL5, 12.64, WIRE_Y, 12.84, 23.8)

# report the figures and write
gate = pya.Region(partition.begin_shapes_rec(layout.layer(*GATPOLY))) & \
    pya.Region(partition.begin_shapes_rec(layout.layer(*ACTIV)))
gate_area = gate.area() * layout.dbu ** 2
wire_area = area(top, METAL5)
print(f"antenna partition case: gate {gate_area:.3f} um2 in the partition, "
      f"partition Metal1-Metal4 {sum(area(partition, m) for m in METALS[:4]):.2f} um2")
print(f"antenna partition case: top Metal5 {wire_area:.2f} um2, ratio {wire_area / gate_area:.0f} to the gate")
print(f"antenna partition case: diode at the gate's end: {'yes' if diode == '1' else 'no'}")
layout.write(out)
print(f"antenna partition case: wrote {out}")
