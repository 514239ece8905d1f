#!/usr/bin/env python3
"""Checks the testbench's hub idle rounds and rx_clk counts at any rx_clk period."""

import argparse
import sys
from fractions import Fraction
from pathlib import Path

REFERENCE_PS = 941
PORTS = 12
ROW_WORDS = 255
FRAME_WORDS = 1020
PAYLOAD_WORDS = 237
OTU2E_GBPS = Fraction(255, 237) * Fraction(103125, 10000)
PAYLOAD_GOAL_GBPS = 123

# The bench's counts at 941 ps
REFERENCE_FRAME_CYCLES = 12500
REFERENCE_CYCLES = {
    "lock_wait_3_frames": 37500,
    "poll": 100,
    "stop_step": 50,
    "drain": 600,
    "vectors_drain": 2000,
    "row_search": 2 * ROW_WORDS * PORTS,
}
WATCHDOG_NS = 500000

# A row start must find the two rounds after it busy in one of three rows.
ROWS_SEARCHED = 3


class Report:
    def __init__(self, path):
        self.path = path
        self.values = {}
        self.cycles = {}
        self.idle = None
        self.rounds = None
        self.complete = False


def read_report(path):
    report = Report(path)
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.startswith("line_clock "):
            continue
        fields = line.split()
        key = fields[1] if len(fields) > 1 else ""
        try:
            if key == "period_ps":
                report.values["period_ps"] = int(fields[2])
            elif key == "idle_fraction":
                numerator, denominator = fields[2].split("/")
                report.values["idle_fraction"] = Fraction(int(numerator), int(denominator))
            elif key == "frame_cycles":
                report.values["frame_cycles"] = int(fields[2])
            elif key == "frame_ns":
                report.values["frame_ns"] = Fraction(fields[2])
            elif key == "cycles":
                report.cycles[fields[2]] = (int(fields[3]), int(fields[4]))
            elif key == "watchdog_ns":
                report.values["watchdog_ns"] = int(fields[2])
            elif key == "idle_rounds":
                report.rounds = int(fields[2])
                report.idle = [int(value) for value in fields[4:]]
                if len(report.idle) != int(fields[3]):
                    raise ValueError("the count of idle rounds differs from the list")
            elif key == "end":
                report.complete = True
            else:
                raise ValueError(f"unknown key {key}")
        except (IndexError, ValueError, ZeroDivisionError) as error:
            raise SystemExit(f"check_line_clock: {path}:{number}: cannot read '{line}' ({error})")
    missing = [key for key in ("period_ps", "idle_fraction", "frame_cycles", "frame_ns", "watchdog_ns")
               if key not in report.values]
    if report.idle is None:
        missing.append("idle_rounds")
    if missing or not report.complete:
        raise SystemExit(f"check_line_clock: {path}: incomplete report, missing "
                         f"{', '.join(missing + ([] if report.complete else ['end']))}")
    return report


