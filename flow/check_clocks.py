#!/usr/bin/env python3
#==============================================================================
# check_clocks.py : clock tree figures against the plan's targets
#==============================================================================
"""Holds a clock report of the flow to the clock-tree targets at SS: skew
within clk under 40 ps, insertion under 350 ps, and the mean insertion of
lite_clk within 20 ps of clk's. A miss that signoff/pending lists under its
key is reported and passes. Exits 1 on any other miss, and on a report
that lacks a figure."""

import argparse
import pathlib
import re
import sys

from check_route import read_pending

SKEW_PS = 40.0
INSERTION_PS = 350.0
BALANCE_PS = 20.0


def read_report(path):
    clocks = {}
    balance = None
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 8 and words[0] in ("clk", "lite_clk"):
            names = ("sinks", "late_min", "late_mean", "late_max", "skew", "early_min", "slew_max")
            clocks[words[0]] = dict(zip(names, (float(word) for word in words[1:])))
        match = re.match(r"mean insertion of lite_clk against clk: ([-+0-9.]+) ps", line)
        if match:
            balance = float(match.group(1))
    return clocks, balance


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="clock report of a routed stage")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    clocks, balance = read_report(arguments.report)
    pending = read_pending(pathlib.Path(arguments.pending))
    if "clk" not in clocks or "lite_clk" not in clocks or balance is None:
        print(f"FAIL  {arguments.report} lacks the clk, lite_clk or balance figures")
        sys.exit(1)

    # key in signoff/pending, what, value, limit
    checks = [
        ("clock_skew", "skew within clk", clocks["clk"]["skew"], SKEW_PS),
        ("clock_insertion", "insertion of clk", clocks["clk"]["late_max"], INSERTION_PS),
        ("clock_insertion", "insertion of lite_clk", clocks["lite_clk"]["late_max"], INSERTION_PS),
        ("clock_balance", "lite_clk against clk", abs(balance), BALANCE_PS),
    ]
    failed = 0
    for key, what, value, limit in checks:
        if value < limit:
            print(f"PASS  {what} {value:.1f} ps (under {limit:.0f})")
        elif key in pending:
            print(f"OPEN  {what} {value:.1f} ps (under {limit:.0f}), listed as {key} in signoff/pending")
        else:
            print(f"FAIL  {what} {value:.1f} ps (under {limit:.0f})")
            failed += 1
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
