# Density rules of a level's GDS

import argparse
import glob
import json
import os
import re
import subprocess
import sys

import klayout.db as kdb
import klayout.rdb as krdb

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("top")
parser.add_argument("run_dir")
parser.add_argument("report")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--not-owned", nargs="*", default=[])
args = parser.parse_args()

kit_drc = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/drc")


def fail(message):
    print(f"density: FAIL {message}")
    sys.exit(1)


# run the kit's density deck
# Results of an earlier run are removed first, because the report reads the one marker file it finds.
os.makedirs(args.run_dir, exist_ok=True)
for stale in glob.glob(os.path.join(args.run_dir, "*.lyrdb")):
    os.remove(stale)
log_file = os.path.join(args.run_dir, "density.log")
command = [sys.executable, os.path.join(kit_drc, "run_drc.py"), f"--path={os.path.abspath(args.gds)}",
           f"--topcell={args.top}", "--density_only", f"--density_thr={args.threads}",
           f"--run_dir={os.path.abspath(args.run_dir)}"]
print(f"density: running the kit's density deck on {args.gds} (log {log_file})")
with open(log_file, "w") as stream:
    status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode
with open(log_file) as stream:
    log = stream.read()
if "Completed running Density checks" not in log:
    fail(f"the deck did not finish (exit {status}), see {log_file}")
print(f"density: the deck ended with exit {status}")

# limits as the deck reads them
with open(os.path.join(kit_drc, "rule_decks/sg13g2_tech_default.json")) as stream:
    limits = json.load(stream)["drc_rules"]

# layers as the deck derives them: (layer, datatype) added, minus slits
METALS = [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67),
          ("TopMetal1", 126), ("TopMetal2", 134)]
LAYERS = {"Activ": ([(1, 0), (1, 20), (1, 22)], []), "GatPoly": ([(5, 0), (5, 22)], [])}
for name, number in METALS:
    LAYERS[name] = ([(number, 0), (number, 22)], [(number, 24)])

# rules: name, layer, kind, limit in percent, group
RULES = [("AFil.g", "Activ", "global min", limits["AFil_g"], "front end"),
         ("AFil.g1", "Activ", "global max", limits["AFil_g1"], "front end"),
         ("AFil.g2", "Activ", "window min", limits["AFil_g2"], "front end"),
         ("AFil.g3", "Activ", "window max", limits["AFil_g3"], "front end"),
         ("GFil.g", "GatPoly", "global min", limits["GFil_g"], "front end"),
         ("M1.j", "Metal1", "global min", limits["M1_j"], "metal"),
         ("M1.k", "Metal1", "global max", limits["M1_k"], "metal")]
for index in range(2, 6):
    RULES += [(f"M{index}.j", f"Metal{index}", "global min", limits["Mn_j"], "metal"),
              (f"M{index}.k", f"Metal{index}", "global max", limits["Mn_k"], "metal")]
for index in range(1, 6):
    RULES += [(f"M{index}Fil.h", f"Metal{index}", "window min", limits["MFil_h"], "metal"),
              (f"M{index}Fil.k", f"Metal{index}", "window max", limits["MFil_k"], "metal")]
RULES += [("TM1.c", "TopMetal1", "global min", limits["TM1_c"], "metal"),
          ("TM1.d", "TopMetal1", "global max", limits["TM1_d"], "metal"),
          ("TM2.c", "TopMetal2", "global min", limits["TM2_c"], "metal"),
          ("TM2.d", "TopMetal2", "global max", limits["TM2_d"], "metal")]
SLITS = {"M1": "Metal1", "M2": "Metal2", "M3": "Metal3", "M4": "Metal4", "M5": "Metal5",
         "TM1": "TopMetal1", "TM2": "TopMetal2"}
for short, name in SLITS.items():
    RULES.append((f"Slt.i_{short}", name, "slits", limits["Slt_i"], "metal"))
RULES.append(("LBE.i", "LBE", "global max", limits["LBE_i"], "other"))

# global figures from the deck's log
globals_read = {}
for name, figure in re.findall(r"(\w+)\s+Density % =\s*([0-9.]+)%", log):
    globals_read[name] = float(figure)
expected = ["Activ", "GatPoly", "LBE"] + [name for name, _ in METALS]
missing = [name for name in expected if name not in globals_read]
if missing:
    fail(f"the deck's log gives no density of {' '.join(missing)}")

