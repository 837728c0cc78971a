"""Make a stricter copy of the kit's antenna deck at run time, and count a report's markers.

The kit's deck takes any diffusion on a gate's whole net as a protection diode, so a gate
whose net reaches its driver only through a higher metal passes with the larger ratio
allowed beside a diode. The stricter copy counts each metal's area unless diffusion already
joins the net at or below that metal, and never grants the diode's ratio. The copy is
written into the build folder and never kept in the project.

  python3 antenna_deck.py strict KIT_DECK OUT_DECK
  python3 antenna_deck.py count REPORT.lyrdb LOG --none | --some
"""
import argparse
import os
import re
import sys
import xml.etree.ElementTree as ET

# each edit must match exactly once, or the kit's deck has changed and no copy is made
EDITS = [
    ("{ var => eval(layer.to_s) },", "{ \"d\" => diode, var => eval(layer.to_s) },"),
    ("\"put('#{ratio_name}', area(#{var}) / area)\"",
     "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\""),
    ("\"put('has_diode', area(d) > 0.16 ? 1 : 0)\"", "\"put('has_diode', 0)\""),
]
SCRIPT_DIR = "script_dir = File.expand_path(File.dirname(__FILE__))"


def fail(message):
    print(f"antenna: FAIL {message}")
    sys.exit(1)


def strict(args):
    if not os.path.isfile(args.deck):
        fail(f"no kit deck {args.deck}")
    text = open(args.deck).read()
    for old, new in EDITS + [(SCRIPT_DIR, f"script_dir = '{os.path.dirname(os.path.abspath(args.deck))}'")]:
        found = text.count(old)
        if found != 1:
            fail(f"the kit's deck holds '{old}' {found} times, not once; no stricter copy made")
        text = text.replace(old, new)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"antenna: wrote {args.out}, {len(EDITS)} edits and the rule folder")


def count(args):
    # a deck that found no layout finds no marker either
    if not os.path.isfile(args.log):
        fail(f"no deck log {args.log}")
    area = re.findall(r"Total area of the design is ([0-9.eE+-]+) um", open(args.log, errors="replace").read())
    if len(area) != 1 or float(area[0]) <= 0:
        fail(f"{args.log} gives no area of the layout, so the deck read none")
    print(f"antenna: the deck read {float(area[0]):.1f} um2 of layout")
    if not os.path.isfile(args.report):
        fail(f"no report {args.report}")
    try:
        root = ET.parse(args.report).getroot()
    except ET.ParseError as error:
        fail(f"{args.report} can't be read: {error}")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        fail(f"{args.report} has no categories or items section")
    rules = [c.findtext("name") for c in categories.findall("category")]
    if not rules:
        fail(f"{args.report} names no rule, so the deck did not run")
    markers = {}
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip("'")
        markers[rule] = markers.get(rule, 0) + 1
    total = sum(markers.values())
    for rule in sorted(markers):
        print(f"antenna: {markers[rule]:6d} {rule}")
    print(f"antenna: {total} markers over {len(rules)} rules in {args.report}")
    if args.none and total:
        fail(f"{total} markers, none allowed")
    if args.some and not total:
        fail("no marker on a layout that must have some")
    print("antenna: PASS")


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    make = sub.add_parser("strict")
    make.add_argument("deck")
    make.add_argument("out")
    check = sub.add_parser("count")
    check.add_argument("report")
    check.add_argument("log")
    want = check.add_mutually_exclusive_group(required=True)
    want.add_argument("--none", action="store_true")
    want.add_argument("--some", action="store_true")
    args = parser.parse_args()
    {"strict": strict, "count": count}[args.command](args)


if __name__ == "__main__":
    main()
