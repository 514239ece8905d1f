#!/usr/bin/env python3
"""Clock and output activity of the registers on the free clock branches."""

import argparse
import collections
import csv
import re
import sys

INSTANCE_COLUMNS = ("instance", "cell", "internal_w")
SCAN_COLUMNS = ("instance", "clock_root", "clock_net")
ACTIVITY_PREFIX = 'set "::so::activity('
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
BIT_INDEX = re.compile(r"(\[[0-9]+\])+$")
GATED_CLOCK = re.compile(r"\.GCLK\(\s*([^\s)]+)\s*\)")


class InputError(Exception):
    pass


def plain_name(name):
    return name.replace("\\", "")


def register_of(instance):
    return BIT_INDEX.sub("", instance.split("$", 1)[0])


def read_table(path, columns):
    with open(path, newline="") as table:
        reader = csv.DictReader(table, delimiter="\t")
        missing = [column for column in columns if column not in (reader.fieldnames or [])]
        if missing:
            raise InputError(f"{path} has no column {', '.join(missing)}")
        return list(reader)


def read_activity(path):
    toggles = {}
    with open(path) as activity:
        for number, line in enumerate(activity, 1):
            # The file ends with the Tcl loop that applies the figures
            line = line.strip()
            if not line.startswith(ACTIVITY_PREFIX):
                continue
            match = ACTIVITY_LINE.match(line)
            if not match:
                raise InputError(f"{path}:{number} is not an activity line")
            toggles[plain_name(match.group(1))] = float(match.group(2))
    if not toggles:
        raise InputError(f"{path} has no activity line")
    return toggles


def read_gated_nets(path):
    with open(path) as netlist:
        text = netlist.read()
    if not re.search(r"^\s*module\s", text, re.MULTILINE):
        raise InputError(f"{path} holds no module")
    return {plain_name(net) for net in GATED_CLOCK.findall(text)}


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="power per instance (tsv)")
    parser.add_argument("--activity", required=True, help="pin activity (Tcl)")
    parser.add_argument("--scan-cells", required=True, help="scan flops with their clock net (tsv)")
    parser.add_argument("--netlist", required=True,
                        help="netlist of the same layout, whose clock gate outputs are the gated branches")
    return parser.parse_args()


def collect(arguments):
    power = {plain_name(row["instance"]): row for row in read_table(arguments.instances, INSTANCE_COLUMNS)}
    scan_cells = read_table(arguments.scan_cells, SCAN_COLUMNS)
    toggles = read_activity(arguments.activity)
    gated_nets = read_gated_nets(arguments.netlist)

    registers = collections.OrderedDict()
    for cell in scan_cells:
        if plain_name(cell["clock_net"]) in gated_nets:
            continue
        instance = plain_name(cell["instance"])
        if instance not in power:
            raise InputError(f"no power figure for {instance}")
        clock = toggles.get(f"{instance}.CLK")
        output = toggles.get(f"{instance}.QN", toggles.get(f"{instance}.Q"))
        if clock is None or output is None:
            raise InputError(f"no clock or output activity for {instance}")
        entry = registers.setdefault(register_of(instance), {
            "clock_root": cell["clock_root"], "bits": 0, "clock": 0.0, "output": 0.0, "internal": 0.0})
        entry["bits"] += 1
        entry["clock"] = max(entry["clock"], clock)
        entry["output"] += output
        entry["internal"] += float(power[instance]["internal_w"])
    if not registers:
        raise InputError("no scan flop on a free clock branch")
    return registers


def print_table(registers):
    # A rising edge comes every second clock toggle, and a bit that changes
    # toggles its output once. The register can hold in every cycle in which
    # none of its bits changes, so the sum over its bits bounds the share.
    header = f"{'register':44} {'clock':7} {'bits':>5} {'clock /s':>9} {'output /s':>9} {'hold':>6} {'internal uW':>11}"
    units = collections.OrderedDict()
    for name, entry in sorted(registers.items()):
        units.setdefault(name.split(".", 1)[0], []).append((name, entry))

    total_bits = 0
    total_internal = 0.0
    for unit, members in units.items():
        print(f"\n{unit}")
        print(header)
        unit_bits = 0
        unit_internal = 0.0
        for name, entry in members:
            cycles = entry["clock"] / 2
            hold = 1.0 - min(1.0, entry["output"] / cycles) if cycles else 0.0
            unit_bits += entry["bits"]
            unit_internal += entry["internal"]
            print(f"{name:44} {entry['clock_root']:7} {entry['bits']:5d} {entry['clock']:9.3g} "
                  f"{entry['output']:9.3g} {hold:6.1%} {entry['internal'] * 1e6:11.1f}")
        print(f"{'unit total':44} {'':7} {unit_bits:5d} {'':9} {'':9} {'':6} {unit_internal * 1e6:11.1f}")
        total_bits += unit_bits
        total_internal += unit_internal
    print(f"\nall free flops: {total_bits} bits, {total_internal * 1e3:.3f} mW internal power")


def main():
    arguments = parse_arguments()
    try:
        registers = collect(arguments)
    except (InputError, OSError, ValueError) as error:
        print(f"register_activity: {error}", file=sys.stderr)
        return 1
    print_table(registers)
    return 0


if __name__ == "__main__":
    sys.exit(main())
