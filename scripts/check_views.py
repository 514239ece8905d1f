#!/usr/bin/env python3
"""Reads the hand-off views back in fresh timer sessions and compares them with the final layout."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

# Largest difference from the flat layout's figure, in ps. The model's
# checks hold the block's own paths to 0.01 ps and are read at the same zero
# input slew, so only rounding is left at the inputs. At the outputs the
# load and the port's own wire fall between the model's table points, which
# moved the figures by up to 0.6 ps. The netlist's read-back reduces the
# same parasitics in another timer, which moved the worst slack by under
# 1 ps.
INPUT_TOLERANCE = 1.0
OUTPUT_TOLERANCE = 2.0
NETLIST_TOLERANCE = 2.0

# Ports of the hub and the register port, by their figures
PORT_GROUPS = [
    ("setup_slack", "setup slack", "line inputs", "line_", INPUT_TOLERANCE),
    ("hold_slack", "hold slack", "line inputs", "line_", INPUT_TOLERANCE),
    ("setup_slack", "setup slack", "register port inputs", "csr_", INPUT_TOLERANCE),
    ("hold_slack", "hold slack", "register port inputs", "csr_", INPUT_TOLERANCE),
    ("clock_to_output_max", "late clock-to-output", "client outputs", "client_", OUTPUT_TOLERANCE),
    ("clock_to_output_min", "early clock-to-output", "client outputs", "client_", OUTPUT_TOLERANCE),
    ("clock_to_output_max", "late clock-to-output", "register port outputs", "csr_", OUTPUT_TOLERANCE),
    ("clock_to_output_min", "early clock-to-output", "register port outputs", "csr_", OUTPUT_TOLERANCE),
]

# The resets and scan_in are bounded with -ignore_clock_latency, which a
# Liberty model can't state. It writes them as checks against the clock pin,
# so their figures differ from the layout's by about the clock latency.
UNCOMPARED_PORTS = r"(rx|cl|reg)_rst_n|scan_in\[\d+\]"

MESSAGE = re.compile(r"^\s*(\[(WARNING|ERROR|CRITICAL)\b|(Warning|Error|Critical)\b)")


class Report:
    def __init__(self, label):
        self.label = label
        self.failed = 0

    def line(self, passed, text):
        print(f"{'PASS' if passed else 'FAIL'}  {self.label}: {text}", flush=True)
        self.failed += not passed

    def note(self, text):
        print(f"NOTE  {self.label}: {text}", flush=True)


def present(report, paths):
    """Each input is there and not empty."""
    missing = [str(path) for path in paths if not path.is_file() or path.stat().st_size == 0]
    if missing:
        report.line(False, f"missing or empty: {' '.join(missing)}")
    return not missing


def run_session(report, command, script, env, log, allowed, timeout):
    """Runs one tool session and fails on its exit status or on any message not allowed."""
    log.parent.mkdir(parents=True, exist_ok=True)
    with open(log, "w") as out:
        try:
            status = subprocess.run([*command, script], env={**os.environ, **env}, stdout=out,
                                    stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = f"a time-out after {timeout} s"
        except OSError as error:
            status = str(error)
    patterns = [re.compile(pattern) for pattern in allowed]
    messages = [line.strip() for line in log.read_text(errors="replace").splitlines()
                if MESSAGE.match(line) and not any(pattern.search(line) for pattern in patterns)]
    detail = f", first: {messages[0][:200]}" if messages else ""
    report.line(status == 0 and not messages,
                f"{Path(script).name} ended with status {status} and {len(messages)} messages "
                f"not allowed{detail} ({log})")


def read_table(report, path, what, numbers=True):
    """Lines of kind, name and value, ending with a line 'end', and comments. None for a
    missing file, a line that can't be read or a file that breaks off."""
    if not path.is_file():
        report.line(False, f"{what}: no file {path}")
        return None
    table = {}
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields == ["end"] and not ended:
            ended = True
            continue
        try:
            kind, name, value = fields
            if ended:
                raise ValueError
            table[(kind, name)] = float(value) if numbers else value
        except ValueError:
            report.line(False, f"{what}: line {number} of {path} can't be read: {line[:80]}")
            return None
    if not ended:
        report.line(False, f"{what}: {path} breaks off before its end")
        return None
    return table


