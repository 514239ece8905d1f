#!/usr/bin/env python3
"""Sets the block's area in a timing model to the die's, from its abstract.

The router writes the area of the cells and macros inside, but a chip's
area reports and floorplanner take a block by its outline.
"""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lib", type=Path, required=True)
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    size = re.search(rf"^MACRO {re.escape(args.top)}\s*$.*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;",
                     args.lef.read_text(), re.M | re.S)
    if not size:
        sys.exit(f"view_area: {args.lef} has no SIZE of macro {args.top}")
    area = float(size.group(1)) * float(size.group(2))
    text = args.lib.read_text()
    cell = re.search(rf"^\s*cell\s*\(\s*\"?{re.escape(args.top)}\"?\s*\)\s*{{", text, re.M)
    if not cell:
        sys.exit(f"view_area: {args.lib} has no cell {args.top}")
    line = re.compile(r"^(\s*area\s*:\s*)[\d.]+(\s*;)", re.M)
    found = line.search(text, cell.end())
    if not found or text.find("pin", cell.end(), found.start()) >= 0:
        sys.exit(f"view_area: cell {args.top} of {args.lib} gives no area ahead of its pins")
    args.lib.write_text(text[:found.start()] + f"{found.group(1)}{area:.3f}{found.group(2)}" + text[found.end():])
    print(f"view_area: {args.lib.name} takes the die's {area:.3f} um2")


if __name__ == "__main__":
    main()
