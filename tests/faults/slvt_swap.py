#!/usr/bin/env python3
# ============================================================================
# slvt_swap.py
# Swap placed cells of some functions to SLVT
# ============================================================================
"""Give every placed cell of the named functions and Vt flavour its SLVT
master, as a repair that drew those cells from the SLVT library alone
would. A master is swapped only where the SLVT LEF has its twin."""

import argparse
import os
import pathlib
import re
import sys

SUFFIX = "_ASAP7_75t_"
SLVT_LEF = (pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
            / "platforms" / "asap7" / "lef" / "asap7sc7p5t_28_SL_1x_220121a.lef")


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as stream:
            names.update(line.split()[1] for line in stream if line.startswith("MACRO "))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", default=[SLVT_LEF], help="LEF files that hold the SLVT masters")
    parser.add_argument("--functions", nargs="+", required=True, help="master prefixes, such as BUF INV")
    parser.add_argument("--from-vt", default="R")
    args = parser.parse_args()

    available = lef_macros(args.lef)
    component = re.compile(r"^(\s+- \S+ )((%s)\w*%s)%s( .*)$"
                           % ("|".join(map(re.escape, args.functions)), SUFFIX, re.escape(args.from_vt)))
    swapped = {}
    inside = False
    lines = []
    with open(args.layout) as stream:
        for line in stream:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            match = component.match(line) if inside else None
            if match and match.group(2) + "SL" in available:
                master = match.group(2) + "SL"
                swapped[master] = swapped.get(master, 0) + 1
                line = match.group(1) + master + match.group(4) + "\n"
            lines.append(line)

    if not swapped:
        print("slvt_swap: no cell of %s swapped in %s" % (" ".join(args.functions), args.layout))
        return 1
    with open(args.layout, "w") as stream:
        stream.writelines(lines)
    print("slvt_swap: %d cells of %d masters to SLVT in %s" % (sum(swapped.values()), len(swapped), args.layout))
    return 0


if __name__ == "__main__":
    sys.exit(main())
