#!/usr/bin/env python3
"""Writes the power of a final layout by group, from the files of a sign-off power run."""

import argparse
import csv
import json
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_files import LayoutFileError, read_def, read_lef, read_settings, setting  # noqa: E402

DOMAINS = ("rx_clk", "cl_clk", "reg_clk")
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
FIGURES = (
    ("Total", "power_mw", None, 3),
    ("Clock network", "clock_power_mw", "clock", 3),
    ("Sequential", "sequential_power_mw", "sequential", 3),
    ("Combinational", "combinational_power_mw", "combinational", 3),
    ("Macros", "macro_power_mw", "macro", 3),
    ("Leakage", "leakage_power_mw", None, 2),
    ("Internal", "internal_power_mw", None, 0),
    ("Switching", "switching_power_mw", None, 1),
)
PHYSICAL = ("CORE SPACER", "CORE WELLTAP", "CORE ENDCAP")
BUFFER = re.compile(r"(BUF|INV)")
CLOCK_GATE = re.compile(r"ICG")
POWER_HEADER = ["Count", "Internal", "Switching", "Leakage", "Total"]

# A register holds when its output changes on fewer than 5% of the rising
# edges while its clock pin runs at the root's rate.
CHANGE_SHARE = 0.05
CLOCK_RATE_SHARE = 0.99

# Cells that the repair steps add, by the prefix of their names
REPAIR_KINDS = (
    ("rebuffer", "rebuffered nets"),
    ("split", "split loads"),
    ("remap", "remapped gates"),
    ("load_slew", "slew repair"),
)
PORT_BUFFERS = ("input", "output", "scan_in_", "scan_out_")
TRACED_KINDS = ("rebuffered nets", "remapped gates", "port buffers")
RESET_PINS = ("RESETN", "SETN")
LARGEST_NETS = 30


def milliwatts(watts):
    return f"{watts * 1e3:.4f}"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def section(title, text):
    return ["", title, "-" * len(title), "", text, ""]


def power_sum(names, instances):
    total = [0.0, 0.0, 0.0, 0.0]
    for name in names:
        for index, value in enumerate(instances[name][1:]):
            total[index] += value
    return total


def power_row(labels, names, instances):
    return [*labels, len(names), *(milliwatts(value) for value in power_sum(names, instances))]


def most(votes):
    return min(votes, key=lambda unit: (-votes[unit], unit))


# Files of the power run

def read_figures(path):
    if not path.is_file():
        raise LayoutFileError(f"cannot read {path}")
    try:
        power = json.loads(path.read_text()).get("checks", {}).get("power")
    except json.JSONDecodeError as error:
        raise LayoutFileError(f"{path}: not JSON ({error})")
    if not power or "figures" not in power:
        raise LayoutFileError(f"{path}: no checks.power figures, so the power check did not run")
    figures = {}
    for _, name, _, _ in FIGURES:
        found = power["figures"].get(name)
        if not isinstance(found, dict) or not isinstance(found.get("value"), (int, float)):
            raise LayoutFileError(f"{path}: no figure checks.power.{name}")
        figures[name] = found["value"]
    condition = next((item.get("text", "") for item in power.get("items", []) if item.get("name") == "total"), "")
    return figures, f"{power.get('status', 'no status')}, {condition}" if condition else power.get("status", "")


def read_instances(path):
    if not path.is_file():
        raise LayoutFileError(f"cannot read {path}")
    instances = {}
    with open(path, newline="") as text:
        reader = csv.reader(text, delimiter="\t")
        header = next(reader, None) or []
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            raise LayoutFileError(f"{path}: no column {missing[0]}")
        index = [header.index(name) for name in COLUMNS]
        for number, row in enumerate(reader, start=2):
            try:
                name, cell, *values = (row[column] for column in index)
                instances[name] = (cell, *(float(value) for value in values))
            except (IndexError, ValueError):
                raise LayoutFileError(f"{path}:{number}: cannot parse {' '.join(row)[:80]!r}")
    if not instances:
        raise LayoutFileError(f"{path}: no instances")
    return instances


def read_activity(path):
    if not path.is_file():
        raise LayoutFileError(f"cannot read {path}")
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as text:
        for number, line in enumerate(text, start=1):
            line = line.rstrip("\n")
            # The file ends with the loop that applies the settings above it.
            if line.startswith("foreach "):
                break
            match = pattern.match(line)
            try:
                activity[match.group(1).replace("\\", "")] = float(match.group(2))
            except (AttributeError, ValueError):
                raise LayoutFileError(f"{path}:{number}: cannot parse {line[:80]!r}")
    if not activity:
        raise LayoutFileError(f"{path}: no pin activity")
    return activity


