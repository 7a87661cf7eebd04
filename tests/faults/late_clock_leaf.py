#!/usr/bin/env python3
# ============================================================================
# late_clock_leaf.py
# Delay the latest leaf of a clock in a clock report
# ============================================================================
"""Add a delay to the latest sinks of one clock in a clock report, as a
leaf buffer with too much load would. The latest insertion and the skew
grow by the delay, and the mean moves too little to print."""

import argparse
import pathlib
import sys

COLUMNS = ("clock", "sinks", "late_min", "late_mean", "late_max", "skew", "early_min", "slew_max")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--delay-ps", type=float, required=True)
    args = parser.parse_args()

    path = pathlib.Path(args.report)
    lines = path.read_text().splitlines()
    header = None
    changed = 0
    for index, line in enumerate(lines):
        words = line.split()
        if tuple(words) == COLUMNS:
            header = line
        elif header and len(words) == len(COLUMNS) and words[0] == args.clock:
            figures = dict(zip(COLUMNS[1:], words[1:]))
            before = float(figures["late_max"]), float(figures["skew"])
            figures["late_max"] = "%.1f" % (before[0] + args.delay_ps)
            figures["skew"] = "%.1f" % (before[1] + args.delay_ps)
            # Each figure keeps the column of its header.
            row = words[0].ljust(len(header.split()[0]))
            position = len(row)
            for name in COLUMNS[1:]:
                end = header.index(name, position) + len(name)
                row += figures[name].rjust(end - len(row))
                position = end
            lines[index] = row
            print("late_clock_leaf: %s late_max %.1f -> %s ps, skew %.1f -> %s ps in %s"
                  % (args.clock, before[0], figures["late_max"], before[1], figures["skew"], path))
            changed += 1
    if changed != 1:
        print("late_clock_leaf: %d rows of %s in %s, 1 expected" % (changed, args.clock, path))
        return 1
    path.write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