def compare_pins(report, pins):
    """Signal pins of the abstract against the model's, by name and direction."""
    lef = {name: value for (kind, name), value in pins.items() if kind == "lef_pin"}
    liberty = {name: value for (kind, name), value in pins.items() if kind == "liberty_pin"}
    supplies = {name for (kind, name) in pins if kind == "lef_supply"}
    only_lef = sorted(set(lef) - set(liberty))
    only_liberty = sorted(set(liberty) - set(lef))
    turned = sorted(name for name in set(lef) & set(liberty) if lef[name] != liberty[name])
    passed = bool(lef) and not only_lef and not only_liberty and not turned
    detail = "" if passed else (f", but {len(only_lef)} only in the LEF {only_lef[:3]}, {len(only_liberty)} "
                                f"only in the Liberty {only_liberty[:3]}, {len(turned)} turned {turned[:3]}")
    report.line(passed, f"pins: the LEF's {len(lef)} signal pins and the Liberty's {len(liberty)} agree "
                        f"in name and direction, beside the LEF's supply pins {' '.join(sorted(supplies))}{detail}")


def compare_ports(report, flat, view):
    """The figures of each port group, flat against the view."""
    for figure, title, group, prefix, tolerance in PORT_GROUPS:
        ports = {name for kind, name in set(flat) | set(view) if kind == figure and name.startswith(prefix)}
        missing = sorted(name for name in ports if (figure, name) not in flat or (figure, name) not in view)
        if not ports or missing:
            report.line(False, f"{title} at {group}: {len(missing)} ports have a figure on one side only, "
                               f"first {missing[:3]}" if ports else f"{title} at {group}: no figure")
            continue
        largest, port = max((abs(view[(figure, name)] - flat[(figure, name)]), name) for name in sorted(ports))
        pick = max if figure == "clock_to_output_max" else min
        report.line(largest <= tolerance,
                    f"{title} at {group}, {len(ports)} port{'s' if len(ports) > 1 else ''}: worst {pick(flat[(figure, name)] for name in ports):.2f} ps "
                    f"flat, {pick(view[(figure, name)] for name in ports):.2f} ps from the view, largest difference "
                    f"{largest:.2f} ps at {port}, within {tolerance:g} ps")

    others = sorted({name for kind, name in view if re.fullmatch(UNCOMPARED_PORTS, name)})
    if others:
        differences = [abs(value - flat[key]) for key, value in view.items() if key in flat and key[1] in others]
        largest = f" They differ by up to {max(differences):.0f} ps." if differences else ""
        report.note(f"{len(others)} resets and scan inputs are not compared, since their bounds ignore the "
                    f"clock latency, which Liberty can't state.{largest}")


def check_model(args):
    report = Report(f"model {args.corner}")
    flat = read_table(report, args.flat, "the layout's figures")
    if not present(report, [args.tech_lef, args.lef, args.liberty, args.sdc]):
        return report.failed

    figures = args.work / f"model_{args.corner}.tsv"
    pins = Path(f"{figures}.pins")
    for path in [figures, pins]:
        path.unlink(missing_ok=True)
    env = {"TOP": args.top, "TECH_LEF": str(args.tech_lef), "VIEW_LEF": str(args.lef),
           "VIEW_LIBERTY": str(args.liberty), "VIEW_SDC": str(args.sdc), "VIEW_FIGURES": str(figures)}
    run_session(report, [args.openroad, "-exit", "-no_splash", "-threads", str(args.threads)],
                "flow/views_check_model.tcl", env, args.work / f"model_{args.corner}.log", args.allow,
                args.timeout)

    pin_table = read_table(report, pins, "the pins of both views", numbers=False)
    if pin_table is not None:
        compare_pins(report, pin_table)
    view = read_table(report, figures, "the model's figures")
    if flat is not None and view is not None:
        compare_ports(report, flat, view)
    return report.failed