def read_groups(path):
    """The clock and sequential instances as the sign-off groups them, from
    the clock log of its power check."""
    if not path.is_file():
        raise LayoutFileError(f"cannot read {path}")
    groups = {}
    finished = False
    with open(path) as text:
        for number, line in enumerate(text, start=1):
            words = line.split()
            if words[:1] == ["GROUP"]:
                if len(words) != 3 or words[1] not in ("clock", "sequential"):
                    raise LayoutFileError(f"{path}:{number}: cannot parse {line.strip()[:80]!r}")
                groups.setdefault(words[2], words[1])
            finished = finished or line.startswith("SCRIPT FINISHED")
    if not finished or not groups:
        raise LayoutFileError(f"{path}: the clock run did not finish")
    return groups


def read_macro_power(path):
    if not path.is_file():
        raise LayoutFileError(f"cannot read {path}")
    power = tomllib.loads(path.read_text()).get("power", {}).get("macro_mw")
    if not power:
        raise LayoutFileError(f"{path}: no power.macro_mw")
    return power


# Connectivity of the DEF

class Netlist:
    def __init__(self, design, lef):
        self.masters = {name: component.master for name, component in design.components.items()}
        missing = sorted({master for master in self.masters.values() if master not in lef.macros})
        if missing:
            raise LayoutFileError(f"cell {missing[0]} is in no LEF")
        self.lef = lef
        self.driver = {}
        self.loads = defaultdict(list)
        self.net_of = {}
        for net, connections in design.nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    if pin not in design.pins:
                        raise LayoutFileError(f"net {net} names the port {pin}, which the DEF does not have")
                    if design.pins[pin].direction == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                if instance not in self.masters:
                    raise LayoutFileError(f"net {net} connects {instance}, which is no component")
                self.net_of[(instance, pin)] = net
                if self.direction(instance, pin) == "OUTPUT":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def pins(self, instance):
        return self.lef.macros[self.masters[instance]].pins

    def direction(self, instance, pin):
        if pin not in self.pins(instance):
            raise LayoutFileError(f"{instance} ({self.masters[instance]}) has no pin {pin} in its LEF")
        return self.pins(instance)[pin].direction

    def connected(self, instance, direction):
        return [name for name, pin in self.pins(instance).items()
                if pin.direction == direction and (instance, name) in self.net_of]

    def fanout(self, instance):
        return [load for output in self.connected(instance, "OUTPUT")
                for load, _ in self.loads[self.net_of[(instance, output)]]]

    def clock_pins(self, instance):
        return [name for name, pin in self.pins(instance).items() if pin.use == "CLOCK" and pin.direction == "INPUT"]

    def cell_class(self, instance):
        return self.lef.macros[self.masters[instance]].cls

    def is_macro(self, instance):
        return self.cell_class(instance).startswith("BLOCK")

    def is_clock_gate(self, instance):
        return bool(CLOCK_GATE.match(self.masters[instance]))

    def is_sequential(self, instance):
        return not self.is_macro(instance) and not self.is_clock_gate(instance) and bool(self.clock_pins(instance))

    def is_buffer(self, instance):
        return bool(BUFFER.match(self.masters[instance])) and len(self.connected(instance, "OUTPUT")) == 1


# Clock trees

