#!/usr/bin/env python3
"""Crosstalk tables by path class"""

import argparse
import os
import sys

ANALYSES = ("grounded", "windows", "reference")
CLASSES = ("partition", "partition_to_top", "top_to_partition", "top", "sram", "clock", "partition_to_partition")
CHECKS = {"slow": ("setup", "hold"), "fast": ("hold",)}


def fail(text):
    print(f"crosstalk report: FAIL {text}")
    sys.exit(1)


def read_report(path):
    """Class rows, check rows and the clock row of one analysis, mode and corner."""
    if not os.path.exists(path):
        fail(f"{path} is missing")
    classes, checks, clock = {}, {}, None
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            try:
                if fields[0] == "class" and len(fields) == 14:
                    check, kind = fields[4], fields[5]
                    classes[(check, kind)] = {"worst": float(fields[7]), "zero": int(fields[9]),
                                              "margin": int(fields[11]), "ends": int(fields[13])}
                elif fields[0] == "check" and len(fields) == 10:
                    checks[fields[4]] = {"worst": float(fields[6]), "zero": int(fields[8])}
                elif fields[0] == "clock" and len(fields) == 10:
                    clock = {"insertion": float(fields[5]), "skew": float(fields[7]), "sinks": int(fields[9])}
                else:
                    fail(f"{path}: line not understood: {line.strip()}")
            except (IndexError, ValueError):
                fail(f"{path}: line not understood: {line.strip()}")
    if clock is None or not checks:
        fail(f"{path} has no clock or check line")
    return classes, checks, clock


def read_ends(path):
    """Slack, class and start of every end that the analysis listed, by check and end."""
    if not os.path.exists(path):
        fail(f"{path} is missing")
    ends = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) != 8:
                fail(f"{path}: line not understood: {line.strip()}")
            ends[(fields[3], fields[6])] = (float(fields[5]), fields[4], fields[7])
    return ends


