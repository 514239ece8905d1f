#!/usr/bin/env python3
"""Writes the hold report: hold buffers by mode, domain and corner, with their area share, the
path groups behind them, and the scan hops across clock gates."""

import argparse
import csv
import re
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_files import LayoutFileError, read_def, read_lef  # noqa: E402

MODES = ("func", "shift")
CORNERS = ("ss", "ff")
PHYSICAL = ("CORE SPACER", "CORE WELLTAP", "CORE ENDCAP")
COLUMNS = ("buffer", "area_um2", "corner", "slack_ps", "hold_delay_ps", "clock", "endpoint", "startpoint",
           "start_clock", "launch_ps", "capture_ps", "start_gate", "end_gate")
HOP_COLUMNS = ("corner", "slack_ps", "hold_delay_ps", "hold_buffers", "hold_buffer_names", "clock", "endpoint",
               "startpoint", "start_clock", "launch_ps", "capture_ps", "start_gate", "end_gate", "launch_early_ps",
               "capture_late_ps", "common_pin", "common_level", "common_early_ps", "common_late_ps")

# Path groups, the first that matches a path's ends. The SRAM pins and the
# registers at the ports are named by their end, since a buffer in front of
# one serves it whatever starts the path. A scan hop crosses clock gates
# when its two flops sit behind different gates, or one behind a gate and
# the other on a free branch.
FIFO_SRAM = r"u_fifo\.u_bank\d+\.u_\w+/"
SIDE_SRAMS = r"u_(pm|tti)_ram\.u_ram/"
GROUPS = (
    ("FIFO SRAM write pins", lambda p: re.match(FIFO_SRAM + r"(wdata|waddr|we)\b", p["end"])),
    ("FIFO SRAM read pins", lambda p: re.match(FIFO_SRAM + r"(raddr|re)\b", p["end"])),
    ("counter and TTI SRAM pins", lambda p: re.match(SIDE_SRAMS, p["end"])),
    ("SRAM outputs to registers", lambda p: re.match(f"{FIFO_SRAM}|{SIDE_SRAMS}", p["start"])),
    ("line input registers", lambda p: re.match(r"u_line_in\.pin_\w+(\[\d+\])?\S*/D$", p["end"])),
    ("register port registers", lambda p: re.match(r"u_csr\.access_\w+(\[\d+\])?\S*/D$", p["end"])),
    ("scan hops across clock gates",
     lambda p: p["end"].endswith("/SI") and "/" in p["start"] and p["start_gate"] != p["end_gate"]),
    ("other scan paths", lambda p: p["end"].endswith("/SI")),
    ("synchronizer first stages", lambda p: re.search(r"\.u_\w*sync\w*\.meta(\[\d+\])?\S*/D$", p["end"])),
)
OTHER = "other"


def path_group(found):
    for name, matches in GROUPS:
        if matches(found):
            return name
    return OTHER


def read_paths(path):
    if not path.is_file():
        raise LayoutFileError(f"cannot read {path}")
    with open(path, newline="") as text:
        reader = csv.DictReader(text, delimiter="\t")
        missing = [name for name in COLUMNS if name not in (reader.fieldnames or [])]
        if missing:
            raise LayoutFileError(f"{path}: no column {missing[0]}; flow/hold_report.tcl writes it")
        rows = list(reader)
    if not rows:
        raise LayoutFileError(f"{path}: no hold buffers")
    paths = {}
    for row in rows:
        found = None
        if row["slack_ps"]:
            found = {"slack": float(row["slack_ps"]), "hold_delay": float(row["hold_delay_ps"]),
                     "clock": row["clock"], "end": row["endpoint"], "start": row["startpoint"],
                     "start_gate": row["start_gate"], "end_gate": row["end_gate"],
                     "skew": float(row["capture_ps"]) - float(row["launch_ps"])
                     if row["launch_ps"] and row["capture_ps"] else None}
            found["group"] = path_group(found)
        paths.setdefault(row["buffer"], {"area": float(row["area_um2"])})[row["corner"]] = found
    return paths