def clock_tree(netlist, domain):
    """The cells of a domain's tree by kind and buffer level, and the driver
    and clock gate above each register and SRAM clock pin."""
    root = f"u_clkmux_{domain.split('_')[0]}.u_clock_and_or"
    if root not in netlist.masters or (root, "Y") not in netlist.net_of:
        raise LayoutFileError(f"no root multiplexer {root} with an output Y in the DEF")
    cells = {root: ("root", 0)}
    sinks = {}
    frontier = [(root, 0, None)]
    while frontier:
        instance, level, gate = frontier.pop()
        for output in netlist.connected(instance, "OUTPUT"):
            leaf = False
            for load, pin in netlist.loads[netlist.net_of[(instance, output)]]:
                if load == "PIN":
                    continue
                if netlist.is_clock_gate(load) and pin in netlist.clock_pins(load):
                    cells[load] = ("gate", level)
                    frontier.append((load, level, load))
                elif netlist.is_buffer(load):
                    cells[load] = ("buffer", level + 1)
                    frontier.append((load, level + 1, gate))
                elif pin in netlist.clock_pins(load):
                    sinks[load] = gate
                    leaf = True
            if leaf and cells[instance][0] == "buffer":
                cells[instance] = ("leaf", cells[instance][1])

    # Port side
    found = False
    net = netlist.net_of.get((root, "A1"))
    chain = []
    while net in netlist.driver:
        instance, output = netlist.driver[net]
        if instance == "PIN":
            found = output == domain
            break
        if not netlist.is_buffer(instance):
            break
        chain.append(instance)
        net = netlist.net_of[(instance, netlist.connected(instance, "INPUT")[0])]
    if not found:
        raise LayoutFileError(f"{root} is not fed from the port {domain} through buffers on its input A1")
    for instance in chain:
        cells[instance] = ("port", 0)
    return cells, sinks


def clock_rows(domain, cells, instances):
    levels = sorted({level for kind, level in cells.values() if kind == "buffer"})
    order = ([("port", None, "before the multiplexer"), ("root", None, "0 multiplexer")]
             + [("buffer", level, f"{level} buffers") for level in levels]
             + [("gate", None, "clock gates"), ("leaf", None, "leaf buffers")])
    rows = []
    for kind, level, label in order:
        names = [name for name, (found, found_level) in cells.items()
                 if found == kind and (level is None or found_level == level)]
        if names:
            rows.append(power_row((domain, label), names, instances))
    return rows + [power_row((domain, "all"), list(cells), instances)]


# Units

def unit_of(name):
    if name.startswith("scan_lockup_"):
        return "scan lockup latches"
    if "." not in name:
        return "top level"
    return re.sub(r"\[\d+\]$", "", name.split(".")[0])


def combinational_kind(name, hold_pattern):
    if hold_pattern.fullmatch(name):
        return "hold buffers"
    if name.startswith(PORT_BUFFERS):
        return "port buffers"
    if name.startswith(("clkbuf_", "u_clkmux_")):
        return "clock cells off the func clocks"
    for prefix, kind in REPAIR_KINDS:
        if name.startswith(prefix):
            return kind
    return None


def load_units(netlist, combinational):
    """A cell whose name gives no unit is counted with the unit that most of
    its loads belong to, through other such cells down to registers, SRAMs
    and ports."""
    units = {name: unit_of(name) for name in combinational if "." in name}
    visiting = set()
    for start in sorted(combinational):
        stack = [start]
        while stack:
            name = stack[-1]
            if name in units:
                stack.pop()
                continue
            if name not in visiting:
                visiting.add(name)
                waiting = [load for load in netlist.fanout(name)
                           if load in combinational and load not in units and load not in visiting]
                if waiting:
                    stack += waiting
                    continue
            votes = Counter()
            for load in netlist.fanout(name):
                if load == "PIN":
                    votes["ports"] += 1
                elif load not in combinational:
                    votes[unit_of(load)] += 1
                elif units.get(load):
                    votes[units[load]] += 1
            units[name] = most(votes) if votes else "no load"
            stack.pop()

    # Logic that feeds only output ports (the inverters after the client
    # registers, for example) goes with the unit that drives it.
    driven = {}

    def driving_unit(name):
        if units[name] != "ports":
            return units[name]
        if name not in driven:
            driven[name] = "ports"
            votes = Counter()
            for pin in netlist.connected(name, "INPUT"):
                driver = netlist.driver.get(netlist.net_of[(name, pin)], ("PIN",))[0]
                if driver == "PIN":
                    continue
                unit = driving_unit(driver) if driver in combinational else unit_of(driver)
                if unit != "ports":
                    votes[unit] += 1
            driven[name] = most(votes) if votes else "ports"
        return driven[name]

    resolved = {name: driving_unit(name) for name in sorted(combinational)}
    return {name: "output ports" if unit == "ports" else unit for name, unit in resolved.items()}


# Repair buffers by root net

