#!/usr/bin/env python3
"""Congestion by region, bus wire length and setup classes of a placed build."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
from grade_classes import CLASSES  # noqa: E402

LAYER_GROUPS = (("M2", "M3"), ("M4", "M5"), ("M6", "M7"), ("M2", "M3", "M4", "M5", "M6", "M7"))
BUSES = (("line_data", "pins to first registers"), ("client_data", "last registers to pins"),
         ("fifo_write", "FIFO write data"), ("fifo_read", "FIFO read data"))
SOUTH_BAND_UM = 10.0
FIFO_BAND_UM = 10.0
ROUTER_LINES = re.compile(r"\[(INFO|WARNING) GRT-\d+\] .*([Oo]verflow|Total wirelength)")
CLASS_WIDTH = 34


class CompareError(Exception):
    pass


def read_text(path):
    try:
        return path.read_text()
    except OSError as error:
        raise CompareError(f"cannot read {path}: {error.strerror}")


# Layout of flow/plan_compare.tcl

class Layout:
    def __init__(self):
        self.plan = ""
        self.dbu = 0
        self.die = None
        self.core = None
        self.adjustment = None
        self.gcell_x = []
        self.gcell_y = []
        self.tracks = defaultdict(list)        # layer: (direction, width, spacing, origin, count, step)
        self.obstructions = defaultdict(list)  # layer: (x0, y0, x1, y1)
        self.macros = []                        # (kind, name, master, box)
        self.nets = defaultdict(list)           # bus: (name, pins, box)


def read_layout(path):
    layout = Layout()
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        try:
            if kind == "plan":
                layout.plan = fields[1]
            elif kind == "dbu":
                layout.dbu = int(fields[1])
            elif kind in ("die", "core"):
                setattr(layout, kind, tuple(int(v) for v in fields[1:5]))
            elif kind == "adjustment":
                layout.adjustment = float(fields[1])
            elif kind in ("gcell_x", "gcell_y"):
                setattr(layout, kind, [int(v) for v in fields[1:]])
            elif kind == "track":
                width, spacing, origin, count, step = (int(v) for v in fields[3:8])
                layout.tracks[fields[1]].append((fields[2], width, spacing, origin, count, step))
            elif kind == "obstruction":
                layout.obstructions[fields[1]].append(tuple(int(v) for v in fields[2:6]))
            elif kind == "macro":
                layout.macros.append((fields[1], fields[2], fields[3], tuple(int(v) for v in fields[4:8])))
            elif kind == "net":
                layout.nets[fields[1]].append((fields[2], int(fields[3]), tuple(int(v) for v in fields[4:8])))
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise CompareError(f"{path}:{number}: cannot read '{line}'")
    missing = [name for name in ("plan", "dbu", "die", "core", "adjustment", "gcell_x", "gcell_y", "tracks")
               if getattr(layout, name) in ("", 0, None, [], {})]
    if missing:
        raise CompareError(f"{path} has no {', '.join(missing)}")
    return layout


# Capacity: the tracks across each gcell in the layer's direction, less the
# share of each that obstructions cover, less the route stage's adjustment

def gcell_bounds(lines, end):
    bounds = numpy.array(sorted(lines) + [end])
    if numpy.any(numpy.diff(bounds) <= 0):
        raise CompareError("the gcell lines do not rise to the die's edge")
    return bounds


def capacity(layout):
    x_bounds = gcell_bounds(layout.gcell_x, layout.die[2])
    y_bounds = gcell_bounds(layout.gcell_y, layout.die[3])
    result = {}
    for layer, patterns in layout.tracks.items():
        direction, width, spacing = patterns[0][:3]
        tracks = numpy.sort(numpy.concatenate([origin + step * numpy.arange(count)
                                               for *_, origin, count, step in patterns]))
        across, along = (y_bounds, x_bounds) if direction == "HORIZONTAL" else (x_bounds, y_bounds)
        lengths = numpy.diff(along).astype(float)
        blocked = numpy.zeros((len(tracks), len(lengths)))

        # A wire on a track within half a width and a spacing of a shape
        # would be too close to it
        reach = width / 2 + spacing
        for x0, y0, x1, y1 in layout.obstructions.get(layer, []):
            low, high, start, stop = (y0, y1, x0, x1) if direction == "HORIZONTAL" else (x0, x1, y0, y1)
            first, last = numpy.searchsorted(tracks, [low - reach, high + reach], side="right")
            cells = slice(max(numpy.searchsorted(along, start, side="right") - 1, 0),
                          numpy.searchsorted(along, stop, side="left"))
            overlap = numpy.minimum(along[1:][cells], stop) - numpy.maximum(along[:-1][cells], start)
            blocked[first:last, cells] += numpy.clip(overlap, 0, None)

        free = 1.0 - numpy.minimum(blocked, lengths) / lengths
        owner = numpy.searchsorted(across, tracks, side="right") - 1
        inside = (owner >= 0) & (owner < len(across) - 1)
        per_gcell = numpy.zeros((len(across) - 1, len(lengths)))
        numpy.add.at(per_gcell, owner[inside], free[inside])
        per_gcell *= 1.0 - layout.adjustment
        result[layer] = per_gcell.T if direction == "HORIZONTAL" else per_gcell
    return result, x_bounds, y_bounds


# Demand: the nets whose guides run through each gcell. A guide of one gcell
# is a via stack or a pin's access, which takes no track across the gcell,
# so only guides of two gcells or more count, and each net counts once.

def demand(path, x_bounds, y_bounds, layers):
    shape = (len(x_bounds) - 1, len(y_bounds) - 1)
    result = {layer: numpy.zeros(shape) for layer in layers}
    nets = 0
    boxes = 0
    for match in re.finditer(r"^(\S+)[ \t]*\n\([ \t]*\n(.*?)^\)", read_text(path), re.M | re.S):
        covered = defaultdict(set)
        for line in match.group(2).splitlines():
            fields = line.split()
            try:
                x0, y0, x1, y1 = (int(v) for v in fields[:4])
                layer = fields[4]
            except (ValueError, IndexError):
                raise CompareError(f"{path}: cannot read '{line}' of net {match.group(1)}")
            boxes += 1
            if layer not in result:
                continue
            columns = range(numpy.searchsorted(x_bounds, x0, side="right") - 1,
                            numpy.searchsorted(x_bounds, x1, side="left"))
            rows = range(numpy.searchsorted(y_bounds, y0, side="right") - 1,
                         numpy.searchsorted(y_bounds, y1, side="left"))
            if len(columns) * len(rows) >= 2:
                covered[layer].update((column, row) for column in columns for row in rows)
        for layer, gcells in covered.items():
            columns, rows = zip(*gcells)
            result[layer][list(columns), list(rows)] += 1
        nets += 1
    if boxes == 0:
        raise CompareError(f"{path} has no guides")
    return result, nets


# Regions: the south band, the band below the FIFO SRAMs, the channels
# between them and the whole core, each clipped to the core

def regions(layout):
    core_x0, core_y0, core_x1, core_y1 = layout.core
    fifos = [box for kind, _, _, box in layout.macros if kind == "fifo"]
    if not fifos:
        raise CompareError("the layout has no FIFO SRAMs")
    lowest = min(box[1] for box in fifos)
    below = (min(box[0] for box in fifos), lowest - round(FIFO_BAND_UM * layout.dbu), max(box[2] for box in fifos),
             lowest)

    # Neighbours share rows across a channel in x, or columns across one
    # in y, with no third SRAM in between
    channels = []
    for first in fifos:
        for second in fifos:
            if first[2] <= second[0] and first[1] < second[3] and second[1] < first[3]:
                box = (first[2], max(first[1], second[1]), second[0], min(first[3], second[3]))
            elif first[3] <= second[1] and first[0] < second[2] and second[0] < first[2]:
                box = (max(first[0], second[0]), first[3], min(first[2], second[2]), second[1])
            else:
                continue
            if box[0] < box[2] and box[1] < box[3] and not any(overlaps(other, box) for other in fifos):
                channels.append(box)

    def clip(boxes):
        clipped = [(max(x0, core_x0), max(y0, core_y0), min(x1, core_x1), min(y1, core_y1))
                   for x0, y0, x1, y1 in boxes]
        return [box for box in clipped if box[0] < box[2] and box[1] < box[3]]

    south = (core_x0, core_y0, core_x1, core_y0 + round(SOUTH_BAND_UM * layout.dbu))
    return [("south band", clip([south])), ("below the FIFO SRAMs", clip([below])),
            ("between the FIFO SRAMs", clip(channels)), ("core", [layout.core])]


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def region_mask(boxes, x_bounds, y_bounds):
    centres_x = (x_bounds[:-1] + x_bounds[1:]) / 2
    centres_y = (y_bounds[:-1] + y_bounds[1:]) / 2
    mask = numpy.zeros((len(centres_x), len(centres_y)), dtype=bool)
    for x0, y0, x1, y1 in boxes:
        mask |= ((centres_x >= x0) & (centres_x < x1))[:, None] & ((centres_y >= y0) & (centres_y < y1))[None, :]
    return mask


def congestion_table(layout, capacities, demands, x_bounds, y_bounds):
    lines = [f"{'region':24s} {'gcells':>6s} {'layers':7s} {'mean':>6s} {'p99':>6s} {'over 100%':>9s}"]
    for name, boxes in regions(layout):
        mask = region_mask(boxes, x_bounds, y_bounds)
        if not mask.any():
            raise CompareError(f"region {name} has no gcells")
        for group in LAYER_GROUPS:
            used = sum(demands[layer] for layer in group)[mask]
            free = sum(capacities[layer] for layer in group)[mask]
            ratio = used[free > 0] / free[free > 0]
            if not len(ratio):
                raise CompareError(f"region {name} has no tracks on {group[0]} to {group[-1]}")
            over = int(numpy.count_nonzero(used > free))
            lines.append(f"{name:24s} {int(mask.sum()):6d} {group[0] + '-' + group[-1]:7s} {ratio.mean():6.1%} "
                         f"{numpy.percentile(ratio, 99):6.1%} {over:9d}")
    return lines


# Router's own figures, from the session's log

def router_lines(path):
    lines = read_text(path).splitlines()
    table = []
    for index, line in enumerate(lines):
        if re.search(r"\[INFO GRT-\d+\] Final congestion report", line):
            table = lines[index:index + 16]
            break
    ends = [index for index, line in enumerate(table) if line.startswith("Total")]
    if not ends:
        raise CompareError(f"{path} has no final congestion report of the global route")
    return [line for line in lines if ROUTER_LINES.search(line)] + table[:ends[0] + 1]


# Bus wire length

def read_lengths(path):
    lengths = {}
    lines = read_text(path).splitlines()
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 4 or fields[0] != "grt:":
            raise CompareError(f"{path}: cannot read '{line}'")
        lengths[fields[1]] = float(fields[2])
    if not lengths:
        raise CompareError(f"{path} holds no route lengths")
    return lengths


def bus_table(layout, lengths):
    lines = [f"{'bus':12s} {'wires':24s} {'nets':>5s} {'pins':>5s} {'HPWL':>9s} {'route':>9s}"]
    for bus, text in BUSES:
        nets = layout.nets.get(bus)
        if not nets:
            raise CompareError(f"the layout has no nets of {bus}")
        missing = [name for name, _, _ in nets if name not in lengths]
        if missing:
            raise CompareError(f"no route length of {missing[0]}")
        hpwl = sum((box[2] - box[0]) + (box[3] - box[1]) for _, _, box in nets) / layout.dbu
        route = sum(lengths[name] for name, _, _ in nets)
        pins = sum(count for _, count, _ in nets)
        lines.append(f"{bus:12s} {text:24s} {len(nets):5d} {pins:5d} {hpwl:9.1f} {route:9.1f}")
    return lines


# Setup classes of rx_clk and cl_clk from the grade_classes table: its rows,
# then each class over its units

def class_table(path):
    lines = read_text(path).splitlines()
    if len(lines) < 3 or not lines[1].startswith("class") or not lines[-1].startswith("grade_classes:"):
        raise CompareError(f"{path} is no table of grade_classes")
    margin = re.search(r"below (\d+)", lines[1][CLASS_WIDTH:].split("below 0", 1)[-1])
    if not margin:
        raise CompareError(f"{path}: no margin in '{lines[1]}'")
    names = {name for name, *_ in CLASSES}
    kept = {name for name, clocks, *_ in CLASSES if clocks not in ("crossing", "reg_clk")}
    rows = []
    totals = {}
    for line in lines[2:-1]:
        name = line[:CLASS_WIDTH].strip()
        fields = line[CLASS_WIDTH:].split()
        if name not in names or len(fields) < 5:
            raise CompareError(f"{path}: cannot read '{line}'")
        if name not in kept:
            continue
        rows.append(line)
        negative, count, worst = int(fields[1]), int(fields[2]), float(fields[3])
        total = totals.setdefault(name, [0, 0, worst])
        total[0] += negative
        total[1] += count
        total[2] = min(total[2], worst)
    summary = [f"{'class':{CLASS_WIDTH}s} {'below 0':>8s} {'below ' + margin.group(1):>9s} {'worst ps':>9s}"]
    for name, (negative, count, worst) in totals.items():
        summary.append(f"{name:{CLASS_WIDTH}s} {negative:8d} {count:9d} {worst:9.1f}")
    summary.append(f"{'all':{CLASS_WIDTH}s} {sum(t[0] for t in totals.values()):8d} "
                   f"{sum(t[1] for t in totals.values()):9d} "
                   f"{min((t[2] for t in totals.values()), default=float('nan')):9.1f}")
    return lines[0], [lines[1]] + rows, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="the build folder, which names the report")
    parser.add_argument("--layout", type=Path, required=True, help="layout.tsv of flow/plan_compare.tcl")
    parser.add_argument("--guides", type=Path, required=True)
    parser.add_argument("--lengths", type=Path, required=True, help="global route length of each bus net")
    parser.add_argument("--log", type=Path, required=True, help="log of the global route")
    parser.add_argument("--classes", type=Path, required=True, help="grade_classes table of the build")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    try:
        layout = read_layout(args.layout)
        capacities, x_bounds, y_bounds = capacity(layout)
        demands, net_count = demand(args.guides, x_bounds, y_bounds, capacities)
        congestion = congestion_table(layout, capacities, demands, x_bounds, y_bounds)
        router = router_lines(args.log)
        buses = bus_table(layout, read_lengths(args.lengths))
        title, classes, class_summary = class_table(args.classes)
    except CompareError as error:
        sys.exit(f"plan_compare: {error}")

    gcell = (x_bounds[1] - x_bounds[0]) / layout.dbu
    lines = [f"plan_compare: {args.build}, macro plan {layout.plan}", "",
             f"Global route at placement, {net_count} nets on {len(x_bounds) - 1} x {len(y_bounds) - 1} gcells "
             f"of {gcell:.2f} um. Demand is the nets whose guides cross a gcell, and capacity its free tracks",
             f"less the {layout.adjustment:.0%} kept for the detailed router.", ""]
    lines += congestion + ["", "Router's own figures"] + [f"  {line}" for line in router]
    lines += ["", "Wire length of the wide buses (um)"] + buses
    lines += ["", f"Setup endpoints of rx_clk and cl_clk, {title.split(', ', 1)[-1]}"] + classes
    lines += [""] + class_summary
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