def read_hops(path, buffers):
    """Every scan input with its worst hold path at each corner, by endpoint."""
    if not path.is_file():
        raise LayoutFileError(f"cannot read {path}")
    with open(path, newline="") as text:
        reader = csv.DictReader(text, delimiter="\t")
        missing = [name for name in HOP_COLUMNS if name not in (reader.fieldnames or [])]
        if missing:
            raise LayoutFileError(f"{path}: no column {missing[0]}; flow/hold_report.tcl writes it")
        rows = list(reader)
    if not rows:
        raise LayoutFileError(f"{path}: no scan inputs")
    hops = {}
    for row in rows:
        found = None
        if row["slack_ps"]:
            names = row["hold_buffer_names"].split()
            if len(names) != int(row["hold_buffers"]):
                raise LayoutFileError(f"{path}: {row['endpoint']} lists {len(names)} hold buffers for "
                                      f"{row['hold_buffers']}")
            unknown = [name for name in names if name not in buffers]
            if unknown:
                raise LayoutFileError(f"{path}: {row['endpoint']} has {unknown[0]}, which is no hold buffer")
            found = {"slack": float(row["slack_ps"]), "hold_delay": float(row["hold_delay_ps"]),
                     "buffers": names, "clock": row["clock"], "end": row["endpoint"], "start": row["startpoint"],
                     "start_gate": row["start_gate"], "end_gate": row["end_gate"], "corner": row["corner"]}
            found["bare"] = found["slack"] - found["hold_delay"]
            if row["launch_ps"] and row["capture_ps"]:
                launch, capture = float(row["launch_ps"]), float(row["capture_ps"])
                credit = 0.0
                common = None
                if row["common_pin"]:
                    early, late = float(row["common_early_ps"]), float(row["common_late_ps"])
                    credit = late - early
                    common = (early + late) / 2
                found.update({
                    "launch": launch, "capture": capture, "difference": capture - launch,
                    "gap": float(row["capture_late_ps"]) - float(row["launch_early_ps"]) - credit,
                    "common": row["common_pin"], "level": int(row["common_level"]) if row["common_pin"] else None,
                    "unshared": launch + capture - 2 * common if common is not None else None})
        hops.setdefault(row["endpoint"], {})[row["corner"]] = found
    return hops


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)) for row in rows]
    return lines + [rule]


