#!/usr/bin/env python3
"""Copy of a parasitics file with its couplings scaled"""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("out")
    parser.add_argument("--factor", type=float, required=True)
    args = parser.parse_args()

    # scale each coupling, and each net's total by what its couplings gained
    # A net's total stands on its *D_NET line ahead of its couplings, so each net is held until its end.
    nets = couplings = 0
    before = after = 0.0
    held, section, extra = [], None, 0.0
    with open(args.spef) as source, open(args.out, "w") as out:
        for line in source:
            if line.startswith("*D_NET"):
                held, section, extra = [line], None, 0.0
                nets += 1
                continue
            if not held:
                out.write(line)
                continue
            if line.startswith("*CAP"):
                section = "cap"
            elif line.startswith(("*CONN", "*RES", "*INDUC")):
                section = None
            elif line.startswith("*END"):
                fields = held[0].split()
                if len(fields) != 3:
                    print(f"coupling scale: FAIL net line not understood: {held[0].strip()}")
                    return 1
                total = float(fields[2])
                held[0] = f"{fields[0]} {fields[1]} {total + extra:.6g}\n"
                before += total
                after += total + extra
                out.writelines(held)
                out.write(line)
                held = []
                continue
            fields = line.split()
            if section == "cap" and len(fields) == 4:
                value = float(fields[3])
                extra += value * (args.factor - 1.0)
                line = f"{fields[0]} {fields[1]} {fields[2]} {value * args.factor:.6g}\n"
                couplings += 1
            held.append(line)
    if held or nets == 0 or couplings == 0:
        print(f"coupling scale: FAIL {args.spef} holds {nets} nets and {couplings} couplings, or ends inside a net")
        return 1
    print(f"coupling scale: {args.out}, {couplings} couplings of {nets} nets times {args.factor}, "
          f"total capacitance {before:.6g} to {after:.6g} in the file's unit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
