#!/usr/bin/env python3
"""Functional patch of a routed layout: compares the synthesized netlists of the start RTL and the new
RTL register by register, and writes the cells to add, remove and reconnect in the start layout."""

import argparse
import gzip
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DLL|DHL|ASYNC|sram_|fakeram)")
TIE = {"TIELOx1": 0, "TIEHIx1": 1}
SKIPPED = re.compile(r"^(FILLER|TAPCELL|DECAP|FILLERxp5)")


class PatchError(Exception):
    pass


# Liberty: pin directions and functions of every cell
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as text:
            cell = pin = None
            depth = 0
            cell_depth = pin_depth = None
            for line in text:
                stripped = line.strip()
                found = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", stripped)
                if found and cell is None:
                    cell = {"pins": {}, "sequential": False}
                    cells[found.group(1)] = cell
                    cell_depth = depth
                found = re.match(r"(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", stripped)
                if found and cell is not None and pin is None:
                    pin = {"direction": None, "function": None}
                    cell["pins"][found.group(2)] = pin
                    pin_depth = depth
                if cell is not None and re.match(r"(ff|latch|statetable|clock_gating_integrated_cell)\b", stripped):
                    cell["sequential"] = True
                if pin is not None:
                    found = re.match(r"direction\s*:\s*\"?(\w+)\"?", stripped)
                    if found and pin["direction"] is None:
                        pin["direction"] = found.group(1)
                    found = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
                    if found:
                        pin["function"] = found.group(1)
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells


# Netlists written by synthesis or by the layout
class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.cells = {}
        self.read()

    def read(self):
        text = Path(self.path).read_text()
        body = re.search(r"\bmodule\s+\w+\s*\((.*?)\);(.*)\bendmodule", text, re.S)
        if body is None:
            raise PatchError(f"{self.path}: no module")
        statements = body.group(2).split(";")
        for statement in statements:
            statement = statement.strip()
            if not statement:
                continue
            found = re.match(r"(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([\w\\\.\[\]$]+)$", statement)
            if found:
                name = found.group(5)
                if found.group(2):
                    high, low = int(found.group(3)), int(found.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = found.group(1)
                else:
                    self.ports[name] = found.group(1)
                continue
            if statement.startswith(("wire", "assign")):
                if statement.startswith("assign"):
                    raise PatchError(f"{self.path}: unexpected assign: {statement[:80]}")
                continue
            found = re.match(r"(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", statement, re.S)
            if found is None:
                raise PatchError(f"{self.path}: unparsed statement: {statement[:80]}")
            master, name, connections = found.groups()
            if SKIPPED.match(master):
                continue
            self.cells[unescape(name)] = (master, self.pins(connections))

    @staticmethod
    def pins(connections):
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", connections):
            if not expression:
                continue
            if expression.startswith("{"):
                bits = [net_name(bit) for bit in expression[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            else:
                pins[pin] = net_name(expression)
        return pins


def unescape(name):
    return name[1:].strip() if name.startswith("\\") else name


def net_name(expression):
    expression = expression.strip()
    if expression.startswith("\\"):
        found = re.match(r"\\(\S+)\s*(\[\d+\])?$", expression)
        return found.group(1) + (found.group(2) or "")
    return expression.replace(" ", "")


def base_name(name):
    """A register's name without the cell kind that synthesis appends."""
    return name.split("$", 1)[0]


def function_kind(master):
    found = re.match(r"^(\w+?)(x\d+(p\d+)?)?(_ASAP7_75t_\w+)?$", master)
    return found.group(1) if found else master


# Connectivity and the cones of a netlist
class Design:
    def __init__(self, netlist, liberty):
        self.netlist = netlist
        self.liberty = liberty
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in netlist.cells.items():
            for pin, net in pins.items():
                if self.direction(master, pin) == "output":
                    if net in self.driver:
                        raise PatchError(f"{netlist.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.driver[port] = ("PORT", port)
            else:
                self.loads[port].append(("PORT", port))
        self.signatures = {}

    def direction(self, master, pin):
        cell = self.liberty.get(master)
        if cell is None:
            raise PatchError(f"no Liberty for cell {master}")
        entry = cell["pins"].get(pin) or cell["pins"].get(pin.split("[")[0])
        if entry is None:
            raise PatchError(f"no pin {pin} on cell {master}")
        return entry["direction"]

    def sequential(self, name):
        master = self.netlist.cells[name][0]
        return bool(SEQUENTIAL.match(master)) or self.liberty[master]["sequential"]

    def leaf(self, net):
        """The cone's leaf behind a net, or None for a gate output."""
        if net not in self.driver:
            raise PatchError(f"{self.netlist.path}: net {net} has no driver")
        name, pin = self.driver[net]
        if name == "PORT":
            return ("port", pin)
        master = self.netlist.cells[name][0]
        if self.sequential(name):
            return ("register", base_name(name), pin)
        if function_kind(master) in TIE:
            return ("constant", TIE[function_kind(master)])
        return None

    def signature(self, net):
        """A structural key of the logic behind a net, from its leaves and gate kinds."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.signatures[current] = hash(leaf)
                stack.pop()
                continue
            name, output = self.driver[current]
            master, pins = self.netlist.cells[name]
            inputs = sorted((pin, pin_net) for pin, pin_net in pins.items()
                            if self.direction(master, pin) == "input")
            waiting = [pin_net for _, pin_net in inputs if pin_net not in self.signatures]
            if waiting:
                stack.extend(waiting)
                continue
            key = (function_kind(master), output, tuple((pin, self.signatures[pin_net]) for pin, pin_net in inputs))
            self.signatures[current] = hash(key)
            stack.pop()
        return self.signatures[net]

    def cone(self, net):
        """Gates of the cone behind a net, and its leaves."""
        gates, leaves, stack, seen = set(), set(), [net], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            leaf = self.leaf(current)
            if leaf is not None and leaf[0] != "constant":
                leaves.add(leaf)
                continue
            name, _ = self.driver[current]
            gates.add(name)
            master, pins = self.netlist.cells[name]
            for pin, pin_net in pins.items():
                if self.direction(master, pin) == "input":
                    stack.append(pin_net)
        return gates, leaves


# Endpoints: every input pin of a register or macro, and every output port
def endpoints(design):
    found = {}
    for name, (master, pins) in design.netlist.cells.items():
        if not design.sequential(name):
            continue
        for pin, net in pins.items():
            if design.direction(master, pin) == "input":
                found[(base_name(name), pin)] = net
    for port, direction in design.netlist.ports.items():
        if direction == "output":
            found[("PORT", port)] = port
    return found


def registers(design):
    return {base_name(name): name for name in design.netlist.cells if design.sequential(name)}


def smt_function(function, pins):
    """Liberty function as an SMT-LIB term over the pins' terms."""
    tokens = [token for token in re.findall(r"[A-Za-z_]\w*|[()!&|^*+']|\s+", function) if not token.isspace()]
    position = 0

    def expression():
        nonlocal position
        terms = [conjunction()]
        while position < len(tokens) and tokens[position] in ("|", "+"):
            position += 1
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})"

    def conjunction():
        nonlocal position
        terms = [exclusive()]
        while position < len(tokens) and (tokens[position] in ("&", "*", "(", "!") or re.match(r"\w", tokens[position])):
            if tokens[position] in ("&", "*"):
                position += 1
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"

    def exclusive():
        nonlocal position
        term = factor()
        while position < len(tokens) and tokens[position] == "^":
            position += 1
            term = f"(xor {term} {factor()})"
        return term

    def factor():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            term = f"(not {factor()})"
        elif token == "(":
            term = expression()
            position += 1
        elif token in pins:
            term = pins[token]
        elif token in ("0", "1"):
            term = "true" if token == "1" else "false"
        else:
            raise PatchError(f"unknown pin {token} in function {function}")
        while position < len(tokens) and tokens[position] == "'":
            position += 1
            term = f"(not {term})"
        return term

    return expression()


def cone_smt(design, net, prefix, leaf_names, lines):
    """Declarations of a cone's nets, each defined by its gate; returns the net's term."""
    names = {}
    stack = [net]
    while stack:
        current = stack[-1]
        if current in names:
            stack.pop()
            continue
        leaf = design.leaf(current)
        if leaf is not None:
            if leaf[0] == "constant":
                names[current] = "true" if leaf[1] else "false"
            else:
                if leaf not in leaf_names:
                    leaf_names[leaf] = f"leaf{len(leaf_names)}"
                    lines.append(f"(declare-const {leaf_names[leaf]} Bool)")
                names[current] = leaf_names[leaf]
            stack.pop()
            continue
        name, output = design.driver[current]
        master, pins = design.netlist.cells[name]
        inputs = {pin: pin_net for pin, pin_net in pins.items() if design.direction(master, pin) == "input"}
        waiting = [pin_net for pin_net in inputs.values() if pin_net not in names]
        if waiting:
            stack.extend(waiting)
            continue
        function = design.liberty[master]["pins"][output]["function"]
        if not function:
            raise PatchError(f"no function for {master}/{output}")
        term = smt_function(function, {pin: names[pin_net] for pin, pin_net in inputs.items()})
        names[current] = f"{prefix}{len(names)}"
        lines.append(f"(declare-const {names[current]} Bool)")
        lines.append(f"(assert (= {names[current]} {term}))")
        stack.pop()
    return names[net]


def prove_equal(old, new, pairs, work):
    """For each pair of cone outputs, whether no leaf values tell them apart, by an SMT solver."""
    lines = []
    for old_net, new_net in pairs:
        lines.append("(push 1)")
        leaf_names = {}
        old_term = cone_smt(old, old_net, "o", leaf_names, lines)
        new_term = cone_smt(new, new_net, "n", leaf_names, lines)
        lines.append(f"(assert (not (= {old_term} {new_term})))")
        lines.append("(check-sat)")
        lines.append("(pop 1)")
    Path(work).write_text("\n".join(lines) + "\n")
    result = subprocess.run(["z3", "-smt2", str(work)], capture_output=True, text=True)
    answers = result.stdout.split()
    if result.returncode != 0 or len(answers) != len(pairs) or any(a not in ("sat", "unsat") for a in answers):
        raise PatchError(f"the SMT solver did not answer every cone ({len(answers)} of {len(pairs)}): "
                         f"{(result.stderr or result.stdout)[:200]}")
    return [answer == "unsat" for answer in answers]


def compare(old, new, work):
    old_endpoints = endpoints(old)
    new_endpoints = endpoints(new)
    old_registers = registers(old)
    new_registers = registers(new)
    added = sorted(set(new_registers) - set(old_registers))
    removed = sorted(set(old_registers) - set(new_registers))
    changed, candidates = [], []
    for key, new_net in sorted(new_endpoints.items()):
        if key[0] in added:
            continue
        if key not in old_endpoints:
            raise PatchError(f"endpoint {key[0]}/{key[1]} of the new netlist is not in the start netlist")
        old_net = old_endpoints[key]
        if key[1] in ("CLK",):
            old_source, new_source = old.driver.get(old_net), new.driver.get(new_net)
            if old_source != new_source:
                raise PatchError(f"clock of {key[0]} moved from {old_source} to {new_source}")
            continue
        if old.signature(old_net) == new.signature(new_net):
            continue
        candidates.append((key, old_net, new_net))
    equal = prove_equal(old, new, [(old_net, new_net) for _, old_net, new_net in candidates], work)
    restructured = sum(equal)
    changed = [key for (key, _, _), same in zip(candidates, equal) if not same]
    return added, removed, changed, restructured


# The patch on the start layout
class Patch:
    def __init__(self, start, new, liberty):
        self.start = start
        self.new = new
        self.liberty = liberty
        self.lines = []
        self.net_names = {}
        self.cell_names = {}
        self.start_registers = {base_name(name): name for name in start.netlist.cells
                                if start.sequential(name)}

    def start_net(self, leaf):
        """The start layout's net for a leaf of a new cone."""
        kind = leaf[0]
        if kind == "register":
            _, register, pin = leaf
            if register in self.new_registers:
                return self.added_net(self.new_registers[register], pin)
            name = self.start_registers.get(register)
            if name is None:
                raise PatchError(f"register {register} is not in the start layout")
            net = self.start.netlist.cells[name][1].get(pin)
            if net is None:
                raise PatchError(f"{name}/{pin} is unconnected in the start layout")
            return net
        if kind == "port":
            port = leaf[1]
            loads = self.start.loads.get(port, [])
            if len(loads) == 1 and loads[0][0] != "PORT":
                buffer, _ = loads[0]
                master, pins = self.start.netlist.cells[buffer]
                if function_kind(master) == "BUF":
                    return pins["Y"]
            return port
        raise PatchError(f"leaf {leaf} has no start net")

    def added_net(self, new_name, pin):
        key = (new_name, pin)
        net = self.new.netlist.cells[new_name][1][pin]
        return self.net_name(net)

    def net_name(self, new_net):
        if new_net not in self.net_names:
            self.net_names[new_net] = f"eco_net_{len(self.net_names)}"
        return self.net_names[new_net]

    def build(self, added, changed):
        new = self.new
        self.new_names = {base_name(name): name for name in new.netlist.cells if new.sequential(name)}
        self.new_registers = {base_name(name): name for name in new.netlist.cells
                              if new.sequential(name) and base_name(name) in set(added)}
        gates = set()
        leaves = set()
        driven = []

        # New registers, each pin's cone
        for register in added:
            name = self.new_registers[register]
            master, pins = new.netlist.cells[name]
            for pin, net in sorted(pins.items()):
                if new.direction(master, pin) != "input":
                    continue
                if pin == "CLK":
                    continue
                cone_gates, cone_leaves = new.cone(net)
                gates |= cone_gates
                leaves |= cone_leaves
                driven.append((name, pin, net))

        # Changed pins of start registers
        for register, pin in changed:
            new_name = self.new_names[register] if register != "PORT" else "PORT"
            net = new.netlist.cells[new_name][1][pin] if register != "PORT" else pin
            cone_gates, cone_leaves = new.cone(net)
            gates |= cone_gates
            leaves |= cone_leaves
            driven.append((new_name, pin, net))

        for index, gate in enumerate(sorted(gates)):
            self.cell_names[gate] = f"eco_cell_{index}"

        def mapped(net):
            leaf = new.leaf(net)
            if leaf is None:
                return self.net_name(net)
            if leaf[0] == "constant":
                return self.net_name(net)
            return self.start_net(leaf)

        removed = self.dead_cells(changed)
        self.removed = sorted(removed)
        self.added = [self.new_registers[register] for register in added]
        self.lines.append(f"# cells removed: {len(removed)}")
        for name in sorted(removed):
            self.lines.append(f"remove_cell {escape(name)}")

        self.lines.append(f"# registers added: {len(added)}")
        for register in added:
            name = self.new_registers[register]
            master, pins = new.netlist.cells[name]
            self.lines.append(f"add_cell {escape(name)} {master}")
        self.lines.append(f"# gates added: {len(gates)}")
        for gate in sorted(gates, key=lambda gate: self.cell_names[gate]):
            self.lines.append(f"add_cell {self.cell_names[gate]} {new.netlist.cells[gate][0]}")

        self.lines.append("# connections of the added cells")
        for gate in sorted(gates, key=lambda gate: self.cell_names[gate]):
            master, pins = new.netlist.cells[gate]
            for pin, net in sorted(pins.items()):
                self.lines.append(f"connect {self.cell_names[gate]} {pin} {escape(mapped(net))}")
        for register in added:
            name = self.new_registers[register]
            master, pins = new.netlist.cells[name]
            for pin, net in sorted(pins.items()):
                if pin == "CLK":
                    source, _ = new.driver[net]
                    self.lines.append(f"clock {escape(name)} {pin} {escape(source)}")
                elif new.direction(master, pin) == "output":
                    self.lines.append(f"connect {escape(name)} {pin} {escape(self.net_name(net))}")
                else:
                    self.lines.append(f"connect {escape(name)} {pin} {escape(mapped(net))}")

        self.lines.append(f"# start register pins reconnected: {len(changed)}")
        for register, pin in changed:
            if register == "PORT":
                raise PatchError(f"output port {pin} changed; the patch does not reconnect ports")
            start_name = self.start_registers[register]
            new_name = self.new_names[register]
            net = new.netlist.cells[new_name][1][pin]
            self.lines.append(f"reconnect {escape(start_name)} {pin} {escape(mapped(net))}")
        return len(gates), len(removed)

    def dead_cells(self, changed):
        """Start cells that drive nothing once the changed pins are disconnected."""
        start = self.start
        cut = {(self.start_registers[register], pin) for register, pin in changed}
        loads = {net: [load for load in pins if load not in cut] for net, pins in start.loads.items()}
        dead = set()
        candidates = {start.netlist.cells[name][1][pin] for name, pin in cut}
        while candidates:
            net = candidates.pop()
            if loads.get(net) or net not in start.driver:
                continue
            name, _ = start.driver[net]
            if name == "PORT" or start.sequential(name) or name in dead:
                continue
            master, pins = start.netlist.cells[name]
            outputs = [pin_net for pin, pin_net in pins.items() if start.direction(master, pin) == "output"]
            if any(loads.get(output) for output in outputs):
                continue
            dead.add(name)
            for pin, pin_net in pins.items():
                if start.direction(master, pin) == "input":
                    loads[pin_net] = [load for load in loads.get(pin_net, []) if load[0] != name]
                    candidates.add(pin_net)
        return dead


def escape(name):
    return name.replace(" ", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="netlist of the start layout")
    parser.add_argument("--old", required=True, help="synthesized netlist of the start RTL")
    parser.add_argument("--new", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--work", required=True, help="file for the solver's problems")
    parser.add_argument("--frozen", required=True, help="sign-off settings that list what the patch removes and adds")
    parser.add_argument("--label", action="append", default=[], help="NAME=TEXT for the file's head")
    args = parser.parse_args()

    try:
        liberty = read_liberty(args.liberty)
        old = Design(Netlist(args.old), liberty)
        new = Design(Netlist(args.new), liberty)
        start = Design(Netlist(args.start), liberty)
        added, removed, changed, restructured = compare(old, new, args.work)
        if removed:
            raise PatchError(f"{len(removed)} registers of the start RTL are gone, first {removed[0]}; "
                             "the patch adds and reconnects registers only")
        patch = Patch(start, new, liberty)
        gates, dead = patch.build(added, changed)
    except PatchError as error:
        sys.exit(f"eco_patch: {error}")

    head = ["# Functional patch of the start layout. Generated by scripts/eco_patch.py (make eco_patch);",
            "# regenerate it, never edit it.",
            *[f"# {label.replace('=', ': ', 1)}" for label in args.label],
            f"# registers added {len(added)}, start register pins reconnected {len(changed)}, "
            f"gates added {gates}, start cells removed {dead}",
            f"# endpoints whose logic synthesis restructured without a change of function: {restructured}",
            "# remove_cell NAME | add_cell NAME MASTER | connect CELL PIN NET | clock CELL PIN SOURCE_CELL"
            " | reconnect CELL PIN NET",
            "# a net eco_net_N is new; any other is the start layout's net of that name"]
    Path(args.out).write_text("\n".join(head + patch.lines) + "\n")
    names = ",\n".join(f'  "{name}"' for name in patch.removed + patch.added)
    Path(args.frozen).write_text(
        "# Start cells that the change of function removes and flops that it adds, which the frozen\n"
        "# check's placement and clock tree leave out. Generated by scripts/eco_patch.py (make eco_patch)\n"
        f"# with {Path(args.out).name}; regenerate it, never edit it.\n"
        f"[frozen]\nexcept = [\n{names}\n]\n")
    print(f"eco_patch: {len(added)} registers added, {len(changed)} start register pins reconnected, "
          f"{gates} gates added, {dead} start cells removed, {restructured} restructured endpoints left alone")


if __name__ == "__main__":
    main()