def root_net(netlist, name):
    """The net above a repair buffer, through every buffer and inverter
    between them."""
    passed = set()
    instance = name
    while True:
        inputs = netlist.connected(instance, "INPUT")
        if len(inputs) != 1:
            raise LayoutFileError(f"{name}: {instance} has {len(inputs)} connected inputs, so its root net is unknown")
        net = netlist.net_of[(instance, inputs[0])]
        if net not in netlist.driver:
            raise LayoutFileError(f"{name}: net {net} above it has no driver, so it has no root net")
        driver = netlist.driver[net][0]
        if driver == "PIN" or not netlist.is_buffer(driver):
            return net
        if driver in passed:
            raise LayoutFileError(f"{name}: the buffers above it form a loop through {driver}")
        passed.add(driver)
        instance = driver


def buffer_tree(netlist, net):
    """The pins that a net reaches through buffers and inverters, and the
    most buffers on the way to any of them."""
    depth = 0
    loads = []
    frontier = [(net, 0)]
    visited = {net}
    while frontier:
        net, level = frontier.pop()
        for instance, pin in netlist.loads[net]:
            if instance != "PIN" and netlist.is_buffer(instance):
                below = netlist.net_of[(instance, netlist.connected(instance, "OUTPUT")[0])]
                if below not in visited:
                    visited.add(below)
                    frontier.append((below, level + 1))
                continue
            loads.append((instance, pin))
            depth = max(depth, level)
    return depth, loads


def load_role(netlist, instance, pin):
    if instance == "PIN":
        return "other"
    if netlist.is_macro(instance):
        return "SRAM control"
    if netlist.is_clock_gate(instance):
        return "clock-gate enable"
    if netlist.is_sequential(instance):
        if pin == "SE":
            return "scan enable"
        return "reset" if pin in RESET_PINS else "other"
    return "data select"


def signal_kind(netlist, driver, loads):
    instance, pin = driver
    if instance.startswith("u_rst_") or (instance == "PIN" and "rst" in pin):
        return "reset"
    if instance == "PIN" and pin == "scan_en":
        return "scan enable"
    votes = Counter(load_role(netlist, *load) for load in loads)
    return most(votes) if votes else "other"


class RootNet:
    def __init__(self, netlist, net):
        self.net = net
        self.driver = netlist.driver[net]
        self.depth, self.loads = buffer_tree(netlist, net)
        self.kind = signal_kind(netlist, self.driver, self.loads)
        instance, pin = self.driver
        self.driver_name = pin if instance == "PIN" else instance
        self.cell = "port" if instance == "PIN" else netlist.masters[instance]


def trace_repairs(netlist, names, hold_pattern):
    """The root net above every buffer and inverter of the repair groups."""
    roots = {}
    nets = {}
    for name in sorted(names):
        kind = combinational_kind(name, hold_pattern)
        if kind not in TRACED_KINDS + ("slew repair",) or not netlist.is_buffer(name):
            continue
        net = root_net(netlist, name)
        if net not in nets:
            nets[net] = RootNet(netlist, net)
        roots[name] = nets[net]
    return roots


# Report

class Layout:
    def __init__(self, args):
        run = Path(args.run)
        self.run = run
        self.instances = read_instances(Path(args.instances) if args.instances else run / "power" / "instances.tsv")
        self.hold_pattern = re.compile(setting(read_settings(args.settings), "HOLD_BUFFER_NAME"))

        design = read_def(args.def_file)
        absent = [name for name in self.instances if name not in design.components]
        if absent:
            raise LayoutFileError(f"{args.def_file} lacks {len(absent)} of the instances in the power table, "
                                  f"the first {absent[0]}")
        self.unlisted = [name for name in design.components if name not in self.instances]
        netlist = Netlist(design, read_lef(args.lef))
        self.netlist = netlist

        # Repair buffers are traced ahead of the run's other files, so a
        # rootless buffer fails on the DEF and power table alone.
        self.roots = trace_repairs(netlist, self.instances, self.hold_pattern)

        self.figures, self.status = read_figures(run / "report.json")
        self.activity = read_activity(run / "activity" / "activity.tcl")
        self.signoff_groups = read_groups(run / "power" / "clocks.log")
        self.macro_mw = read_macro_power(Path(args.limits))

        self.trees = {}
        self.clock = {}
        self.sinks = {}
        for domain in DOMAINS:
            cells, sinks = clock_tree(netlist, domain)
            self.trees[domain] = cells
            for name in cells:
                self.clock.setdefault(name, domain)
            for name, gate in sinks.items():
                self.sinks.setdefault(name, (domain, gate))
        names = self.instances
        self.physical = {name for name in names if netlist.cell_class(name) in PHYSICAL}
        self.macros = {name for name in names if netlist.is_macro(name)}
        self.sequential = {name for name in names if name not in self.physical and name not in self.macros
                           and netlist.is_sequential(name)}
        self.combinational = {name for name in names if name not in self.physical and name not in self.macros
                              and name not in self.sequential and name not in self.clock}
        self.branches = {name: ("gated" if self.sinks[name][1] else "free") if name in self.sinks else "no clock"
                         for name in self.sequential}

    def group(self, name):
        if name in self.macros:
            return "macro"
        if name in self.clock:
            return "clock"
        return "sequential" if name in self.sequential else "combinational"

    def signoff_group(self, name):
        return "macro" if name in self.macros else self.signoff_groups.get(name, "combinational")

    def sum(self, names):
        return power_sum(names, self.instances)


