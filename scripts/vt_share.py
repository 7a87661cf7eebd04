#!/usr/bin/env python3
# ============================================================================
# vt_share.py
# Share of each Vt flavour among placed standard cells
# ============================================================================
"""Count the standard cells of a layout by Vt flavour and hold the SLVT
share to its limit.

Standard cells are the LEF masters of class CORE. Taps, fill and decaps
(CORE WELLTAP and CORE SPACER) have no logic and are left out, as are the
memories.
"""

import argparse
import datetime
import os
import sys

from cell_library import read_lef_classes, vt_flavour

PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL", "ENDCAP")


def def_components(path):
    """Master of each component of a DEF file."""
    masters = {}
    inside = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
            elif inside and words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            elif inside and words[0] == "-" and len(words) >= 3:
                masters[words[1]] = words[2]
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--flavour", default="SLVT")
    parser.add_argument("--max-pct", type=float, required=True)
    parser.add_argument("--max-count", type=int, help="most cells of the flavour, as a second bound")
    args = parser.parse_args()

    classes = read_lef_classes(args.lef)
    masters = def_components(args.layout)
    if not masters:
        print("vt_share: FAIL, no components in %s" % args.layout)
        return 1

    counts = {}
    unknown = set()
    for master in masters.values():
        kind = classes.get(master)
        if kind is None:
            unknown.add(master)
            continue
        if not kind.startswith("CORE") or kind in PHYSICAL_CLASSES:
            continue
        flavour = vt_flavour(master) or "unknown"
        counts[flavour] = counts.get(flavour, 0) + 1
    if unknown:
        print("vt_share: FAIL, masters missing from the LEF files: %s" % ", ".join(sorted(unknown)))
        return 1

    total = sum(counts.values())
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(args.layout))
    print("vt_share: %s, written %s" % (args.layout, stamp.strftime("%Y-%m-%d %H:%M")))
    print("  %-8s %8s %8s" % ("Vt", "cells", "share"))
    for flavour in sorted(counts):
        print("  %-8s %8s %7.1f%%" % (flavour, format(counts[flavour], ","), 100.0 * counts[flavour] / total))
    print("  %-8s %8s" % ("all", format(total, ",")))

    share = 100.0 * counts.get(args.flavour, 0) / total
    verdict = "PASS" if share <= args.max_pct else "FAIL"
    print("vt_share: %s %.1f%% of %s standard cells, at most %.0f%%: %s"
          % (args.flavour, share, format(total, ","), args.max_pct, verdict))
    if args.max_count is not None:
        count = counts.get(args.flavour, 0)
        count_verdict = "PASS" if count <= args.max_count else "FAIL"
        print("vt_share: %s %s cells, at most %s: %s"
              % (args.flavour, format(count, ","), format(args.max_count, ","), count_verdict))
        if count_verdict == "FAIL":
            verdict = "FAIL"
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
