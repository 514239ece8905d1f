#!/usr/bin/env python3
"""Holds each register port output's late clock-to-output at the slow corner to the grade's budget.

The figures are the layout's own, as the read-back of the views writes them
for the timing model: the latest arrival at each output, counted from the
clock at the block's pin, in the functional constraints without driving
cells. Every output of the netlist that the settings' pattern names must
have a figure, and the file must end as a whole session writes it.
"""

import argparse
import fnmatch
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_files import LayoutFileError, port_bits, read_netlist_ports, read_settings, setting  # noqa: E402

FIGURE = "clock_to_output_max"


def read_figures(path):
    """Late clock-to-output by port; every line is a figure, a comment or the closing 'end'."""
    if not path.is_file():
        raise LayoutFileError(f"cannot read {path}")
    figures = {}
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if ended:
            raise LayoutFileError(f"{path}:{number}: a line after 'end'")
        if line.startswith("#"):
            continue
        if line == "end":
            ended = True
            continue
        fields = line.split("\t")
        try:
            figure, port, value = fields
            value = float(value)
        except ValueError:
            raise LayoutFileError(f"{path}:{number}: unreadable line {line!r}")
        if figure == FIGURE:
            figures[port] = value
    if not ended:
        raise LayoutFileError(f"{path}: no 'end' line, so the session broke off")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--figures", type=Path, required=True, help="figures of the views' read-back at SS")
    parser.add_argument("--netlist", type=Path, required=True, help="netlist whose top names the ports")
    parser.add_argument("--top", required=True)
    parser.add_argument("--settings", type=Path, required=True)
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        limit = setting(settings, "REGISTER_PORT_CLOCK_TO_OUTPUT_LIMIT", float)
        pattern = setting(settings, "REGISTER_PORT_OUTPUTS")
        outputs = [name for name, direction in port_bits(read_netlist_ports(args.netlist, args.top))
                   if direction == "output" and fnmatch.fnmatchcase(name, pattern)]
        if not outputs:
            raise LayoutFileError(f"{args.netlist}: no output of {args.top} matches {pattern}")
        figures = read_figures(args.figures)
        missing = [name for name in outputs if name not in figures]
        if missing:
            raise LayoutFileError(f"{args.figures}: no {FIGURE} of {len(missing)} of {len(outputs)} outputs, "
                                  f"first {missing[0]}")
    except (LayoutFileError, OSError) as error:
        print(f"FAIL  register port clock-to-output: cannot check: {error}")
        sys.exit(1)

    over = sorted((figures[name], name) for name in outputs if figures[name] > limit)
    worst, worst_name = max((figures[name], name) for name in outputs)
    passed = not over
    print(f"{'PASS' if passed else 'FAIL'}  register port clock-to-output at SS: worst {worst:.1f} ps at "
          f"{worst_name} over {len(outputs)} outputs (limit {limit:g}), {len(over)} over")
    for value, name in reversed(over):
        print(f"FAIL  register port clock-to-output at SS: {name} {value:.1f} ps")
    if not passed:
        print(f"check_port_timing: {len(over)} of {len(outputs)} outputs over {limit:g} ps")
        sys.exit(1)
    print("check_port_timing: all passed")


if __name__ == "__main__":
    main()
