# Run-time fill rules of one level

import argparse
import json
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("shapes")
parser.add_argument("out")
parser.add_argument("edges")
parser.add_argument("--layers", nargs="+", required=True)
args = parser.parse_args()

with open(args.source) as stream:
    rules = json.load(stream)
with open(args.shapes, "rb") as stream:
    metal = tomllib.load(stream)["metal"]

# keep the level's own layers
missing = [name for name in args.layers if name not in rules["layers"]]
if missing:
    print(f"fill rules: FAIL {args.source} has no rules for {' '.join(missing)}")
    sys.exit(1)
rules["layers"] = {name: rules["layers"][name] for name in args.layers}

# put the project's shapes on the lower metals
for name in metal["layers"]:
    if name not in rules["layers"]:
        continue
    shape = rules["layers"][name]["non-opc"]
    shape["space_to_fill"] = metal["space"]
    shape["space_to_non_fill"] = metal["space"]
    upright = shape["height"][0] > shape["width"][0]
    shape["width"] = [short if upright else long for long, short in metal["sizes"]]
    shape["height"] = [long if upright else short for long, short in metal["sizes"]]

with open(args.out, "w") as stream:
    json.dump(rules, stream, indent=2)
print(f"fill rules: wrote {args.out} from {args.source} and {args.shapes}")

# hold the fill off the outline
# The platform lets fill reach the outline, where the level above may route a wire at the
# least spacing, and the fill tool placed fill 0.895 um from the partition's outline when told
# to keep 1.0 um. The stage removes fill nearer the outline than it keeps from other metal.
edges = []
for name, layer in rules["layers"].items():
    space = layer["non-opc"]["space_to_non_fill"]
    edges.append(f"{name} {space}")
    print(f"fill rules: {name} {layer['non-opc']['width']} x {layer['non-opc']['height']} um, "
          f"{space} um off the outline")
with open(args.edges, "w") as stream:
    stream.write(f"# written by scripts/fill_rules.py from {args.source} and {args.shapes}\n")
    stream.write(f"set fill_edges {{{' '.join(edges)}}}\n")
print(f"fill rules: wrote {args.edges}")
