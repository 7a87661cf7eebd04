#!/usr/bin/env python3
#==============================================================================
# check_route.py : router violations, unrouted nets and slack
#==============================================================================
"""Holds the summary of a routed stage to a clean route and positive slack:
no router violation, no unrouted net, setup slack at ss and hold slack at ff
not below zero. A miss that signoff/pending lists under its key is reported
and passes. Exits 1 on any other miss."""

import argparse
import pathlib
import sys

# key in signoff/pending, summary figure, least value
CHECKS = [
    ("route_drc", "router_violations", None),
    ("route_unrouted", "unrouted_nets", None),
    ("setup_ss", "setup_wns_ss_ps", 0.0),
    ("hold_ff", "hold_wns_ff_ps", 0.0),
]


def read_summary(path):
    figures = {}
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 2:
            figures[words[0]] = float(words[1])
    return figures


def read_pending(path):
    """Keys of the rows of signoff/pending; a row is a key and its reason."""
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.add(words[0])
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--summary", required=True, help="stage summary of the routed layout")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--no-pending", action="store_true", help="count every miss, listed or not")
    parser.add_argument("--margin-ps", type=float, default=0.0,
                        help="slack that counts as met, above zero")
    arguments = parser.parse_args()

    figures = read_summary(arguments.summary)
    pending = set() if arguments.no_pending else read_pending(pathlib.Path(arguments.pending))
    passed = failed = 0
    for key, figure, least in CHECKS:
        if figure not in figures:
            print(f"FAIL  {figure} missing from {arguments.summary}")
            failed += 1
            continue
        value = figures[figure]
        met = value == 0 if least is None else value >= least + arguments.margin_ps
        if met:
            print(f"PASS  {figure} {value:g}")
            passed += 1
        elif key in pending:
            print(f"OPEN  {figure} {value:g}, listed in pending as {key}")
            passed += 1
        else:
            print(f"FAIL  {figure} {value:g}")
            failed += 1
    print(f"check_route: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
