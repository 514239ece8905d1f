#!/usr/bin/env python3
"""Holds a layout to the targets on threshold voltage, hold buffers and utilization."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from floorplan import cell_areas, core_box  # noqa: E402
from layout_files import LayoutFileError, read_def, read_lef, read_settings, setting  # noqa: E402

PHYSICAL = ("CORE SPACER", "CORE WELLTAP", "CORE ENDCAP")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", type=Path, required=True)
    parser.add_argument("--netlist", type=Path, required=True, help="the synthesized netlist")
    parser.add_argument("--lef", type=Path, nargs="+", required=True)
    parser.add_argument("--settings", type=Path, nargs="+", required=True)
    args = parser.parse_args()

    failed = []

    def item(name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:24s} {detail}")
        if not passed:
            failed.append(name)

    try:
        settings = read_settings(*args.settings)
        lef = read_lef(args.lef)
        design = read_def(args.layout)
        hold_name = re.compile(" ".join(setting(settings, "HOLD_BUFFER_NAME", list)))

        # Standard cells, without fill and taps
        cells = 0
        slvt = 0
        area = 0.0
        hold_count = 0
        hold_area = 0.0
        physical_area = 0.0
        macro_area = 0.0
        for component in design.components.values():
            cell = lef.macros.get(component.master)
            if cell is None:
                raise LayoutFileError(f"no LEF for {component.master}")
            size = cell.width * cell.height
            if cell.cls.startswith("BLOCK"):
                macro_area += size
                continue
            if cell.cls.startswith(PHYSICAL):
                if not cell.cls.startswith("CORE SPACER"):
                    physical_area += size
                continue
            cells += 1
            area += size
            if component.master.endswith("_ASAP7_75t_SL"):
                slvt += 1
            if hold_name.fullmatch(component.name) and component.master.startswith(("BUF", "HB")):
                hold_count += 1
                hold_area += size
        if not cells:
            raise LayoutFileError(f"{args.layout}: no standard cells")

        limit = setting(settings, "SLVT_SHARE_LIMIT", float)
        item("SLVT share", slvt / cells <= limit,
             f"{slvt} of {cells} cells, {slvt / cells:.1%} (limit {limit:.0%})")
        limit = setting(settings, "HOLD_BUFFER_SHARE_LIMIT", float)
        item("hold buffers", hold_area / area < limit,
             f"{hold_count} buffers, {hold_area:.1f} of {area:.1f} um2, {hold_area / area:.2%} (under {limit:.0%})")

        # The starting utilization is the synthesized netlist's over this
        # layout's core; the rest is what taps, the trees and repair added.
        x0, y0, x1, y1 = core_box(settings, lef)
        core = (x1 - x0) * (y1 - y0)
        standard, macros = cell_areas(args.netlist, lef)
        start = (standard + sum(cell.width * cell.height for cell in macros.values())) / core
        target = setting(settings, "CORE_UTILIZATION", float)
        tolerance = setting(settings, "UTILIZATION_TOLERANCE", float)
        item("starting utilization", abs(start - target) <= tolerance,
             f"{start:.1%} of {core:.0f} um2 (target {target:.0%} within {tolerance:.0%})")
        final = (area + physical_area + macro_area) / core
        print(f"INFO  {'utilization':24s} {final:.1%} with taps, clock trees, repair and scan "
              f"({area:.0f} um2 of cells, {physical_area:.0f} of taps, {macro_area:.0f} of macros)")
    except (LayoutFileError, KeyError, ValueError, OSError, re.error) as error:
        print(f"FAIL  {'input':24s} cannot check: {error}")
        sys.exit(1)

    if failed:
        print(f"check_cells: {len(failed)} failed: {', '.join(failed)}")
        sys.exit(1)
    print("check_cells: all passed")


if __name__ == "__main__":
    main()
