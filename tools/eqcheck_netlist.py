#!/usr/bin/env python3
#==============================================================================
# eqcheck_netlist.py : routed netlist without scan outputs and fill
#==============================================================================
"""Copies a routed netlist for eqcheck: the scan_out port leaves the module,
and the cells without function (taps, fillers, decap) go."""

import re
import sys

PHYSICAL = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(.*?\);\s*$", re.S | re.M)


def main(source, target):
    text = open(source).read()
    text = PHYSICAL.sub("", text)
    text = re.sub(r"(module\s+cpich_meas\s*\()(.*?)(\);)",
                  lambda match: match.group(1) + ",".join(
                      port for port in match.group(2).split(",") if port.strip() != "scan_out") + match.group(3),
                  text, count=1, flags=re.S)
    text = re.sub(r"^\s*output\s*\[15:0\]\s*scan_out\s*;\s*$", "  wire [15:0] scan_out;", text, count=1, flags=re.M)
    open(target, "w").write(text)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
