# Hold tables of the top

import argparse
import csv
import os
import re
import statistics
import sys

CLASSES = ["strip_out", "strip_in", "gated_branches", "scan", "other"]
MODES = ["estimate_charged", "estimate", "extracted"]
MASTERS = ["sg13g2_buf_1", "sg13g2_buf_2", "sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1"]
LENGTHS = ["0-25um", "25-100um", "100-300um", "300-1000um", "1000um+"]
END_COLUMNS = ["end", "class", "detail", "start", "gates", "hold_cells", "slack_extracted", "slack_estimate_charged",
               "slack_estimate", "slack_less_cells", "same_path", "arrival_error", "required_error", "top_net",
               "top_net_error", "top_net_boundary", "nets"]
CELL_COLUMNS = ["cell", "master", "class", "classes", "ends", "worst_slack", "end_names", "start_names"]
NET_COLUMNS = ["net", "kind", "fanout", "length_um", "layer", "global_C_fF", "global_D_ps", "extracted_C_fF",
               "extracted_D_ps"]


def fail(text):
    print(f"hold table: FAIL {text}")
    sys.exit(1)


def read_tsv(path, columns):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    with open(path, newline="") as stream:
        rows = list(csv.reader(stream, delimiter="\t"))
    if not rows or any(column not in rows[0] for column in columns):
        fail(f"{path} lacks the columns {columns}")
    header = rows[0]
    table = []
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(header):
            fail(f"unparsed line {number} of {path}")
        table.append(dict(zip(header, row)))
    return table


def read_run(folder, views, corner):
    report = os.path.join(folder, "hold_classes.rpt")
    if not os.path.isfile(report):
        fail(f"missing input {report}")
    facts = {}
    with open(report) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) >= 2 and fields[0] in ("layout", "extraction", "views", "corner", "margin"):
                facts[fields[0]] = fields[1:]
    for key in ("layout", "extraction", "views", "corner", "margin"):
        if key not in facts:
            fail(f"{report} has no {key} line")
    if facts["views"][0] != views or facts["corner"][0] != corner:
        fail(f"{report} holds the {facts['views'][0]} views at {facts['corner'][0]}, not {views} at {corner}")
    ends = {row["end"]: row for row in read_tsv(os.path.join(folder, "hold_ends.tsv"), END_COLUMNS)}
    cells = {row["cell"]: row for row in read_tsv(os.path.join(folder, "hold_cells.tsv"), CELL_COLUMNS)}
    for row in ends.values():
        for mode in MODES:
            try:
                row[mode] = float(row["slack_" + mode])
            except ValueError:
                fail(f"unparsed {mode} slack of {row['end']} in {folder}")
        if row["slack_less_cells"] != "-":
            try:
                row["less_cells"] = float(row["slack_less_cells"])
            except ValueError:
                fail(f"unparsed slack less the cells of {row['end']} in {folder}")
    print(f"hold table: read {len(ends)} ends and {len(cells)} hold cells from {folder}")
    return {"facts": facts, "ends": ends, "cells": cells, "margin": float(facts["margin"][0])}


def quantile(values, share):
    ordered = sorted(values)
    return ordered[int(share * (len(ordered) - 1))]


def cell_ends(cell):
    return [end for end in cell["end_names"].split(",") if end]


def group(name):
    return re.sub(r"\[[0-9]+\].*$", "", name.split("/")[0])


def length_class(length):
    for limit, name in ((25, "0-25um"), (100, "25-100um"), (300, "100-300um"), (1000, "300-1000um")):
        if length < limit:
            return name
    return "1000um+"


