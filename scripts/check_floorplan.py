#!/usr/bin/env python3
"""Holds a placed layout and the flow's settings to the floorplan and scan targets.

Each item prints PASS or FAIL, and the script exits with 1 if any item
fails or anything that it needs cannot be read.
"""

import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from floorplan import (COUNTER_MACRO, FIFO_MACRO, TTI_MACRO, cell_areas, core_box, die_box,  # noqa: E402
                       hub_order, macro_plan, oriented, pin_edge, pin_plan)
from layout_files import (LayoutFileError, open_text, port_bits, read_def, read_lef,  # noqa: E402
                          read_netlist_ports, read_settings, setting)

# DEF orientations by the names that the floorplan uses
ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
EDGE_TOLERANCE = 0.3  # one row, for "flush" and "on the edge"
PLACE_TOLERANCE = 0.001  # a macro or pin against its planned place
ITEMS = ("outline", "utilization", "macros", "keepouts", "pins", "layers", "taps", "chains")
SPARE_FLOP = re.compile(r"spare_g\d+_dff_\d+")


class Report:
    def __init__(self):
        self.failed = []

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:24s} {detail}")
        if not passed:
            self.failed.append(name)

    def info(self, name, detail):
        print(f"INFO  {name:24s} {detail}")


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


def macro_box(component, cell):
    orient = ORIENT[component.orient]
    width, height = (cell.height, cell.width) if "90" in orient or orient == "R270" else (cell.width, cell.height)
    return (component.x, component.y, component.x + width, component.y + height)


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


# Items

def check_outline(report, design, settings, lef):
    expected = die_box(settings, lef)
    same = all(abs(a - b) < 0.002 for a, b in zip(design.die, expected))
    report.item("outline", same, f"die {design.die[2]:.2f} x {design.die[3]:.2f} um, "
                f"settings give {expected[2]:.2f} x {expected[3]:.2f}")
    x0, y0, x1, y1 = core_box(settings, lef)
    aspect = (x1 - x0) / (y1 - y0)
    target = setting(settings, "CORE_ASPECT", float)
    report.item("aspect", abs(aspect - target) <= 0.01 * target,
                f"core {x1 - x0:.2f} x {y1 - y0:.2f} um, width over height {aspect:.3f} (target {target:g})")


def check_utilization(report, design, settings, lef, netlist):
    x0, y0, x1, y1 = core_box(settings, lef)
    core = (x1 - x0) * (y1 - y0)
    standard, macros = cell_areas(netlist, lef)
    macro_area = sum(cell.width * cell.height for cell in macros.values())
    start = (standard + macro_area) / core
    target = setting(settings, "CORE_UTILIZATION", float)
    tolerance = setting(settings, "UTILIZATION_TOLERANCE", float)
    report.item("starting utilization", abs(start - target) <= tolerance,
                f"{start:.1%} of {core:.0f} um2 (netlist {standard:.0f} um2, macros {macro_area:.0f} um2; "
                f"target {target:.0%} within {tolerance:.0%})")
    placed = 0.0
    for component in design.components.values():
        cell = lef.macros.get(component.master)
        if cell is None:
            raise LayoutFileError(f"no LEF for {component.master}")
        if not cell.cls.startswith("CORE SPACER"):
            placed += cell.width * cell.height
    report.info("placed utilization", f"{placed / core:.1%} with taps, buffers and scan")


