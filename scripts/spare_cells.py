#!/usr/bin/env python3
"""Finds the free spare cells of a layout near a place, and maps the spares by group and region."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_files import LayoutFileError, open_text, read_lef  # noqa: E402

# Kinds of spare by the start of their masters' names, in any threshold voltage
KINDS = {
    "inv": r"INVx",
    "buf": r"BUFx",
    "nand2": r"NAND2x",
    "nor2": r"NOR2x",
    "aoi22": r"AOI22x",
    "oai22": r"OAI22x",
    "xor2": r"XOR2x",
    "dff": r"(DFF[HL]Q|SDFH)",
    "dffr": r"DFFASR",
}
TIES = {"tielo": ("TIELO", "L", "lo"), "tiehi": ("TIEHI", "H", "hi")}
SPARE_NAME = re.compile(r"spare_g(\d{2,})_(?:(tielo|tiehi)|([a-z0-9]+)_(\d+))$")
PHYSICAL = ("CORE SPACER", "CORE WELLTAP", "CORE ENDCAP")

# Distances are Manhattan, as a metal change routes. A group belongs to the
# unit with most cells within this distance of its centre.
REGION_RADIUS = 25.0
SAMPLE_STEP = 1.0

SECTIONS = ("COMPONENTS", "NETS", "BLOCKAGES")
SKIPPED = ("PINS", "SPECIALNETS", "VIAS", "NONDEFAULTRULES", "GROUPS", "REGIONS", "FILLS", "SCANCHAINS", "STYLES",
           "PROPERTYDEFINITIONS")


# DEF reader that keeps every component and only the nets that touch a spare

class Layout:
    def __init__(self, path, lef):
        self.path = path
        self.lef = lef
        self.units = 1000.0
        self.die = None
        self.rows = []          # x, y, count x, count y, step x, step y, site
        self.blockages = []     # x0, y0, x1, y1
        self.components = {}    # name: (master, x, y, orient)
        self.nets = {}          # name: [(instance or PIN, pin)]
        self.pin_net = {}       # (instance, pin): net
        self.net_head = None
        self.net_open = False
        self.read()

    def read(self):
        section = None
        record = ""
        with open_text(self.path) as text:
            for line in text:
                if section == "NETS":
                    if self.read_net_line(line):
                        break
                    continue
                if section in SKIPPED:
                    if line.startswith("END "):
                        section = None
                    continue
                if not record:
                    word = line.split(None, 1)[0] if line.strip() else ""
                    if word == "END":
                        section = None
                        continue
                    if word in SECTIONS + SKIPPED:
                        section = word
                        # A layout without spares needs no nets.
                        if word == "NETS" and not any(name.startswith("spare_g") for name in self.components):
                            break
                        continue
                record += line
                if ";" in line:
                    self.read_record(section, record)
                    record = ""
        if not self.components:
            raise LayoutFileError(f"{self.path}: no COMPONENTS")

    def read_record(self, section, record):
        words = record.split()
        scale = 1.0 / self.units
        if section == "COMPONENTS":
            if words[0] != "-":
                return
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    self.components[words[1].replace("\\", "")] = (
                        words[2], float(words[index + 2]) * scale, float(words[index + 3]) * scale, words[index + 5])
                    return
            self.components[words[1].replace("\\", "")] = (words[2], None, None, "N")
        elif section == "BLOCKAGES":
            if words[:2] == ["-", "PLACEMENT"]:
                for rect in re.finditer(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record):
                    x0, y0, x1, y1 = (float(value) * scale for value in rect.groups())
                    self.blockages.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif words[:1] == ["UNITS"]:
            self.units = float(words[3])
        elif words[:1] == ["DIEAREA"]:
            corners = [float(value) * scale for value in re.findall(r"-?\d+", record)]
            self.die = (min(corners[0::2]), min(corners[1::2]), max(corners[0::2]), max(corners[1::2]))
        elif words[:1] == ["ROW"]:
            site = self.lef.sites.get(words[2])
            if not site:
                raise LayoutFileError(f"{self.path}: row {words[1]} has the site {words[2]}, which is in no LEF")
            self.rows.append((float(words[3]) * scale, float(words[4]) * scale, int(words[7]), int(words[9]),
                              float(words[11]) * scale, float(words[12]) * scale, site))

    def read_net_line(self, line):
        """Collects the head of each net record, which lists its pins before
        the first '+'. Routing lines are passed over."""
        stripped = line.strip()
        if stripped.startswith("- "):
            self.finish_net()
            self.net_head = stripped
            self.net_open = "+" not in stripped and ";" not in stripped
        elif self.net_head is not None and self.net_open:
            self.net_head += " " + stripped
            self.net_open = "+" not in stripped and ";" not in stripped
        elif stripped.startswith("END NETS"):
            self.finish_net()
            return True
        return False

    def finish_net(self):
        head, self.net_head = self.net_head, None
        if head is None or "spare_g" not in head:
            return
        head = re.split(r"\s\+\s|;", head, maxsplit=1)[0]
        name = head.split()[1].replace("\\", "")
        pins = [(instance.replace("\\", ""), pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        self.nets[name] = pins
        for instance, pin in pins:
            self.pin_net[(instance, pin)] = name

    def macro(self, master):
        if master not in self.lef.macros:
            raise LayoutFileError(f"cell {master} is in no LEF")
        return self.lef.macros[master]

    def centre(self, name):
        x0, y0, x1, y1 = self.box(name)
        return (x0 + x1) / 2, (y0 + y1) / 2

    def box(self, name):
        master, x, y, orient = self.components[name]
        if x is None:
            raise LayoutFileError(f"{name} is not placed")
        cell = self.macro(master)
        width, height = (cell.height, cell.width) if orient in ("E", "W", "FE", "FW") else (cell.width, cell.height)
        return x, y, x + width, y + height


# Spares by group

class Spare:
    def __init__(self, name, group, kind, master, place):
        self.name = name
        self.group = group
        self.kind = kind
        self.master = master
        self.x, self.y = place
        self.free = False
        self.pins = {}


def find_spares(layout):
    groups = defaultdict(lambda: {"spares": [], "ties": {}})
    for name, (master, *_) in layout.components.items():
        if not name.startswith("spare_g"):
            continue
        match = SPARE_NAME.fullmatch(name)
        if not match:
            raise LayoutFileError(f"{name} does not follow the spare naming spare_gNN_<kind>_<i>")
        number, tie, kind, _ = match.groups()
        group = groups["g" + number]
        if tie:
            group["ties"][tie] = name
        elif kind not in KINDS:
            raise LayoutFileError(f"{name} is of the unknown kind {kind}")
        else:
            group["spares"].append(Spare(name, "g" + number, kind, master, layout.centre(name)))
    if not groups:
        raise LayoutFileError(f"{layout.path} has no spare cells (no instance spare_gNN_...)")
    for group in groups.values():
        centres = [layout.centre(name) for name in names(group)]
        group["x"] = sum(x for x, _ in centres) / len(centres)
        group["y"] = sum(y for _, y in centres) / len(centres)
    return dict(sorted(groups.items(), key=lambda item: int(item[0][1:])))


def names(group):
    return [spare.name for spare in group["spares"]] + list(group["ties"].values())


def check_spares(layout, groups, kinds):
    """Checks masters and ties for the spares of the given kinds, and marks
    the free ones."""
    for label, group in groups.items():
        spares = [spare for spare in group["spares"] if spare.kind in kinds]
        if not spares:
            continue
        tie_nets = set()
        for tie, (stem, pin, suffix) in TIES.items():
            name = group["ties"].get(tie)
            if not name:
                raise LayoutFileError(f"group {label} has no tie cell spare_{label}_{tie}")
            master = layout.components[name][0]
            if not master.startswith(stem):
                raise LayoutFileError(f"{name} has the master {master}, which is no {stem} cell")
            net = f"spare_{label}_{suffix}"
            if layout.pin_net.get((name, pin)) != net:
                raise LayoutFileError(f"{name} pin {pin} is not on the net {net}")
            tie_nets.add(net)
        for spare in spares:
            if not re.match(KINDS[spare.kind], spare.master):
                raise LayoutFileError(f"{spare.name} is a {spare.kind} spare, but its master {spare.master} "
                                      f"is no {KINDS[spare.kind]}* cell")
            spare.free = True
            for pin in layout.macro(spare.master).pins.values():
                if pin.use in ("POWER", "GROUND"):
                    continue
                net = layout.pin_net.get((spare.name, pin.name))
                spare.pins[pin.name] = net
                if pin.direction == "INPUT" and net is None:
                    raise LayoutFileError(f"{spare.name} input {pin.name} is on no net")
                if pin.direction == "INPUT" and net not in tie_nets:
                    spare.free = False
                if pin.direction != "INPUT" and net is not None and len(layout.nets[net]) > 1:
                    spare.free = False


def used_ties(layout, groups):
    """Tie cells whose net reaches a pin other than their own group's spares."""
    used = []
    for label, group in groups.items():
        own = set(names(group))
        for tie, name in group["ties"].items():
            net = f"spare_{label}_{TIES[tie][2]}"
            others = [f"{instance}/{pin}" for instance, pin in layout.nets.get(net, []) if instance not in own]
            if others:
                used.append((label, tie, name, net, others))
    return used


