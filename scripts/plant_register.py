#!/usr/bin/env python3
#==============================================================================
# plant_register.py : invert one register's data input in a netlist
#==============================================================================
"""Write a copy of a netlist in which one register's D input is inverted.

The copy has exactly one more changed register than the original, so a
changed-register finder must list it as well.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--register", required=True, help="instance name, without the escape")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    start = text.find("\\" + args.register + " ")
    if start < 0:
        sys.exit(f"plant_register: no instance {args.register}")
    end = text.index(";", start)
    instance = text[start:end]
    pin = re.search(r"\.D\(([^()]*)\)", instance)
    if not pin:
        sys.exit(f"plant_register: {args.register} has no D pin")

    net = pin.group(1).strip()
    planted = instance[:pin.start(1)] + "planted_d" + instance[pin.end(1):]
    inverter = f"  {args.inverter} planted_inverter (.A({net}), .Y(planted_d));\n"
    text = text[:start] + planted + text[end:]

    # The net is declared after the port list, the inverter goes in ahead
    # of the module's end
    header_end = text.index(");", text.index("module ")) + 2
    text = text[:header_end] + "\n  wire planted_d;" + text[header_end:]
    module_end = text.rindex("endmodule")
    text = text[:module_end] + inverter + text[module_end:]
    with open(args.output, "w") as stream:
        stream.write(text)
    print(f"plant_register: {args.register}.D inverted from {net}")


if __name__ == "__main__":
    main()
