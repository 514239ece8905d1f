#!/usr/bin/env python3
"""Change of function in metal alone: the logic that a new RTL adds to a routed layout, as a small
netlist for synthesis onto the spare kinds, and that netlist laid onto the layout's free spares."""

import argparse
import hashlib
import json
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_patch import Design, Netlist, PatchError, compare, read_liberty  # noqa: E402
from layout_files import LayoutFileError, read_lef  # noqa: E402
import spare_cells  # noqa: E402

# Spare kinds by the masters that the restricted synthesis may use
KIND_OF_MASTER = {
    "INVx1_ASAP7_75t_R": "inv",
    "BUFx2_ASAP7_75t_R": "buf",
    "NAND2x1_ASAP7_75t_R": "nand2",
    "NOR2x1_ASAP7_75t_R": "nor2",
    "AOI22x1_ASAP7_75t_R": "aoi22",
    "OAI22x1_ASAP7_75t_R": "oai22",
    "XOR2x2_ASAP7_75t_R": "xor2",
}
FLOP_KIND = "dff"
FLOP = re.compile(r"^(DFF|SDF)")
RANDOM_COFACTORS = 6
MATCH_TRIES = 3


# Solver

class Solver:
    """An SMT solver kept open, so that a search can ask one question after another."""

    def __init__(self, log):
        self.process = subprocess.Popen(["z3", "-in"], stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                        stderr=subprocess.STDOUT, text=True)
        self.log = open(log, "w")
        self.questions = 0

    def send(self, text):
        self.log.write(text + "\n")
        self.process.stdin.write(text + "\n")

    def satisfiable(self, assertion, declarations):
        self.questions += 1
        self.send("(push 1)")
        for name in declarations:
            self.send(f"(declare-const {name} Bool)")
        self.send(f"(assert {assertion})")
        self.send("(check-sat)")
        self.process.stdin.flush()
        answer = self.process.stdout.readline().strip()
        self.send("(pop 1)")
        if answer not in ("sat", "unsat"):
            raise PatchError(f"the SMT solver gave '{answer}' to question {self.questions}")
        return answer == "sat"

    def close(self):
        self.process.stdin.close()
        self.process.wait()
        self.log.close()


def liberty_terms(function):
    return [token for token in re.findall(r"[A-Za-z_]\w*|[01]|[()!&|^*+']|\s+", function) if not token.isspace()]


def render(function, pins, style):
    """A Liberty function over the pins' terms, in SMT-LIB or in Verilog."""
    tokens = liberty_terms(function)
    position = 0
    if style == "smt":
        negate, both, either, differ = "(not {})", "(and {})", "(or {})", "(xor {} {})"
        true, false = "true", "false"
    elif style == "python":
        negate, both, either, differ = "(mask ^ {})", "({})", "({})", "({} ^ {})"
        true, false = "mask", "0"
    else:
        negate, both, either, differ = "~({})", "({})", "({})", "({} ^ {})"
        true, false = "1'b1", "1'b0"

    def expression():
        nonlocal position
        terms = [conjunction()]
        while position < len(tokens) and tokens[position] in ("|", "+"):
            position += 1
            terms.append(conjunction())
        if len(terms) == 1:
            return terms[0]
        return either.format(" ".join(terms) if style == "smt" else " | ".join(terms))

    def conjunction():
        nonlocal position
        terms = [exclusive()]
        while position < len(tokens) and (tokens[position] in ("&", "*", "(", "!") or re.match(r"\w", tokens[position])):
            if tokens[position] in ("&", "*"):
                position += 1
            terms.append(exclusive())
        if len(terms) == 1:
            return terms[0]
        return both.format(" ".join(terms) if style == "smt" else " & ".join(terms))

    def exclusive():
        nonlocal position
        term = factor()
        while position < len(tokens) and tokens[position] == "^":
            position += 1
            term = differ.format(term, factor())
        return term

    def factor():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            term = negate.format(factor())
        elif token == "(":
            term = expression()
            position += 1
        elif token in pins:
            term = pins[token]
        elif token in ("0", "1"):
            term = true if token == "1" else false
        else:
            raise PatchError(f"unknown pin {token} in function {function}")
        while position < len(tokens) and tokens[position] == "'":
            position += 1
            term = negate.format(term)
        return term

    return expression()


