#!/usr/bin/env python3
"""Stage-by-stage figures of two builds of the layout, side by side, as a
reStructuredText table. Every figure comes from a report or log that the
flow writes; a missing file or an unparsed line stops the script."""

import argparse
import csv
import re
import sys
from pathlib import Path


class Missing(Exception):
    pass


def read(path):
    if not path.is_file():
        raise Missing(f"no file {path}")
    return path.read_text()


def search(pattern, text, where, every=False):
    found = re.findall(pattern, text, re.MULTILINE)
    if not found:
        raise Missing(f"no line matching '{pattern}' in {where}")
    return found if every else found[0]


def slack_table(path):
    rows = list(csv.reader(read(path).splitlines(), delimiter=" ", skipinitialspace=True))
    header = rows[0]
    if header[:6] != ["clock", "corner", "setup_ps", "setup_fail", "hold_ps", "hold_fail"]:
        raise Missing(f"unexpected header in {path}")
    table = {}
    for row in rows[1:]:
        if not row:
            continue
        if len(row) != 6:
            raise Missing(f"unparsed line in {path}: {' '.join(row)}")
        table[(row[0], row[1])] = (float(row[2]), int(row[3]), float(row[4]), int(row[5]))
    return table


def figures(build):
    synth = build / "synth"
    flow = build / "flow"
    reports = flow / "reports"
    logs = flow / "logs"
    result = {}

    # Synthesis
    text = read(synth / "cells.rpt")
    cells, area = search(r"^\s*(\d+)\s+([\d.]+) cells$", text, synth / "cells.rpt")
    result["synthesis: cells"] = int(cells)
    result["synthesis: cell area (um2)"] = float(area)

    # Placement and tree
    for stage, name in (("place", "detailed placement"), ("cts", "clock tree"), ("final", "final")):
        text = read(reports / f"{stage}_area.rpt")
        area, utilization = search(r"Design area ([\d.]+) um\^2 ([\d.]+)% utilization", text, stage)
        result[f"{name}: design area (um2)"] = float(area)
        result[f"{name}: utilization (%)"] = float(utilization)

    # Timing after the tree, at global route and on the final layout
    for stage, name in (("cts_slack.txt", "clock tree"), ("route_slack_global.txt", "global route"),
                        ("final_slack.txt", "final")):
        for (clock, corner), (setup, setup_fail, hold, hold_fail) in slack_table(reports / stage).items():
            result[f"{name}: {clock} {corner} setup / hold slack (ps)"] = f"{setup:.1f} / {hold:.1f}"
            if setup_fail or hold_fail:
                result[f"{name}: {clock} {corner} failing ends"] = f"{setup_fail} / {hold_fail}"

    # Clock trees as built
    text = read(logs / "6_1_cts.log")
    nets = search(r'CTS-0010\]\s+Clock net "(\S+)" has (\d+) sinks', text, "6_1_cts.log", every=True)
    trees = search(r"CTS-0901\]\s+Latency ([\d.]+) - ([\d.]+) ps, skew ([\d.]+) ps", text, "6_1_cts.log",
                   every=True)
    if len(nets) != len(trees):
        raise Missing("6_1_cts.log: clock nets and tree lines differ in number")
    for (net, _), (low, high, skew) in zip(nets, trees):
        result[f"clock tree: {net} latency (ps)"] = f"{float(low):.1f} - {float(high):.1f}"
        result[f"clock tree: {net} skew (ps)"] = float(skew)
    hold_cells = read(reports / "cts_hold_cells.txt").splitlines()
    result["clock tree: hold buffers inserted"] = len([line for line in hold_cells if line.strip()])

    # Routing
    text = read(logs / "7_route.log")
    overflow = search(r"GRT-9038\] Overflow(?: of the first routes)?: (\d+) tracks on (\d+) gcell edges", text,
                      "7_route.log", every=True)
    result["global route: first overflow (tracks)"] = int(overflow[0][0])
    result["global route: last overflow (tracks)"] = int(overflow[-1][0])
    violations = search(r"DRT-0199\]\s+Number of violations = (\d+)", text, "7_route.log", every=True)
    result["detailed route: first iteration violations"] = int(violations[0])
    result["detailed route: last iteration violations"] = int(violations[-1])
    result["detailed route: wire length (um)"] = int(search(r"GRT-0018\] Total wirelength: (\d+) um", text,
                                                           "7_route.log", every=True)[-1])

    # Final cells
    text = read(reports / "final_cells.rpt")
    counts = dict((kind.strip(), int(count)) for kind, count in
                  re.findall(r"^  ([A-Za-z -]+?)\s+(\d+)\s+[\d.]+$", text.split("Cell instance report")[0],
                             re.MULTILINE))
    for kind in ("Total", "Fill cell", "Tap cell", "Clock buffer", "Timing Repair Buffer"):
        if kind not in counts:
            raise Missing(f"final_cells.rpt: no row {kind}")
    result["final: placed cells without fill and taps"] = counts["Total"] - counts["Fill cell"] - counts["Tap cell"]
    result["final: clock buffers"] = counts["Clock buffer"]
    result["final: repair buffers"] = counts["Timing Repair Buffer"]
    final_def = read(flow / "8_final.def")
    result["final: hold buffers"] = len(re.findall(r"^\s*- hold(?:_branch)?\d+ ", final_def, re.MULTILINE))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, type=Path, help="build folder of the first layout")
    parser.add_argument("--after", required=True, type=Path, help="build folder of the second layout")
    parser.add_argument("--labels", nargs=2, default=["before", "after"])
    parser.add_argument("--out", type=Path)
    args = parser.parse_args()

    try:
        before = figures(args.before)
        after = figures(args.after)
    except Missing as error:
        print(f"compare_layouts: {error}", file=sys.stderr)
        return 1

    stages = ["synthesis", "detailed placement", "clock tree", "global route", "detailed route", "final"]
    names = list(before) + [name for name in after if name not in before]
    names.sort(key=lambda name: stages.index(name.split(":")[0]))
    width = max(len(name) for name in names)
    columns = [width, max(14, len(args.labels[0])), max(14, len(args.labels[1]))]
    rule = " ".join("=" * column for column in columns)
    lines = [rule, " ".join(text.ljust(column) for text, column in
                            zip(["Figure", *args.labels], columns)).rstrip(), rule]
    for name in names:
        cells = [name, str(before.get(name, "-")), str(after.get(name, "-"))]
        lines.append(" ".join(text.ljust(column) for text, column in zip(cells, columns)).rstrip())
    lines.append(rule)
    output = "\n".join(lines) + "\n"
    if args.out:
        args.out.write_text(output)
    else:
        sys.stdout.write(output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