def check_netlist(args):
    report = Report(f"netlist {args.corner} {args.mode}")
    flat = read_table(report, args.flat, "the layout's figures")
    if not present(report, [*args.libs, args.netlist, args.spef, args.sdc]):
        return report.failed

    figures = args.work / f"netlist_{args.mode}_{args.corner}.tsv"
    nets = Path(f"{figures}.nets")
    for path in [figures, nets]:
        path.unlink(missing_ok=True)
    env = {"TOP": args.top, "VIEW_LIBS": " ".join(str(path) for path in args.libs),
           "VIEW_NETLIST": str(args.netlist), "VIEW_SPEF": str(args.spef), "VIEW_SDC": str(args.sdc),
           "VIEW_FIGURES": str(figures)}
    run_session(report, [args.sta, "-exit", "-no_splash", "-threads", str(args.threads)],
                "flow/views_check_netlist.tcl", env, args.work / f"netlist_{args.mode}_{args.corner}.log",
                args.allow, args.timeout)

    # The parasitics of every net with two ends or more, and of no other
    spef_nets = sum(1 for line in args.spef.open(errors="replace") if line.startswith("*D_NET"))
    counts = read_table(report, nets, "the netlist's nets")
    if counts is not None:
        count = {kind: int(value) for (kind, _), value in counts.items()}
        if {"cells", "nets", "connected_nets", "open_outputs", "unannotated_drivers", "clocks"} - set(count):
            report.line(False, f"the session's counts in {nets} are incomplete")
        else:
            dangling = count["nets"] - count["connected_nets"] + count["open_outputs"]
            report.line(count["cells"] > 0 and spef_nets == count["connected_nets"]
                        and count["unannotated_drivers"] == dangling
                        and count.get("partially_unannotated_drivers", 0) == 0,
                        f"{count['cells']} cells and {count['nets']} nets linked; the SPEF's {spef_nets} nets "
                        f"against {count['connected_nets']} with two ends or more; "
                        f"{count['unannotated_drivers']} drivers without parasitics against {dangling} "
                        f"that drive nothing ({count['open_outputs']} on no net), "
                        f"{count.get('partially_unannotated_drivers', 0)} partly annotated")
            clocks = count["clocks"]
            report.line(clocks > 0, f"constraints read with {clocks} clock{'s' if clocks != 1 else ''}")

    view = read_table(report, figures, "the read-back's figures")
    if flat is not None and view is not None:
        for figure, title in [("worst_setup_slack", "worst setup slack"), ("worst_hold_slack", "worst hold slack")]:
            flat_value = next((value for (kind, _), value in flat.items() if kind == figure), None)
            view_value = next((value for (kind, _), value in view.items() if kind == figure), None)
            if flat_value is None or view_value is None:
                report.line(False, f"{title}: no figure in the {'layout' if flat_value is None else 'read-back'}")
                continue
            difference = abs(view_value - flat_value)
            report.line(difference <= NETLIST_TOLERANCE,
                        f"{title} {flat_value:.2f} ps flat, {view_value:.2f} ps from the netlist, difference "
                        f"{difference:.2f} ps, within {NETLIST_TOLERANCE:g} ps")
    return report.failed


class ViewError(Exception):
    pass


