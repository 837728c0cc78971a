#!/usr/bin/env python3
"""Couplings of an extraction: against sign-off's totals, and by class of net"""

import argparse
import statistics
import sys


def read_spef(path):
    """Each net's total, grounded and coupled capacitance in fF, resistance in ohm, drivers and
    coupling partners."""
    names, nets = {}, {}
    c_unit, section, net = None, None, None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                c_unit = float(fields[1]) * {"PF": 1e3, "FF": 1.0}[fields[2].upper()]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*D_NET"):
                fields = line.split()
                name = names.get(fields[1], fields[1])
                net = {"total": float(fields[2]) * c_unit, "ground": 0.0, "coupled": 0.0, "res": 0.0,
                       "drivers": [], "partners": {}}
                nets[name] = net
                section = None
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                net, section = None, None
            elif section == "names":
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
            elif net is not None and section:
                fields = line.split()
                if section == "conn" and len(fields) >= 3 and fields[2] == "O":
                    head, _, pin = fields[1].partition(":")
                    net["drivers"].append(f"{names.get(head, head)}/{pin}" if pin else names.get(head, head))
                elif section == "cap" and len(fields) == 3:
                    net["ground"] += float(fields[2]) * c_unit
                elif section == "cap" and len(fields) == 4:
                    value = float(fields[3]) * c_unit
                    net["coupled"] += value
                    other = fields[2].split(":")[0]
                    other = names.get(other, other)
                    net["partners"][other] = net["partners"].get(other, 0.0) + value
                elif section == "res" and len(fields) == 4:
                    net["res"] += float(fields[3])
    if c_unit is None:
        print(f"coupling: FAIL {path} has no capacitance unit")
        sys.exit(1)
    return nets


def compare(args):
    new, reference = read_spef(args.spef), read_spef(args.reference)
    common = sorted(set(new) & set(reference))
    missing = len(set(reference) - set(new))
    print(f"coupling: {len(new)} nets against {len(reference)} of {args.reference}, {missing} missing")
    sums = {}
    for key in ("total", "ground", "coupled", "res"):
        a = sum(new[name][key] for name in common)
        b = sum(reference[name][key] for name in common)
        sums[key] = a / b if b else 0.0
        unit = "ohm" if key == "res" else "fF"
        print(f"sum {key:8s} {a:14.1f} {b:14.1f} {unit} ratio {sums[key]:.4f}")
    ratios = sorted((new[name]["total"] / reference[name]["total"] - 1, name) for name in common
                    if reference[name]["total"] > args.least_ff)
    middle = statistics.median(ratio for ratio, _ in ratios)
    low, high = ratios[len(ratios) // 20][0], ratios[-(len(ratios) // 20) - 1][0]
    print(f"total per net over {args.least_ff} fF: {len(ratios)} nets, median {middle:+.4f}, "
          f"5th percentile {low:+.4f}, 95th {high:+.4f}")
    for ratio, name in ratios[-5:]:
        print(f"most above: {name} {new[name]['total']:.2f} fF against {reference[name]['total']:.2f} ({ratio:+.3f})")
    passed = missing == 0 and abs(sums["total"] - 1) <= args.tolerance and abs(middle) <= args.tolerance
    print(f"check coupling_totals ratio {sums['total']:.4f} median {middle:+.4f} tolerance {args.tolerance} "
          f"{'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


def classes(args):
    nets = {}
    for path in args.spef:
        level, _, path = path.rpartition(":")
        prefix = f"{level}/" if level else ""
        nets.update((prefix + name, net) for name, net in read_spef(path).items())
    rows = {}
    for path in args.lists:
        level = path.split(":")[0] if ":" in path else ""
        path = path.split(":", 1)[-1]
        with open(path) as stream:
            for line in stream:
                fields = line.split()
                if fields and fields[0] == "net":
                    kind, name, rule = fields[1], fields[2], fields[3]
                    driver = " ".join(fields[5:])
                    rows[(level, name)] = (kind, rule, driver)
    summary = {}
    shares = []
    absent = 0
    for (level, name), (kind, rule, driver) in rows.items():
        key = f"{level}/{name}" if level else name
        net = nets.get(key)
        if net is None:
            absent += 1
            continue
        entry = summary.setdefault((level, kind), [0, 0.0, 0.0, 0.0, ""])
        entry[0] += 1
        entry[1] += net["coupled"]
        entry[2] += net["total"]
        share = net["coupled"] / net["total"] if net["total"] > 0 else 0.0
        if share > entry[3]:
            entry[3], entry[4] = share, name
        partners = sorted(net["partners"].items(), key=lambda item: -item[1])[:args.partners]
        shares.append((share, level, kind, name, rule, net, driver, partners))
    print(f"{'level':10s} {'class':13s} {'nets':>5s} {'coupled fF':>11s} {'total fF':>10s} {'share':>6s} {'most':>6s} net")
    for (level, kind), (count, coupled, total, most, name) in sorted(summary.items()):
        print(f"{level:10s} {kind:13s} {count:5d} {coupled:11.1f} {total:10.1f} {coupled / total:6.3f} {most:6.3f} {name}")
    print(f"\nthe {args.count} nets of largest coupling share")
    for share, level, kind, name, rule, net, driver, partners in sorted(shares, key=lambda row: -row[0])[:args.count]:
        aggressors = ", ".join(f"{other} {value:.2f}" for other, value in partners)
        print(f"{share:.3f} {level} {kind} {name} rule {rule} coupled {net['coupled']:.2f} of {net['total']:.2f} fF "
              f"driver {driver}; largest partners (fF): {aggressors}")
    if absent:
        print(f"coupling: FAIL {absent} listed nets are not in the parasitics")
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    against = commands.add_parser("compare")
    against.add_argument("spef")
    against.add_argument("reference")
    against.add_argument("--least-ff", type=float, default=2.0)
    against.add_argument("--tolerance", type=float, default=0.05)
    kinds = commands.add_parser("classes")
    kinds.add_argument("--spef", nargs="+", required=True, help="[LEVEL:]FILE, names taken below LEVEL")
    kinds.add_argument("--lists", nargs="+", required=True, help="LEVEL:FILE, LEVEL empty for the top")
    kinds.add_argument("--count", type=int, default=20)
    kinds.add_argument("--partners", type=int, default=3)
    args = parser.parse_args()
    sys.exit(compare(args) if args.command == "compare" else classes(args))


if __name__ == "__main__":
    main()