def pin_list(pins):
    return " ".join(f"{pin}={net or '-'}" for pin, net in sorted(pins.items()))


def drivers(layout, net):
    found = []
    for instance, pin in layout.nets.get(net, []):
        if instance == "PIN":
            continue
        cell = layout.macro(layout.components[instance][0])
        if pin in cell.pins and cell.pins[pin].direction == "OUTPUT":
            found.append(f"{instance}/{pin}")
    return " ".join(found) or "none"


def plain_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    return ["  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip() for row in [header, *rows]]


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    return [rule, *plain_table(header, rows)[:1], rule, *plain_table(header, rows)[1:], rule]


# Commands

def near(layout, args):
    kinds = args.kind or list(KINDS)
    if args.cell:
        if args.cell not in layout.components:
            raise LayoutFileError(f"{layout.path} has no instance {args.cell}")
        x, y = layout.centre(args.cell)
        place = f"{args.cell} ({x:.3f}, {y:.3f})"
    else:
        x, y = args.at
        place = f"({x:.3f}, {y:.3f})"

    groups = find_spares(layout)
    check_spares(layout, groups, kinds)
    spares = [spare for group in groups.values() for spare in group["spares"]
              if spare.kind in kinds and spare.name != args.cell]
    found = sorted(((abs(spare.x - x) + abs(spare.y - y), spare.name, spare) for spare in spares if spare.free))
    within = [item for item in found if args.within is None or item[0] <= args.within]
    if not within:
        wanted = " or ".join(args.kind) if args.kind else "any kind"
        if not spares:
            raise LayoutFileError(f"the layout has no spare of {wanted}")
        if not found:
            raise LayoutFileError(f"no free spare of {wanted}: all {len(spares)} spares of {wanted} are used")
        distance, name, _ = found[0]
        raise LayoutFileError(f"no free spare of {wanted} within {args.within:g} um of {place}, "
                              f"the nearest is {name} at {distance:.3f} um")

    print(f"Free spares near {place}, nearest first (Manhattan distance, cell centres in um)")
    rows = [[spare.name, spare.kind, spare.master, f"{spare.x:.3f}", f"{spare.y:.3f}", f"{distance:.3f}",
             spare.group] for distance, _, spare in within]
    print("\n".join(plain_table(["instance", "kind", "master", "x", "y", "distance", "group"], rows)))
    print()
    print("Tie nets of these groups and their drivers")
    rows = []
    for label in dict.fromkeys(spare.group for _, _, spare in within):
        for _, _, suffix in TIES.values():
            net = f"spare_{label}_{suffix}"
            rows.append([label, net, drivers(layout, net)])
    print("\n".join(plain_table(["group", "net", "driver"], rows)))
    return 0


def region_of(layout, groups):
    """The unit with most standard cells near each group."""
    centres, units = [], []
    for name, (master, x, y, _) in layout.components.items():
        unit = re.match(r"([^./]+)[./]", name)
        if not unit or x is None or layout.macro(master).cls in PHYSICAL or \
                not layout.macro(master).cls.startswith("CORE"):
            continue
        centres.append(layout.centre(name))
        units.append(unit.group(1))
    labels = sorted(set(units))
    index = numpy.array([labels.index(unit) for unit in units]) if units else numpy.zeros(0, int)
    points = numpy.array(centres).reshape(-1, 2)
    regions = {}
    for label, group in groups.items():
        near_group = numpy.abs(points[:, 0] - group["x"]) + numpy.abs(points[:, 1] - group["y"]) <= REGION_RADIUS
        counts = numpy.bincount(index[near_group], minlength=len(labels))
        # Ties go to the first unit by name.
        regions[label] = labels[int(numpy.argmax(counts))] if counts.size and counts.max() > 0 else "none"
    return regions


def coverage(layout, groups):
    """The row site farthest from its nearest group."""
    points = []
    for x, y, count_x, count_y, step_x, step_y, (site_width, site_height) in layout.rows:
        for row in range(count_y):
            length = (count_x - 1) * step_x
            along = numpy.unique(numpy.append(numpy.arange(0.0, length, SAMPLE_STEP), length))
            sites = numpy.round(along / step_x) * step_x if step_x else along
            row_y = y + row * step_y + site_height / 2
            points.append(numpy.column_stack([x + sites + site_width / 2, numpy.full(sites.size, row_y)]))
    if not points:
        raise LayoutFileError(f"{layout.path} has no rows")
    points = numpy.concatenate(points)
    covered = numpy.zeros(len(points), bool)
    boxes = list(layout.blockages)
    boxes += [layout.box(name) for name, (master, x, *_) in layout.components.items()
              if x is not None and layout.macro(master).cls.startswith("BLOCK")]
    for x0, y0, x1, y1 in boxes:
        covered |= (points[:, 0] > x0) & (points[:, 0] < x1) & (points[:, 1] > y0) & (points[:, 1] < y1)
    points = points[~covered]
    centres = numpy.array([[group["x"], group["y"]] for group in groups.values()])
    best = numpy.full(len(points), numpy.inf)
    nearest = numpy.zeros(len(points), int)
    for number, (group_x, group_y) in enumerate(centres):
        distance = numpy.abs(points[:, 0] - group_x) + numpy.abs(points[:, 1] - group_y)
        closer = distance < best
        best[closer] = distance[closer]
        nearest[closer] = number
    worst = int(numpy.argmax(best))
    return len(points), best[worst], points[worst], list(groups)[nearest[worst]]


def spare_map(layout, args):
    groups = find_spares(layout)
    check_spares(layout, groups, list(KINDS))
    regions = region_of(layout, groups)
    sampled, distance, (far_x, far_y), far_group = coverage(layout, groups)

    kinds = [kind for kind in KINDS if any(spare.kind == kind for group in groups.values()
                                           for spare in group["spares"])]
    spares = [spare for group in groups.values() for spare in group["spares"]]
    free = sum(spare.free for spare in spares)
    title = f"Spare cells of {args.source}"
    lines = [f".. Generated by scripts/spare_cells.py (make spare_map) from {args.source}.", "",
             title, "=" * len(title), "",
             f"The layout {layout.path} holds {len(spares)} spare cells in {len(groups)} groups, and {free} of "
             f"them are free. Each entry gives the free and the used spares of a kind (free/used). A group's "
             f"centre is the mean of its cells' centres, ties included. Distances are Manhattan, in um.", ""]

    def counts(members):
        tally = Counter((spare.kind, spare.free) for spare in members)
        return [f"{tally[kind, True]}/{tally[kind, False]}" for kind in kinds]

    lines += ["", "Groups", "------", "",
              f"The region of a group is the unit (u_csr, u_oh and so on) with most standard cells within "
              f"{REGION_RADIUS:g} um of its centre.", ""]
    rows = [[label, f"{group['x']:.1f}", f"{group['y']:.1f}", regions[label], *counts(group["spares"])]
            for label, group in groups.items()]
    lines += rst_table(["Group", "x", "y", "Region", *kinds], rows)

    lines += ["", "Regions", "-------", ""]
    by_region = defaultdict(list)
    for label, group in groups.items():
        by_region[regions[label]].append(label)
    rows = [[region, len(labels), *counts([spare for label in labels for spare in groups[label]["spares"]])]
            for region, labels in sorted(by_region.items())]
    rows.append(["all", len(groups), *counts(spares)])
    lines += rst_table(["Region", "Groups", *kinds], rows)

    used = [spare for spare in spares if not spare.free]
    ties = used_ties(layout, groups)
    lines += ["", "Used spares", "-----------", ""]
    if used or ties:
        lines += ["A spare is used when an input is on a net other than its group's tie nets (spare_gNN_lo and "
                  "spare_gNN_hi), or when its output drives a net with other pins. A tie cell is listed with them "
                  "when its net reaches a pin outside its group's spares. Places are cell centres in um, and an "
                  "open pin is shown as a dash.", ""]
        rows = [[spare.name, spare.kind, spare.master, f"{spare.x:.3f}", f"{spare.y:.3f}", pin_list(spare.pins)]
                for spare in used]
        for _, tie, name, net, others in ties:
            x, y = layout.centre(name)
            rows.append([name, tie, layout.components[name][0], f"{x:.3f}", f"{y:.3f}",
                         f"{TIES[tie][1]}={net}, also to {' '.join(others)}"])
        lines += rst_table(["Instance", "Kind", "Master", "x", "y", "Pins"], sorted(rows))
    else:
        lines.append("Every spare and tie cell is free.")

    lines += ["", "Reach", "-----", "",
              f"Each standard-cell row is sampled every {SAMPLE_STEP:g} um, with its last site, and sites under "
              f"macros and placement blockages are left out. The largest distance from a sampled site to the "
              f"centre of its nearest group is the farthest that a metal change has to reach for a spare.", ""]
    lines += rst_table(["Figure", "Value"], [
        ["Sites sampled", f"{sampled}"],
        ["Largest distance to a group", f"{distance:.1f} um"],
        ["Reached at", f"({far_x:.1f}, {far_y:.1f})"],
        ["Nearest group there", far_group],
    ])

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    by_kind = Counter(spare.kind for spare in used)
    used_text = f"{len(used)} used"
    if used:
        used_text += f" ({', '.join(f'{kind} {by_kind[kind]}' for kind in kinds if by_kind[kind])})"
    tie_text = f"{len(ties)} tie cell{'' if len(ties) == 1 else 's'} used"
    print(f"spare_cells: {args.out}, {len(spares)} spares in {len(groups)} groups, {free} free, {used_text}, "
          f"{tie_text}, largest distance {distance:.1f} um at ({far_x:.1f}, {far_y:.1f})")
    return 0


def main():
    files = argparse.ArgumentParser(add_help=False)
    files.add_argument("--def", dest="def_file", required=True)
    files.add_argument("--lef", nargs="+", required=True)
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    query = commands.add_parser("near", parents=[files], help="free spares near a place or an instance, nearest first")
    where = query.add_mutually_exclusive_group(required=True)
    where.add_argument("--at", nargs=2, type=float, metavar=("X", "Y"), help="a place in um")
    where.add_argument("--cell", help="an instance")
    query.add_argument("--kind", action="append", help=f"one of {' '.join(KINDS)}; may be repeated")
    query.add_argument("--within", type=float, help="largest Manhattan distance in um")
    mapping = commands.add_parser("map", parents=[files], help="spares by group, region and kind, as reStructuredText")
    mapping.add_argument("--source", required=True, help="the layout, as the title names it")
    mapping.add_argument("--out", required=True)
    args = parser.parse_args()

    unknown = [kind for kind in getattr(args, "kind", None) or [] if kind not in KINDS]
    if unknown:
        print(f"spare_cells: unknown kind {unknown[0]}, the kinds are {' '.join(KINDS)}")
        return 1

    try:
        layout = Layout(args.def_file, read_lef(args.lef))
        return near(layout, args) if args.command == "near" else spare_map(layout, args)
    except (LayoutFileError, OSError) as error:
        print(f"spare_cells: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
