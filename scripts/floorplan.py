#!/usr/bin/env python3
"""Outline, macro places and pin places of the block's floorplan."""

import argparse
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_files import (LayoutFileError, port_bits, read_lef, read_netlist_instances,  # noqa: E402
                          read_netlist_ports, read_settings, setting)

FIFO_MACRO = "sram_1r1w_128x64"
TTI_MACRO = "fakeram_256x64"
COUNTER_MACRO = "fakeram7_256x32"


def cell_areas(netlist, lef):
    standard = 0.0
    macros = {}
    unknown = set()
    for master, name in read_netlist_instances(netlist):
        cell = lef.macros.get(master)
        if cell is None:
            unknown.add(master)
        elif cell.cls.startswith("BLOCK"):
            macros[name] = cell
        else:
            standard += cell.width * cell.height
    if unknown:
        raise LayoutFileError(f"no LEF for {' '.join(sorted(unknown))}")
    return standard, macros


def core_box(settings, lef):
    site_width, row_height = lef.sites[setting(settings, "SITE")]
    space = setting(settings, "CORE_SPACE", float)
    width = setting(settings, "CORE_SITES", int) * site_width
    height = setting(settings, "CORE_ROWS", int) * row_height
    return (space, space, space + width, space + height)


def die_box(settings, lef):
    x0, y0, x1, y1 = core_box(settings, lef)
    return (0.0, 0.0, x1 + x0, y1 + y0)


# Outline

def outline(args):
    settings = read_settings(*args.settings)
    lef = read_lef(args.lef)
    standard, macros = cell_areas(args.netlist, lef)
    macro_area = sum(cell.width * cell.height for cell in macros.values())
    utilization = setting(settings, "CORE_UTILIZATION", float)
    aspect = args.aspect or setting(settings, "CORE_ASPECT", float)
    site = setting(settings, "SITE")
    site_width, row_height = lef.sites[site]

    # The 2:1 block took its sites from the aspect; the square takes them
    # from the area over the rows' height, which keeps 50% to a site.
    core_area = (standard + macro_area) / utilization
    height = math.sqrt(core_area / aspect)
    rows = round(height / row_height)
    if args.plan:
        sites = round(core_area / (rows * row_height) / site_width)
    else:
        sites = round(aspect * rows * row_height / site_width)
    width = sites * site_width
    height = rows * row_height

    print(f"standard cells of the netlist   {standard:10.1f} um2")
    for name, cell in sorted(macros.items()):
        print(f"  {cell.name:28s} {cell.width:6.2f} x {cell.height:5.2f}  {name}")
    print(f"macros, {len(macros)}                       {macro_area:10.1f} um2")
    print(f"core at {utilization:.0%} utilization         {core_area:10.1f} um2")
    print(f"height sqrt(area / {aspect:g})          {math.sqrt(core_area / aspect):10.2f} um")
    print(f"rows of {row_height} um               {rows:10d}  ({height:.2f} um)")
    print(f"sites of {site_width} um                {sites:10d}  ({width:.2f} um)")
    print(f"starting utilization             {(standard + macro_area) / (width * height):10.1%}")
    space = setting(settings, "CORE_SPACE", float)
    print(f"die                              {width + 2 * space:.3f} x {height + 2 * space:.3f} um, "
          f"{(width + 2 * space) * (height + 2 * space):.1f} um2")

    lines = [f"# Core outline, written by scripts/floorplan.py outline from {args.netlist}",
             f"# (standard cells {standard:.1f} um2, macros {macro_area:.1f} um2)",
             f"set CORE_ROWS {rows}",
             f"set CORE_SITES {sites}"]
    if args.plan:
        lines += outline_plan(args, settings, lef, rows * row_height, width)
    text = "\n".join(lines) + "\n"
    if args.write and args.write.exists():
        same = args.write.read_text().splitlines()[2:] == text.splitlines()[2:]
        print(f"{args.write} is kept: it {'agrees' if same else 'differs'} with this derivation")
        if not same:
            sys.exit(f"floorplan: {args.write} differs from the derivation; it is fixed once derived")
    elif args.write:
        args.write.write_text(text)
        print(f"written {args.write}")


