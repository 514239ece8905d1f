#!/usr/bin/env python3
"""Table of every signal pin of a layout: edge, layer and centre, for the
integration notes."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_files import LayoutFileError, read_def  # noqa: E402

EDGE_ORDER = {"S": 0, "W": 1, "N": 2, "E": 3}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="layout", type=Path, required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--source", required=True, help="what the DEF is, for the table's first lines")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    try:
        design = read_def(args.layout)
    except (LayoutFileError, OSError) as error:
        sys.exit(f"pin_table: {error}")
    x0, y0, x1, y1 = design.die
    rows = []
    for name, pin in design.pins.items():
        if pin.use in ("POWER", "GROUND"):
            continue
        if pin.status not in ("PLACED", "FIXED") or not pin.layer:
            sys.exit(f"pin_table: pin {name} has no place in {args.layout}")
        px0, py0, px1, py1 = pin.rect
        x, y = pin.x + (px0 + px1) / 2, pin.y + (py0 + py1) / 2
        distances = {"W": x - x0, "E": x1 - x, "S": y - y0, "N": y1 - y}
        edge = min(distances, key=distances.get)
        along = x if edge in "SN" else y
        rows.append((EDGE_ORDER[edge], along, name, edge, pin.layer, x, y))
    if not rows:
        sys.exit(f"pin_table: {args.layout} has no signal pins")
    rows.sort()

    lines = [".. Written by scripts/pin_table.py from " + args.source + "; do not edit.", "",
             args.title, "=" * len(args.title), "",
             f"Die {x1 - x0:.3f} x {y1 - y0:.3f} um, origin at the south-west corner. Each pin is given "
             "by the centre of its shape, on the die's edge; south pins run west to east and west pins "
             "south to north.", "",
             ".. list-table::", "   :header-rows: 1", "",
             "   * - Pin", "     - Edge", "     - Layer", "     - x (um)", "     - y (um)"]
    for _, _, name, edge, layer, x, y in rows:
        lines += [f"   * - ``{name}``", f"     - {edge}", f"     - {layer}", f"     - {x:.3f}", f"     - {y:.3f}"]
    args.out.write_text("\n".join(lines) + "\n")
    counts = {}
    for row in rows:
        counts[row[3]] = counts.get(row[3], 0) + 1
    print(f"pin_table: {len(rows)} pins ({', '.join(f'{n} {e}' for e, n in sorted(counts.items()))}) in {args.out}")


if __name__ == "__main__":
    main()