def path_groups(paths, everything, needed, domain, design):
    """The section that names the paths behind the hold buffers, and why
    rx_clk needs most of them."""
    lines = ["", "By path group", "-------------", "",
             "Each buffer is put in a group by the worst hold path through it in a mode and corner: the SRAM "
             "input pins and the registers at the line and register ports by the path's end, SRAM outputs by its "
             "start, and scan paths, which end at a flop's scan input, by whether the two flops sit behind "
             "different clock gates (a context row's or a unit's own gate, or a free branch). Needed counts the "
             "buffers that the mode needs at that corner, as above; All counts every buffer by its path at FF, "
             "margin included. The domain is the buffer's, as above.", ""]

    def group(mode, corner, name):
        found = paths[mode][name].get(corner)
        return found["group"] if found else None

    def fast_group(mode, name):
        return group(mode, "ff", name) or group(mode, "ss", name) or "no path"

    def area(names):
        return sum(paths["func"][name]["area"] for name in names)

    order = [name for name, _ in GROUPS] + [OTHER, "no path"]
    for mode in MODES:
        rows = []
        for dom in sorted({domain(name) for name in everything}):
            members = [name for name in everything if domain(name) == dom]
            for name in order:
                ss = [n for n in members if needed(mode, "ss", n) and group(mode, "ss", n) == name]
                ff = [n for n in members if needed(mode, "ff", n) and group(mode, "ff", n) == name]
                every = [n for n in members if fast_group(mode, n) == name]
                if ss or ff or every:
                    rows.append([dom, name, str(len(ss)), str(len(ff)), f"{area(ff):.1f}", str(len(every)),
                                 f"{area(every):.1f}"])
        ss = [n for n in everything if needed(mode, "ss", n)]
        ff = [n for n in everything if needed(mode, "ff", n)]
        rows.append(["all", "", str(len(ss)), str(len(ff)), f"{area(ff):.1f}", str(len(everything)),
                     f"{area(everything):.1f}"])
        lines += [f"In {mode}:", ""]
        lines += table(["Domain", "Path group", "Needed SS", "Needed FF", "Area FF (um2)", "All",
                        "Area (um2)"], rows)
        lines += [""]

    # Why rx_clk needs most of them: the functional paths at FF
    fast = [name for name in everything if needed("func", "ff", name)]
    rx = [name for name in fast if domain(name) == "rx_clk"]
    if not rx:
        return lines
    by_group = {}
    for name in rx:
        by_group.setdefault(group("func", "ff", name), []).append(name)

    def count(name):
        return len(by_group.get(name, []))

    hops = [paths["func"][name]["ff"] for name in by_group.get("scan hops across clock gates", [])]
    rows_of = re.compile(r"^(u_\w+)\.g_(?:row|port)\[(\d+)\]")
    between_rows = 0
    spans = []
    for hop in hops:
        start, end = (rows_of.match(hop[side]) for side in ("start", "end"))
        if start and end and start.group(1) == end.group(1) and start.group(2) != end.group(2):
            between_rows += 1
        ends = [design.components.get(hop[side].rsplit("/", 1)[0]) for side in ("start", "end")]
        if all(ends):
            spans.append(abs(ends[0].x - ends[1].x) + abs(ends[0].y - ends[1].y))
    skews = [hop["skew"] for hop in hops if hop["skew"] is not None]
    from_srams = sum(1 for name in everything for mode in MODES for corner in CORNERS
                     if (paths[mode][name].get(corner) or {}).get("group") == "SRAM outputs to registers")
    shift_too = sum(1 for name in rx if needed("shift", "ff", name))

    line_ends = {paths["func"][name]["ff"]["end"] for name in by_group.get("line input registers", [])}
    cl_read = sum(1 for name in fast if domain(name) == "cl_clk" and group("func", "ff", name) == "FIFO SRAM read pins")

    lines += ["Why rx_clk needs most of them", "-----------------------------", ""]
    text = [
        f"In func at FF, {len(rx)} of the {len(fast)} buffers that are needed are rx_clk's. They sit on three "
        f"kinds of path whose data is fast against what the capturing side asks at that corner."
    ]
    if line_ends:
        text.append(
            f"{count('line input registers')} sit between the line pins and the {len(line_ends)} line input "
            f"registers. The line bus's minimum input delay is 0 ps at the registers' mean clock arrival, so "
            f"the data comes through the port buffer and a gate or two, while the register's own clock is "
            f"taken late, with the 5% derate on all of its insertion delay, which it shares with no port, "
            f"and the 10 ps hold uncertainty and the flop's hold time on top.")
    sram_pins = count("FIFO SRAM write pins") + count("counter and TTI SRAM pins")
    if sram_pins:
        text.append(
            f"{sram_pins} sit in front of SRAM input pins, {count('FIFO SRAM write pins')} at the write data, "
            f"write address and write enable of the FIFO SRAMs and {count('counter and TTI SRAM pins')} at "
            f"the counter and TTI SRAMs. The SRAM views are typical only and keep their 50 ps hold time at "
            f"FF, where the registers that drive those pins are fast.")
    if hops:
        text.append(
            f"{len(hops)} sit on scan hops, from a flop's output to the next flop's scan input, whose two "
            f"flops sit behind different clock gates. The kit's scan flop checks its scan input whatever "
            f"scan enable is, so func times these hops too. The chains are stitched by location through the "
            f"bit-sliced context rows, which lie side by side, so a hop is short (median "
            f"{statistics.median(spans) if spans else 0:.1f} um between the flops) and mostly runs between "
            f"two context rows of the same unit ({between_rows} of {len(hops)}), each row behind its own "
            f"clock gate. The two clocks share the tree only down to a buffer above both gates, so the "
            f"derates work on the rest of both insertion delays, and the capture clock also arrives "
            f"{statistics.mean(skews) if skews else 0:.1f} ps later on average.")
    lines += [" ".join(text), ""]
    text = [
        f"cl_clk has few of each: no input bus, since the client pins are outputs, {cl_read} buffers at the "
        f"FIFO read address and enable, and fewer context rows, the egress unit's and the FIFO's read side. "
        + ("No buffer is on a path from an SRAM output, whose clock-to-output delay covers hold. "
           if not from_srams else f"{from_srams} buffer paths start at an SRAM output. ")
        + f"{shift_too} of the {len(rx)} rx_clk buffers are needed in shift at FF as well, since the SRAM "
        f"pins and the scan hops are timed in both modes."]
    lines += [" ".join(text), ""]
    return lines


