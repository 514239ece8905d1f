#!/usr/bin/env python3
"""Reads the hand-off GDS back in KLayout and holds it to the abstract LEF: outline and pins."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db


class LefError(Exception):
    pass


class Tokens:
    """Words of a LEF file with their line numbers, read statement by statement."""

    def __init__(self, path):
        self.words = []
        for number, line in enumerate(path.read_text().splitlines(), 1):
            line = line.split("#", 1)[0].replace(";", " ; ")
            self.words += [(word, number) for word in line.split()]
        self.position = 0

    def peek(self):
        if self.position >= len(self.words):
            raise LefError("the file ends inside the macro")
        return self.words[self.position]

    def take(self, count=1):
        words = []
        for _ in range(count):
            words.append(self.peek()[0])
            self.position += 1
        return words

    def statement(self):
        words = []
        while (word := self.take()[0]) != ";":
            words.append(word)
        return words

    def skip_section(self, name):
        while self.take() != ["END"] or self.peek()[0] != name:
            pass
        self.take()


def read_lef(path, top):
    """SIZE, ORIGIN, FOREIGN and the pins' rectangles by layer of one macro. Any statement of
    the macro that this reader doesn't know stops it, so that nothing is passed over."""
    tokens = Tokens(path)
    macro = {"pins": {}, "origin": (0.0, 0.0), "foreign": None, "size": None}

    # Statements ahead of the macro
    while tokens.peek()[0] != "MACRO":
        if tokens.peek()[0] in {"UNITS", "PROPERTYDEFINITIONS"}:
            tokens.skip_section(tokens.take()[0])
        else:
            tokens.statement()
    name = tokens.take(2)[1]
    if name != top:
        raise LefError(f"macro {name}, not {top}")

    while True:
        word, number = tokens.peek()
        if word == "END":
            if tokens.take(2)[1] != top:
                raise LefError(f"line {number}: END of another macro than {top}")
            return macro
        if word == "PIN":
            name = tokens.take(2)[1]
            macro["pins"][name] = read_pin(tokens, name)
        elif word == "OBS":
            tokens.take()
            while tokens.peek()[0] != "END":
                tokens.statement()
            tokens.take()
        elif word in {"CLASS", "SYMMETRY", "SITE"}:
            tokens.statement()
        elif word == "FOREIGN":
            words = tokens.statement()
            macro["foreign"] = (words[1], tuple(float(value) for value in words[2:4]) or (0.0, 0.0))
        elif word == "ORIGIN":
            macro["origin"] = tuple(float(value) for value in tokens.statement()[1:3])
        elif word == "SIZE":
            words = tokens.statement()
            if len(words) != 4 or words[2] != "BY":
                raise LefError(f"line {number}: SIZE {' '.join(words[1:])}")
            macro["size"] = (float(words[1]), float(words[3]))
        else:
            raise LefError(f"line {number}: {word} in the macro")


def read_pin(tokens, name):
    pin = {"rects": [], "use": "SIGNAL"}
    while True:
        word, number = tokens.peek()
        if word == "END":
            if tokens.take(2)[1] != name:
                raise LefError(f"line {number}: END of another pin than {name}")
            return pin
        if word == "PORT":
            tokens.take()
            layer = None
            while tokens.peek()[0] != "END":
                number = tokens.peek()[1]
                words = tokens.statement()
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and layer and len(words) == 5:
                    pin["rects"].append((layer, tuple(float(value) for value in words[1:])))
                else:
                    raise LefError(f"line {number}: {' '.join(words)} in a port of {name}")
            tokens.take()
        elif word == "USE":
            pin["use"] = tokens.statement()[1]
        elif word in {"DIRECTION", "SHAPE"} or word.startswith("ANTENNA"):
            tokens.statement()
        else:
            raise LefError(f"line {number}: {word} in pin {name}")


def layer_map(tech):
    """GDS layer and datatype of each LEF layer name, with its .PIN and .LABEL twins, from the
    kit's KLayout technology."""
    text = ElementTree.parse(tech).getroot().findtext("reader-options/lefdef/layer-map") or ""
    return {name: (int(layer), int(datatype))
            for name, layer, datatype in re.findall(r"'(\S+) : (\d+)/(\d+)'", text)}


