# Small layouts for the density report's case

import argparse

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("out_dir")
parser.add_argument("--size", type=float, default=1200.0)
args = parser.parse_args()

# layer and datatype of each drawn layer, with its density in the good layout
GOOD = {"Activ": ((1, 0), 0.40), "GatPoly": ((5, 0), 0.20), "Metal1": ((8, 0), 0.45),
        "Metal2": ((10, 0), 0.45), "Metal3": ((30, 0), 0.45), "Metal4": ((50, 0), 0.45),
        "Metal5": ((67, 0), 0.45), "TopMetal1": ((126, 0), 0.40), "TopMetal2": ((134, 0), 0.40)}
CASES = {"thin_metal3": {"Metal3": 0.10}, "thin_activ": {"Activ": 0.30}}
PITCH = 10.0


def write(name, densities):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("density_case")
    size = round(args.size / layout.dbu)
    top.shapes(layout.layer(189, 0)).insert(kdb.Box(0, 0, size, size))

    # draw stripes 10 um apart, each as wide as its density asks
    pitch = round(PITCH / layout.dbu)
    for layer, ((number, datatype), density) in GOOD.items():
        width = round(pitch * densities.get(layer, density))
        shapes = top.shapes(layout.layer(number, datatype))
        for x in range(0, size, pitch):
            shapes.insert(kdb.Box(x, 0, x + width, size))
    path = f"{args.out_dir}/{name}.gds"
    layout.write(path)
    print(f"density case: wrote {path}, {densities}")


for name, densities in CASES.items():
    write(name, densities)