def table(lines, title, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines += [title, "", rule, " ".join(str(text).ljust(width) for text, width in zip(header, widths)), rule]
    for row in rows:
        lines.append(" ".join(str(text).rjust(width) if i else str(text).ljust(width)
                              for i, (text, width) in enumerate(zip(row, widths))))
    lines += [rule, ""]


def slack(value):
    return f"{value:+.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--with-cells", required=True, help="runs on the layout with its hold cells")
    parser.add_argument("--without-cells", required=True, help="runs on the layout without hold repair")
    parser.add_argument("--rc", required=True, help="the calibration folder of the layout with its hold cells")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    # read the runs
    runs = {}
    for layout, folder in (("with", options.with_cells), ("without", options.without_cells)):
        for views in ("budget", "own"):
            runs[layout, views] = read_run(os.path.join(folder, f"{views}_fast"), views, "fast")
        runs[layout, "own_slow"] = read_run(os.path.join(folder, "own_slow"), "own", "slow")
    margin = runs["with", "budget"]["margin"]
    nets = {row["net"]: row for row in read_tsv(os.path.join(options.rc, "nets_fast.tsv"), NET_COLUMNS)}
    ratios = {}
    rc_report = os.path.join(options.rc, "rc_compare.rpt")
    if not os.path.isfile(rc_report):
        fail(f"missing input {rc_report}")
    with open(rc_report) as stream:
        for line in stream:
            fields = line.split()
            if fields[:3] == ["ratio", "fast", "length"] and fields[4] in LENGTHS:
                ratios[fields[3], fields[4]] = (fields[5], fields[9])
    if len(ratios) != 3 * len(LENGTHS):
        fail(f"{rc_report} lacks the fast corner's ratios by length")
    lines = []

    # cells by class
    cells = runs["with", "budget"]["cells"]
    own_cells = runs["with", "own"]["cells"]
    # The repair's cells are named hold and a number, the delay cells ahead of the ends that it
    # leaves hold_end and a number.
    def masters_of(members):
        return [sum(cell["master"] == master for cell in members) for master in MASTERS] + \
            [sum(cell["master"] not in MASTERS for cell in members),
             sum(cell["cell"].startswith("hold_end") for cell in members)]

    rows = []
    for name in CLASSES + ["none"]:
        members = [cell for cell in cells.values() if cell["class"] == name]
        if name == "none" and not members:
            continue
        rows.append([name, len(members)] + masters_of(members)
                    + [sum("," in cell["classes"] for cell in members),
                       sum(own_cells[cell["cell"]]["class"] != name for cell in members if cell["cell"] in own_cells)])
    rows.append(["all", len(cells)] + masters_of(list(cells.values()))
                + [sum("," in cell["classes"] for cell in cells.values()),
                   sum(own_cells[name]["class"] != cell["class"] for name, cell in cells.items() if name in own_cells)])
    table(lines, "Hold cells by class, layout with hold cells, budget views, fast corner, extraction",
          ["class", "cells", "buf_1", "buf_2", "dly1", "dly2", "dly3", "other_master", "hold_end", "several",
           "other_class_own"], rows)

    # gated branches by register groups
    pairs = {}
    for cell in cells.values():
        if cell["class"] != "gated_branches":
            continue
        seen = set()
        for start, end in zip(cell["start_names"].split(","), cell_ends(cell)):
            if start.startswith("u_lateral.") and end.startswith("u_lateral."):
                seen.add((group(start), group(end)))
        for pair in seen:
            pairs[pair] = pairs.get(pair, 0) + 1
    rows = [[start, end, count] for (start, end), count in sorted(pairs.items(), key=lambda item: -item[1])[:12]]
    table(lines, "Gated-branch cells by register groups (a cell counts once for each pair it serves)",
          ["from", "to", "cells"], rows)

    # slack without the cells by class
    header = ["class", "ends"]
    for views in ("budget", "own"):
        header += [f"{views}_{mode}" for mode in MODES]
    for measure, title in (("worst", "Worst hold slack in ns"), ("below", f"Ends below the {margin:.2f} ns margin")):
        rows = []
        for name in CLASSES:
            row = [name]
            for views in ("budget", "own"):
                members = [end for end in runs["without", views]["ends"].values() if end["class"] == name]
                if views == "budget":
                    row.append(len(members))
                for mode in MODES:
                    values = [end[mode] for end in members]
                    if not values:
                        row.append("-")
                    elif measure == "worst":
                        row.append(slack(min(values)))
                    else:
                        row.append(sum(value < margin for value in values))
            rows.append(row)
        table(lines, f"{title} by class, layout without hold cells, fast corner", header, rows)

    # slack with the cells by class
    rows = []
    for name in CLASSES:
        row = [name]
        for views in ("budget", "own"):
            members = [end for end in runs["with", views]["ends"].values() if end["class"] == name]
            if views == "budget":
                row.append(len(members))
            row += [slack(min(end["extracted"] for end in members)), sum(end["extracted"] < margin for end in members)]
        rows.append(row)
    table(lines, "Hold slack with the cells by class, fast corner, extraction",
          ["class", "ends", "budget_worst", "budget_below", "own_worst", "own_below"], rows)

    # the layouts' difference
    # Ends that no hold cell serves show how far the two layouts differ where the cells are not
    # the cause. The band is the 95th percentile of that difference on ends near the margin.
    with_ends = runs["with", "own"]["ends"]
    without = runs["without", "own"]["ends"]
    served = {}
    for cell in cells.values():
        for end in cell_ends(cell):
            served.setdefault(end, []).append(cell["cell"])
    missing = sorted(end for end in served if end not in without or end not in with_ends)
    control = [end for end, row in with_ends.items()
               if row["hold_cells"] == "0" and end not in served and end in without]
    near = [end for end in control if min(without[end]["extracted"], with_ends[end]["extracted"]) < 0.2]
    shifts = [without[end]["extracted"] - with_ends[end]["extracted"] for end in control]
    near_shifts = [without[end]["extracted"] - with_ends[end]["extracted"] for end in near]
    if len(near_shifts) < 100:
        fail(f"only {len(near_shifts)} ends without hold cells lie near the margin")
    band = round(quantile([abs(value) for value in near_shifts], 0.95), 3)
    compared = [end for end in served if end in without and "less_cells" in with_ends.get(end, {})]
    estimates = [without[end]["extracted"] - with_ends[end]["less_cells"] for end in compared]
    rows = []
    for label, values in (("not served, all", shifts), ("not served, below 0.2 ns", near_shifts),
                          ("served, trial less estimate", estimates)):
        rows.append([label, len(values), slack(quantile(values, 0.05)), slack(statistics.median(values)),
                     slack(quantile(values, 0.95)), slack(min(values)), slack(max(values)),
                     sum(abs(value) > 0.010 for value in values)])
    table(lines, "Slack without hold cells, the trial's layout less the release's, own views, extraction, "
          "fast corner, in ns", ["ends", "count", "p5", "median", "p95", "least", "most", "over_10ps"], rows)
    lines.append(f"band: {band:.3f} ns; ends served by hold cells but missing from a layout: {len(missing)}")
    lines.append("")

    # ends above the margin without the cells
    slow_with = runs["with", "own_slow"]["ends"]
    slow_without = runs["without", "own_slow"]["ends"]

    def trial(end, edge=margin):
        return end in without and without[end]["extracted"] > edge

    def estimate(end, edge=margin):
        return with_ends.get(end, {}).get("less_cells", -1.0) > edge

    def both(end, edge=margin):
        return trial(end, edge) and estimate(end, edge)

    def guarded(end):
        # Both read the end above the margin and the band at fast, and above the margin at slow.
        slow_values = [slow_without[end]["extracted"] if end in slow_without else -1.0,
                       slow_with.get(end, {}).get("less_cells", -1.0)]
        return both(end, margin + band) and min(slow_values) > margin

    rows = []
    totals = [0] * 7
    for name in CLASSES:
        members = [end for end in without.values() if end["class"] == name]
        served_members = [end["end"] for end in members if end["end"] in served]
        row = [len(members), sum(end["extracted"] > margin for end in members), len(served_members)]
        row += [sum(test(end) for end in served_members) for test in (trial, estimate, both, guarded)]
        totals = [total + value for total, value in zip(totals, row)]
        rows.append([name] + row)
    rows.append(["all"] + totals)
    table(lines, f"Ends above the {margin:.2f} ns margin without hold cells, own views, extraction, fast corner",
          ["class", "ends", "above", "served", "trial", "estimate", "both", "guarded"], rows)

    # cells on such ends alone
    rows = []
    totals = [0] * 7
    for name in CLASSES:
        members = [cell for cell in cells.values() if cell["class"] == name and cell_ends(cell)]
        counts = [len(members)]
        for test in (trial, estimate, both, guarded):
            counts.append(sum(all(test(end) for end in cell_ends(cell)) for cell in members))
        idle = [cell for cell in members if all(guarded(end) for end in cell_ends(cell))]
        counts.append(sum(cell["master"] == "sg13g2_buf_1" for cell in idle))
        counts.append(sum(cell["master"] != "sg13g2_buf_1" for cell in idle))
        totals = [total + value for total, value in zip(totals, counts)]
        rows.append([name] + counts)
    rows.append(["all"] + totals)
    table(lines, "Hold cells whose ends all read above the margin without them",
          ["class", "cells", "trial", "estimate", "both", "guarded", "guarded_buf", "guarded_delay"], rows)

    # the estimate's error by net length
    ends = runs["with", "budget"]["ends"]
    by_length = {name: [] for name in LENGTHS}
    unknown = 0
    for row in ends.values():
        lengths = [float(nets[net]["length_um"]) for net in row["nets"].split(",") if net in nets]
        if not lengths:
            unknown += 1
            continue
        by_length[length_class(max(lengths))].append(row)
    rows = []
    for name in LENGTHS:
        members = by_length[name]
        errors = [row["estimate"] - row["extracted"] for row in members]
        charged = [row["estimate_charged"] - row["extracted"] for row in members]
        near_members = [row for row in members if row["extracted"] < 0.2]
        rows.append([name, ratios["C", name][0], ratios["C", name][1], ratios["D", name][1], len(members),
                     slack(statistics.median(errors)) if errors else "-",
                     slack(quantile(errors, 0.95)) if errors else "-",
                     sum(error > 0.020 for error in errors), sum(error > 0.020 for error in charged),
                     len(near_members), sum(row["estimate"] - row["extracted"] > 0.020 for row in near_members)])
    table(lines, "Estimate against extraction by net length, layout with hold cells, budget views, fast corner "
          "(ends by the longest net of their worst path)",
          ["length", "nets", "C_ratio", "D_ratio", "ends", "median_error", "p95_error", "over_20ps", "over_20ps_0.8",
           "ends_below_0.2", "of_them_over_20ps"], rows)
    lines.append(f"ends whose path nets are not in the calibration's nets: {unknown}")
    lines.append("")

    # the nets behind ends that read 20 ps better on the estimate
    high = [row for row in ends.values() if row["estimate"] - row["extracted"] > 0.020]
    traced = [row for row in high if row["same_path"] == "1" and row["top_net"] in nets]
    groups = {}
    for row in traced:
        net = nets[row["top_net"]]
        key = (length_class(float(net["length_um"])), net["layer"],
               "boundary" if row["top_net_boundary"] == "1" else "inside")
        groups.setdefault(key, []).append(row)
    rows = []
    for key, members in sorted(groups.items(), key=lambda item: -len(item[1]))[:15]:
        c_ratio = sum(float(nets[row["top_net"]]["global_C_fF"]) for row in members) / \
            max(sum(float(nets[row["top_net"]]["extracted_C_fF"]) for row in members), 1e-9)
        rows.append(list(key) + [len(members), len({row["top_net"] for row in members}), f"{c_ratio:.2f}",
                                 slack(statistics.median(float(row["top_net_error"]) for row in members)),
                                 slack(max(row["estimate"] - row["extracted"] for row in members))])
    table(lines, "Nets that carry most of the error on ends whose estimate reads hold over 20 ps better",
          ["length", "layer", "side", "ends", "nets", "C_ratio", "net_error", "most_end_error"], rows)
    same = [row for row in high if row["same_path"] == "1"]
    lines.append(f"ends over 20 ps: {len(high)}, on the same path under both: {len(same)}, of them traced to a net "
                 f"of the calibration: {len(traced)}, at the partition boundary: "
                 f"{sum(row['top_net_boundary'] == '1' for row in traced)}")
    if same:
        arrival = statistics.median(float(row["arrival_error"]) for row in same)
        required = statistics.median(float(row["required_error"]) for row in same)
        lines.append(f"median error of their data arrival {arrival:+.3f} ns, of their required time {required:+.3f} ns")
    lines.append("")
    rows = []
    for row in sorted(high, key=lambda row: row["extracted"])[:10]:
        net = nets.get(row["top_net"])
        rows.append([row["end"], row["class"], slack(row["extracted"]), slack(row["estimate_charged"]),
                     slack(row["estimate"]),
                     row["top_net"] if net else "-", net["length_um"] if net else "-", net["layer"] if net else "-",
                     row["top_net_boundary"], row["top_net_error"]])
    table(lines, "Least slack among those ends", ["end", "class", "extracted", "estimate_0.8", "estimate", "top_net",
                                                  "length_um", "layer", "boundary", "net_error"], rows)

    os.makedirs(os.path.dirname(os.path.abspath(options.out)), exist_ok=True)
    with open(options.out, "w") as stream:
        stream.write("\n".join(lines))
    print(f"hold table: wrote {options.out}")


if __name__ == "__main__":
    main()