def outline_plan(args, settings, lef, core_height, core_width):
    """The settings of an outline of its own: aspect, pin pitches, the macro
    plan and the west pins' clearance below it."""
    pitch = float(setting(settings, "VERTICAL_TRACK", list)[0])
    margin = setting(settings, "PIN_CORNER_MARGIN", float)
    south = 268
    south_pitch = on_grid((core_width - 2 * margin) / (south - 1), pitch)
    depth = max(lef.macros[m].height for m in (TTI_MACRO, COUNTER_MACRO))
    if args.plan == "fifo_row":
        depth += lef.macros[FIFO_MACRO].height + args.stack_gap
    clearance = depth + args.west_pin_margin
    print(f"south pins, {south}, at {south_pitch:.3f} um ({south_pitch * (south - 1):.2f} um in all)")
    print(f"west pins at {args.west_pin_pitch:.3f} um below {depth:.2f} um of SRAMs ({args.plan}), "
          f"clearance {clearance:.2f} um of {core_height:.2f}")
    return ["",
            "# Aspect, pins and macro plan of this outline",
            f"set CORE_ASPECT {args.aspect:g}",
            f"set SOUTH_PIN_PITCH {south_pitch:.3f}",
            f"set WEST_PIN_PITCH {args.west_pin_pitch:.3f}",
            f"set WEST_PIN_CLEARANCE {clearance:.2f}",
            f"set MACRO_PLAN {args.plan}",
            f"set SRAM_STACK_GAP {args.stack_gap:g}"]


# Macros

def on_grid(value, pitch, offset=0.0):
    return offset + math.floor((value - offset) / pitch + 1e-6) * pitch


def on_grid_above(value, pitch):
    return math.ceil(value / pitch - 1e-6) * pitch


def pin_edge(cell, names):
    """The edge of the macro on which most of the named pins lie."""
    counts = {"W": 0, "E": 0, "S": 0, "N": 0}
    for pin in cell.pins.values():
        if pin.use != "SIGNAL" or not any(re.fullmatch(name, pin.name) for name in names):
            continue
        for layer, x0, y0, x1, y1 in pin.shapes[:1]:
            distances = {"W": x0, "E": cell.width - x1, "S": y0, "N": cell.height - y1}
            counts[min(distances, key=distances.get)] += 1
    return max(counts, key=counts.get)


def oriented(cell, orient, x, y):
    """A point of the macro after the orientation, from the placed corner,
    and the side of the placed macro nearest to it."""
    w, h = cell.width, cell.height
    x, y = {
        "R0": (x, y), "MY": (w - x, y), "MX": (x, h - y), "R180": (w - x, h - y),
        "R90": (h - y, x), "R270": (y, w - x), "MXR90": (y, x), "MYR90": (h - y, w - x),
    }[orient]
    width, height = (h, w) if "90" in orient or orient == "R270" else (w, h)
    distances = {"W": x, "E": width - x, "S": y, "N": height - y}
    return x, y, min(distances, key=distances.get)


def off_tracks(cell, orient, x, pitch, track):
    """The first x, on the 0.001 um grid and within one pitch east of the
    given one, at which the tracks lie farthest from the centres of the
    pins on the macro's east and west edges."""
    centres = set()
    for pin in cell.pins.values():
        if pin.use == "SIGNAL" and pin.shapes:
            _, x0, y0, x1, y1 = pin.shapes[0]
            centre, _, side = oriented(cell, orient, (x0 + x1) / 2, (y0 + y1) / 2)
            if side in "EW":
                centres.add(round(centre, 4))

    def clearance(place):
        return round(min(abs((place + centre - track + pitch / 2) % pitch - pitch / 2)
                         for centre in centres), 4)

    places = [x + step * 0.001 for step in range(round(pitch / 0.001))]
    return max(places, key=clearance)


# Orientation that turns an edge of the macro to face the given side
TURN = {
    ("S", "S"): "R0", ("N", "S"): "MX", ("W", "S"): "R90", ("E", "S"): "R270",
    ("W", "E"): "MY", ("E", "E"): "R0", ("S", "E"): "R90", ("N", "E"): "MXR90",
    ("W", "W"): "R0", ("E", "W"): "MY",
}