def rule_idle(fraction, rounds):
    return [r for r in range(rounds) if (r + 1) * fraction // 1 > r * fraction // 1]


def row_start_failures(idle, rounds):
    """Start phases whose first three row starts each meet an idle round in
    the two rounds after them."""
    idle_set = set(idle)
    busy = [r for r in range(rounds) if r not in idle_set]
    failures = 0
    phases = 0
    for start in range(len(busy)):
        last = start + (ROWS_SEARCHED - 1) * ROW_WORDS
        if last >= len(busy) or busy[last] + 2 >= rounds:
            break
        phases += 1
        starts = [busy[start + row * ROW_WORDS] for row in range(ROWS_SEARCHED)]
        if all(round + 1 in idle_set or round + 2 in idle_set for round in starts):
            failures += 1
    return failures, phases


def check(report, results):
    period = report.values["period_ps"]
    label = f"at {period} ps"

    def result(name, good, detail):
        results.append((good, f"{name} {label}: {detail}"))

    if period < 1 or 47 * period > 48 * REFERENCE_PS:
        result("period", False, f"{period} ps cannot carry the line rate")
        return
    fraction = 1 - Fraction(47, 48) * Fraction(period, REFERENCE_PS)
    printed = report.values["idle_fraction"]
    result("idle fraction", printed == fraction, f"bench {printed}, rule {fraction}")

    # Idle rounds against the rule, and against one in 48 at 941 ps
    expected = rule_idle(fraction, report.rounds)
    if report.idle == expected:
        result("idle rounds", True, f"{len(expected)} of {report.rounds} as the rule gives")
    else:
        first = next((r for r in range(report.rounds) if (r in report.idle) != (r in expected)), None)
        result("idle rounds", False, f"{len(report.idle)} of {report.rounds} where the rule gives "
               f"{len(expected)}, first difference at round {first}")
    if period == REFERENCE_PS:
        every_48 = [r for r in range(report.rounds) if r % 48 == 47]
        result("one idle round in 48", report.idle == every_48, "rounds 47, 95, 143 and on")

    # Line rate from the printed rounds
    busy = report.rounds - len(report.idle)
    port_gbps = Fraction(128 * busy, PORTS * report.rounds * period) * 1000
    payload_gbps = PORTS * port_gbps * PAYLOAD_WORDS / ROW_WORDS
    reference_gbps = Fraction(128 * 47, PORTS * 48 * REFERENCE_PS) * 1000
    slack = Fraction(128, PORTS * report.rounds * period) * 1000
    result("port line rate", abs(port_gbps - reference_gbps) <= slack,
           f"{float(port_gbps):.4f} Gb/s over the printed rounds, {float(reference_gbps):.4f} Gb/s at 941 ps, "
           f"{float((port_gbps / OTU2E_GBPS - 1) * 1000000):+.0f} ppm against OTU2e")
    result("client payload", payload_gbps >= PAYLOAD_GOAL_GBPS,
           f"{float(payload_gbps):.3f} Gb/s, at least {PAYLOAD_GOAL_GBPS}.0")

    failures, phases = row_start_failures(report.idle, report.rounds)
    result("row starts", phases > 0 and failures == 0,
           f"{failures} of {phases} start phases find no row start with two busy rounds after it "
           f"in {ROWS_SEARCHED} rows")

    # Frame and the other counts, the same time at every period
    frame_cycles = report.values["frame_cycles"]
    exact = FRAME_WORDS * PORTS / (1 - fraction)
    good = frame_cycles == exact // 1
    if period == REFERENCE_PS:
        good = good and frame_cycles == REFERENCE_FRAME_CYCLES
    result("frame cycles", good, f"{frame_cycles}, {float(exact):.2f} for 1020 busy rounds")
    frame_ns = report.values["frame_ns"]
    result("frame time", abs(frame_ns - Fraction(frame_cycles * period, 1000)) <= Fraction(1, 1000)
           and abs(frame_cycles * period - REFERENCE_FRAME_CYCLES * REFERENCE_PS) < period,
           f"{float(frame_ns):.3f} ns against {REFERENCE_FRAME_CYCLES * REFERENCE_PS / 1000:.3f} ns at 941 ps")
    missing = sorted(set(REFERENCE_CYCLES) - set(report.cycles))
    unknown = sorted(set(report.cycles) - set(REFERENCE_CYCLES))
    if missing or unknown:
        result("counts", False, f"missing {missing}, unknown {unknown}")
    for name, (reference, scaled) in sorted(report.cycles.items()):
        if name not in REFERENCE_CYCLES:
            continue
        if name == "lock_wait_3_frames":
            wanted = 3 * (exact // 1)
        else:
            wanted = (reference * REFERENCE_PS + period // 2) // period
        good = reference == REFERENCE_CYCLES[name] and scaled == wanted
        if period == REFERENCE_PS:
            good = good and scaled == reference
        result(f"count {name}", good, f"{scaled} cycles, {reference} at 941 ps, "
               f"{scaled * period / 1000:.1f} ns against {reference * REFERENCE_PS / 1000:.1f} ns")
    watchdog = report.values["watchdog_ns"]
    result("watchdog", watchdog == WATCHDOG_NS, f"{watchdog} ns")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", type=Path, help="bench output of +line_clock_report=ROUNDS")
    arguments = parser.parse_args()
    results = []
    periods = []
    for path in arguments.reports:
        if not path.is_file():
            raise SystemExit(f"check_line_clock: no report {path}")
        report = read_report(path)
        periods.append(report.values["period_ps"])
        check(report, results)
    if REFERENCE_PS not in periods:
        results.append((False, "reference: no report at 941 ps, where the counts must be today's"))
    for good, text in results:
        print(f"{'PASS' if good else 'FAIL'}  {text}")
    failed = sum(1 for good, _ in results if not good)
    print(f"check_line_clock: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
