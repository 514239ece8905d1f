#!/usr/bin/env python3
"""Draws the cells of a layout from its DEF with every spare group marked."""

import argparse
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_files import LayoutFileError, read_lef  # noqa: E402
from spare_cells import KINDS, PHYSICAL, Layout, check_spares, find_spares, used_ties  # noqa: E402

# A cell is about a pixel high at 800 pixels across the die, so each group
# is marked by a square of this size at its centre, and each used spare by
# a box of at least USED_SIZE around its cell.
MARK_SIZE = 4.0
USED_SIZE = 1.6

# Labels are about this wide per character at the view's text size of 3 um.
TEXT_SIZE = 3.0
CHARACTER_WIDTH = 2.4

# Groups at the die's edges reach past it, so the picture keeps a margin on
# every side, and the legend goes in lines below the die.
MARGIN = MARK_SIZE
LEGEND_LINE = 5.0
LEGEND = (("spares", "group with every spare free"), ("given", "group that gave cells"),
          ("used", "used spare or tie cell"))

# Layer, fill, frame, dither pattern (0 solid, 1 hollow, 5 hatched) and
# frame width in pixels, in the order of drawing
STYLES = {
    "blockages": (db.LayerInfo(2, 0), 0xF0C890, 0xC09050, 5, 1),
    "cells": (db.LayerInfo(3, 0), 0xB8B8B8, 0xB8B8B8, 0, 1),
    "macros": (db.LayerInfo(4, 0), 0x707070, 0x303030, 0, 1),
    "spares": (db.LayerInfo(5, 0), 0xE00000, 0xE00000, 0, 1),
    "given": (db.LayerInfo(7, 0), 0x0040E0, 0x0040E0, 1, 2),
    "used": (db.LayerInfo(8, 0), 0x0040E0, 0x001870, 0, 1),
    "legend": (db.LayerInfo(9, 0), 0x000000, 0x000000, 0, 1),
}


def label(shapes, text, x, y, right_edge):
    """Puts a label right of x, or left of it where it would pass the right edge."""
    item = db.DText(text, db.DTrans(db.DVector(x, y)))
    item.valign = db.VAlign.VAlignBottom
    if x + len(text) * CHARACTER_WIDTH > right_edge:
        item.halign = db.HAlign.HAlignRight
        item.trans = db.DTrans(db.DVector(x - MARK_SIZE - 1.0, y))
    shapes.insert(item)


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
        check_spares(design, groups, list(KINDS))
        ties = used_ties(design, groups)
        if not design.die:
            raise LayoutFileError(f"{args.def_file} has no DIEAREA")
    except (LayoutFileError, OSError) as error:
        print(f"spare_picture: {error}")
        return 1
    die = db.DBox(*design.die)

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

    # Used spares and ties
    used = {spare.name: spare.group for group in groups.values() for spare in group["spares"] if not spare.free}
    used.update({name: label for label, _, name, _, _ in ties})
    for name in used:
        x0, y0, x1, y1 = design.box(name)
        box = db.DBox(x0, y0, x1, y1)
        box = box.enlarged(max(0.0, (USED_SIZE - box.width()) / 2), max(0.0, (USED_SIZE - box.height()) / 2))
        shapes["used"].insert(box)

    # Group marks, hollow where the group gave cells
    given = set(used.values())
    half = MARK_SIZE / 2
    for name, group in groups.items():
        layer = shapes["given" if name in given else "spares"]
        layer.insert(db.DBox(group["x"] - half, group["y"] - half, group["x"] + half, group["y"] + half))
        label(layer, name, group["x"] + half + 0.5, group["y"] - half, die.right + MARGIN)

    # Legend below the die, in as many lines as its width needs
    key_x, key_y = die.left, die.bottom - MARGIN - LEGEND_LINE
    right = die.right + MARGIN
    for layer, text in LEGEND:
        width = MARK_SIZE + len(text) * CHARACTER_WIDTH
        if key_x > die.left and key_x + width > die.right:
            key_x, key_y = die.left, key_y - LEGEND_LINE
        size = USED_SIZE if layer == "used" else MARK_SIZE * 0.75
        shapes[layer].insert(db.DBox(key_x, key_y, key_x + size, key_y + size))
        item = db.DText(text, db.DTrans(db.DVector(key_x + MARK_SIZE, key_y)))
        item.valign = db.VAlign.VAlignBottom
        shapes["legend"].insert(item)
        right = max(right, key_x + width)
        key_x += width + MARK_SIZE

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-font", "1")
    view.set_config("default-text-size", f"{TEXT_SIZE:g}")
    view.set_config("drawing-workers", "1")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for info, fill, frame, pattern, width in STYLES.values():
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color, node.frame_color, node.dither_pattern, node.width = fill, frame, pattern, width
        view.insert_layer(view.end_layers(), node)

    area = db.DBox(die.left - MARGIN, key_y - 1.0, right, die.top + MARGIN)
    height = round(args.width * area.height() / area.width())
    args.out.parent.mkdir(parents=True, exist_ok=True)
    view.save_image_with_options(str(args.out), args.width, height, 0, 0, 0, area, False)
    print(f"spare_picture: {args.out}, {len(groups)} spare groups marked on {args.def_file}, "
          f"{len(given)} of them gave cells ({len(used)} used)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