class Cone:
    """The logic behind one net of a synthesized netlist, over its leaves: register outputs and ports."""

    def __init__(self, design, net):
        self.design = design
        self.net = net
        self.order = []       # gate output nets, inputs first
        self.leaves = {}      # net: leaf
        self.constants = {}   # net: 0 or 1
        done = set()
        stack = [net]
        while stack:
            current = stack[-1]
            if current in done:
                stack.pop()
                continue
            leaf = design.leaf(current)
            if leaf is not None:
                if leaf[0] == "constant":
                    self.constants[current] = leaf[1]
                else:
                    self.leaves[current] = leaf
                done.add(current)
                stack.pop()
                continue
            waiting = [pin_net for pin_net in self.inputs(current).values() if pin_net not in done]
            if waiting:
                stack.extend(waiting)
                continue
            self.order.append(current)
            done.add(current)
            stack.pop()

    def inputs(self, net):
        name, _ = self.design.driver[net]
        master, pins = self.design.netlist.cells[name]
        return {pin: pin_net for pin, pin_net in pins.items() if self.design.direction(master, pin) == "input"}

    def function(self, net):
        name, output = self.design.driver[net]
        master = self.design.netlist.cells[name][0]
        function = self.design.liberty[master]["pins"][output]["function"]
        if not function:
            raise PatchError(f"no function for {master}/{output}")
        return function

    def terms(self, leaf_term, style, prefix, cuts=None):
        """Definitions of the cone's nets in order, and the root's term. A
        net in cuts is taken from the term given there, not built."""
        names, lines = {}, []
        for net, leaf in self.leaves.items():
            names[net] = leaf_term(leaf)
        for net, value in self.constants.items():
            names[net] = ("true" if value else "false") if style == "smt" else f"1'b{value}"
        for index, net in enumerate(self.order):
            if cuts and net in cuts:
                names[net] = cuts[net]
                continue
            term = render(self.function(net), {pin: names[pin_net] for pin, pin_net in self.inputs(net).items()},
                          style)
            names[net] = f"{prefix}{index}"
            lines.append((names[net], term))
        return lines, names[self.net]


def smt_function(name, cone, leaf_index, parameters):
    """One SMT-LIB function of all the leaves of an endpoint, from a cone."""
    lines, root = cone.terms(lambda leaf: f"x{leaf_index[leaf]}", "smt", "g")
    body = root
    for net_name, term in reversed(lines):
        body = f"(let (({net_name} {term})) {body})"
    arguments = " ".join(f"(x{index} Bool)" for index in range(parameters))
    return f"(define-fun {name} ({arguments}) Bool {body})"


# Matching: nets of the start layout that already carry a node of the patch

SIMULATION_BITS = 2048