def totals(layout):
    instances = layout.instances
    assumed = sum(layout.macro_mw.get(layout.netlist.masters[name], 0.0) for name in layout.macros)
    everything = layout.sum(instances)
    rows = []
    for label, key, group, part in FIGURES:
        signoff = layout.figures[key]
        if group:
            listed = layout.sum([name for name in instances if layout.signoff_group(name) == group])[part]
            found = layout.sum([name for name in instances if layout.group(name) == group])[part]
        else:
            listed = found = everything[part]
        added = assumed if key in ("power_mw", "macro_power_mw") else 0.0
        left = signoff - listed * 1e3 - added
        if abs(left) >= 5e-4:
            note = f"{left:+.4f} not in the rows"
        elif added:
            note = f"rows and {added:.4f} assumed for the macros"
        else:
            note = "agrees"
        rows.append([label, f"{signoff:.4f}", milliwatts(listed), milliwatts(found), note])

    lines = section("Totals", "The sign-off figures, and the sum of the rows of instances.tsv, once in the "
                    "groups of the sign-off (the clock log of its power check) and once in the groups of "
                    "this report. The sign-off adds the power that the specification assumes for each "
                    "macro to the macro figure and the total.")
    lines += table(["Figure", "Sign-off", "Rows, sign-off groups", "Rows, this report", "Sign-off against the rows"],
                   rows)

    apart = defaultdict(list)
    for name in instances:
        if layout.signoff_group(name) != layout.group(name):
            apart[(layout.signoff_group(name), layout.group(name), layout.netlist.masters[name])].append(name)
    if apart:
        lines += ["", "Cells that the two groupings put apart:", ""]
        lines += table(["Sign-off group", "This report", "Cell", "Count", "Total"],
                       [[*key, len(names), milliwatts(layout.sum(names)[3])] for key, names in sorted(apart.items())])
    else:
        lines += ["", "Both groupings put every cell in the same group.", ""]
    if layout.unlisted:
        lines += ["", f"The DEF has {len(layout.unlisted)} components that instances.tsv does not list, "
                  f"the first {layout.unlisted[0]}.", ""]
    return lines


def clock_network(layout):
    lines = section("Clock network", "Each domain's tree is followed from its root multiplexer down through "
                    "buffers and clock gates. A buffer's level is the number of buffers from the multiplexer "
                    "to it, and clock gates add no level. Leaf buffers drive register or SRAM clock pins. "
                    "The buffers before the multiplexer sit between it and the clock port.")
    rows = []
    for domain in DOMAINS:
        rows += clock_rows(domain, layout.trees[domain], layout.instances)
    rows.append(power_row(("all", ""), list(layout.clock), layout.instances))
    return lines + table(["Domain", "Level"] + POWER_HEADER, rows)


def sequential_cells(layout):
    lines = section("Sequential cells", "Flops and latches by unit, the first part of their name, and by "
                    "branch. A free flop takes its clock from the buffers of its domain with no clock gate "
                    "on the way, a gated one from behind a clock gate.")
    groups = defaultdict(list)
    for name in layout.sequential:
        groups[(unit_of(name), layout.branches[name])].append(name)
    rows = [power_row(key, groups[key], layout.instances) for key in sorted(groups)]
    rows.append(power_row(("all", ""), list(layout.sequential), layout.instances))
    lines += table(["Unit", "Branch"] + POWER_HEADER, rows)
    unclocked = sorted(name for name in layout.sequential if name not in layout.sinks)
    if unclocked:
        lines += ["", f"{len(unclocked)} sequential cells are on no domain's tree, the first {unclocked[0]}.", ""]
    return lines