def gate_pattern(gate):
    if not gate:
        return "free branch"
    name = re.sub(r"\.u_icg$", "", gate.replace("\\", ""))
    return re.sub(r"\[\d+\]", "[*]", name)


def branch_kind(hop):
    start, end = hop["start_gate"], hop["end_gate"]
    if start == end:
        return "within one branch"
    if not start:
        return "free branch to gate"
    if not end:
        return "gate to free branch"
    if gate_pattern(start) == gate_pattern(end):
        return "one gate, two rows"
    if gate_pattern(start).split(".")[0] == gate_pattern(end).split(".")[0]:
        return "two gates of one unit"
    return "gates of two units"


KINDS = ("one gate, two rows", "two gates of one unit", "gates of two units", "free branch to gate",
         "gate to free branch")
BINS = (-10, -5, 0, 5, 10, 15, 20, 25)


def bin_index(value):
    for index, edge in enumerate(BINS):
        if value < edge:
            return index
    return len(BINS)


def bin_label(index):
    if index == 0:
        return f"below {BINS[0]}"
    if index == len(BINS):
        return f"{BINS[-1]} and above"
    return f"{BINS[index - 1]} to {BINS[index]}"


def mean(values):
    values = [value for value in values if value is not None]
    return f"{statistics.mean(values):.1f}" if values else ""