def macro_plan(settings, lef, placed):
    """Places of the six macros and the hold buffer bands before their
    inputs: (name, x, y, orientation) each, and the bands' boxes."""
    core_x0, core_y0, core_x1, core_y1 = core_box(settings, lef)
    channel = setting(settings, "SRAM_CHANNEL", float)
    plan = settings.get("MACRO_PLAN", "corner_row")
    if plan not in ("corner_row", "fifo_row", "fifo_block"):
        raise LayoutFileError(f"no macro plan {plan}")

    by_master = {}
    for name, master in placed.items():
        by_master.setdefault(master, []).append(name)
    for master, count in ((FIFO_MACRO, 4), (TTI_MACRO, 1), (COUNTER_MACRO, 1)):
        found = by_master.get(master, [])
        if len(found) != count:
            raise LayoutFileError(f"expected {count} {master}, found {len(found)}")

    places = []
    bands = []
    vertical = [float(v) for v in setting(settings, "VERTICAL_TRACK", list)]
    horizontal = [float(v) for v in setting(settings, "HORIZONTAL_TRACK", list)]

    # Macros keep inside the core: x rounds up and y, set from the north
    # edge, down. Then the place moves by less than a track pitch, so that
    # the pins' centres meet the tracks by which they are reached: M5 for
    # pins on a south or north edge, M4 for pins on an east or west edge.
    #
    # The M4 pins on an east or west edge must also lie between M5 tracks. A
    # FIFO pin is just wider than a via's M4 shape, so with an M5 track over
    # its centre the router drops a via onto it, and pin and via fall short
    # of the M4 minimum area. The patch that makes up the area shorts to the
    # macro's M4 obstruction wherever a neighbour holds the track outside, so
    # x moves east by up to a pitch, to where the M5 tracks lie farthest from
    # these pins.
    def place(name, cell, x, y, orient):
        pin = next(p for p in cell.pins.values() if p.use == "SIGNAL" and p.shapes)
        _, x0, y0, x1, y1 = pin.shapes[0]
        offset_x, offset_y, side = oriented(cell, orient, (x0 + x1) / 2, (y0 + y1) / 2)
        if side in "SN":
            pitch, track = vertical
            x = track - offset_x + on_grid_above(x - track + offset_x, pitch)
            y = on_grid(y, 0.001)
        else:
            pitch, track = horizontal
            y = track - offset_y + on_grid(y - track + offset_y, pitch)
            x = off_tracks(cell, orient, on_grid_above(x, 0.001), *vertical)
        places.append((name, x, y, orient))
        bands.append((cell, x, y, orient))
        return x, y

    # Counter SRAM on the west edge, TTI SRAM east of it across the channel,
    # both mirrored so that their pins face east into the core: in the
    # north-west corner, or under the west end of the FIFO row
    counter = lef.macros[COUNTER_MACRO]
    tti = lef.macros[TTI_MACRO]
    fifo = lef.macros[FIFO_MACRO]
    sram_top = core_y1
    if plan == "fifo_row":
        sram_top = core_y1 - fifo.height - setting(settings, "SRAM_STACK_GAP", float)
    counter_x, _ = place(by_master[COUNTER_MACRO][0], counter, core_x0, sram_top - counter.height,
                         TURN[(pin_edge(counter, [".*"]), "E")])
    tti_x, _ = place(by_master[TTI_MACRO][0], tti, counter_x + counter.width + channel,
                     sram_top - tti.height, TURN[(pin_edge(tti, [".*"]), "E")])

    # FIFO SRAMs on the north edge. The abstract has its pins on M4 along its
    # write and its read edge, which face west and east. Turned by a right
    # angle those pins would lie across the M4 tracks, where the router finds
    # no way in, so the SRAMs stand upright and are mirrored in turn: the
    # write edges of each pair face one channel, and the read edges face the
    # channel between the pairs and the two ends of the row.
    west_half = setting(settings, "FIFO_WEST_HALF")
    east_half = "high" if west_half == "low" else "low"
    order = []
    for half in (west_half, east_half):
        for bank in ("bank0", "bank1"):
            matches = [name for name in by_master[FIFO_MACRO]
                       if re.search(rf"{bank}.*u_{half}$", name)]
            if len(matches) != 1:
                raise LayoutFileError(f"no single FIFO macro of {bank} {half}: {matches}")
            order.append(matches[0])
    write_edge = pin_edge(fifo, setting(settings, "FIFO_WRITE_PINS", list))
    orients = [TURN[(write_edge, "E")], TURN[(write_edge, "W")]] * 2
    halo = setting(settings, "MACRO_HALO", float)
    depth = setting(settings, "HOLD_BAND", float)

    if plan == "corner_row":
        # The last FIFO's read edge alone faces the east end, which gets the
        # halo and the hold buffer band. The rest of the free width, less the
        # pitch by which the last FIFO may move off the M5 tracks, is shared
        # by the pin edges that face each gap: the TTI SRAM's and the first
        # FIFO's in the west gap, and two in each channel.
        row_start = tti_x + tti.width
        east_gap = halo + depth
        free = core_x1 - east_gap - vertical[0] - row_start - len(order) * fifo.width
        unit = free / (2 * len(order))
        x = row_start
        for index, name in enumerate(order):
            x += 2 * unit
            place(name, fifo, x, core_y1 - fifo.height, orients[index])
            x += fifo.width
    elif plan == "fifo_row":
        # The row spans the north edge. Each end takes a halo and a band, and
        # each channel one band between two halos, which the pin edges that
        # face it share; the rest of the width is spread evenly over the five
        # gaps.
        ends, channels = halo + depth, 2 * halo + depth
        free = core_x1 - core_x0 - vertical[0] - len(order) * fifo.width - 2 * ends - 3 * channels
        spare = free / 5
        x = core_x0 + ends + spare
        for index, name in enumerate(order):
            place(name, fifo, x, core_y1 - fifo.height, orients[index])
            x += fifo.width + channels + spare
    else:
        # Two columns east of the TTI SRAM, the west half's banks in the west
        # column and the east half's in the east, one above the other. The
        # write edges face the channel between the columns, and the read
        # edges the gap by the TTI SRAM and the east end.
        channels = 2 * halo + depth
        row_start = tti_x + tti.width
        free = core_x1 - row_start - vertical[0] - 2 * fifo.width - 2 * channels - (halo + depth)
        spare = free / 3
        x = row_start + channels + spare
        for column in range(2):
            for level in range(2):
                name = order[2 * column + level]
                place(name, fifo, x, core_y1 - fifo.height - level * (fifo.height + 2 * halo), orients[column])
            x += fifo.width + channels + spare

    # Room for hold buffers in front of every edge with input pins that faces
    # the core: a soft blockage keeps the placer's cells out, and repair may
    # put buffers there.
    regions = []
    for cell, x, y, orient in bands:
        width, height = (cell.height, cell.width) if orient in ("R90", "R270", "MXR90", "MYR90") \
            else (cell.width, cell.height)
        sides = set()
        for pin in cell.pins.values():
            if pin.use == "SIGNAL" and pin.direction == "INPUT" and pin.shapes:
                _, x0, y0, x1, y1 = pin.shapes[0]
                sides.add(oriented(cell, orient, (x0 + x1) / 2, (y0 + y1) / 2)[2])
        boxes = {
            "E": (x + width + halo, y, x + width + halo + depth, y + height),
            "W": (x - halo - depth, y, x - halo, y + height),
            "S": (x, y - halo - depth, x + width, y - halo),
            "N": (x, y + height + halo, x + width, y + height + halo + depth),
        }
        for side in sorted(sides):
            x0, y0, x1, y1 = boxes[side]
            if x0 >= core_x0 and y0 >= core_y0 and x1 <= core_x1 and y1 <= core_y1:
                regions.append((x0, y0, x1, y1))
    return places, regions