def inside(box, rect):
    return rect.left <= box.left and rect.bottom <= box.bottom and box.right <= rect.right and box.top <= rect.top


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", type=Path, required=True)
    parser.add_argument("--lef", type=Path, required=True, help="the block's abstract")
    parser.add_argument("--tech", type=Path, required=True, help="the kit's KLayout technology file")
    parser.add_argument("--top", default="caracal_frm")
    args = parser.parse_args()

    failed = 0

    def report(passed, text):
        nonlocal failed
        print(f"{'PASS' if passed else 'FAIL'}  gds: {text}", flush=True)
        failed += not passed

    missing = [str(path) for path in [args.gds, args.lef, args.tech] if not path.is_file() or not path.stat().st_size]
    if missing:
        report(False, f"missing or empty: {' '.join(missing)}")
        sys.exit(1)
    try:
        macro = read_lef(args.lef, args.top)
    except (LefError, ValueError, IndexError) as error:
        report(False, f"{args.lef} can't be read: {error}")
        sys.exit(1)
    layers = layer_map(args.tech)
    layout = db.Layout()
    try:
        layout.read(str(args.gds))
    except RuntimeError as error:
        report(False, f"{args.gds} can't be read: {error}")
        sys.exit(1)

    # Outline: the top cell's extent against SIZE from ORIGIN, to the GDS's grid
    tops = [cell.name for cell in layout.top_cells()]
    top = layout.cell(args.top)
    if tops != [args.top] or top is None:
        report(False, f"top cells {tops}, not {args.top} alone")
        sys.exit(1)
    width, height = macro["size"] or (0, 0)
    x, y = (0.0 - value for value in macro["origin"])
    outline = db.DBox(x, y, x + width, y + height)
    extent = top.dbbox()
    grid = layout.dbu
    same = all(abs(a - b) < grid for a, b in zip([extent.left, extent.bottom, extent.right, extent.top],
                                                  [outline.left, outline.bottom, outline.right, outline.top]))
    foreign = macro["foreign"] == (args.top, (0.0, 0.0))
    report(same and foreign,
           f"top cell {args.top} spans {extent.left:g} {extent.bottom:g} {extent.right:g} {extent.top:g} um, "
           f"the LEF's SIZE {width:g} BY {height:g} at {outline.left:g} {outline.bottom:g}, "
           f"FOREIGN {macro['foreign'][0] if macro['foreign'] else 'missing'}")

    # Pin shapes and labels of the top cell on every layer that can have them
    def shapes(suffix):
        found = {}
        for name in {name[:-len(suffix)] for name in layers if name.endswith(suffix)}:
            index = layout.find_layer(*layers[f"{name}{suffix}"])
            found[name] = [] if index is None else list(top.shapes(index).each())
        return found

    pin_shapes = shapes(".PIN")
    labels = shapes(".LABEL")
    used = sorted({layer for pin in macro["pins"].values() for layer, _ in pin["rects"]})
    unmapped = [layer for layer in used if layer not in pin_shapes or layer not in labels]
    if unmapped:
        report(False, f"the technology maps no pins or labels of {' '.join(unmapped)}")
    pin_layers = ", ".join(f"{name} {'/'.join(map(str, layers[name + '.PIN']))}"
                           for name in used if name not in unmapped)

    # Compared on the GDS's grid, in its integer units
    rects = [(name, layer, db.DBox(*rect).to_itype(grid))
             for name, pin in macro["pins"].items() for layer, rect in pin["rects"]]
    bare = [f"{name} {layer} {rect.to_dtype(grid)}" for name, layer, rect in rects
            if not any(inside(shape.bbox(), rect) for shape in pin_shapes.get(layer, []) if not shape.is_text())]
    report(not bare and bool(rects),
           f"{len(rects) - len(bare)} of {len(rects)} rectangles of the LEF's {len(macro['pins'])} pins hold a pin "
           f"shape on their layer ({pin_layers}){', first without: ' + ', '.join(bare[:3]) if bare else ''}")

    unlabelled = []
    for name, pin in macro["pins"].items():
        if not any(text.text_string == name and rect.contains(text.text_pos)
                   for label, layer, rect in rects if label == name
                   for text in labels.get(layer, []) if text.is_text()):
            unlabelled.append(name)
    report(not unlabelled,
           f"{len(macro['pins']) - len(unlabelled)} of {len(macro['pins'])} LEF pins have a label of their name "
           f"inside one of their rectangles{', first without: ' + ', '.join(unlabelled[:3]) if unlabelled else ''}")

    # Nothing in the GDS that the LEF doesn't have
    stray = [f"{layer} {shape.dbbox()}" for layer, found in pin_shapes.items() for shape in found
             if not shape.is_text() and not any(inside(shape.bbox(), rect)
                                                for _, other, rect in rects if other == layer)]
    count = sum(1 for found in pin_shapes.values() for shape in found if not shape.is_text())
    report(not stray, f"{count - len(stray)} of the GDS's {count} pin shapes lie inside a LEF pin's rectangle"
                      f"{', first outside: ' + ', '.join(stray[:3]) if stray else ''}")
    foreign_labels = [f"{text.text_string} {layer} {text.text_dpos}" for layer, found in labels.items()
                      for text in found if text.is_text()
                      and not any(rect.contains(text.text_pos) for name, other, rect in rects
                                  if other == layer and name == text.text_string)]
    count = sum(1 for found in labels.values() for text in found if text.is_text())
    report(not foreign_labels, f"{count - len(foreign_labels)} of the GDS's {count} pin labels lie inside a "
                               f"rectangle of the LEF pin they name"
                               f"{', first not: ' + ', '.join(foreign_labels[:3]) if foreign_labels else ''}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