def gate_hops(hops, listing):
    """The section on scan hops whose two flops sit behind different clock
    gates: the buffers that each carries and the clock arrivals that ask
    for them."""
    asking = {}
    for end in hops["func"]:
        found = [hops[mode][end][corner] | {"mode": mode} for mode in MODES for corner in CORNERS
                 if hops[mode][end].get(corner)]
        if not found:
            raise LayoutFileError(f"{end} has no hold path in either mode")
        asking[end] = min(found, key=lambda hop: (hop["bare"], hop["mode"], hop["corner"]))
    chained = [hop for hop in asking.values() if "/" in hop["start"]]
    across = [hop for hop in chained if hop["start_gate"] != hop["end_gate"]]
    within = [hop for hop in chained if hop["start_gate"] == hop["end_gate"]]
    for hop in across:
        if "difference" not in hop:
            raise LayoutFileError(f"{hop['end']}: a hop across clock gates without clock arrivals")
    carrying = [hop for hop in across if hop["buffers"]]
    buffers = {name for hop in across for name in hop["buffers"]}
    needed = {name for hop in across if hop["bare"] < 0 for name in hop["buffers"]}
    at = {}
    for hop in across:
        key = f"{hop['mode']} {hop['corner'].upper()}"
        at[key] = at.get(key, 0) + 1

    asked_at = ", ".join(f"{key} for {count}" for key, count in sorted(at.items()))
    lines = ["", "Scan hops across clock gates", "----------------------------", "",
             f"A scan hop runs from a flop's output to the scan input (SI) of the next flop in its chain. "
             f"{len(across)} of the {len(asking)} hops cross clock gates, their two flops sitting behind different "
             f"gates or one of them on a free branch, and {len(carrying)} of those carry {len(buffers)} hold "
             f"buffers, {len(needed)} of them needed at a zero margin. The scan flop checks SI in both modes, so "
             f"each hop is read in the mode and corner where its slack without its hold buffers is lowest, which "
             f"is the one that asks for them ({asked_at}).", "",
             "Launch and capture are the clock arrivals at the two flops, midway between early and late, and the "
             "difference is capture less launch, the skew that the tree builder balances. The check itself "
             "compares the early launch with the late capture and credits back the early and late difference at "
             "the last clock pin that both paths share (the common pin). The check gap is what remains, and it "
             "grows with the tree below the common pin, since the derates work on all of it. Unshared is the "
             "midway delay from the common pin to the two flops, added up.", ""]

    def row(members):
        return [str(len(members)), str(sum(1 for hop in members if hop["buffers"])),
                str(sum(len(hop["buffers"]) for hop in members)),
                str(sum(len(hop["buffers"]) for hop in members if hop["bare"] < 0)),
                mean(hop.get("difference") for hop in members), mean(hop.get("gap") for hop in members),
                mean(hop.get("unshared") for hop in members)]

    header = ["Hops", "With buffers", "Buffers", "Needed", "Difference", "Check gap", "Unshared"]
    rows = [[kind] + row([hop for hop in across if branch_kind(hop) == kind]) for kind in KINDS]
    rows = [line for line in rows if line[1] != "0"]
    rows.append(["all across gates"] + row(across))
    rows.append(["within one branch"] + row(within))
    lines += ["By kind of branch at the two ends, with the hops that stay within one branch for comparison "
              "(mean times in ps):", ""]
    lines += table(["Branches"] + header, rows)

    levels = sorted({hop["level"] for hop in across if hop.get("level") is not None})
    rows = []
    for level in levels:
        members = [hop for hop in across if hop.get("level") == level]
        pins = {}
        for hop in members:
            pins[hop["common"]] = pins.get(hop["common"], 0) + 1
        example = max(sorted(pins), key=lambda name: pins[name]).replace("\\", "")
        rows.append([str(level), example] + row(members))
    unknown = [hop for hop in across if hop.get("level") is None]
    if unknown:
        rows.append(["none", "(different roots)"] + row(unknown))
    lines += ["", "By the level of the common pin below the domain's root (0 is the root multiplexer), with the "
              "pin that most of them share:", ""]
    lines += table(["Level", "Common pin"] + header, rows)

    rows = []
    for index in range(len(BINS) + 1):
        cells = [bin_label(index)]
        for key in ("difference", "gap"):
            members = [hop for hop in across if bin_index(hop[key]) == index]
            cells += [str(len(members)), str(sum(1 for hop in members if hop["buffers"])),
                      str(sum(len(hop["buffers"]) for hop in members))]
        if any(cell != "0" for cell in cells[1:]):
            rows.append(cells)
    lines += ["", "Hops across clock gates by clock arrival difference and by check gap, with the hops that "
              "carry hold buffers and the buffers on them:", ""]
    lines += table(["ps", "Difference: hops", "With buffers", "Buffers", "Check gap: hops", "With buffers",
                    "Buffers"], rows)

    pairs = {}
    for hop in across:
        pairs.setdefault((gate_pattern(hop["start_gate"]), gate_pattern(hop["end_gate"])), []).append(hop)
    order = sorted(pairs, key=lambda pair: (-sum(len(hop["buffers"]) for hop in pairs[pair]), pair))
    shown = 12
    rows = [[launch, capture] + row(pairs[(launch, capture)]) for launch, capture in order[:shown]]
    if len(order) > shown:
        rest = [hop for pair in order[shown:] for hop in pairs[pair]]
        rows.append([f"{len(order) - shown} other pairs", ""] + row(rest))
    lines += ["", "By pair of gates, with row and port indices folded, the pairs with most buffers first:", ""]
    lines += table(["Launch gate", "Capture gate"] + header, rows)

    lines += ["", "Hops that carry hold buffers", "~~~~~~~~~~~~~~~~~~~~~~~~~~~~", "",
              f"{listing.name}, written with this report, lists every hop across clock gates that carries hold "
              f"buffers ({len(carrying)}), by kind of branch and pair of gates, in the mode and corner that ask "
              "for them (times in ps), with the buffers it carries, the launch and capture clock arrivals, their "
              "difference and the gap that the check sees. Gates are named without their cell (u_icg)."]

    def flop(pin):
        return pin.rsplit("/", 1)[0]

    def gate(name):
        return re.sub(r"\.u_icg$", "", name.replace("\\", "")) if name else "free"

    ordered = sorted(carrying, key=lambda hop: (KINDS.index(branch_kind(hop)), gate_pattern(hop["start_gate"]),
                                                gate_pattern(hop["end_gate"]), -len(hop["buffers"]), hop["end"]))
    rows = [[flop(hop["start"]), flop(hop["end"]), str(len(hop["buffers"])), f"{hop['mode']} {hop['corner'].upper()}",
             f"{hop['launch']:.1f}", f"{hop['capture']:.1f}", f"{hop['difference']:.1f}", f"{hop['gap']:.1f}",
             gate(hop["start_gate"]), gate(hop["end_gate"])] for hop in ordered]
    header = ["launch_flop", "capture_flop", "buffers", "mode_corner", "launch_ps", "capture_ps", "difference_ps",
              "check_gap_ps", "launch_gate", "capture_gate"]
    listing.parent.mkdir(parents=True, exist_ok=True)
    listing.write_text("\n".join(["\t".join(header)] + ["\t".join(row) for row in rows]) + "\n")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--paths", type=Path, nargs=2, required=True, metavar=("FUNC", "SHIFT"),
                        help="hold paths through each hold buffer in func and in shift")
    parser.add_argument("--hops", type=Path, nargs=2, required=True, metavar=("FUNC", "SHIFT"),
                        help="hold paths into each scan input in func and in shift")
    parser.add_argument("--def", dest="layout", type=Path, required=True, help="the final layout")
    parser.add_argument("--lef", type=Path, nargs="+", required=True)
    parser.add_argument("--limit", type=float, default=0.08, help="largest share of standard-cell area")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--source", required=True, help="the layout's release and commit, for the head")
    parser.add_argument("--hops-out", type=Path, required=True,
                        help="tab-separated list of the hops across clock gates that carry hold buffers")
    args = parser.parse_args()

    try:
        paths = {mode: read_paths(path) for mode, path in zip(MODES, args.paths)}
        hops = {mode: read_hops(path, paths["func"]) for mode, path in zip(MODES, args.hops)}
        lef = read_lef(args.lef)
        design = read_def(args.layout)
    except (LayoutFileError, KeyError, ValueError, OSError) as error:
        sys.exit(f"hold_report: {error}")
    if set(paths["func"]) != set(paths["shift"]):
        sys.exit("hold_report: the two modes list different hold buffers")
    if set(hops["func"]) != set(hops["shift"]):
        sys.exit("hold_report: the two modes list different scan inputs")

    cell_area = 0.0
    for component in design.components.values():
        cell = lef.macros.get(component.master)
        if cell is None:
            sys.exit(f"hold_report: no LEF for {component.master}")
        if not cell.cls.startswith(("BLOCK",) + PHYSICAL):
            cell_area += cell.width * cell.height
    buffers = paths["func"]
    missing = [name for name in buffers if name not in design.components]
    if missing:
        sys.exit(f"hold_report: {len(missing)} hold buffers are not in {args.layout}, first {missing[0]}")

    def needed(mode, corner, name):
        found = paths[mode][name].get(corner)
        return found is not None and found["slack"] - found["hold_delay"] < 0

    def domain(name):
        for mode in MODES:
            found = paths[mode][name].get("ff")
            if found is not None:
                return found["clock"] if mode == "func" else "scan ports"
        return "no path"

    def share(names):
        area = sum(buffers[name]["area"] for name in names)
        return [str(len(names)), f"{area:.1f}", f"{area / cell_area:.2%}"]

    everything = sorted(buffers)
    any_need = [name for name in everything if any(needed(m, c, name) for m in MODES for c in CORNERS)]
    total_area = sum(buffers[name]["area"] for name in everything)

    lines = [f".. Generated by scripts/hold_report.py (make hold_report) from the final layout of {args.source}.",
             "", "Caracal-FRM hold buffers", "========================", "",
             f"This report is of the final layout of {args.source}.", ""]
    lines += [
        f"The final layout ({args.layout.name}) holds {len(everything)} hold buffers, "
        f"{total_area:.1f} um2 or {total_area / cell_area:.2%} of the {cell_area:.1f} um2 of standard cells "
        f"(fill and taps left out). The budget is under {args.limit:.0%}, so it is "
        f"{'met' if total_area / cell_area < args.limit else 'missed'}.",
        "",
        "Hold buffers are the cells that hold repair adds, named holdN, and those that the last hold round's "
        "branch step puts on the short branch of an end, named hold_branchN (only where an outline's settings "
        "ask for that step). Each is timed with the "
        "sign-off constraints of each mode at each corner, with the final extracted parasitics. It counts for "
        "a mode and corner when the worst hold path through it would miss there without the hold buffers on "
        "that path, that is when the path's slack less their cell delays is below zero. The rest hold the "
        "margin that repair was asked to keep for the flat timing of the chip, above all the last hold round's "
        "margin on sign-off's own parasitics (HOLD_ROUND_MARGIN in the route settings). Hold repair takes "
        "buffers and the kit's hold delay cells (HB*), and the branch step takes the smallest hold delay cell.",
        "",
        "By mode and corner",
        "------------------",
        "",
    ]
    rows = [[mode, corner.upper()] + share([n for n in everything if needed(mode, corner, n)])
            for mode in MODES for corner in CORNERS]
    rows.append(["any", "any"] + share(any_need))
    rows.append(["margin only", ""] + share([n for n in everything if n not in any_need]))
    rows.append(["all", ""] + share(everything))
    lines += table(["Mode", "Corner", "Buffers", "Area (um2)", "Share"], rows)

    lines += ["", "By domain", "---------", "",
              "A buffer's domain is the clock that captures its worst functional hold path. Those on the scan "
              "ports' paths alone, which only shift times, are listed apart.", ""]
    domains = sorted({domain(name) for name in everything})
    rows = []
    for name in domains:
        members = [n for n in everything if domain(n) == name]
        rows.append([name] + share(members)
                    + [str(sum(needed(m, c, n) for n in members)) for m in MODES for c in CORNERS])
    lines += table(["Domain", "Buffers", "Area (um2)", "Share"]
                   + [f"{m} {c.upper()}" for m in MODES for c in CORNERS], rows)

    lines += ["", "The worst hold slack through any hold buffer, in ps:", ""]
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            found = [paths[mode][n][corner] for n in everything if paths[mode][n].get(corner)]
            worst = min(found, key=lambda path: (path["slack"], path["hold_delay"], path["clock"], path["end"])) \
                if found else None
            rows.append([mode, corner.upper(), f"{worst['slack']:.1f}" if worst else "none",
                         worst["end"] if worst else ""])
    lines += table(["Mode", "Corner", "Slack", "Endpoint"], rows)

    lines += path_groups(paths, everything, needed, domain, design)
    try:
        lines += gate_hops(hops, args.hops_out)
    except (LayoutFileError, KeyError) as error:
        sys.exit(f"hold_report: {error}")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print(f"hold_report: {args.out}, {len(everything)} hold buffers, {total_area / cell_area:.2%} of standard-cell area")


if __name__ == "__main__":
    main()
