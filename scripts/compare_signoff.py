#!/usr/bin/env python3
"""Two sign-off reports side by side: worst slack of each kind by mode and corner, and the run's figures."""

import argparse
import json
import sys

KINDS = ("setup", "hold", "recovery", "output_setup", "output_hold")
MODES = ("func", "shift")
CORNERS = ("SS", "FF")
FIGURES = ("synth_cells", "cell_area_um2", "wire_length_um", "setup_slack_ns", "hold_slack_ns", "timed_endpoints",
           "excepted_endpoints", "power_mw", "ir_drop_pct", "cells_added", "cells_removed", "cells_resized",
           "cells_moved", "nets_rerouted")


def read(path):
    try:
        with open(path) as text:
            report = json.load(text)
    except (OSError, ValueError) as error:
        sys.exit(f"compare_signoff: {path}: {error}")
    checks = report["checks"]
    if isinstance(checks, dict):
        checks = [dict(name=name, **check) for name, check in checks.items()]
    slack = {}
    figures = {}
    for check in checks:
        for name, figure in (check.get("figures") or {}).items():
            figures[name] = figure["value"]
        if check["name"] != "slack":
            continue
        for item in check["items"]:
            parts = item["name"].split("/")
            if len(parts) == 3 and parts[0] in KINDS:
                slack[tuple(parts)] = item["text"]
    if not slack:
        sys.exit(f"compare_signoff: {path} has no slack items")
    return slack, figures


def picoseconds(text):
    value = text.split(" ns", 1)[0]
    try:
        return f"{float(value) * 1000:+.1f}"
    except ValueError:
        return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="report.json of the first run")
    parser.add_argument("--after", required=True, help="report.json of the second run")
    args = parser.parse_args()
    before_slack, before_figures = read(args.before)
    after_slack, after_figures = read(args.after)

    print("check\tmode\tcorner\tbefore_ps\tafter_ps\tafter_path")
    for kind in KINDS:
        for mode in MODES:
            for corner in CORNERS:
                key = (kind, mode, corner)
                if key not in before_slack and key not in after_slack:
                    continue
                before = picoseconds(before_slack.get(key, "none"))
                after_text = after_slack.get(key, "none")
                path = after_text.split(", ", 1)[1] if ", " in after_text else ""
                print(f"{kind}\t{mode}\t{corner}\t{before}\t{picoseconds(after_text)}\t{path}")
    print()
    print("figure\tbefore\tafter")
    for name in FIGURES:
        if name in before_figures or name in after_figures:
            print(f"{name}\t{before_figures.get(name, '')}\t{after_figures.get(name, '')}")


if __name__ == "__main__":
    main()
