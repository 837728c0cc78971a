# A layout whose gate sees a large Metal1 plate before any diffusion joins its net.
# Run by KLayout: klayout -b -r antenna_diffusion_above.py -rd out=FILE.gds
# The diffusion (a 2 x 2 um active area) joins the net only through Via1 and Metal2, so a
# deck that takes any diffusion on the whole net as a protection diode passes the gate
# with the larger limit, while a deck that counts each metal with what lies below it
# finds the Metal1 plate (2,000 um2 on a 0.5 um2 gate) far over the ratio of 200.
import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_case")


def box(layer, x1, y1, x2, y2):
    index = layout.layer(layer, 0)
    top.shapes(index).insert(pya.DBox(x1, y1, x2, y2))


ACTIV, GATPOLY, CONT, METAL1, METAL2, VIA1 = 1, 5, 6, 8, 10, 19

# the transistor: gate poly across an active area, contacted on the field beyond it
box(ACTIV, 0.0, 0.0, 2.0, 1.0)
box(GATPOLY, 0.75, -1.5, 1.25, 2.5)
box(CONT, 0.92, 1.9, 1.08, 2.06)
box(METAL1, 0.8, 1.8, 1.2, 2.2)

# the plate on the gate's net, joined to the contact
box(METAL1, 1.0, 1.8, 41.0, 2.2)
box(METAL1, 41.0, -25.0, 81.0, 25.0)

# the diffusion that ends the net, reached from the plate only through Metal2
box(ACTIV, 100.0, 0.0, 102.0, 2.0)
box(CONT, 100.92, 0.92, 101.08, 1.08)
box(METAL1, 100.8, 0.8, 101.2, 1.2)
box(VIA1, 100.905, 0.905, 101.095, 1.095)
box(VIA1, 79.905, 0.905, 80.095, 1.095)
box(METAL2, 79.8, 0.8, 101.2, 1.2)

layout.write(out)