def leaf_value(leaf):
    digest = hashlib.sha256(leaf_key(leaf).encode()).digest()
    return int.from_bytes(digest * (SIMULATION_BITS // 256), "little") & ((1 << SIMULATION_BITS) - 1)


class Simulator:
    """Values of a netlist's nets for many random values of the leaves at once, as the bits of integers."""

    def __init__(self, design):
        self.design = design
        self.mask = (1 << SIMULATION_BITS) - 1
        self.values = {}
        self.code = {}

    def compiled(self, master, output):
        if (master, output) not in self.code:
            cell = self.design.liberty[master]
            function = cell["pins"][output]["function"]
            if not function:
                raise PatchError(f"no function for {master}/{output}")
            pins = {pin: pin for pin in cell["pins"]}
            self.code[(master, output)] = compile(render(function, pins, "python"), master, "eval")
        return self.code[(master, output)]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.design.leaf(current)
            if leaf is not None:
                if leaf[0] == "constant":
                    self.values[current] = self.mask if leaf[1] else 0
                else:
                    self.values[current] = leaf_value(leaf)
                stack.pop()
                continue
            name, output = self.design.driver[current]
            master, pins = self.design.netlist.cells[name]
            inputs = {pin: pin_net for pin, pin_net in pins.items() if self.design.direction(master, pin) == "input"}
            waiting = [pin_net for pin_net in inputs.values() if pin_net not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            scope = {pin: self.values[pin_net] for pin, pin_net in inputs.items()}
            scope["mask"] = self.mask
            self.values[current] = eval(self.compiled(master, output), {}, scope) & self.mask
            stack.pop()
        return self.values[net]


def start_signatures(start):
    """Every gate output of the start layout by its values; spares, ties and leaves are left out."""
    simulator = Simulator(start)
    table = {}
    for net, (name, _) in sorted(start.driver.items()):
        if name == "PORT" or name.startswith("spare_"):
            continue
        try:
            if start.leaf(net) is not None:
                continue
            value = simulator.value(net)
        except PatchError:
            continue
        table.setdefault(value, []).append(net)
    return table, simulator.mask


def node_leaves(cone, net, memo):
    """The leaves under a node of a cone."""
    if net in memo:
        return memo[net]
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        if current in cone.leaves:
            memo[current] = {cone.leaves[current]}
            stack.pop()
            continue
        if current in cone.constants:
            memo[current] = set()
            stack.pop()
            continue
        inputs = list(cone.inputs(current).values())
        waiting = [pin_net for pin_net in inputs if pin_net not in memo]
        if waiting:
            stack.extend(waiting)
            continue
        memo[current] = set().union(*(memo[pin_net] for pin_net in inputs))
        stack.pop()
    return memo[net]


def find_cuts(cone, simulator, table, mask, allowed, prove):
    """Nodes of a cone that a start net carries, nearest the root first: net to (start net, inverted).
    A match of the simulated values is taken only once the solver proves it."""
    cuts, memo = {}, {}
    pending, seen = [cone.net], set()
    while pending:
        net = pending.pop(0)
        if net in seen or net in cone.leaves or net in cone.constants:
            continue
        seen.add(net)
        if net != cone.net and node_leaves(cone, net, memo) <= allowed:
            value = simulator.value(net)
            candidates = []
            if value not in (0, mask):
                candidates = [(start_net, False) for start_net in table.get(value, [])[:MATCH_TRIES]]
                candidates += [(start_net, True) for start_net in table.get(value ^ mask, [])[:MATCH_TRIES]]
            match = next((candidate for candidate in candidates if prove(cone, net, *candidate)), None)
            if match:
                cuts[net] = match
                continue
        pending.extend(cone.inputs(net).values())
    return cuts


class CutProver:
    """Proves a node of a synthesized cone equal, or opposite, to a start net over the leaves."""

    def __init__(self, start, solver):
        self.start = start
        self.solver = solver
        self.proven = 0
        self.refuted = 0

    def __call__(self, cone, net, start_net, inverted):
        node = Cone(cone.design, net)
        twin = Cone(self.start, start_net)
        leaves = sorted(set(node.leaves.values()) | set(twin.leaves.values()), key=leaf_key)
        index = {leaf: position for position, leaf in enumerate(leaves)}
        label = f"cut{self.proven + self.refuted}"
        self.solver.send(smt_function(label + "_node", node, index, len(leaves)))
        self.solver.send(smt_function(label + "_start", twin, index, len(leaves)))
        names = [f"{label}_x{position}" for position in range(len(leaves))]
        arguments = " ".join(names)
        node_term = f"({label}_node {arguments})" if names else f"{label}_node"
        start_term = f"({label}_start {arguments})" if names else f"{label}_start"
        relation = "=" if inverted else "distinct"
        if self.solver.satisfiable(f"({relation} {node_term} {start_term})", names):
            self.refuted += 1
            return False
        self.proven += 1
        return True

# Functions of the patch

class Endpoint:
    def __init__(self, label, kind, register, pin, new_cone, old_cone=None):
        self.label = label
        self.kind = kind              # "changed" or "added"
        self.register = register
        self.pin = pin
        self.new = new_cone
        self.old = old_cone
        self.form = "exact"
        self.support = []
        self.cofactor = {}


def leaf_key(leaf):
    return "/".join(str(part) for part in leaf)


def find_patch_functions(old, new, added, changed, solver):
    endpoints = []
    new_registers = {name.split("$", 1)[0]: name for name in new.netlist.cells if new.sequential(name)}
    old_registers = {name.split("$", 1)[0]: name for name in old.netlist.cells if old.sequential(name)}
    for register in added:
        master, pins = new.netlist.cells[new_registers[register]]
        for pin, net in sorted(pins.items()):
            if new.direction(master, pin) != "input" or pin == "CLK":
                continue
            endpoints.append(Endpoint(f"added {register}/{pin}", "added", register, pin, Cone(new, net)))
    for register, pin in changed:
        if register == "PORT":
            raise PatchError(f"the output port {pin} changed; a metal patch reconnects register pins only")
        new_net = new.netlist.cells[new_registers[register]][1][pin]
        old_net = old.netlist.cells[old_registers[register]][1][pin]
        endpoints.append(Endpoint(f"changed {register}/{pin}", "changed", register, pin,
                                  Cone(new, new_net), Cone(old, old_net)))

    for number, endpoint in enumerate(endpoints):
        if endpoint.kind == "added":
            endpoint.support = sorted(set(endpoint.new.leaves.values()), key=leaf_key)
            continue
        leaves = sorted(set(endpoint.new.leaves.values()) | set(endpoint.old.leaves.values()), key=leaf_key)
        index = {leaf: position for position, leaf in enumerate(leaves)}
        count = len(leaves)
        solver.send(smt_function(f"new{number}", endpoint.new, index, count))
        solver.send(smt_function(f"old{number}", endpoint.old, index, count))

        def call(function, names):
            return f"({function}{number} {' '.join(names)})" if names else f"{function}{number}"

        first = [f"a{number}_{position}" for position in range(count)]
        old_term, new_term = call("old", first), call("new", first)
        if not solver.satisfiable(f"(and {old_term} (not {new_term}))", first):
            endpoint.form = "or"
        elif not solver.satisfiable(f"(and {new_term} (not {old_term}))", first):
            endpoint.form = "and"
        else:
            endpoint.form = "xor"

        # Where the patch term must be 1 (on) and where 0 (off)
        def on(names):
            new_term, old_term = call("new", names), call("old", names)
            return {"or": f"(and {new_term} (not {old_term}))", "and": f"(and {old_term} (not {new_term}))",
                    "xor": f"(xor {new_term} {old_term})"}[endpoint.form]

        def off(names):
            new_term, old_term = call("new", names), call("old", names)
            return {"or": f"(not {new_term})", "and": new_term,
                    "xor": f"(not (xor {new_term} {old_term}))"}[endpoint.form]

        # Smallest support by elimination: a leaf goes where no two points
        # that agree on the leaves kept are one on and one off.
        kept = set(range(count))
        second = [f"b{number}_{position}" for position in range(count)]
        for position in range(count):
            trial = kept - {position}
            mixed = [first[item] if item in trial else second[item] for item in range(count)]
            if not solver.satisfiable(f"(and {on(first)} {off(mixed)})", first + second):
                kept = trial
        endpoint.support = [leaves[position] for position in sorted(kept)]

        # The patch term is the on-set with the other leaves held constant,
        # if such a cofactor holds for every value of them.
        choices = [0, 1] + [f"random{seed}" for seed in range(RANDOM_COFACTORS)]
        for choice in choices:
            values = {}
            for position in range(count):
                if position in kept:
                    continue
                if isinstance(choice, int):
                    values[position] = choice
                else:
                    digest = hashlib.sha256(f"{choice}/{leaf_key(leaves[position])}".encode()).digest()
                    values[position] = digest[0] & 1
            fixed = [first[item] if item in kept else ("true" if values[item] else "false") for item in range(count)]
            term = on(fixed)
            if solver.satisfiable(f"(and {on(first)} (not {term}))", first):
                continue
            if solver.satisfiable(f"(and {term} {off(first)})", first):
                continue
            endpoint.cofactor = {leaf_key(leaves[position]): value for position, value in values.items()}
            break
        else:
            raise PatchError(f"{endpoint.label}: no constant value of the leaves outside its support gives "
                             "a patch term")
    return endpoints


def write_patch_netlist(endpoints, path):
    """The patch as a module: leaves and the start's old endpoint nets in, the endpoint nets out."""
    inputs, outputs, body = {}, [], []

    def leaf_port(leaf):
        key = leaf_key(leaf)
        if key not in inputs:
            inputs[key] = f"leaf_{len(inputs)}"
        return inputs[key]

    def cut_terms(cuts):
        terms = {}
        for net, (start_net, inverted) in cuts.items():
            key = f"match/{start_net}"
            if key not in inputs:
                inputs[key] = f"match_{len(inputs)}"
            terms[net] = f"~{inputs[key]}" if inverted else inputs[key]
        return terms

    for number, endpoint in enumerate(endpoints):
        output = f"endpoint_{number}"
        outputs.append(output)
        if endpoint.kind == "added":
            lines, root = endpoint.new.terms(leaf_port, "verilog", f"e{number}_n", cut_terms(endpoint.new_cuts))
            for name, term in lines:
                body.append(f"  wire {name} = {term};")
            body.append(f"  assign {output} = {root};")
            continue

        def held(leaf):
            key = leaf_key(leaf)
            if key in endpoint.cofactor:
                return f"1'b{endpoint.cofactor[key]}"
            return leaf_port(leaf)

        new_lines, new_root = endpoint.new.terms(held, "verilog", f"e{number}_new", cut_terms(endpoint.new_cuts))
        old_lines, old_root = endpoint.old.terms(held, "verilog", f"e{number}_old", cut_terms(endpoint.old_cuts))
        for name, term in new_lines + old_lines:
            body.append(f"  wire {name} = {term};")
        start = f"start_{number}"
        inputs[f"start/{number}"] = start
        term = {"or": f"{new_root} & ~{old_root}", "and": f"{old_root} & ~{new_root}",
                "xor": f"{new_root} ^ {old_root}"}[endpoint.form]
        body.append(f"  wire patch_{number} = {term};")
        combine = {"or": f"{start} | patch_{number}", "and": f"{start} & ~patch_{number}",
                   "xor": f"{start} ^ patch_{number}"}[endpoint.form]
        body.append(f"  assign {output} = {combine};")

    ports = ", ".join(list(inputs.values()) + outputs)
    text = [f"module metal_patch ({ports});"]
    text += [f"  input {name};" for name in inputs.values()]
    text += [f"  output {name};" for name in outputs]
    text += body + ["endmodule"]
    Path(path).write_text("\n".join(text) + "\n")
    return {port: key for key, port in inputs.items()}


# Command: functions

def command_functions(args):
    liberty = read_liberty(args.liberty)
    old = Design(Netlist(args.old), liberty)
    new = Design(Netlist(args.new), liberty)
    added, removed, changed, restructured = compare(old, new, args.work + ".compare.smt2")
    if removed:
        raise PatchError(f"{len(removed)} registers of the start RTL are gone, first {removed[0]}")
    start = Design(Netlist(args.start), liberty)
    table, mask = start_signatures(start)
    new_simulator, old_simulator = Simulator(new), Simulator(old)
    solver = Solver(args.work + ".search.smt2")
    try:
        endpoints = find_patch_functions(old, new, added, changed, solver)
        prover = CutProver(start, solver)
        for endpoint in endpoints:
            if endpoint.kind == "added":
                allowed = set(endpoint.new.leaves.values())
                endpoint.new_cuts = find_cuts(endpoint.new, new_simulator, table, mask, allowed, prover)
                endpoint.old_cuts = {}
            else:
                endpoint.new_cuts, endpoint.old_cuts = {}, {}
        cuts = prover.proven
    finally:
        solver.close()
    inputs = write_patch_netlist(endpoints, args.netlist)
    new_registers = {name.split("$", 1)[0]: name for name in new.netlist.cells if new.sequential(name)}
    summary = {
        "added": added,
        "restructured": restructured,
        "questions": solver.questions,
        "cuts": cuts,
        "inputs": inputs,
        "endpoints": [{"label": endpoint.label, "kind": endpoint.kind, "register": endpoint.register,
                       "pin": endpoint.pin, "form": endpoint.form,
                       "support": [leaf_key(leaf) for leaf in endpoint.support],
                       "new_gates": len(endpoint.new.order),
                       "cuts": {net: list(value) for net, value in {**endpoint.new_cuts, **endpoint.old_cuts}.items()},
                       "clock_net": new.netlist.cells[new_registers[endpoint.register]][1].get("CLK")
                       if endpoint.kind == "added" else None}
                      for endpoint in endpoints],
        "clock_peers": {},
    }
    # Flops of the new netlist on each added register's clock net, whose
    # start twins give the layout's leaf net for it. Clock gates on the same
    # net are left out, since the tree clocks them from above the leaves.
    for endpoint in summary["endpoints"]:
        net = endpoint["clock_net"]
        if net is None:
            continue
        peers = sorted({name.split("$", 1)[0] for name, pin in new.loads.get(net, [])
                        if pin == "CLK" and name.split("$", 1)[0] not in added
                        and FLOP.match(new.netlist.cells[name][0])})
        summary["clock_peers"][endpoint["register"]] = peers
    Path(args.summary).write_text(json.dumps(summary, indent=1) + "\n")
    for endpoint in summary["endpoints"]:
        print(f"metal_patch: {endpoint['label']}: {endpoint['form']}, support of {len(endpoint['support'])} leaves")
    print(f"metal_patch: {len(added)} registers added, {len(changed)} register pins changed, "
          f"{restructured} restructured endpoints proven unchanged, {cuts} nodes taken from start nets, "
          f"{solver.questions} solver questions")


# Command: map

class Start:
    """The start layout's netlist and places."""

    def __init__(self, netlist_path, def_path, lef_paths, liberty):
        self.design = Design(Netlist(netlist_path), liberty)
        self.layout = spare_cells.Layout(def_path, read_lef(lef_paths))
        self.registers = {name.split("$", 1)[0]: name for name in self.design.netlist.cells
                          if self.design.sequential(name)}

    def place(self, name):
        return self.layout.centre(name)

    def driver_place(self, net):
        name, _ = self.design.driver[net]
        if name == "PORT":
            raise PatchError(f"net {net} is driven by a port; a patch taps ports through their buffers")
        return self.place(name)

    def copies(self, net):
        """A net and the outputs of the buffers behind it, which carry the same value."""
        found, pending = [net], [net]
        while pending:
            current = pending.pop()
            for name, pin in self.design.loads.get(current, []):
                if name == "PORT":
                    continue
                master, pins = self.design.netlist.cells[name]
                if not master.startswith("BUFx") or name.startswith("spare_"):
                    continue
                output = pins.get("Y")
                if output and output not in found:
                    found.append(output)
                    pending.append(output)
        return found

    def buffer_outputs(self, net):
        found = []
        for name, pin in self.design.loads.get(net, []):
            if name == "PORT" or name.startswith("spare_"):
                continue
            master, pins = self.design.netlist.cells[name]
            if master.startswith("BUFx") and pins.get("Y"):
                found.append(pins["Y"])
        return found

    def leaf_net(self, key):
        parts = key.split("/")
        if parts[0] == "register":
            name = self.registers.get(parts[1])
            if name is None:
                raise PatchError(f"register {parts[1]} is not in the start layout")
            net = self.design.netlist.cells[name][1].get(parts[2])
            if net is None:
                raise PatchError(f"{name}/{parts[2]} is on no net in the start layout")
            return net
        if parts[0] == "port":
            loads = [load for load in self.design.loads.get(parts[1], []) if load[0] != "PORT"]
            buffers = [name for name, _ in loads if self.design.netlist.cells[name][0].startswith("BUFx")]
            if len(loads) == 1 and buffers:
                return self.design.netlist.cells[buffers[0]][1]["Y"]
            raise PatchError(f"port {parts[1]} has no input buffer to tap")
        raise PatchError(f"leaf {key} has no start net")


def read_patch_netlist(path, liberty):
    netlist = Netlist(path)
    design = Design(netlist, liberty)
    for name, (master, _) in netlist.cells.items():
        if master not in KIND_OF_MASTER:
            raise PatchError(f"the patch's synthesis used {master} ({name}), which is no spare kind")
    return design


def command_map(args):
    liberty = read_liberty(args.liberty)
    summary = json.loads(Path(args.summary).read_text())
    patch = read_patch_netlist(args.patch_netlist, liberty)
    start = Start(args.start, args.start_def, args.lef, liberty)
    groups = spare_cells.find_spares(start.layout)
    spare_cells.check_spares(start.layout, groups, list(spare_cells.KINDS))
    free = {spare.name: spare for group in groups.values() for spare in group["spares"] if spare.free}
    tie_nets = {f"spare_{label}_{suffix}" for label in groups for _, _, suffix in spare_cells.TIES.values()}

    endpoints = summary["endpoints"]
    added = {endpoint["register"]: number for number, endpoint in enumerate(endpoints)
             if endpoint["kind"] == "added"}

    # Nets of the patch's ports in the start layout. A new register's output
    # is the spare flop's own net, named after the register.
    port_net = {}
    flop_output = {register: "eco_" + re.sub(r"\W", "_", register) for register in added}
    for port, key in summary["inputs"].items():
        parts = key.split("/")
        if parts[0] == "start":
            endpoint = endpoints[int(parts[1])]
            name = start.registers[endpoint["register"]]
            port_net[port] = start.design.netlist.cells[name][1][endpoint["pin"]]
        elif parts[0] == "match":
            port_net[port] = parts[1]
        elif parts[0] == "register" and parts[1] in added:
            if parts[2] != "QN":
                raise PatchError(f"the new register {parts[1]} is read at {parts[2]}; spare flops give QN")
            port_net[port] = flop_output[parts[1]]
        else:
            port_net[port] = start.leaf_net(key)

    # Patch gates, their nets, and the anchors that fix their places: the
    # start cells that drive their inputs and the registers that they feed
    cells = dict(patch.netlist.cells)

    def start_net(net):
        if net in port_net:
            return port_net[net]
        return "eco_net_" + re.sub(r"\W", "_", net)

    targets = {}
    for number, endpoint in enumerate(endpoints):
        targets[f"endpoint_{number}"] = endpoint

    # Registers of the new RTL take spare flops near the registers that they
    # talk to: first the start cells on their patch nets
    anchors = defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if net in port_net and not port_net[net].startswith("eco_"):
                anchors[name].append(start.driver_place(port_net[net]))
            if net in targets and targets[net]["kind"] == "changed":
                anchors[name].append(start.place(start.registers[targets[net]["register"]]))

    # Nodes to place: the patch's gates, and the new registers on their D
    # and QN nets
    nets_of = {name: set(pins.values()) for name, (master, pins) in cells.items()}
    kind_of = {name: KIND_OF_MASTER[master] for name, (master, _) in cells.items()}
    for register, number in added.items():
        port = next(port for port, key in summary["inputs"].items() if key == f"register/{register}/QN")
        nets_of[register] = {f"endpoint_{number}", port}
        kind_of[register] = FLOP_KIND
    on_net = defaultdict(list)
    for name, nets in nets_of.items():
        for net in nets:
            on_net[net].append(name)

    # Places: each node at the mean of its anchors and its neighbours through
    # the patch's nets. Nodes take spares one at a time, those with most
    # anchors first, and the others' places follow each one that is fixed.
    places = {}
    for name in nets_of:
        if anchors[name]:
            places[name] = (sum(x for x, _ in anchors[name]) / len(anchors[name]),
                            sum(y for _, y in anchors[name]) / len(anchors[name]))

    def relax(fixed):
        for _ in range(30):
            for name, nets in nets_of.items():
                if name in fixed:
                    continue
                points = list(anchors[name])
                for net in sorted(nets):
                    points += [places[other] for other in on_net[net] if other != name and other in places]
                if points:
                    places[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    relax(set())
    missing = [name for name in nets_of if name not in places]
    if missing:
        raise PatchError(f"patch node {missing[0]} reaches no start cell")

    # Spares: the nearest free one of each node's kind, as make spare_query
    # lists them
    def take(kind, place):
        x, y = place
        found = sorted((abs(spare.x - x) + abs(spare.y - y), spare.name) for spare in free.values()
                       if spare.kind == kind)
        if not found:
            raise PatchError(f"no free spare of {kind} is left")
        distance, name = found[0]
        return free.pop(name), distance

    chosen, flop_spares, fixed = {}, {}, set()
    for name in sorted(nets_of, key=lambda name: (-len(anchors[name]), name)):
        spare, distance = take(kind_of[name], places[name])
        if name in cells and spare.master != cells[name][0]:
            raise PatchError(f"spare {spare.name} is a {spare.master}, the patch cell {name} a {cells[name][0]}")
        if name in added:
            flop_spares[name] = (spare, distance)
        else:
            chosen[name] = (spare, distance)
        places[name] = (spare.x, spare.y)
        fixed.add(name)
        relax(fixed)

    # Clock: the leaf net of the nearest start register on the new
    # register's own clock net of the synthesized netlist
    clocks = {}
    for register, (spare, _) in flop_spares.items():
        peers = summary["clock_peers"].get(register, [])
        best = None
        for peer in peers:
            name = start.registers.get(peer)
            if name is None or not FLOP.match(start.design.netlist.cells[name][0]):
                continue
            net = start.design.netlist.cells[name][1].get("CLK")
            x, y = start.place(name)
            distance = abs(x - spare.x) + abs(y - spare.y)
            if best is None or distance < best[0]:
                best = (distance, net, name)
        if best is None:
            raise PatchError(f"no start register shares the clock of {register}")
        clocks[register] = best

    # Inputs from the start layout come from the nearest buffered copy of
    # their net, so that no patch pin loads a far driver
    def nearest_copy(net, place):
        if net.startswith("eco_"):
            return net, 0.0
        best = None
        copies = start.copies(net)
        # A net that feeds buffers is a trunk: the patch loads only its leaves
        leaves = [copy for copy in copies if not any(other in copies for other in start.buffer_outputs(copy))]
        for copy in leaves:
            x, y = start.driver_place(copy)
            distance = abs(x - place[0]) + abs(y - place[1])
            if best is None or distance < best[1]:
                best = (copy, distance)
        return best

    lines, rows = [], []
    for name in sorted(chosen, key=lambda name: chosen[name][0].name):
        spare, distance = chosen[name]
        master, pins = cells[name]
        for pin, net in sorted(pins.items()):
            if patch.direction(master, pin) == "output":
                if net in targets:
                    layout_net = "eco_net_" + targets[net]["register"].replace(".", "_").replace("[", "_") \
                        .replace("]", "") + "_" + targets[net]["pin"]
                    targets[net]["layout_net"] = layout_net
                elif net in port_net:
                    raise PatchError(f"patch cell {name} drives the input {net}")
                else:
                    layout_net = start_net(net)
                lines.append(f"connect {spare.name} {pin} {layout_net}")
            else:
                layout_net = start_net(net)
                if net in targets:
                    raise PatchError(f"patch cell {name} reads the output {net}")
                if not layout_net.startswith("eco_"):
                    layout_net, _ = nearest_copy(layout_net, (spare.x, spare.y))
                lines.append(f"connect {spare.name} {pin} {layout_net}")
        rows.append([name, master.split("_")[0], spare.name, f"{spare.x:.1f}", f"{spare.y:.1f}",
                     f"{distance:.1f}"])
    for register, (spare, distance) in sorted(flop_spares.items()):
        number = added[register]
        target = f"endpoint_{number}"
        if "layout_net" not in targets[target]:
            raise PatchError(f"no patch cell drives the D input of {register}")
        d_net = targets[target]["layout_net"]
        _, clock_net, _ = clocks[register]
        lines.append(f"connect {spare.name} D {d_net}")
        lines.append(f"connect {spare.name} CLK {clock_net}")
        lines.append(f"connect {spare.name} QN {flop_output[register]}")
        rows.append([register, "DFFHQNx1", spare.name, f"{spare.x:.1f}", f"{spare.y:.1f}", f"{distance:.1f}"])
    for number, endpoint in enumerate(endpoints):
        if endpoint["kind"] != "changed":
            continue
        target = targets[f"endpoint_{number}"]
        if "layout_net" not in target:
            raise PatchError(f"no patch cell drives the changed pin {endpoint['register']}/{endpoint['pin']}")
        lines.append(f"reconnect {start.registers[endpoint['register']]} {endpoint['pin']} {target['layout_net']}")

    for line in lines:
        net = line.split()[-1]
        if net in tie_nets:
            raise PatchError(f"the patch joins a spare tie net: {line}")

    # Wire that each spare adds, by estimate: the half perimeter of the new
    # net that it drives, and the way to the driver of each start net that it
    # taps. Clock pins are left out.
    points = defaultdict(list)
    places = {spare.name: (spare.x, spare.y) for spare, _ in list(chosen.values()) + list(flop_spares.values())}
    for line in lines:
        command, cell, pin, net = line.split()
        place = places.get(cell) or start.place(cell)
        points[net].append(place)
        if not net.startswith("eco_") and pin != "CLK":
            points[net].append(start.driver_place(net))

    def half_perimeter(net):
        xs = [x for x, _ in points[net]]
        ys = [y for _, y in points[net]]
        return max(xs) - min(xs) + max(ys) - min(ys)

    wire = defaultdict(float)
    for line in lines:
        command, cell, pin, net = line.split()
        if command != "connect" or pin == "CLK":
            continue
        if net.startswith("eco_"):
            driven = pin in ("Y", "QN")
            wire[cell] += half_perimeter(net) if driven else 0.0
        else:
            x, y = places[cell]
            driver_x, driver_y = start.driver_place(net)
            wire[cell] += abs(x - driver_x) + abs(y - driver_y)
    rows = [row + [f"{wire[row[2]]:.1f}"] for row in rows]

    head = ["# Metal-only patch of the start layout. Generated by scripts/metal_patch.py (make metal_patch);",
            "# regenerate it, never edit it.",
            *[f"# {label.replace('=', ': ', 1)}" for label in args.label],
            f"# spares used {len(chosen) + len(flop_spares)}: {len(chosen)} gates, {len(flop_spares)} flops; "
            f"register pins reconnected {sum(1 for e in endpoints if e['kind'] == 'changed')}",
            "# connect SPARE PIN NET (off its tie net) | reconnect CELL PIN NET",
            "# a net eco_* is new; any other is the start layout's net of that name"]
    Path(args.out).write_text("\n".join(head + lines) + "\n")

    table = ["# Patch cells and their spares, generated with the patch by scripts/metal_patch.py (make metal_patch):",
             "# each cell's spare and its centre in um, its distance from the cell's first place, and the wire that",
             "# it adds by estimate (um), the half perimeter of the net that it drives and the way to each start net",
             "# that it taps",
             "# cell\tkind\tspare\tx\ty\tdistance\twire"]
    table += ["\t".join(row) for row in rows]
    table += [f"# clock of {register}: {clock[1]}, the net of {clock[2]}, {clock[0]:.1f} um from its spare"
              for register, clock in sorted(clocks.items())]
    Path(args.table).write_text("\n".join(table) + "\n")
    print(f"metal_patch: {len(chosen)} gates and {len(flop_spares)} flops on spares, "
          f"farthest {max(distance for _, distance in list(chosen.values()) + list(flop_spares.values())):.1f} um "
          f"from its first place")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    functions = commands.add_parser("functions", help="the patch's logic as a module, for synthesis")
    functions.add_argument("--old", required=True, help="synthesized netlist of the start RTL")
    functions.add_argument("--new", required=True, help="synthesized netlist of the new RTL")
    functions.add_argument("--start", required=True, help="netlist of the start layout")
    functions.add_argument("--liberty", nargs="+", required=True)
    functions.add_argument("--netlist", required=True, help="the module to write")
    functions.add_argument("--summary", required=True, help="the endpoints and ports, for the map")
    functions.add_argument("--work", required=True, help="stem of the solver's files")
    mapping = commands.add_parser("map", help="the synthesized patch laid onto the start layout's spares")
    mapping.add_argument("--summary", required=True)
    mapping.add_argument("--patch-netlist", required=True)
    mapping.add_argument("--start", required=True, help="netlist of the start layout")
    mapping.add_argument("--start-def", required=True)
    mapping.add_argument("--lef", nargs="+", required=True)
    mapping.add_argument("--liberty", nargs="+", required=True)
    mapping.add_argument("--out", required=True)
    mapping.add_argument("--table", required=True)
    mapping.add_argument("--label", action="append", default=[], help="NAME=TEXT for the file's head")
    args = parser.parse_args()
    try:
        if args.command == "functions":
            command_functions(args)
        else:
            command_map(args)
    except (PatchError, LayoutFileError) as error:
        sys.exit(f"metal_patch: {error}")


if __name__ == "__main__":
    main()