def macros(args):
    settings = read_settings(*args.settings)
    lef = read_lef(args.lef)
    _, placed = cell_areas(args.netlist, lef)
    places, regions = macro_plan(settings, lef, {name: cell.name for name, cell in placed.items()})
    lines = [f"place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} -orientation {orient} -exact"
             for name, x, y, orient in places]
    lines += [f"create_blockage -region {{{x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}}} -soft" for x0, y0, x1, y1 in regions]
    args.out.write_text("# Macro places and hold buffer bands, written by scripts/floorplan.py macros\n"
                        + "\n".join(lines) + "\n")


# Pins

def hub_order(bits):
    """South edge, west to east: line and client bytes 0 to 7, control and
    clocks, then bytes 8 to 15, each byte from its high bit."""
    names = {name for name, _ in bits}

    def byte(bus, number):
        high = 127 - 8 * number
        return [f"{bus}[{bit}]" for bit in range(high, high - 8, -1)]

    order = []
    for number in range(8):
        order += byte("line_data", number) + byte("client_data", number)
    order += ["line_valid"] + [f"line_slot[{bit}]" for bit in range(3, -1, -1)]
    order += ["client_valid"] + [f"client_port[{bit}]" for bit in range(3, -1, -1)]
    order += ["rx_clk", "cl_clk"]
    for number in range(8, 16):
        order += byte("line_data", number) + byte("client_data", number)
    missing = [name for name in order if name not in names]
    if missing:
        raise LayoutFileError(f"hub ports missing from the netlist: {' '.join(missing[:8])}")
    return order


