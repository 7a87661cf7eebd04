#!/usr/bin/env python3
# ============================================================================
# cell_models.py
# Simulation models of kit cells from Liberty
# ============================================================================
"""Write zero-delay Verilog models of the kit's standard cells from the
functions in their Liberty files, for every cell that a netlist uses.

The kit's own Verilog covers one Vt flavour only and is built from UDP
tables and timing checks, which the simulators of gate-level runs read
poorly.
"""

import argparse
import re
import sys

from cell_library import read_liberty
from flat_netlist import read_netlist

OPERATORS = {"!": "~", "*": "&", "+": "|", "^": "^", "&": "&", "|": "|"}


def verilog_expression(function):
    function = function.strip()
    if function in ("0", "1"):
        return "1'b" + function
    if "'" in function:
        raise ValueError("postfix complement in '%s' is not read" % function)
    out = []
    for token in re.findall(r"\w+|[!*+^&|()]", function):
        out.append(OPERATORS.get(token, token))
    return " ".join(out).replace("~ ", "~").replace("( ", "(").replace(" )", ")")


def edge(expression):
    expression = expression.replace(" ", "")
    if re.fullmatch(r"!?\w+", expression):
        return ("negedge " if expression.startswith("!") else "posedge ") + expression.lstrip("!")
    raise ValueError("clock '%s' is not a single pin" % expression)


def async_term(expression):
    """A clear or preset as (edge, active condition)."""
    expression = expression.replace(" ", "")
    if not re.fullmatch(r"!?\w+", expression):
        raise ValueError("clear or preset '%s' is not a single pin" % expression)
    pin = expression.lstrip("!")
    if expression.startswith("!"):
        return "negedge " + pin, "!" + pin
    return "posedge " + pin, pin


def flop_lines(flop):
    state, complement = (flop["state"] + [None])[:2]
    events = [edge(flop["clocked_on"])]
    branches = []
    for key, value in (("clear", "1'b0"), ("preset", "1'b1")):
        if key in flop:
            event, condition = async_term(flop[key])
            events.append(event)
            branches.append((condition, value))
    lines = ["  reg %s;" % state]
    lines.append("  always @(%s) begin" % " or ".join(events))
    keyword = "if"
    for condition, value in branches:
        lines.append("    %s (%s) %s <= %s;" % (keyword, condition, state, value))
        keyword = "else if"
    next_state = verilog_expression(flop["next_state"])
    if branches:
        lines.append("    else %s <= %s;" % (state, next_state))
    else:
        lines.append("    %s <= %s;" % (state, next_state))
    lines.append("  end")
    if complement:
        lines.append("  wire %s = ~%s;" % (complement, state))
    return lines


def latch_lines(latch):
    state, complement = (latch["state"] + [None])[:2]
    lines = ["  reg %s;" % state]
    lines.append("  always_latch begin")
    lines.append("    if (%s) %s = %s;" % (verilog_expression(latch["enable"]),
                                             state, verilog_expression(latch["data_in"])))
    lines.append("  end")
    if complement:
        lines.append("  wire %s = ~%s;" % (complement, state))
    return lines


def clock_gate_lines(cell):
    # The enable latch is open while the clock is low, so the gated clock
    # cannot glitch. Only gates that open on the rising edge are modelled.
    if not cell.gating.startswith("latch_posedge"):
        raise ValueError("%s: clock gate of kind %s is not modelled" % (cell.name, cell.gating))
    pins = cell.gate_pins
    enable = pins["enable"]
    if "test" in pins:
        enable = "%s | %s" % (enable, pins["test"])
    return [
        "  reg enable_latched;",
        "  always_latch begin",
        "    if (!%s) enable_latched = %s;" % (pins["clock"], enable),
        "  end",
        "  assign %s = %s & enable_latched;" % (pins["out"], pins["clock"]),
    ]


def cell_model(cell):
    ports = ["  input  %s" % pin for pin in cell.inputs] + ["  output %s" % pin for pin in cell.outputs]
    lines = ["module %s (" % cell.name]
    lines.append(",\n".join(ports))
    lines.append(");")
    if cell.is_clock_gate:
        lines.extend(clock_gate_lines(cell))
    else:
        for flop in cell.flops:
            lines.extend(flop_lines(flop))
        for latch in cell.latches:
            lines.extend(latch_lines(latch))
        for pin in cell.outputs:
            if pin not in cell.functions:
                raise ValueError("%s: output %s has no function" % (cell.name, pin))
            lines.append("  assign %s = %s;" % (pin, verilog_expression(cell.functions[pin])))
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", nargs="+", required=True, help="netlists whose cells are modelled")
    parser.add_argument("--skip", nargs="*", default=[], help="masters modelled elsewhere, such as memories")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    masters = set()
    for path in args.netlist:
        masters.update(master for master, _ in read_netlist(path).instances.values())
    masters -= set(args.skip)

    missing = sorted(master for master in masters if master not in cells)
    # Physical cells (fill, taps, decaps) have no Liberty view and no pins.
    physical = [master for master in missing if re.match(r"(FILLER|TAPCELL|DECAP)", master)]
    missing = [master for master in missing if master not in physical]
    if missing:
        print("cell_models: no Liberty function for %s" % ", ".join(missing), file=sys.stderr)
        return 1

    with open(args.output, "w") as out:
        out.write("// Generated by scripts/cell_models.py from the kit's Liberty\n")
        out.write("`timescale 1ns/1ps\n\n")
        for master in sorted(masters - set(physical)):
            out.write(cell_model(cells[master]) + "\n")
        for master in sorted(physical):
            out.write("module %s;\nendmodule\n\n" % master)
    print("cell_models: %d cells modelled, %d physical" % (len(masters) - len(physical), len(physical)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
