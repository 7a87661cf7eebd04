#!/usr/bin/env python3
#==============================================================================
# eco_cones.py : changed register cones between two syntheses
#==============================================================================
"""Cones of the registers that a patch changes, for the ECO stage.

Synthesis draws the gates anew after any change of the text, so the
changed registers are found by function: the equivalence check compares
the base and the patched synthesis register by register, and lists the
points that differ. This script pads the base netlist with the patch's new
registers for that comparison, so that every register has a partner, and
then writes the cones of the listed registers, taken from the patched
netlist back to registers, macros and ports, as a Tcl edit list. Register
and macro names match between the two syntheses, gate and net names do
not."""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "scripts"))

from cell_library import read_liberty  # noqa: E402
from flat_netlist import read_netlist  # noqa: E402


#------------------------------------------------------------------------------
# Netlist graph
#------------------------------------------------------------------------------
MACRO_OUTPUT = re.compile(r"^rd_out")


class Design:
    def __init__(self, path, cells):
        self.path = path
        self.netlist = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.boundary = set()
        for name, (master, pins) in self.netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                raise SystemExit(f"eco_cones: {path}: no Liberty for {master} ({name})")
            macro = not cell.functions and not cell.is_flop
            if cell.is_flop or macro:
                self.boundary.add(name)
            for pin, net in pins.items():
                if (MACRO_OUTPUT.match(pin) if macro else pin in cell.outputs):
                    self.driver[net] = (name, pin)
        for net, source in self.netlist.assigns:
            if net != source:
                raise SystemExit(f"eco_cones: {path}: assign of {net} is not read")
        self.ports = self.netlist.ports

    def is_gate(self, instance):
        return instance not in self.boundary

    def registers(self):
        return {name for name in self.boundary if self.cells[self.netlist.instances[name][0]].is_flop}

    def input_pins(self, instance):
        master, pins = self.netlist.instances[instance]
        cell = self.cells[master]
        if not cell.functions and not cell.is_flop:
            return {pin: net for pin, net in pins.items() if not MACRO_OUTPUT.match(pin)}
        return {pin: net for pin, net in pins.items() if pin in cell.inputs}


#------------------------------------------------------------------------------
# New registers and changed points
#------------------------------------------------------------------------------
def escaped(name):
    return "\\" + name + " "


def pad(base, patched, source, target):
    """The base netlist with each new register of the patch added, its data
    input tied low and its output unread, so that the comparison pairs every
    register."""
    added = sorted(patched.registers() - base.registers())
    if not added:
        raise SystemExit("eco_cones: the patch adds no register")
    lines = []
    for index, name in enumerate(added):
        master, pins = patched.netlist.instances[name]
        cell = patched.cells[master]
        clock_pin, _ = cell.clock_pin
        connections = []
        for pin in sorted(pins):
            if pin == clock_pin:
                if pins[pin] not in base.ports:
                    raise SystemExit(f"eco_cones: new register {name} is not clocked from a port")
                connections.append(f".{pin}({pins[pin]})")
            elif pin in cell.outputs:
                lines.append(f"  wire eco_added_{index}_{pin};")
                connections.append(f".{pin}(eco_added_{index}_{pin})")
            else:
                connections.append(f".{pin}(1'b0)")
        lines.append(f"  {master} {escaped(name)} (" + ", ".join(connections) + ");")
    text = pathlib.Path(source).read_text()
    end = text.rindex("endmodule")
    pathlib.Path(target).write_text(text[:end] + "\n".join(lines) + "\n" + text[end:])
    return added


def read_points(path, patched):
    """Changed points as (register, pin): a register's 'data' is its D pin."""
    points = []
    for raw in pathlib.Path(path).read_text().splitlines():
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        name, _, kind = line.rpartition(":")
        if kind != "data" or name not in patched.registers():
            raise SystemExit(f"eco_cones: changed point '{line}' is not a register's data input")
        points.append((name, "D"))
    if not points:
        raise SystemExit(f"eco_cones: {path} lists no changed point")
    return points


def cone(design, nets):
    """Gates of the cones of the given nets, in the order that builds them."""
    gates, order, seen = set(), [], set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in design.driver:
            continue
        instance, _ = design.driver[net]
        if not design.is_gate(instance) or instance in gates:
            continue
        gates.add(instance)
        order.append(instance)
        stack.extend(design.input_pins(instance).values())
    return order