def west_order(bits, south):
    """West edge, north to south: register port, management clock and resets,
    then scan with each chain's input beside its output."""
    groups = ["csr_", "reg_clk", "reg_rst_n", "rx_rst_n", "cl_rst_n", "scan_clk", "scan_mode", "scan_en"]
    rest = [name for name, _ in bits if name not in south]
    order = []
    for group in groups:
        order += [name for name in rest if name.startswith(group) and name not in order]
    scan = sorted({int(re.search(r"\[(\d+)\]", name).group(1)) for name in rest
                   if name.startswith(("scan_in[", "scan_out["))})
    for chain in scan:
        order += [f"scan_in[{chain}]", f"scan_out[{chain}]"]
    left = [name for name in rest if name not in order]
    if left:
        raise LayoutFileError(f"ports with no edge: {' '.join(left)}")
    return order


def spread(count, low, high, pitch, offset, step=None):
    step = step or max(pitch, on_grid((high - low) / max(count - 1, 1), pitch))
    first = on_grid(low + ((high - low) - step * (count - 1)) / 2, pitch, offset)
    return [first + index * step for index in range(count)]


def pin_plan(settings, lef, bits):
    """Places of the pins: (name, layer, x, y) each, on the die's edge."""
    die_x0, die_y0, die_x1, die_y1 = die_box(settings, lef)
    core_x0, core_y0, core_x1, core_y1 = core_box(settings, lef)
    margin = setting(settings, "PIN_CORNER_MARGIN", float)
    places = []

    # An outline of its own gives the pitches; the 2:1 block's follow from
    # the edges.
    south = hub_order(bits)
    layer = setting(settings, "SOUTH_PIN_LAYER")
    pitch, offset = (float(v) for v in setting(settings, "VERTICAL_TRACK", list))
    step = float(settings["SOUTH_PIN_PITCH"]) if "SOUTH_PIN_PITCH" in settings else None
    for name, x in zip(south, spread(len(south), core_x0 + margin, core_x1 - margin, pitch, offset, step)):
        places.append((name, layer, x, die_y0))

    # West pins stay below the SRAMs on the west edge.
    west = west_order(bits, set(south))
    layer = setting(settings, "WEST_PIN_LAYER")
    pitch, offset = (float(v) for v in setting(settings, "HORIZONTAL_TRACK", list))
    step = float(settings["WEST_PIN_PITCH"]) if "WEST_PIN_PITCH" in settings else None
    top = core_y1 - setting(settings, "WEST_PIN_CLEARANCE", float)
    for name, y in zip(west, reversed(spread(len(west), core_y0 + margin, top, pitch, offset, step))):
        places.append((name, layer, die_x0, y))
    return places, len(south), len(west)


def pins(args):
    settings = read_settings(*args.settings)
    lef = read_lef(args.lef)
    bits = port_bits(read_netlist_ports(args.netlist, args.top))
    places, south, west = pin_plan(settings, lef, bits)
    lines = []
    for name, layer, x, y in places:
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
                     f"-force_to_die_boundary")
    args.out.write_text("# Pin places, written by scripts/floorplan.py pins\n" + "\n".join(lines) + "\n")
    print(f"pins: {south} south, {west} west")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("outline", help="derive the core outline from the netlist")
    command.add_argument("--netlist", type=Path, required=True)
    command.add_argument("--lef", type=Path, nargs="+", required=True)
    command.add_argument("--settings", type=Path, nargs="+", required=True)
    command.add_argument("--write", type=Path, help="the outline settings file to write")
    command.add_argument("--aspect", type=float, help="width over height, in place of the settings'")
    command.add_argument("--plan", choices=("fifo_row", "fifo_block"),
                         help="a macro plan of an outline of its own, whose sites follow from the area")
    command.add_argument("--west-pin-pitch", type=float, default=0.384)
    command.add_argument("--stack-gap", type=float, default=5.4, help="between the FIFO row and the SRAMs below")
    command.add_argument("--west-pin-margin", type=float, default=4.0, help="between the SRAMs and the west pins")
    command.set_defaults(run=outline)

    for name, run in (("macros", macros), ("pins", pins)):
        command = commands.add_parser(name, help=f"write the {name}' places as layout commands")
        command.add_argument("--netlist", type=Path, required=True)
        command.add_argument("--top", default="caracal_frm")
        command.add_argument("--lef", type=Path, nargs="+", required=True)
        command.add_argument("--settings", type=Path, nargs="+", required=True)
        command.add_argument("--out", type=Path, required=True)
        command.set_defaults(run=run)

    args = parser.parse_args()
    try:
        args.run(args)
    except LayoutFileError as error:
        sys.exit(f"floorplan: {error}")


if __name__ == "__main__":
    main()