def check_rows(report, design, settings, lef):
    site = setting(settings, "SITE")
    site_width, row_height = lef.sites[site]
    x0, y0, x1, y1 = core_box(settings, lef)
    rows = setting(settings, "CORE_ROWS", int)
    sites = setting(settings, "CORE_SITES", int)
    levels = defaultdict(list)
    stray = {}
    for x, y, count, step in design.rows:
        level = (y - y0) / row_height
        column = (x - x0) / site_width
        if abs(level - round(level)) > 0.001 or not 0 <= round(level) < rows:
            stray.setdefault("off the core's rows", (x, y))
        if abs(step - site_width) > 0.0005 or abs(column - round(column)) > 0.001:
            stray.setdefault("off the sites", (x, y))
        if x < x0 - 0.0005 or x + count * step > x1 + 0.0005:
            stray.setdefault("out of the core", (x, y))
        levels[round(level)].append((x, x + count * step))
    widest = max((round((max(end for _, end in spans) - min(start for start, _ in spans)) / site_width)
                  for spans in levels.values()), default=0)
    problems = [f"a row at ({x:.3f}, {y:.3f}) {kind}" for kind, (x, y) in stray.items()]
    if len(levels) != rows or widest != sites:
        problems.insert(0, f"{len(levels)} rows, the widest of {widest} sites, where the settings give "
                           f"{rows} rows of {sites}")
    report.item("rows and sites", not problems,
                "; ".join(problems) or f"{rows} rows of {sites} {site} sites from ({x0:.3f}, {y0:.3f})")


def check_macros(report, design, settings, lef):
    found = {}
    for component in design.components.values():
        if component.master in (FIFO_MACRO, TTI_MACRO, COUNTER_MACRO):
            found.setdefault(component.master, []).append(component)
    counts = {master: len(found.get(master, [])) for master in (FIFO_MACRO, TTI_MACRO, COUNTER_MACRO)}
    report.item("macros present", counts == {FIFO_MACRO: 4, TTI_MACRO: 1, COUNTER_MACRO: 1},
                ", ".join(f"{master} {count}" for master, count in counts.items()))
    if counts != {FIFO_MACRO: 4, TTI_MACRO: 1, COUNTER_MACRO: 1}:
        return
    placed = all(c.status in ("FIXED", "PLACED") for cs in found.values() for c in cs)
    report.item("macros fixed", placed, "every macro has a place")

    plan = settings.get("MACRO_PLAN", "corner_row")
    check_macro_places(report, design, settings, lef, plan)
    columns = check_fifos(report, settings, lef, plan, found[FIFO_MACRO])
    check_single_port(report, settings, lef, plan, found, columns)


def check_macro_places(report, design, settings, lef, plan):
    masters = {component.name: component.master for component in design.components.values()
               if lef.macros[component.master].cls.startswith("BLOCK")}
    places, _ = macro_plan(settings, lef, masters)
    off = []
    for name, x, y, orient in places:
        component = design.components[name]
        placed = ORIENT.get(component.orient, component.orient)
        if abs(component.x - x) > PLACE_TOLERANCE or abs(component.y - y) > PLACE_TOLERANCE or placed != orient:
            off.append(f"{name} at ({component.x:.3f}, {component.y:.3f}) {placed}, "
                       f"plan ({x:.3f}, {y:.3f}) {orient}")
    report.item("macro places", not off,
                f"{len(places) - len(off)} of {len(places)} macros where the {plan} plan puts them"
                + (f"; first off the plan {off[0]}" if off else ""))