# markers of the deck's report
reports = glob.glob(os.path.join(args.run_dir, "*.lyrdb"))
if len(reports) != 1:
    fail(f"expected one report in {args.run_dir}, found {len(reports)}")
database = krdb.ReportDatabase("")
database.load(reports[0])
markers = {}
worst_marked = {}
for category in database.each_category():
    markers[category.name()] = category.num_items()
    for item in database.each_item_per_category(category.rdb_id()):
        for value in item.each_value():
            if value.is_string() and value.string().startswith("ratio_percent"):
                ratio = float(value.string().split(":")[1])
                worst_marked.setdefault(category.name(), []).append(ratio)
known = {rule[0] for rule in RULES}
unknown = sorted(name for name, count in markers.items() if count and name not in known)
if unknown:
    fail(f"the deck marked rules that this report does not know: {' '.join(unknown)}")

# window densities on the deck's grid of 800 um windows, 400 um apart
layout = kdb.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    fail(f"{args.gds} has no cell {args.top}")
dbu = layout.dbu
boundary = kdb.Region(top.begin_shapes_rec(layout.layer(189, 0)))
chip = boundary.bbox() if not boundary.is_empty() else top.bbox()
size = round(limits["MFil_h_w"] / dbu)
step = size // 2


def starts(low, high):
    if high - low <= size:
        return [low]
    positions = list(range(low, high - size + 1, step))
    if positions[-1] + size < high:
        positions.append(high - size)
    return positions


windows = [kdb.Box(x, y, x + size, y + size) & chip
           for x in starts(chip.left, chip.right) for y in starts(chip.bottom, chip.top)]


def layer_region(name, box):
    adds, cuts = LAYERS[name]
    region = kdb.Region()
    for number, datatype in adds:
        index = layout.find_layer(number, datatype)
        if index is not None:
            region.insert(kdb.Region(top.begin_shapes_rec_touching(index, box)))
    for number, datatype in cuts:
        index = layout.find_layer(number, datatype)
        if index is not None:
            region -= kdb.Region(top.begin_shapes_rec_touching(index, box))
    return region.merged() & kdb.Region(box)


window_figures = {}
for name in ["Activ"] + [name for name, _ in METALS[:5]]:
    ratios = [100.0 * layer_region(name, box).area() / box.area() for box in windows]
    window_figures[name] = (min(ratios), max(ratios))
    print(f"density: {name} over {len(windows)} windows, {min(ratios):.2f} to {max(ratios):.2f}%")

# judge and write one line a rule
lines = []
failed = []
listed = []
for rule, layer, kind, limit, group in RULES:
    count = markers.get(rule, 0)
    limit_percent = 100.0 * limit
    if kind.startswith("global"):
        figure = f"{globals_read[layer]:.2f}%"
        beyond = globals_read[layer] < limit_percent if kind.endswith("min") else globals_read[layer] > limit_percent
    elif kind.startswith("window"):
        low, high = window_figures[layer]
        worst = low if kind.endswith("min") else high
        figure = f"{worst:.2f}% worst window"
        beyond = worst < limit_percent if kind.endswith("min") else worst > limit_percent
    else:
        figure = f"{count} plates"
        beyond = count > 0
    if beyond != (count > 0):
        fail(f"{rule}: the deck's {count} markers disagree with the figure {figure} against {limit_percent:.2f}%")
    if count == 0:
        verdict = "met"
    elif layer in args.not_owned:
        verdict = "not owned"
    elif group == "front end":
        verdict = "LISTED"
        listed.append(rule)
    else:
        verdict = "FAIL"
        failed.append(rule)
    lines.append(f"rule {rule:10s} {layer:9s} {kind:10s} {limit_percent:6.2f}%  {figure:20s} markers {count:3d}  {verdict}")

with open(args.report, "w") as stream:
    stream.write(f"gds {args.gds} top {args.top}\n")
    stream.write("\n".join(lines) + "\n")
for line in lines:
    print(f"density: {line}")

if listed:
    print(f"density: front-end rules missed and listed: {' '.join(listed)}")
if failed:
    fail(f"metal rules missed: {' '.join(failed)}")
print(f"density: every metal rule met on {args.gds}")
