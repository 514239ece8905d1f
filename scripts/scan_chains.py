#!/usr/bin/env python3
"""Orders the placed scan flops into balanced chains by clock domain, branch and place.

A branch is the set of flops behind one clock gate, or on a domain's free
clock net: the clock_net column of the placement's listing. Each domain is
walked one branch at a time, so that a chain passes from one branch to
another only where a branch ends, and the hold check of a hop then sees two
flops whose clock paths part low in the tree. The next branch is the one
nearest to where the last one ended, and each branch is toured from its flop
nearest to that point by nearest neighbour, then shortened by 2-opt moves
within a window. The domains follow each other from west to east. That
sequence is cut into chains of equal length, so a chain holds one domain, or
the end of one and the start of the next, with a lockup latch between them.
"""

import argparse
import csv
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_files import LayoutFileError, read_settings, setting  # noqa: E402


def plain(name):
    return name.replace("\\", "")


def read_cells(path):
    with open(path, newline="") as text:
        rows = list(csv.DictReader(text, delimiter="\t"))
    if not rows:
        raise LayoutFileError(f"{path}: no scan flops")
    cells = []
    for row in rows:
        if not row["clock_root"]:
            raise LayoutFileError(f"{row['instance']}: clock reaches no port")
        cells.append({
            "name": row["instance"],
            "x": float(row["x"]),
            "y": float(row["y"]),
            "domain": row["clock_root"],
            "clock_net": row["clock_net"],
        })
    return cells


def distance(first, second):
    return abs(first["x"] - second["x"]) + abs(first["y"] - second["y"])


def nearest_neighbour(cells, start):
    """Tour of the cells from the one nearest to start, always to the nearest left."""
    left = list(cells)
    first = min(range(len(left)), key=lambda i: distance(left[i], start))
    order = [left.pop(first)]
    while left:
        last = order[-1]
        index = min(range(len(left)), key=lambda i: distance(left[i], last))
        order.append(left.pop(index))
    return order


def two_opt(order, window, passes):
    """Reverses stretches of the tour up to window long while that shortens it."""
    for _ in range(passes):
        improved = False
        for i in range(len(order) - 2):
            a, b = order[i], order[i + 1]
            for j in range(i + 2, min(len(order) - 1, i + window)):
                c, d = order[j], order[j + 1]
                gain = distance(a, b) + distance(c, d) - distance(a, c) - distance(b, d)
                if gain > 1e-6:
                    order[i + 1:j + 1] = reversed(order[i + 1:j + 1])
                    a, b = order[i], order[i + 1]
                    improved = True
        if not improved:
            break
    return order


def domain_sequence(cells, here, window, passes):
    """The domain's flops, one branch at a time, from the branch nearest to here."""
    branches = {}
    for cell in cells:
        branches.setdefault(cell["clock_net"], []).append(cell)
    sequence = []
    while branches:
        net = min(branches, key=lambda name: (min(distance(cell, here) for cell in branches[name]), name))
        tour = two_opt(nearest_neighbour(branches.pop(net), here), window, passes)
        sequence += tour
        here = tour[-1]
    return sequence


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--cells", type=Path, required=True, help="scan flops of the placement")
    parser.add_argument("--settings", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        count = setting(settings, "SCAN_CHAINS", int)
        balance = setting(settings, "SCAN_BALANCE", float)
        window = setting(settings, "SCAN_TOUR_WINDOW", int)
        passes = setting(settings, "SCAN_TOUR_PASSES", int)
        sync_first = re.compile(setting(settings, "SCAN_SYNC_FIRST_STAGE"))
        cells = read_cells(args.cells)
    except (LayoutFileError, KeyError, OSError) as error:
        sys.exit(f"scan_chains: {error}")

    for cell in cells:
        cell["sync_first"] = bool(sync_first.search(plain(cell["name"])))

    # Domains from west to east by their mean place, each from where the last ended
    domains = {}
    for cell in cells:
        domains.setdefault(cell["domain"], []).append(cell)
    order = sorted(domains, key=lambda name: sum(c["x"] for c in domains[name]) / len(domains[name]))
    sequence = []
    here = min(domains[order[0]], key=lambda cell: (cell["x"], cell["y"]))
    for name in order:
        sequence += domain_sequence(domains[name], here, window, passes)
        here = sequence[-1]

    lengths = [len(cells) // count + (1 if chain < len(cells) % count else 0) for chain in range(count)]
    chains = []
    start = 0
    for length in lengths:
        part = sequence[start:start + length]
        start += length
        segments = []
        for cell in part:
            if segments and segments[-1][0]["domain"] == cell["domain"]:
                segments[-1].append(cell)
            else:
                segments.append([cell])
        chains.append(segments)

    # No chain ends on a synchronizer's first stage, and none leaves one for
    # a lockup latch, since that stage must feed the next flop alone.
    for chain in chains:
        for segment in chain:
            if segment[-1]["sync_first"]:
                others = [i for i, cell in enumerate(segment) if not cell["sync_first"]]
                if not others:
                    sys.exit("scan_chains: a chain segment holds synchronizer first stages only")
                segment.append(segment.pop(others[-1]))

    rows = []
    print(f"{'chain':>5} {'flops':>6} {'lockups':>7} {'branch changes':>14} {'wire um':>8}  domains")
    changes_all = 0
    wire_all = 0.0
    for number, chain in enumerate(chains):
        position = 0
        wire = 0.0
        changes = 0
        previous = None
        for segment_index, segment in enumerate(chain):
            if segment_index > 0:
                launch = chain[segment_index - 1][-1]
                rows.append([number, position, "lockup", f"scan_lockup_{number}_{segment_index}",
                             launch["clock_net"], f"{launch['x']:.3f}", f"{launch['y']:.3f}"])
                position += 1
            for cell in segment:
                if previous is not None:
                    wire += distance(previous, cell)
                    changes += previous["clock_net"] != cell["clock_net"]
                previous = cell
                rows.append([number, position, "flop", cell["name"], cell["clock_net"],
                             f"{cell['x']:.3f}", f"{cell['y']:.3f}"])
                position += 1
        flops = sum(len(segment) for segment in chain)
        names = " ".join(f"{segment[0]['domain']}:{len(segment)}" for segment in chain)
        print(f"{number:5d} {flops:6d} {len(chain) - 1:7d} {changes:14d} {wire:8.0f}  {names}")
        changes_all += changes
        wire_all += wire

    sizes = [sum(len(segment) for segment in chain) for chain in chains]
    spread = (max(sizes) - min(sizes)) / (sum(sizes) / len(sizes))
    print(f"flops {sum(sizes)}, chains {len(chains)}, longest {max(sizes)}, shortest {min(sizes)}, "
          f"spread {spread:.1%} (limit {balance:.0%}), hops between branches {changes_all}, wire {wire_all:.0f} um")
    if spread > balance:
        sys.exit("scan_chains: chains are not balanced")

    with open(args.out, "w", newline="") as text:
        writer = csv.writer(text, delimiter="\t", lineterminator="\n")
        writer.writerow(["chain", "position", "kind", "instance", "clock_net", "x", "y"])
        writer.writerows(rows)


if __name__ == "__main__":
    main()
