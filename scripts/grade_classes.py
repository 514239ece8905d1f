#!/usr/bin/env python3
"""Setup endpoints of a speed grade's trial by class and unit.

Reads the placed endpoints that flow/grade_endpoints.tcl lists, or the setup
slacks of a sign-off run at the release period, which are moved to the
grade's period. Every endpoint must fall in a class; one that does not stops
the script, as does a line that does not parse.
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# Classes, first match wins: (name, clock pair test, startpoint, endpoint)
CLASSES = [
    ("reset fan-out", None, r"^u_rst_rx\.", None),
    ("line port input", None, r"^line_", None),
    ("crossing", "crossing", None, None),
    ("counter and TTI update", None, None,
     r"^u_pm_ram\.u_ram/wd_in|^u_tti_ram\.u_ram/wd_in|^u_tti_ram\.update_byte|^u_pm_ram\.update"),
    ("SRAM controls", None, None, r"^u_(pm|tti)_ram\.u_ram/(ce_in|we_in|addr_in)"),
    ("FIFO write side", None, None, r"^u_fifo\.(g_port\[\d+\]\.(wp|wp_gray|wp_address)|overflow|write_)"),
    ("clock gate enable", None, None, r"/ENA$"),
    ("rx context pipeline", "rx_clk", None, r"^u_(align|hunt|oh|demap|line_in|tti_ram|pm_ram|fifo|cfg_rx)\."),
    ("cl_clk, unchanged by the grade", "cl_clk", None, None),
    ("reg_clk, unchanged by the grade", "reg_clk", None, None),
]

UNIT = re.compile(r"^([A-Za-z0-9_]+)")


def classify(start_clock, end_clock, start, end):
    for name, clocks, start_rule, end_rule in CLASSES:
        if clocks == "crossing" and (start_clock == end_clock or "port" in (start_clock, end_clock)):
            continue
        if clocks not in (None, "crossing") and (start_clock, end_clock) != (clocks, clocks):
            continue
        if start_rule and not re.search(start_rule, start):
            continue
        if end_rule and not re.search(end_rule, end):
            continue
        return name
    return None


def unit_of(pin):
    match = UNIT.match(pin)
    return match.group(1) if match else pin


def read_placed(path):
    rows = []
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("slack_ps\t"):
        sys.exit(f"grade_classes: {path} has no header line")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 8:
            sys.exit(f"grade_classes: {path}:{number}: cannot read '{line}'")
        try:
            slack, stages = float(fields[0]), int(fields[3])
        except ValueError:
            sys.exit(f"grade_classes: {path}:{number}: cannot read '{line}'")
        rows.append(dict(slack=slack, start_clock=fields[1], end_clock=fields[2], stages=stages,
                         start=fields[5], end=fields[6]))
    return rows


def read_signoff(path, release_period, period):
    """Setup slacks of a sign-off timing run, moved by the change of period.

    rx_clk paths, and crossings bounded by rx_clk's period, lose the
    difference; paths of the other clocks keep their slack."""
    sinks = {}
    slacks = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "sink":
            if len(fields) != 4:
                sys.exit(f"grade_classes: {path}:{number}: cannot read '{line}'")
            sinks[fields[2].rsplit("/", 1)[0]] = fields[1]
        elif fields[0] == "slack" and fields[1:3] == ["max", "setup"]:
            if len(fields) != 7:
                sys.exit(f"grade_classes: {path}:{number}: cannot read '{line}'")
            slacks.append((float(fields[4]) * 1000.0, fields[5], fields[6]))
    if not sinks or not slacks:
        sys.exit(f"grade_classes: {path} holds no clock sinks or no setup slacks")
    rows = []
    for slack, end, start in slacks:
        start_clock = sinks.get(start.rsplit("/", 1)[0], "none")
        if "/" not in start:
            start_clock = "port"
        # SRAM pins, clock gate enables and output ports have no clock sink
        # of their own here and take the startpoint's clock
        end_clock = sinks.get(end.rsplit("/", 1)[0], start_clock)
        if end_clock == "port":
            end_clock = "none"
        if "rx_clk" in (start_clock, end_clock):
            slack -= release_period - period
        rows.append(dict(slack=slack, start_clock=start_clock, end_clock=end_clock, stages=-1,
                         start=start, end=end))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--endpoints", type=Path, help="endpoints.tsv of grade_endpoints")
    parser.add_argument("--signoff-sta", type=Path, help="sta.tsv of a sign-off run, func at SS")
    parser.add_argument("--release-period", type=float, default=941.0)
    parser.add_argument("--period", type=float, required=True, help="rx_clk period of the grade, ps")
    parser.add_argument("--margin", type=float, required=True, help="setup margin of the grade, ps")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    if bool(args.endpoints) == bool(args.signoff_sta):
        sys.exit("grade_classes: give --endpoints or --signoff-sta")
    if args.endpoints:
        rows = read_placed(args.endpoints)
        source = f"endpoints {args.endpoints}, rx_clk at {args.period:.0f} ps"
    else:
        rows = read_signoff(args.signoff_sta, args.release_period, args.period)
        source = (f"sign-off setup slacks {args.signoff_sta} at {args.release_period:.0f} ps, "
                  f"rx_clk paths moved to {args.period:.0f} ps")

    groups = defaultdict(list)
    for row in rows:
        if row["slack"] >= args.margin:
            continue
        name = classify(row["start_clock"], row["end_clock"], row["start"], row["end"])
        if name is None:
            sys.exit(f"grade_classes: no class for {row['start']} -> {row['end']} "
                     f"({row['start_clock']} to {row['end_clock']})")
        groups[(name, unit_of(row["end"]))].append(row)

    order = [name for name, *_ in CLASSES]
    lines = [f"grade_classes: {source}",
             f"{'class':34s} {'unit':12s} {'below 0':>8s} {'below ' + format(args.margin, '.0f'):>9s} "
             f"{'worst ps':>9s} {'stages':>6s}  worst endpoint (startpoint)"]
    failing = 0
    below = 0
    for key in sorted(groups, key=lambda k: (order.index(k[0]), min(r["slack"] for r in groups[k]))):
        members = groups[key]
        worst = min(members, key=lambda r: r["slack"])
        negative = sum(1 for r in members if r["slack"] < 0)
        failing += negative
        below += len(members)
        stages = str(worst["stages"]) if worst["stages"] >= 0 else "-"
        lines.append(f"{key[0]:34s} {key[1]:12s} {negative:8d} {len(members):9d} {worst['slack']:9.1f} "
                     f"{stages:>6s}  {worst['end']} ({worst['start']})")
    lines.append(f"grade_classes: {failing} endpoints below 0 ps, {below} below {args.margin:.0f} ps")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