def read_lef_outline(path):
    """Names of the macros, with SIZE and ORIGIN of the first."""
    text = re.sub(r"#.*", "", path.read_text(errors="replace"))
    names = re.findall(r"^\s*MACRO\s+(\S+)", text, re.M)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", text, re.M)
    if not names or size is None:
        raise ViewError("no MACRO with a SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    x, y = (-float(value) for value in origin.groups()) if origin else (0.0, 0.0)
    return names, (x, y, x + width, y + height), size.group(1), size.group(2)


def read_gds_outline(path):
    """Top cells, and the box of the first in um with the database unit."""
    try:
        import klayout.db as db
    except ImportError as error:
        raise ViewError(f"no KLayout module in {sys.executable}: {error}")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise ViewError(str(error))
    tops = layout.top_cells()
    if not tops:
        raise ViewError("no top cell")
    box = tops[0].dbbox()
    return [cell.name for cell in tops], (box.left, box.bottom, box.right, box.top), layout.dbu


def read_liberty_cells(path):
    """Library name, and each cell with its area as written."""
    text = re.sub(r"/\*.*?\*/", "", path.read_text(errors="replace"), flags=re.S)
    library = re.search(r"^\s*library\s*\(\s*\"?([^\")\s]+)", text, re.M)
    starts = list(re.finditer(r"^\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", text, re.M))
    if library is None or not starts:
        raise ViewError("no library or no cell")
    cells = []
    for index, start in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        area = re.search(r"^\s*area\s*:\s*\"?([-+0-9.eE]+)", text[start.end():end], re.M)
        cells.append((start.group(1), area.group(1) if area else None))
    return library.group(1), cells


def names_in(pattern, path):
    return re.findall(pattern, path.read_text(errors="replace"), re.M)


def check_files(args):
    report = Report("views")
    empty = [str(path) for path in args.files if not path.is_file() or path.stat().st_size == 0]
    report.line(not empty, f"{len(args.files) - len(empty)} of {len(args.files)} hand-off files present and "
                           f"not empty{', missing or empty: ' + ' '.join(empty) if empty else ''}")
    files = [path for path in args.files if str(path) not in empty]
    top = args.top

    def same(names):
        return "" if names == [top] else f", not {top} alone"

    # The die of the abstract is the one that every other view is held to
    die = None
    lefs = [path for path in files if path.suffix == ".lef"]
    if len(lefs) != 1:
        report.line(False, f"{len(lefs)} LEF files in the set, not one")
    for path in lefs:
        try:
            names, box, width, height = read_lef_outline(path)
        except ViewError as error:
            report.line(False, f"{path.name} can't be read: {error}")
            continue
        die = box
        report.line(names == [top], f"{path.name}: MACRO {' '.join(names)}, SIZE {width} BY {height} um, "
                                    f"die {box[0]:g} {box[1]:g} {box[2]:g} {box[3]:g}{same(names)}")
    die_text = "no die in the LEF" if die is None else f"the LEF's {die[2] - die[0]:g} x {die[3] - die[1]:g} um"

    for path in [path for path in files if path.suffix != ".lef"]:
        try:
            if path.suffix == ".gds":
                names, box, unit = read_gds_outline(path)
                inside = die is not None and all(abs(a - b) < unit for a, b in zip(box, die))
                report.line(names == [top] and inside,
                            f"{path.name}: top cell {' '.join(names)}, box {box[0]:g} {box[1]:g} {box[2]:g} "
                            f"{box[3]:g} um against {die_text}{same(names)}")

            # Area to the precision that the model writes it
            elif path.suffix == ".lib":
                library, cells = read_liberty_cells(path)
                names = [name for name, _ in cells]
                area = cells[0][1]
                if area is None or die is None:
                    report.line(False, f"{path.name}: cell {' '.join(names)}, "
                                       f"{'no area' if area is None else 'area ' + area} against {die_text}")
                    continue
                places = len(area.partition(".")[2])
                die_area = (die[2] - die[0]) * (die[3] - die[1])
                matches = abs(float(area) - die_area) <= 0.5 * 10 ** -places + 1e-9
                report.line(names == [top] and matches,
                            f"{path.name}: library {library}, cell {' '.join(names)}, area {area} um2 against "
                            f"{die_text}, {die_area:.{places}f} um2{same(names)}")

            elif path.suffix == ".v":
                names = names_in(r"^\s*module\s+(\S+?)\s*[(;]", path)
                report.line(names == [top], f"{path.name}: module {' '.join(names) or 'none'}{same(names)}")

            elif path.suffix == ".spef":
                names = names_in(r'^\*DESIGN\s+"?([^"\s]+)"?', path)
                report.line(names == [top], f"{path.name}: *DESIGN {' '.join(names) or 'none'}{same(names)}")

            # An SDC need not name its design
            elif path.suffix == ".sdc":
                names = names_in(r"^\s*current_design\s+\{?([^\s}]+)", path)
                if names:
                    report.line(names == [top], f"{path.name}: current_design {' '.join(names)}{same(names)}")
                else:
                    report.line(True, f"{path.name}: names no design (no current_design), so no name is held")

            # The hold report names the final layout's DEF, which takes the cell's name
            elif path.suffix == ".rst":
                names = [name[:-len(".def")] for name in names_in(r"The final layout \((\S+\.def)\)", path)]
                report.line(names == [top], f"{path.name}: final layout {' '.join(names) or 'not named'}"
                                            f"{same(names)}")

            else:
                report.line(False, f"{path.name}: no reader for this kind of view")
        except (ViewError, ValueError, OSError) as error:
            report.line(False, f"{path.name} can't be read: {error}")
    return report.failed


def check_derate(args):
    """Clock-to-output of the timing model and of the flat layout, with and without the derate."""
    report = Report("derate")
    derate = f"{float(args.derate) * 100:g}%"
    sources = [("view", "view"), ("flat", "flat"), ("flat_derated", f"flat {derate}"),
               ("view_derated", f"view {derate}")]
    tables = {(source, corner): read_table(report, args.work / f"{source}_{corner}.tsv", f"{title} at {corner}")
              for source, title in sources for corner in args.corners}
    if None in tables.values():
        return report.failed

    rows = []
    for corner in args.corners:
        for figure, title, group, prefix, _ in PORT_GROUPS:
            if not figure.startswith("clock_to_output"):
                continue
            pick = max if figure == "clock_to_output_max" else min
            worst = {}
            port_sets = set()
            for source, _ in sources:
                table = tables[(source, corner)]
                ports = frozenset(name for kind, name in table if kind == figure and name.startswith(prefix))
                port_sets.add(ports)
                if ports:
                    worst[source] = pick(table[(figure, name)] for name in ports)
            count = len(next(iter(port_sets)))
            if len(port_sets) != 1 or not count:
                report.line(False, f"{title} at {group} at {corner}: the sessions give figures for "
                                   f"{', '.join(str(len(ports)) for ports in port_sets)} ports")
                continue
            rows.append([corner.upper(), f"{group} ({count})", title.split()[0],
                         *(f"{worst[source]:.2f}" for source, _ in sources),
                         *(f"{worst[first] - worst[second]:+.2f}" for first, second in
                           [("view", "flat"), ("view", "flat_derated"), ("flat_derated", "flat"),
                            ("view_derated", "flat_derated")])])
    if report.failed:
        return report.failed

    # Plain text table
    header = ["Corner", "Outputs", "Edge", *(title for _, title in sources), "view - flat",
              f"view - flat {derate}", f"flat {derate} - flat", f"view {derate} - flat {derate}"]
    widths = [max(len(row[column]) for row in [header, *rows]) for column in range(len(header))]
    lines = [f"Clock-to-output of {args.top} (ps), worst over each group's ports: the timing view and the "
             f"flat layout, each without derate and with the layout's {derate} derate",
             ""]
    for row in [header, ["-" * width for width in widths], *rows]:
        lines.append("  ".join(cell.ljust(width) if column < 3 else cell.rjust(width)
                               for column, (cell, width) in enumerate(zip(row, widths))).rstrip())
    text = "\n".join(lines) + "\n"
    print(text, end="")
    args.out.write_text(text)
    report.line(True, f"{len(rows)} rows of {len(sources)} figures written to {args.out}")
    return report.failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    files = commands.add_parser("files", help="the hand-off set is complete and names one cell and one die")
    files.add_argument("files", type=Path, nargs="+")
    files.add_argument("--top", required=True, help="the cell that every view must name")

    model = commands.add_parser("model", help="abstract and timing model of one corner")
    model.add_argument("--tech-lef", type=Path, required=True)
    model.add_argument("--lef", type=Path, required=True)
    model.add_argument("--liberty", type=Path, required=True)
    model.add_argument("--openroad", default="openroad")

    netlist = commands.add_parser("netlist", help="netlist, parasitics and constraints of one corner and mode")
    netlist.add_argument("--libs", type=Path, nargs="+", required=True)
    netlist.add_argument("--netlist", type=Path, required=True)
    netlist.add_argument("--spef", type=Path, required=True)
    netlist.add_argument("--mode", required=True)
    netlist.add_argument("--sta", default="sta")

    derate = commands.add_parser("derate", help="clock-to-output of the views and the layout, with the derate")
    derate.add_argument("--work", type=Path, required=True, help="folder of the sessions' figures")
    derate.add_argument("--derate", required=True, help="the layout's derate, a fraction")
    derate.add_argument("--corners", nargs="+", default=["ss", "ff"])
    derate.add_argument("--top", default="caracal_frm")
    derate.add_argument("--out", type=Path, required=True)

    for command in [model, netlist]:
        command.add_argument("--sdc", type=Path, required=True)
        command.add_argument("--flat", type=Path, required=True, help="the final layout's figures")
        command.add_argument("--corner", required=True)
        command.add_argument("--top", default="caracal_frm")
        command.add_argument("--work", type=Path, required=True, help="folder of the session's log and figures")
        command.add_argument("--allow", action="append", default=[],
                             help="a message that may pass, as a regular expression")
        command.add_argument("--threads", type=int, default=4)
        command.add_argument("--timeout", type=int, default=900, help="seconds")

    args = parser.parse_args()
    failed = {"files": check_files, "model": check_model, "netlist": check_netlist,
              "derate": check_derate}[args.command](args)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
