#!/usr/bin/env python3
# ============================================================================
# vcd_ports.py
# The ports of one module from a value change dump
# ============================================================================
"""Copy a VCD with the variables of one scope that are ports of the
module in a Verilog netlist or in the RTL, and drop every other variable."""

import argparse
import re
import sys

PORT = re.compile(r"^\s*(input|output|inout)\b[^;]*?(\w+)\s*;", re.M)


def netlist_ports(path, module):
    text = open(path).read()
    start = re.search(r"^module\s+%s\b" % re.escape(module), text, re.M)
    if not start:
        raise ValueError(f"no module {module} in {path}")
    body = text[start.start():text.index("endmodule", start.start())]
    return {match.group(2) for match in PORT.finditer(body)}


def closing(text, opening):
    """Index of the parenthesis that closes the one at opening."""
    depth = 0
    for index in range(opening, len(text)):
        depth += {"(": 1, ")": -1}.get(text[index], 0)
        if depth == 0:
            return index
    raise ValueError("unbalanced parentheses")


def rtl_ports(path, module):
    """Port names from the header of a module, as the RTL's top is written."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    start = re.search(r"^\s*module\s+%s\b" % re.escape(module), text, re.M)
    if not start:
        raise ValueError(f"no module {module} in {path}")
    opening = text.index("(", start.end())
    if text[start.end():opening].rstrip().endswith("#"):
        opening = text.index("(", closing(text, opening))
    names = set()
    for item in text[opening + 1:closing(text, opening)].split(","):
        words = re.findall(r"[A-Za-z_]\w*", re.sub(r"\[[^\]]*\]", " ", item))
        if words:
            names.add(words[-1])
    if not names:
        raise ValueError(f"no ports in the header of {module} in {path}")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vcd", required=True)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="netlist whose module gives the ports")
    source.add_argument("--rtl", help="RTL file whose module gives the ports from its ANSI header")
    parser.add_argument("--module", required=True)
    parser.add_argument("--scope", required=True, help="scope of the module in the dump, such as top.u_bench.dut")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    ports = netlist_ports(args.netlist, args.module) if args.netlist else rtl_ports(args.rtl, args.module)
    scope = args.scope.split(".")
    kept = set()
    names = set()
    path = []
    with open(args.vcd) as source, open(args.output, "w") as target:
        for line in source:
            words = line.split()
            if line.startswith("$scope"):
                path.append(words[2])
            elif line.startswith("$upscope"):
                path.pop()
            elif line.startswith("$var"):
                if path == scope and words[4] in ports:
                    kept.add(words[3])
                    names.add(words[4])
                    target.write(line)
                continue
            target.write(line)
            if line.startswith("$enddefinitions"):
                break
        for line in source:
            first = line[0]
            if first in "#$":
                target.write(line)
                continue
            identifier = line.split()[1] if first in "bBrR" else line[1:].strip()
            if identifier in kept:
                target.write(line)

    missing = sorted(ports - names)
    if missing:
        print("vcd_ports: FAIL, ports missing from the dump: " + " ".join(missing))
        return 1
    print(f"vcd_ports: {len(names)} ports of {args.module} to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
