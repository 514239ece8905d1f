#!/usr/bin/env python3
"""Draws the cells of a layout from its DEF with every spare group marked."""

import argparse
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_files import LayoutFileError, read_lef  # noqa: E402
from spare_cells import PHYSICAL, Layout, find_spares  # noqa: E402

# A cell is about a pixel high at 800 pixels across the die, so each group
# is marked by a red square of this size at its centre.
MARK_SIZE = 4.0

# Layer, fill, frame and dither pattern (0 solid, 5 hatched)
STYLES = {
    "blockages": (db.LayerInfo(2, 0), 0xF0C890, 0xC09050, 5),
    "cells": (db.LayerInfo(3, 0), 0xB8B8B8, 0xB8B8B8, 0),
    "macros": (db.LayerInfo(4, 0), 0x707070, 0x303030, 0),
    "spares": (db.LayerInfo(5, 0), 0xE00000, 0xE00000, 0),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--lef", type=Path, nargs="+", required=True)
    parser.add_argument("--width", type=int, default=800, help="pixels across")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    try:
        design = Layout(args.def_file, read_lef(args.lef))
        groups = find_spares(design)
        die = design.die
    except (LayoutFileError, OSError) as error:
        print(f"spare_picture: {error}")
        return 1

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("spare_groups")
    shapes = {name: top.shapes(layout.layer(style[0])) for name, style in STYLES.items()}
    for box in design.blockages:
        shapes["blockages"].insert(db.DBox(*box))

    # Cells, without fillers and taps
    for name, (master, x, *_) in design.components.items():
        cell = design.macro(master)
        if x is None or cell.cls in PHYSICAL:
            continue
        shapes["macros" if cell.cls.startswith("BLOCK") else "cells"].insert(db.DBox(*design.box(name)))

    # Group marks, with the group's name beside each
    half = MARK_SIZE / 2
    for label, group in groups.items():
        shapes["spares"].insert(db.DBox(group["x"] - half, group["y"] - half, group["x"] + half, group["y"] + half))
        shapes["spares"].insert(db.DText(label, db.DTrans(db.DVector(group["x"] + half + 0.5, group["y"] - half))))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-font", "1")
    view.set_config("default-text-size", "3")
    view.show_layout(layout, False)
    view.max_hier()
    for info, fill, frame, pattern in STYLES.values():
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color, node.frame_color, node.dither_pattern = fill, frame, pattern
        view.insert_layer(view.end_layers(), node)

    area = db.DBox(*die)
    height = round(args.width * area.height() / area.width())
    args.out.parent.mkdir(parents=True, exist_ok=True)
    view.save_image_with_options(str(args.out), args.width, height, 0, 0, 0, area, False)
    print(f"spare_picture: {args.out}, {len(groups)} spare groups marked on {args.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
