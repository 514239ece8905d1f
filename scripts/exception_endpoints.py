#!/usr/bin/env python3
"""Lists the timing endpoints that each exception of a mode's constraints reaches on one layout,
and compares such listings of two layouts exception by exception."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
COMMANDS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay")
SIDES = ("max", "min")
EXAMPLES = 3


class ListingError(Exception):
    pass


def sdc_exceptions(path):
    """Exceptions in the constraint file's text: {line: command as written}."""
    found = {}
    lines = Path(path).read_text().splitlines()
    at = 0
    while at < len(lines):
        first = at
        text = lines[at].rstrip()
        while text.endswith("\\") and at + 1 < len(lines):
            at += 1
            text = text[:-1] + " " + lines[at].strip()
        at += 1
        words = text.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] in COMMANDS:
            found[first + 1] = " ".join(words)
        elif any(re.search(rf"\b{command}\b", text) for command in COMMANDS):
            raise ListingError(f"{path}:{first + 1}: an exception that is not a command of its own: {text}")
    return found


def read_listing(path):
    """{line: {"command", "flags", "max": set, "min": set}} from the timer's listing."""
    exceptions = {}
    ended = False
    for number, row in enumerate(Path(path).read_text().splitlines(), 1):
        fields = row.split("\t")
        if ended:
            raise ListingError(f"{path}:{number}: text after the end")
        if fields == ["end"]:
            ended = True
        elif fields[0] == "exception" and len(fields) == 4:
            line = int(fields[1])
            if line in exceptions:
                raise ListingError(f"{path}:{number}: two exceptions on line {line}")
            exceptions[line] = {"command": fields[2], "flags": fields[3], "max": set(), "min": set()}
        elif fields[0] == "endpoint" and len(fields) == 4 and fields[2] in SIDES:
            line = int(fields[1])
            if line not in exceptions:
                raise ListingError(f"{path}:{number}: endpoint of an exception not listed before it")
            exceptions[line][fields[2]].add(fields[3])
        else:
            raise ListingError(f"{path}:{number}: unparsed line: {row}")
    if not ended:
        raise ListingError(f"{path}: no end line; the timer stopped early")
    return exceptions


def run_timer(args):
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    raw = work / f"{args.name}.raw.tsv"
    log = work / f"{args.name}.log"
    raw.unlink(missing_ok=True)
    for path in [args.netlist, args.sdc, *args.libs]:
        if not Path(path).is_file():
            raise ListingError(f"no file {path}")
    written = sdc_exceptions(args.sdc)

    env = dict(os.environ, TOP=args.top, EXCEPTION_LIBS=" ".join(args.libs), EXCEPTION_NETLIST=args.netlist,
               EXCEPTION_SDC=args.sdc, EXCEPTION_OUT=str(raw))
    command = [args.sta, "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
               str(HERE / "exception_endpoints.tcl")]
    with open(log, "w") as out:
        result = subprocess.run(command, env=env, stdout=out, stderr=subprocess.STDOUT, timeout=args.timeout)
    errors = [row for row in log.read_text().splitlines() if row.startswith("Error")]
    if result.returncode or errors:
        raise ListingError(f"the timer failed (exit {result.returncode}), see {log}: {' '.join(errors[:3])}")
    listed = read_listing(raw)

    # Every exception of the text must have run once, on its own line
    for line, text in written.items():
        if line not in listed:
            raise ListingError(f"{args.sdc}:{line}: the timer never ran this exception: {text}")
        if listed[line]["command"] != text.split()[0]:
            raise ListingError(f"{args.sdc}:{line}: the timer ran {listed[line]['command']} here")
    for line, exception in listed.items():
        if line not in written:
            raise ListingError(f"{args.sdc}: the timer ran {exception['command']} at line {line}, "
                               f"where the text has no exception")

    with open(args.out, "w") as out:
        out.write(f"# {args.sdc} on {args.netlist}, written by scripts/exception_endpoints.py\n")
        for line in sorted(listed):
            exception = listed[line]
            for side in SIDES:
                for pin in sorted(exception[side]):
                    out.write(f"{line}\t{side}\t{pin}\n")
            if not exception["max"] and not exception["min"]:
                out.write(f"{line}\tnone\t-\n")
    reached = {line: len(e["max"] | e["min"]) for line, e in listed.items()}
    for line in sorted(listed):
        exception = listed[line]
        print(f"{Path(args.sdc).name}:{line}\t{len(exception['max'])} setup\t{len(exception['min'])} hold\t"
              f"{reached[line]} endpoints\t{written[line]}")
    print(f"{Path(args.sdc).name}: {len(listed)} exceptions reach {sum(reached.values())} endpoints")