def check_fifos(report, settings, lef, plan, fifos):
    """FIFO SRAMs upright, in a row or in two columns of two against the
    north edge, with the write edges of each pair of columns facing each
    other and the west half as the settings say. Returns the columns."""
    y1 = core_box(settings, lef)[3]
    fifo = lef.macros[FIFO_MACRO]
    write_names = setting(settings, "FIFO_WRITE_PINS", list)
    pin = next(p for p in fifo.pins.values()
               if p.use == "SIGNAL" and any(re.fullmatch(n, p.name) for n in write_names))
    _, px0, py0, px1, py1 = pin.shapes[0]
    problems = []

    # Columns from west to east, each from the north down
    columns = []
    for component in sorted(fifos, key=lambda c: (c.x, -c.y)):
        if columns and abs(columns[-1][0].x - component.x) <= EDGE_TOLERANCE:
            columns[-1].append(component)
        else:
            columns.append([component])
    wanted = 2 if plan == "fifo_block" else 4
    if len(columns) != wanted:
        problems.append(f"{len(columns)} columns of FIFO SRAMs, {wanted} wanted")

    halo = setting(settings, "MACRO_HALO", float)
    pitch = float(setting(settings, "HORIZONTAL_TRACK", list)[0])
    for index, column in enumerate(columns):
        top = macro_box(column[0], fifo)[3]
        if abs(top - y1) > EDGE_TOLERANCE:
            problems.append(f"{column[0].name} top at {top:.2f}, core top {y1:.2f}")

        # Stacked SRAMs keep a halo each between them, less the track
        # pitch by which either may move down
        for upper, lower in zip(column, column[1:]):
            gap = macro_box(upper, fifo)[1] - macro_box(lower, fifo)[3]
            if abs(gap - 2 * halo) > pitch:
                problems.append(f"{lower.name} {gap:.3f} um below {upper.name}, {2 * halo:.2f} wanted")
        for component in column:
            orient = ORIENT[component.orient]
            if orient not in ("R0", "MY", "MX", "R180"):
                problems.append(f"{component.name} is turned {orient}")
                continue
            side = oriented(fifo, orient, (px0 + px1) / 2, (py0 + py1) / 2)[2]
            facing = "E" if index % 2 == 0 else "W"
            if side != facing:
                problems.append(f"{component.name} write pins face {side}, not {facing}")
    if plan == "fifo_block":
        shape = "in two columns of two on the north edge, write edges facing across the channel between them"
    else:
        shape = "four upright on the north edge, write edges in pairs facing each other"
    report.item("FIFO SRAMs north", not problems,
                "; ".join(problems) or f"{shape} "
                f"({', '.join(ORIENT[c.orient] for column in columns for c in column)})")

    west_half = setting(settings, "FIFO_WEST_HALF")
    east_half = "high" if west_half == "low" else "low"
    west = [c.name for column in columns[:len(columns) // 2] for c in column]
    east = [c.name for column in columns[len(columns) // 2:] for c in column]
    halves_ok = all(name.endswith(f"u_{west_half}") for name in west) and \
        all(name.endswith(f"u_{east_half}") for name in east)
    report.item("FIFO halves", halves_ok, f"west half holds {', '.join(west)} ({west_half} halves expected)"
                + ("" if halves_ok else f", east half {', '.join(east)}"))
    return columns


def check_single_port(report, settings, lef, plan, found, columns):
    """Counter SRAM on the west edge and TTI SRAM east of it, mirrored with
    their pins east: in the north-west corner, or under the west end of the
    FIFO row."""
    x0, y0, x1, y1 = core_box(settings, lef)
    fifo = lef.macros[FIFO_MACRO]
    problems = []
    counter = found[COUNTER_MACRO][0]
    tti = found[TTI_MACRO][0]
    boxes = {}
    fifo_boxes = [macro_box(c, fifo) for column in columns for c in column]
    if plan == "fifo_row":
        top = min(box[1] for box in fifo_boxes) - setting(settings, "SRAM_STACK_GAP", float)
        where = f"under the west end of the FIFO row, top {top:.2f}"
    else:
        top = y1
        where = "north-west corner"
    for component in (counter, tti):
        cell = lef.macros[component.master]
        box = boxes[component.name] = macro_box(component, cell)
        if ORIENT[component.orient] != "MY":
            problems.append(f"{component.name} is {ORIENT[component.orient]}, not MY")
        pin = next(p for p in cell.pins.values() if p.use == "SIGNAL" and p.shapes)
        _, px0, py0, px1, py1 = pin.shapes[0]
        side = oriented(cell, ORIENT[component.orient], (px0 + px1) / 2, (py0 + py1) / 2)[2]
        if side != "E":
            problems.append(f"{component.name} pins face {side}")
        if abs(box[3] - top) > EDGE_TOLERANCE:
            problems.append(f"{component.name} top at {box[3]:.2f}, {top:.2f} wanted")
    west_box, east_box = sorted(boxes.values())
    if abs(west_box[0] - x0) > EDGE_TOLERANCE:
        problems.append(f"west SRAM at x {west_box[0]:.2f}, core edge {x0:.2f}")
    channel = east_box[0] - west_box[2]
    wanted = setting(settings, "SRAM_CHANNEL", float)
    if channel < wanted - 0.05:
        problems.append(f"channel {channel:.2f} um, {wanted} wanted")
    if plan == "fifo_row":
        middle = (min(box[0] for box in fifo_boxes) + max(box[2] for box in fifo_boxes)) / 2
        if east_box[2] > middle:
            problems.append(f"the TTI SRAM reaches x {east_box[2]:.2f}, past the FIFO row's middle {middle:.2f}")
    elif min(box[0] for box in fifo_boxes) < east_box[2]:
        problems.append("a FIFO SRAM lies west of the TTI SRAM")
    report.item("single-port SRAMs", not problems,
                "; ".join(problems) or f"{where}, MY, pins east, channel {channel:.2f} um")


def check_keepouts(report, design, settings, lef):
    halo = setting(settings, "MACRO_HALO", float)
    band = setting(settings, "HOLD_BAND", float)
    macros = []
    cells = []
    for component in design.components.values():
        cell = lef.macros[component.master]
        box = macro_box(component, cell)
        if cell.cls.startswith("BLOCK"):
            macros.append((component.name, box))
        elif component.status in ("PLACED", "FIXED"):
            cells.append((component.name, box))
    intruders = []
    for name, box in macros:
        keepout = (box[0] - halo + 0.001, box[1] - halo + 0.001, box[2] + halo - 0.001, box[3] + halo - 0.001)
        intruders += [(cell, name) for cell, cell_box in cells if overlaps(cell_box, keepout)]
    rows = []
    for name, box in macros:
        keepout = (box[0] - halo + 0.001, box[1] - halo + 0.001, box[2] + halo - 0.001, box[3] + halo - 0.001)
        for x, y, count, step in design.rows:
            row_box = (x, y, x + count * step, y + 0.001)
            if overlaps(row_box, keepout):
                rows.append(name)
    report.item("macro halos", not intruders and not rows and bool(macros),
                f"{halo} um kept free round {len(macros)} macros"
                + (f"; {len(intruders)} cells inside, first {intruders[0][0]} at {intruders[0][1]}" if intruders else "")
                + (f"; rows run into the halo of {rows[0]}" if rows else ""))
    bands = 0
    for name, box in macros:
        for kind, bx0, by0, bx1, by1, record in design.blockages:
            if kind != "PLACEMENT" or "SOFT" not in record:
                continue
            east = abs(bx0 - (box[2] + halo)) < 0.01 and bx1 - bx0 >= band - 0.01
            west = abs(bx1 - (box[0] - halo)) < 0.01 and bx1 - bx0 >= band - 0.01
            south = abs(by1 - (box[1] - halo)) < 0.01 and by1 - by0 >= band - 0.01
            if (east or west) and by0 <= box[1] + 0.01 and by1 >= box[3] - 0.01 \
                    or south and bx0 <= box[0] + 0.01 and bx1 >= box[2] - 0.01:
                bands += 1
                break
    report.item("hold buffer bands", bands == len(macros),
                f"{bands} of {len(macros)} macros have a {band} um soft blockage before their inputs")


def check_pins(report, design, settings):
    x0, y0, x1, y1 = design.die
    pins = {name: pin for name, pin in design.pins.items() if pin.use not in ("POWER", "GROUND")}
    bits = [(name, "") for name in pins]
    try:
        south = hub_order(bits)
    except LayoutFileError as error:
        report.item("pin sides", False, str(error))
        return

    def centre(pin):
        px0, py0, px1, py1 = pin.rect
        return pin.x + (px0 + px1) / 2, pin.y + (py0 + py1) / 2

    def side(pin):
        x, y = centre(pin)
        distances = {"W": x - x0, "E": x1 - x, "S": y - y0, "N": y1 - y}
        return min(distances, key=distances.get)

    unplaced = [name for name, pin in pins.items() if pin.status not in ("PLACED", "FIXED")]
    wrong = [f"{name} on {side(pins[name])}" for name in south if side(pins[name]) != "S"]
    wrong += [f"{name} on {side(pin)}" for name, pin in pins.items() if name not in south and side(pin) != "W"]
    report.item("pin sides", not wrong and not unplaced,
                f"{len(south)} hub pins south, {len(pins) - len(south)} west"
                + (f"; {len(wrong)} on the wrong side, first {wrong[0]}" if wrong else "")
                + (f"; {len(unplaced)} unplaced" if unplaced else ""))
    xs = [centre(pins[name])[0] for name in south]
    out_of_order = [south[i + 1] for i in range(len(xs) - 1) if xs[i + 1] <= xs[i]]
    report.item("hub pin order", not out_of_order,
                "west to east as the hub's order" + (f"; {out_of_order[0]} out of order" if out_of_order else ""))
    south_layer = setting(settings, "SOUTH_PIN_LAYER")
    west_layer = setting(settings, "WEST_PIN_LAYER")
    layers = [name for name in south if pins[name].layer != south_layer]
    layers += [name for name in pins if name not in south and pins[name].layer != west_layer]
    report.item("pin layers", not layers, f"south on {south_layer}, west on {west_layer}"
                + (f"; {len(layers)} others, first {layers[0]}" if layers else ""))


def check_pin_places(report, design, settings, lef, netlist, top):
    bits = port_bits(read_netlist_ports(netlist, top))
    places, _, _ = pin_plan(settings, lef, bits)
    die_x0, die_y0, die_x1, die_y1 = die_box(settings, lef)
    pins = {name: pin for name, pin in design.pins.items() if pin.use not in ("POWER", "GROUND")}
    off = []
    for name, layer, x, y in places:
        pin = pins.get(name)
        if pin is None or pin.status not in ("PLACED", "FIXED"):
            off.append(f"{name} unplaced")
            continue

        # The plan gives the middle of the pin's outer edge on the die edge
        px0, py0, px1, py1 = (pin.x + pin.rect[0], pin.y + pin.rect[1], pin.x + pin.rect[2], pin.y + pin.rect[3])
        if abs(x - die_x0) <= PLACE_TOLERANCE:
            edge = (px0, (py0 + py1) / 2)
        elif abs(x - die_x1) <= PLACE_TOLERANCE:
            edge = (px1, (py0 + py1) / 2)
        elif abs(y - die_y0) <= PLACE_TOLERANCE:
            edge = ((px0 + px1) / 2, py0)
        else:
            edge = ((px0 + px1) / 2, py1)
        if pin.layer != layer or abs(edge[0] - x) > PLACE_TOLERANCE or abs(edge[1] - y) > PLACE_TOLERANCE:
            off.append(f"{name} at ({edge[0]:.3f}, {edge[1]:.3f}) {pin.layer}, plan ({x:.3f}, {y:.3f}) {layer}")
    planned = {name for name, *_ in places}
    off += [f"{name} is not in the plan" for name in sorted(set(pins) - planned)]
    report.item("pin places", not off,
                f"{len(places) - len(off)} of {len(places)} pins where the plan puts them"
                + (f"; first off the plan {off[0]}" if off else ""))


def design_name(path):
    with open_text(path) as text:
        match = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text.read(), re.M)
    if not match:
        raise LayoutFileError(f"{path}: no DESIGN")
    return match.group(1)


def check_layers(report, design, settings):
    def top(range_text):
        low, high = range_text.split("-")
        return layer_number(high)

    power_only = setting(settings, "POWER_ONLY_LAYERS", list)
    signal = setting(settings, "SIGNAL_LAYERS")
    clock = setting(settings, "CLOCK_LAYERS")
    ceiling = min(layer_number(name) for name in power_only) - 1
    settings_ok = top(signal) <= ceiling and top(clock) <= ceiling
    report.item("routing layer settings", settings_ok,
                f"signals {signal}, clocks {clock}, supply alone on {' '.join(power_only)}")
    high = [name for name, layers in design.net_layers.items()
            if any((layer_number(layer) or 0) > ceiling for layer in layers)]
    high += [name for name, pin in design.pins.items()
             if pin.use not in ("POWER", "GROUND") and (layer_number(pin.layer) or 0) > ceiling]
    special = sorted(design.special_layers)
    report.item("signal layers", not high, f"no signal wire or pin above M{ceiling}"
                + (f"; {len(high)} found, first {high[0]}" if high else ""))
    supply = {name for name, pin in design.pins.items() if pin.use in ("POWER", "GROUND")}
    supply |= {pin.net for pin in design.pins.values() if pin.use in ("POWER", "GROUND")}
    on_high = {name for name, layers in design.special_layers.items()
               if any((layer_number(layer) or 0) > ceiling for layer in layers)}
    report.item("power layers", bool(on_high) and on_high <= supply,
                f"M8 and M9 carry {' '.join(sorted(on_high)) or 'nothing'} (special nets {' '.join(special)})")


def check_taps(report, design, settings, lef):
    limit = setting(settings, "TAP_REACH", float)
    taps = {}
    cells = []
    for component in design.components.values():
        cell = lef.macros[component.master]
        if component.status not in ("PLACED", "FIXED") or cell.cls.startswith("BLOCK"):
            continue
        key = round(component.y / 0.27)
        if "WELLTAP" in cell.cls:
            taps.setdefault(key, []).append(component.x + cell.width / 2)
        elif not cell.cls.startswith("CORE SPACER"):
            cells.append((key, component.x + cell.width / 2, component.name))
    worst = (0.0, "")
    for key, x, name in cells:
        near = [abs(x - tap) for row in (key,) for tap in taps.get(row, [])]
        reach = min(near) if near else math.inf
        if reach > worst[0]:
            worst = (reach, name)
    report.item("taps", worst[0] <= limit and bool(taps),
                f"every cell within {worst[0]:.1f} um of a tap in its row (limit {limit} um)"
                + (f", farthest {worst[1]}" if worst[0] > limit else ""))


# Scan chains, traced through the nets of the layout

def trace_chains(report, design, settings, lef):
    count = setting(settings, "SCAN_CHAINS", int)
    balance = setting(settings, "SCAN_BALANCE", float)
    sync_first = re.compile(setting(settings, "SCAN_SYNC_FIRST_STAGE"))
    excluded = setting(settings, "SCAN_EXCLUDE", list)

    pin_net = {}
    for net, pins in design.nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net

    def master(inst):
        return design.components[inst].master

    def direction(inst, pin):
        cell = lef.macros[master(inst)]
        return cell.pins[pin].direction if pin in cell.pins else ""

    def driver(net):
        for inst, pin in design.nets.get(net, []):
            if inst == "PIN":
                if design.pins[pin].direction == "INPUT":
                    return ("PIN", pin)
            elif direction(inst, pin) == "OUTPUT":
                return (inst, pin)
        return None

    def clock_root(net):
        for _ in range(64):
            source = driver(net)
            if source is None:
                return ""
            inst, pin = source
            if inst == "PIN":
                return pin
            name = master(inst)
            follow = "CLK" if name.startswith("ICG") else "A1" if name.startswith("AO22") else \
                "A" if name.startswith(("BUF", "INV", "HB")) else None
            if follow is None:
                return ""
            net = pin_net.get((inst, follow))
        return ""

    def next_elements(net, seen=None):
        """Scan inputs, lockup latches and scan outputs that a net reaches,
        through buffers and the inverter pairs that timing repair puts on a
        scan link."""
        seen = seen or set()
        found = []
        for inst, pin in design.nets.get(net, []):
            if inst == "PIN":
                if pin.startswith("scan_out["):
                    found.append(("out", pin))
                continue
            name = master(inst)
            if name.startswith("SDF") and pin == "SI":
                found.append(("flop", inst))
            elif name.startswith("DLL") and pin == "D":
                found.append(("lockup", inst))
            elif name.startswith(("BUF", "HB", "INV")) and pin == "A" and inst not in seen:
                seen.add(inst)
                out = pin_net.get((inst, "Y"))
                if out:
                    found += next_elements(out, seen)
        return found

    # Spare flops are scan flops with SI and SE tied, outside the chains
    # until a metal change stitches one in
    scan_flops = {name for name, component in design.components.items()
                  if component.master.startswith("SDF") and not SPARE_FLOP.fullmatch(name)}
    on_chain = set()
    problems = []
    lengths = []
    lockups = 0
    for chain in range(count):
        port = f"scan_in[{chain}]"
        if port not in design.pins:
            problems.append(f"no port {port}")
            continue
        net = design.pins[port].net
        flops = []
        last_root = None
        last_kind = None
        while True:
            found = next_elements(net)
            if len(found) != 1:
                problems.append(f"chain {chain} forks or breaks after {len(flops)} flops ({len(found)} ways)")
                break
            kind, name = found[0]
            if kind == "out":
                if name != f"scan_out[{chain}]":
                    problems.append(f"chain {chain} ends on {name}")
                if flops and sync_first.search(flops[-1]):
                    problems.append(f"chain {chain} ends on the synchronizer stage {flops[-1]}")
                break
            if kind == "lockup":
                lockups += 1
                last_kind = "lockup"
                net = pin_net.get((name, "Q"))
                continue
            if name in on_chain:
                problems.append(f"{name} is on two chains")
                break
            on_chain.add(name)
            root = clock_root(pin_net.get((name, "CLK"), ""))
            if last_root is not None and root != last_root and last_kind != "lockup":
                problems.append(f"chain {chain} passes from {last_root} to {root} at {name} without a lockup latch")
            if any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern in excluded):
                problems.append(f"{name} is kept out of the chains but is on chain {chain}")
            last_root = root
            last_kind = "flop"
            flops.append(name)
            net = pin_net.get((name, "QN"))
        lengths.append(len(flops))
    missing = scan_flops - on_chain
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, first {sorted(missing)[0]}")
    report.item("scan chains", not problems and len(lengths) == count,
                f"{len(lengths)} chains, {len(on_chain)} flops, {lockups} lockup latches"
                + (f"; {problems[0]}" + (f" (and {len(problems) - 1} more)" if len(problems) > 1 else "")
                   if problems else ""))
    if lengths and min(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / (sum(lengths) / len(lengths))
        report.item("scan balance", spread <= balance,
                    f"{min(lengths)} to {max(lengths)} flops, spread {spread:.1%} (limit {balance:.0%})")
    else:
        report.item("scan balance", False, "no chain traced")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="layout", type=Path, required=True, help="the placed layout")
    parser.add_argument("--netlist", type=Path,
                        help="the synthesized netlist, for the starting utilization and the ports of the pin plan")
    parser.add_argument("--lef", type=Path, nargs="+", required=True)
    parser.add_argument("--settings", type=Path, nargs="+", required=True)
    parser.add_argument("--only", nargs="+", choices=ITEMS, help="check these items alone")
    args = parser.parse_args()

    report = Report()
    items = args.only or ITEMS
    try:
        settings = read_settings(*args.settings)
        design = read_def(args.layout)
        lef = read_lef(args.lef)
        if "outline" in items:
            check_outline(report, design, settings, lef)
            check_rows(report, design, settings, lef)
        if "utilization" in items:
            if args.netlist is None:
                raise LayoutFileError("the starting utilization needs --netlist")
            check_utilization(report, design, settings, lef, args.netlist)
        if "macros" in items:
            check_macros(report, design, settings, lef)
        if "keepouts" in items:
            check_keepouts(report, design, settings, lef)
        if "pins" in items:
            check_pins(report, design, settings)
            if args.netlist is None:
                raise LayoutFileError("the pin places need --netlist")
            check_pin_places(report, design, settings, lef, args.netlist, design_name(args.layout))
        if "layers" in items:
            check_layers(report, design, settings)
        if "taps" in items:
            check_taps(report, design, settings, lef)
        if "chains" in items:
            trace_chains(report, design, settings, lef)
    except (LayoutFileError, KeyError, ValueError, OSError) as error:
        print(f"FAIL  {'input':24s} cannot check: {error}")
        sys.exit(1)

    if report.failed:
        print(f"check_floorplan: {len(report.failed)} failed: {', '.join(report.failed)}")
        sys.exit(1)
    print("check_floorplan: all passed")


if __name__ == "__main__":
    main()
