#!/usr/bin/env python3
# ============================================================================
# summary_figure.py
# Set one figure of a stage summary
# ============================================================================
"""Rewrite one figure of a stage summary in the flow's own format, as the
stage would report it."""

import argparse
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--figure", required=True)
    parser.add_argument("--value", type=float, required=True)
    args = parser.parse_args()

    path = pathlib.Path(args.summary)
    lines = path.read_text().splitlines()
    changed = 0
    for index, line in enumerate(lines):
        words = line.split()
        if len(words) == 2 and words[0] == args.figure:
            print("summary_figure: %s %s -> %g in %s" % (args.figure, words[1], args.value, path))
            lines[index] = "%-17s %12.1f" % (args.figure, args.value)
            changed += 1
    if changed != 1:
        print("summary_figure: %d lines of %s in %s, 1 expected" % (changed, args.figure, path))
        return 1
    path.write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
