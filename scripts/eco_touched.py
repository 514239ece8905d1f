#!/usr/bin/env python3
"""Share of the nets and of the signal wire length that a change on a routed layout touched: nets added,
removed or wired anew between the start DEF and the final DEF, and cells added, removed and moved."""

import argparse
import re
import sys
from pathlib import Path


def section(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    end = re.search(rf"^END {name}", text, re.M)
    if start is None or end is None:
        raise ValueError(f"no {name} section")
    return text[start.end():end.start()]


def statements(body):
    for chunk in body.split(";"):
        chunk = chunk.strip()
        if chunk.startswith("- "):
            yield chunk[2:]


def wire_length(routing, units):
    """Length of a net's routed segments in um: each ( x y ) point after the first of a run."""
    total = 0
    for run in re.split(r"\b(?:ROUTED|NEW)\b", routing)[1:]:
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", run)
        last = None
        for x, y in points:
            if last is not None:
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                total += abs(x - last[0]) + abs(y - last[1])
            else:
                x, y = int(x), int(y)
            last = (x, y)
    return total / units


def read(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    nets = {}
    for entry in statements(section(text, "NETS")):
        name = entry.split()[0]
        routing = entry[entry.find("+ ROUTED"):] if "+ ROUTED" in entry else ""
        pins = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry[:entry.find("+")] if "+" in entry else entry)))
        nets[name] = (pins, " ".join(routing.split()), wire_length(routing, units))
    cells = {}
    for entry in statements(section(text, "COMPONENTS")):
        words = entry.split()
        found = re.search(r"\+ (?:PLACED|FIXED|LOCKED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        cells[words[0]] = (words[1], found.groups() if found else None)
    return nets, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the start layout")
    parser.add_argument("--final", required=True, help="DEF of the changed layout")
    args = parser.parse_args()
    try:
        start_nets, start_cells = read(args.start)
        final_nets, final_cells = read(args.final)
    except (OSError, ValueError, AttributeError) as error:
        sys.exit(f"eco_touched: {error}")

    def fill(name):
        return name.startswith("FILLER")

    added = [name for name in final_nets if name not in start_nets]
    removed = [name for name in start_nets if name not in final_nets]
    rewired = [name for name in final_nets if name in start_nets and final_nets[name][1] != start_nets[name][1]]
    repinned = [name for name in rewired if final_nets[name][0] != start_nets[name][0]]
    touched_length = sum(final_nets[name][2] for name in added + rewired)
    total_length = sum(entry[2] for entry in final_nets.values())
    cells_added = [name for name in final_cells if name not in start_cells and not fill(name)]
    cells_removed = [name for name in start_cells if name not in final_cells and not fill(name)]
    moved = [name for name in final_cells if name in start_cells and not fill(name)
             and final_cells[name][1] != start_cells[name][1]]
    resized = [name for name in final_cells if name in start_cells and not fill(name)
               and final_cells[name][0] != start_cells[name][0]]

    print("figure\tvalue")
    print(f"nets in the final layout\t{len(final_nets)}")
    print(f"nets added\t{len(added)}")
    print(f"nets removed\t{len(removed)}")
    print(f"start nets wired anew\t{len(rewired)}")
    print(f"of those, with pins changed\t{len(repinned)}")
    print(f"share of nets touched\t{100.0 * (len(added) + len(rewired)) / len(final_nets):.2f}%")
    print(f"signal wire length, um\t{total_length:.0f}")
    print(f"wire length on touched nets, um\t{touched_length:.0f}")
    print(f"share of wire length touched\t{100.0 * touched_length / total_length:.2f}%")
    print(f"cells added, fill aside\t{len(cells_added)}")
    print(f"cells removed, fill aside\t{len(cells_removed)}")
    print(f"start cells moved\t{len(moved)}")
    print(f"start cells resized\t{len(resized)}")


if __name__ == "__main__":
    main()