#------------------------------------------------------------------------------
# Edit list
#------------------------------------------------------------------------------
def reference(design, net, inner):
    """How the ECO stage finds a net at a cone's edge in the database."""
    if net in inner:
        return ["new", inner[net]]
    if net.startswith("1'b"):
        return ["const", net[-1]]
    if net not in design.driver:
        if design.ports.get(net) != "input":
            raise SystemExit(f"eco_cones: {net} in a cone has no driver")
        return ["port", net]
    instance, pin = design.driver[net]
    return ["pin", instance, pin]


def tcl_list(items):
    def word(item):
        if isinstance(item, list):
            return "{" + tcl_list(item) + "}"
        text = str(item)
        return "{" + text + "}" if any(ch in text for ch in " []$\\\"{}") or not text else text
    return " ".join(word(item) for item in items)


def write_edits(path, design, changed, added, prefix):
    roots = [design.input_pins(instance)[pin] for instance, pin in changed]
    for instance in added:
        clock_pin, _ = design.cells[design.netlist.instances[instance][0]].clock_pin
        roots += [net for pin, net in design.input_pins(instance).items() if pin != clock_pin]
    gates = cone(design, roots)

    inner = {}
    for gate in gates:
        master, pins = design.netlist.instances[gate]
        for pin in design.cells[master].outputs:
            if pin in pins:
                inner[pins[pin]] = f"{prefix}_net_{len(inner)}"

    lines = ["# Generated by flow/eco_cones.py: cones of the patched synthesis"]
    lines.append("set eco_new_registers {" + tcl_list(
        [[instance, design.netlist.instances[instance][0]] for instance in added]) + "}")
    lines.append("set eco_new_nets {" + tcl_list(sorted(inner.values(), key=lambda name: int(name.rsplit("_", 1)[1]))) + "}")
    cells = []
    for index, gate in enumerate(gates):
        master, pins = design.netlist.instances[gate]
        connections = []
        for pin, net in sorted(pins.items()):
            connections.append([pin, reference(design, net, inner)])
        cells.append([f"{prefix}_cell_{index}", master, gate, connections])
    lines.append("set eco_cells {" + tcl_list(cells) + "}")
    rewires = []
    for instance, pin in changed:
        rewires.append([instance, pin, reference(design, design.input_pins(instance)[pin], inner)])
    # A new register's clock comes from its peer's clock leaf in the ECO
    # stage, not from the patched netlist's unbuffered clock.
    for instance in added:
        clock_pin, _ = design.cells[design.netlist.instances[instance][0]].clock_pin
        for pin, net in sorted(design.input_pins(instance).items()):
            if pin != clock_pin:
                rewires.append([instance, pin, reference(design, net, inner)])
    lines.append("set eco_rewires {" + tcl_list(rewires) + "}")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")
    return gates


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("command", choices=["pad", "cones"])
    parser.add_argument("--base", required=True, help="netlist of the base synthesis")
    parser.add_argument("--patched", required=True, help="netlist of the patched synthesis")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--padded", help="pad: base netlist with the new registers, to write")
    parser.add_argument("--points", help="cones: changed points that the comparison listed")
    parser.add_argument("--edits", help="cones: Tcl edit list to write")
    parser.add_argument("--report", help="cones: text report to write")
    parser.add_argument("--prefix", default="eco1")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    base = Design(args.base, cells)
    patched = Design(args.patched, cells)
    added = sorted(patched.registers() - base.registers())
    removed = sorted(base.registers() - patched.registers())
    if removed:
        print("eco_cones: FAIL, the patch removes registers: " + " ".join(removed), file=sys.stderr)
        return 1

    if args.command == "pad":
        for name in pad(base, patched, args.base, args.padded):
            print(f"added {name}")
        return 0

    points = read_points(args.points, patched)
    changed = [point for point in points if point[0] not in added]
    gates = write_edits(args.edits, patched, changed, added, args.prefix)
    lines = [f"changed {instance} {pin}" for instance, pin in changed]
    lines += [f"added {instance} {patched.netlist.instances[instance][0]}" for instance in added]
    masters = {}
    for gate in gates:
        master = patched.netlist.instances[gate][0]
        masters[master] = masters.get(master, 0) + 1
    lines += [f"cone_cell {master} {count}" for master, count in sorted(masters.items())]
    lines.append(f"summary changed_registers {len(changed)} added_registers {len(added)} cone_cells {len(gates)}")
    pathlib.Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("cone_cell")))
    return 0


if __name__ == "__main__":
    sys.exit(main())