def read_flat(folder, mode, corner):
    """Worst slack of each check in the flat timing of one mode and corner."""
    path = os.path.join(folder, f"{mode}_{corner}.rpt")
    if not os.path.exists(path):
        fail(f"{path} is missing")
    worst = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) == 6 and fields[0] == "flat" and fields[3] == "unconstrained":
                continue
            if len(fields) != 11 or fields[0] != "flat" or fields[1] != mode or fields[2] != corner \
                    or fields[4] != "wns_ns":
                fail(f"{path}: line not understood: {line.strip()}")
            try:
                worst[fields[3]] = float(fields[5])
            except ValueError:
                fail(f"{path}: line not understood: {line.strip()}")
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("report")
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--insertion", type=float, required=True)
    parser.add_argument("--skew", type=float, required=True)
    parser.add_argument("--parasitics", required=True)
    parser.add_argument("--flat", help="folder of the flat timing, whose worst slacks the grounded column must equal")
    parser.add_argument("--flat-tolerance", type=float, default=0.002)
    args = parser.parse_args()

    # read every analysis of every mode and corner
    tables, clocks, only, agreement = [], [], [], []
    misses = disagree = 0
    for mode in ("func", "shift"):
        for corner in ("slow", "fast"):
            read = {name: read_report(os.path.join(args.folder, f"{name}_{mode}_{corner}.rpt")) for name in ANALYSES}
            ends = {name: read_ends(os.path.join(args.folder, f"{name}_{mode}_{corner}.ends")) for name in ANALYSES}
            flat = read_flat(args.flat, mode, corner) if args.flat else {}
            for check in CHECKS[corner]:
                for name in ANALYSES:
                    if check not in read[name][1]:
                        fail(f"no {check} check in the {name} analysis of {mode} at {corner}")
                if args.flat:
                    if check not in flat:
                        fail(f"no {check} line in the flat timing of {mode} at {corner}")
                    grounded = read["grounded"][1][check]["worst"]
                    equal = abs(grounded - flat[check]) <= args.flat_tolerance
                    disagree += 0 if equal else 1
                    agreement.append((mode, corner, check, grounded, flat[check], equal))
                misses += read["windows"][1][check]["zero"]
                kinds = sorted({kind for name in ANALYSES for (side, kind) in read[name][0] if side == check},
                               key=CLASSES.index)
                for kind in kinds:
                    rows = [read[name][0].get((check, kind)) for name in ANALYSES]
                    if None in rows:
                        fail(f"class {kind} of {check} in {mode} at {corner} is missing from an analysis")
                    tables.append((mode, corner, check, kind, rows))

                # ends below zero in the reference that meet with windows
                for (side, end), (slack, kind, start) in ends["reference"].items():
                    if side != check or slack >= 0.0:
                        continue
                    windows = ends["windows"].get((side, end))
                    if windows is not None and windows[0] < 0.0:
                        continue
                    grounded = ends["grounded"].get((side, end))
                    only.append((mode, corner, check, kind, slack, windows and windows[0], grounded and grounded[0],
                                 end, start))
            for name in ANALYSES:
                clocks.append((mode, corner, name, read[name][2]))

    # write the report
    with open(args.report, "w") as stream:
        write = lambda text="": print(text, file=stream)
        write(f"# Flat timing by path class, grounded, with timing windows and in the reference, "
              f"{args.parasitics} parasitics")
        write(f"# Slacks in ns. Ends below zero and below the hold margin of {args.margin:.2f} ns, "
              "grounded/windows/reference.")
        write(f"{'mode':5s} {'corner':6s} {'check':5s} {'class':22s} {'ends':>6s} {'grounded':>9s} {'windows':>9s} "
              f"{'reference':>9s} {'below zero':>14s} {'below margin':>16s}")
        for mode, corner, check, kind, rows in tables:
            zero = "/".join(str(row["zero"]) for row in rows)
            margin = "/".join(str(row["margin"]) for row in rows) if check == "hold" else "-"
            write(f"{mode:5s} {corner:6s} {check:5s} {kind:22s} {rows[0]['ends']:6d} {rows[0]['worst']:+9.3f} "
                  f"{rows[1]['worst']:+9.3f} {rows[2]['worst']:+9.3f} {zero:>14s} {margin:>16s}")
        write()
        write(f"# Clock over the flops and SRAM clock pins of both levels, limits {args.insertion} ns insertion "
              f"and {args.skew} ns skew")
        write(f"{'mode':5s} {'corner':6s} {'analysis':9s} {'insertion':>9s} {'skew':>7s} {'sinks':>6s}")
        beyond = 0
        for mode, corner, name, clock in clocks:
            within = clock["insertion"] <= args.insertion and clock["skew"] <= args.skew
            if not within and name == "windows":
                beyond += 1
            write(f"{mode:5s} {corner:6s} {name:9s} {clock['insertion']:9.3f} {clock['skew']:7.3f} "
                  f"{clock['sinks']:6d} {'within' if within else 'beyond'}")
        write()
        write("# Ends below zero in the reference only, by class")
        counts = {}
        for mode, corner, check, kind, *rest in only:
            counts[(mode, corner, check, kind)] = counts.get((mode, corner, check, kind), 0) + 1
        for (mode, corner, check, kind), count in sorted(counts.items()):
            write(f"only_reference {mode} {corner} {check} {kind} ends {count}")
        write(f"only_reference total {len(only)}")
        write()
        write("# Those ends, worst first: reference, windows and grounded slack (- where above 0.3 ns), end, start")
        for mode, corner, check, kind, slack, windows, grounded, end, start in sorted(only, key=lambda row: row[4]):
            shown = [f"{value:+.3f}" if value is not None else "-" for value in (slack, windows, grounded)]
            write(f"end {mode} {corner} {check} {kind} {' '.join(shown)} {end} {start}")
        write()
        if args.flat:
            write(f"# Worst grounded slack against the flat timing in {args.flat}, within {args.flat_tolerance} ns")
            for mode, corner, check, grounded, flat, equal in agreement:
                write(f"grounded_flat {mode} {corner} {check} {grounded:+.4f} {flat:+.3f} {'equal' if equal else 'DIFFERENT'}")
            write()
        passed = misses == 0 and beyond == 0 and disagree == 0
        write(f"check crosstalk windows below_zero {misses} clock_beyond {beyond} flat_disagree {disagree} "
              f"{'PASS' if passed else 'FAIL'}")

    print(f"crosstalk report: {args.report}, {len(tables)} class rows, {len(only)} ends below zero in the reference only")
    for mode, corner, check, grounded, flat, equal in agreement:
        if not equal:
            print(f"crosstalk report: grounded {mode} {corner} {check} {grounded:+.4f} against flat {flat:+.3f}")
    print(f"check crosstalk windows below_zero {misses} clock_beyond {beyond} flat_disagree {disagree} "
          f"{'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