def holding_registers(layout):
    activity = layout.activity
    netlist = layout.netlist
    holding = defaultdict(list)
    for name, (domain, _) in layout.sinks.items():
        if name not in layout.sequential:
            continue
        root_pin = f"u_clkmux_{domain.split('_')[0]}.u_clock_and_or.Y"
        clock_pin = f"{name}.{netlist.clock_pins(name)[0]}"
        outputs = [f"{name}.{pin}" for pin in netlist.connected(name, "OUTPUT")]
        for pin in [root_pin, clock_pin] + outputs:
            if pin not in activity:
                raise LayoutFileError(f"no activity for {pin}")
        if not outputs or activity[clock_pin] < CLOCK_RATE_SHARE * activity[root_pin]:
            continue
        if max(activity[pin] for pin in outputs) < CHANGE_SHARE * activity[clock_pin] / 2:
            holding[(unit_of(name), layout.branches[name])].append(name)

    lines = section("Registers clocked while they hold",
                    f"Flops whose clock pin toggles at {CLOCK_RATE_SHARE:.0%} or more of the rate of their "
                    f"domain's root, while their output changes on fewer than {CHANGE_SHARE:.0%} of the rising "
                    "edges. Their internal power is what a clock gate in front of them could save.")
    rows = []
    for key in sorted(holding):
        branch = [name for name in layout.sequential if (unit_of(name), layout.branches[name]) == key]
        internal = layout.sum(holding[key])[0]
        whole = layout.sum(branch)[0]
        rows.append([*key, len(holding[key]), len(branch), milliwatts(internal),
                     f"{internal / whole:.1%}" if whole else "-"])
    names = [name for group in holding.values() for name in group]
    internal = layout.sum(names)[0]
    whole = layout.sum(layout.sequential)[0]
    rows.append(["all", "", len(names), len(layout.sequential), milliwatts(internal),
                 f"{internal / whole:.1%}" if whole else "-"])
    return lines + table(["Unit", "Branch", "Holding", "Flops", "Internal", "Share of internal"], rows)


def combinational_cells(layout):
    kinds = {name: combinational_kind(name, layout.hold_pattern) for name in layout.combinational}
    units = load_units(layout.netlist, layout.combinational)
    groups = defaultdict(list)
    for name in layout.combinational:
        groups[kinds[name] or units[name]].append(name)
    named = set(kinds.values())

    lines = section("Combinational cells", "Logic by unit, with the hold buffers, the port buffers, the "
                    "buffers of each repair step and the clock cells that carry no func clock (the scan_clk "
                    "tree and the multiplexers' select inverters) in rows of their own. A cell whose name "
                    "gives no unit is counted with the unit that most of its loads belong to, followed "
                    "through other such cells to registers, SRAMs and ports.")
    rows = [power_row((group,), groups[group], layout.instances)
            for group in sorted(groups, key=lambda group: (group in named, group))]
    rows.append(power_row(("all",), list(layout.combinational), layout.instances))
    lines += table(["Group"] + POWER_HEADER, rows)

    leakage = layout.sum(layout.instances)[2]
    rows = []
    for label, names in (("clock network", layout.clock), ("sequential", layout.sequential),
                         ("combinational", layout.combinational), ("of which hold buffers", groups["hold buffers"]),
                         ("macros", layout.macros), ("fill and tap cells", layout.physical),
                         ("all", layout.instances)):
        part = layout.sum(names)[2]
        rows.append([label, len(names), milliwatts(part), f"{part / leakage:.1%}" if leakage else "-"])
    lines += section("Leakage by group", "The macros' leakage is that of their Liberty views alone.")
    return lines + table(["Group", "Count", "Leakage", "Share"], rows)


def literal(name):
    return f"``{name}``"