def read_endpoints(path):
    """{line: {pin: set of sides}} from a listing that the list command wrote."""
    exceptions = {}
    for number, row in enumerate(Path(path).read_text().splitlines(), 1):
        if row.startswith("#"):
            continue
        fields = row.split("\t")
        if len(fields) != 3 or not fields[0].isdigit() or fields[1] not in (*SIDES, "none"):
            raise ListingError(f"{path}:{number}: unparsed line: {row}")
        pins = exceptions.setdefault(int(fields[0]), {})
        if fields[1] != "none":
            pins.setdefault(fields[2], set()).add(fields[1])
    if not exceptions:
        raise ListingError(f"{path}: no exception")
    return exceptions


def compare(args):
    """Per exception of each mode: endpoints on each side, added and removed. The two sides may read
    different versions of the constraints, whose exceptions are then paired in the order of the file."""
    labels = args.labels
    rows = []
    changes = []
    totals = [0, 0]
    for mode in args.modes:
        fields = mode.split(",")
        if len(fields) != 5:
            raise ListingError(f"{mode}: give MODE,SDC,LISTING,SDC,LISTING")
        name, first_sdc, first, second_sdc, second = fields
        sides = []
        for sdc, listing in ((first_sdc, first), (second_sdc, second)):
            written = sdc_exceptions(sdc)
            endpoints = read_endpoints(listing)
            if set(endpoints) != set(written):
                raise ListingError(f"{listing} does not hold the exceptions of {sdc}")
            sides.append([(line, written[line], endpoints[line]) for line in sorted(written)])
        if len(sides[0]) != len(sides[1]):
            raise ListingError(f"{name}: {len(sides[0])} exceptions against {len(sides[1])}")
        for (line, text, before), (new_line, new_text, after) in zip(*sides):
            command, new_command = text.split()[0], new_text.split()[0]
            if command != new_command:
                raise ListingError(f"{name}:{line} is {command}, but {name}:{new_line} is {new_command}")
            site = f"{name}:{line}" if line == new_line else f"{name}:{line}, {new_line}"
            old = set(before)
            new = set(after)
            added = sorted(new - old)
            removed = sorted(old - new)
            totals[0] += len(old)
            totals[1] += len(new)
            rows.append((site, new_text, len(old), len(new), len(added), len(removed)))
            if added or removed:
                changes.append((site, new_text, added, removed))
    rows.append(("total", "", totals[0], totals[1], "", ""))

    header = ("Line", "Exception", labels[0], labels[1], "added", "removed")
    table = [header, *[tuple(str(cell) for cell in row) for row in rows]]
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    with open(args.out, "w") as out:
        out.write(f".. Generated by scripts/exception_endpoints.py compare from {args.source}.\n\n")
        out.write(rule + "\n")
        out.write(" ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip() + "\n")
        out.write(rule + "\n")
        for row in table[1:]:
            out.write(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() + "\n")
        out.write(rule + "\n")
        for site, text, added, removed in changes:
            out.write(f"\n{site} ``{text}``\n\n")
            for word, pins in (("added", added), ("removed", removed)):
                if pins:
                    names = ", ".join(f"``{pin}``" for pin in pins[:EXAMPLES])
                    more = f" and {len(pins) - EXAMPLES} more" if len(pins) > EXAMPLES else ""
                    out.write(f"- {len(pins)} {word}: {names}{more}\n")
    if args.details:
        with open(args.details, "w") as out:
            for site, text, added, removed in changes:
                for pin in added:
                    out.write(f"{site}\tadded\t{pin}\n")
                for pin in removed:
                    out.write(f"{site}\tremoved\t{pin}\n")
    print(Path(args.out).read_text(), end="")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    listing = commands.add_parser("list", help="endpoints of each exception of one mode on one layout")
    listing.add_argument("--sta", default="sta")
    listing.add_argument("--threads", type=int, default=2)
    listing.add_argument("--timeout", type=int, default=1200, help="seconds")
    listing.add_argument("--top", required=True)
    listing.add_argument("--libs", nargs="+", required=True)
    listing.add_argument("--netlist", required=True)
    listing.add_argument("--sdc", required=True)
    listing.add_argument("--name", required=True, help="name of the timer's files in the work folder")
    listing.add_argument("--work", required=True)
    listing.add_argument("--out", required=True)

    comparison = commands.add_parser("compare", help="two layouts' listings, exception by exception")
    comparison.add_argument("--labels", nargs=2, required=True)
    comparison.add_argument("--modes", nargs="+", required=True, metavar="MODE,SDC,LISTING,SDC,LISTING")
    comparison.add_argument("--source", required=True, help="what the listings were made from, for the header")
    comparison.add_argument("--out", required=True)
    comparison.add_argument("--details", help="every added and removed endpoint")

    args = parser.parse_args()
    try:
        if args.command == "list":
            run_timer(args)
        else:
            compare(args)
    except (ListingError, OSError, subprocess.TimeoutExpired) as error:
        print(f"exception_endpoints: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