def slew_repair(layout):
    netlist = layout.netlist
    members = defaultdict(list)
    for name in layout.combinational:
        members[combinational_kind(name, layout.hold_pattern)].append(name)

    lines = section("Slew repair buffers by net",
                    "Every buffer of the slew repair in detailed placement (load_slew*) is followed up through "
                    "buffers and inverters to its root net, the net that a logic gate, a flop, a clock gate, an "
                    "SRAM or a port drives. The final loads are the pins that the root net reaches through "
                    "buffers and inverters, and the depth is the most of those on the way to any final load. "
                    "The units of the final loads are found as for the combinational cells above. The kind is "
                    "reset for a reset synchronizer (u_rst_*) or reset port as driver, scan enable for the "
                    "scan_en port, and otherwise what most final loads are: SE pins of flops (scan enable), "
                    "reset pins of flops (reset), clock gate pins (clock-gate enable), SRAM pins (SRAM "
                    "control), inputs of logic gates (data select) or anything else (other). Rows are in order "
                    "of the power of the repair buffers under each net.")
    by_net = defaultdict(list)
    for name in members["slew repair"]:
        if name not in layout.roots:
            raise LayoutFileError(f"{name} ({netlist.masters[name]}) is in the slew repair but is no buffer or inverter")
        by_net[layout.roots[name].net].append(name)
    order = sorted(by_net, key=lambda net: (-layout.sum(by_net[net])[3], net))
    cell_units = load_units(netlist, layout.combinational)

    rows = []
    for net in order[:LARGEST_NETS]:
        root = next(layout.roots[name] for name in by_net[net])
        units = Counter("ports" if instance == "PIN" else cell_units.get(instance) or unit_of(instance)
                        for instance, _ in root.loads)
        rows.append([literal(net), literal(root.driver_name), root.cell, root.kind, most(units), len(units),
                     len(by_net[net]), root.depth, len(root.loads),
                     *(milliwatts(value) for value in layout.sum(by_net[net]))])
    others = [name for net in order[LARGEST_NETS:] for name in by_net[net]]
    if others:
        rows.append([f"all others ({len(order) - LARGEST_NETS} nets)", "", "", "", "", "", len(others), "", "",
                     *(milliwatts(value) for value in layout.sum(others))])
    rows.append([f"all ({len(order)} nets)", "", "", "", "", "", len(members["slew repair"]), "", "",
                 *(milliwatts(value) for value in layout.sum(members["slew repair"]))])
    lines += table(["Root net", "Driver", "Cell", "Kind", "Main unit", "Units", "Buffers", "Depth", "Loads",
                    "Internal", "Switching", "Leakage", "Total"], rows)

    lines += ["", "The slew repair and the other repair groups, traced in the same way, by the kind of their "
              "root nets. Gates of these groups that are not buffers or inverters are not traced.", ""]
    rows = []
    for group in ("slew repair",) + TRACED_KINDS:
        kinds = defaultdict(list)
        for name in members[group]:
            kinds[layout.roots[name].kind if name in layout.roots else None].append(name)
        for kind in sorted(kinds, key=lambda kind: (kind is None, kind or "")):
            names = kinds[kind]
            if kind is None:
                rows.append([group, "gates, not traced", "", len(names), "", "",
                             *(milliwatts(value) for value in layout.sum(names))])
                continue
            roots = {layout.roots[name].net: layout.roots[name] for name in names}
            rows.append([group, kind, len(roots), len(names), max(root.depth for root in roots.values()),
                         sum(len(root.loads) for root in roots.values()),
                         *(milliwatts(value) for value in layout.sum(names))])
        rows.append([group, "all", "", len(members[group]), "", "",
                     *(milliwatts(value) for value in layout.sum(members[group]))])
    return lines + table(["Group", "Kind", "Root nets", "Cells", "Depth", "Loads", "Internal", "Switching",
                          "Leakage", "Total"], rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="folder of a sign-off power run")
    parser.add_argument("--instances", help="power by instance, if not the run's own power/instances.tsv")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of that run's layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", default="flow/settings/checks.tcl")
    parser.add_argument("--limits", default="signoff/caracal_frm.limits.toml")
    parser.add_argument("--source", default="the final layout", help="what the title names")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        layout = Layout(args)
        title = f"Power of {args.source}"
        lines = [f".. Generated by scripts/power_report.py (make power_report) from {args.source}.", "",
                 title, "=" * len(title), "",
                 f"Sign-off power run {layout.run} (power check: {layout.status}) on the layout "
                 f"{args.def_file}. Figures are in mW. The activity comes from a simulation without cell "
                 "delays, so glitch power is left out.", ""]
        lines += totals(layout)
        lines += clock_network(layout)
        lines += sequential_cells(layout)
        lines += holding_registers(layout)
        lines += combinational_cells(layout)
        lines += slew_repair(layout)
    except (LayoutFileError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"power_report: {error}")
        return 1

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"power_report: {args.out}, {layout.figures['power_mw']:.3f} mW on {len(layout.instances)} instances")
    return 0


if __name__ == "__main__":
    sys.exit(main())
