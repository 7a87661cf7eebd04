#!/usr/bin/env python3
# ============================================================================
# gated_flops.py
# Share of flops clocked through an integrated clock gate
# ============================================================================
"""Trace the clock pin of every flop in a gate-level netlist back to its
source and count the flops whose clock passes at least one integrated
clock gate on the way.

The trace passes buffers and inverters, and passes a clock gate from its
gated output to its clock input. It stops at a port, or at any other
cell, which is then named as the source.
"""

import argparse
import sys

from cell_library import read_liberty
from flat_netlist import read_netlist

MAX_DEPTH = 256


class ClockTracer:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.drivers = {}
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            outputs = cell.outputs if cell else []
            for pin in outputs:
                if pin in pins:
                    self.drivers[pins[pin]] = (name, master, pin)
        self.aliases = {target: source for target, source in netlist.assigns}
        self.memo = {}

    def trace(self, net):
        """(source, gates) of a clock net: the port or cell that starts
        it, and the number of clock gates passed."""
        path = []
        source = None
        gates = 0
        for _ in range(MAX_DEPTH):
            if net in self.memo:
                source, gates = self.memo[net]
                break
            path.append(net)
            if net in self.aliases:
                net = self.aliases[net]
                continue
            if self.netlist.ports.get(net) == "input":
                source = "port " + net
                break
            if net not in self.drivers:
                source = "undriven net " + net
                break
            name, master, _ = self.drivers[net]
            cell = self.cells[master]
            if cell.is_clock_gate:
                path.append(("gate", net))
                net = self.netlist.instances[name][1].get(cell.gate_pins["clock"])
            elif cell.single_input_function():
                net = self.netlist.instances[name][1].get(cell.inputs[0])
            else:
                source = "cell %s (%s)" % (name, master)
                break
            if net is None:
                source = "unconnected input of %s" % name
                break
        else:
            source = "loop or chain deeper than %d" % MAX_DEPTH
        for step in reversed(path):
            if isinstance(step, tuple):
                gates += 1
            else:
                self.memo[step] = (source, gates)
        return source, gates


def register_group(instance):
    """Register name without its bit subscripts, for the list of
    ungated groups."""
    name = instance.split("$")[0]
    while name.endswith("]") and "[" in name:
        name = name[:name.rindex("[")]
    return name


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--min-pct", type=float, required=True)
    parser.add_argument("--groups", type=int, default=10, help="ungated register groups listed")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    netlist = read_netlist(args.netlist)
    tracer = ClockTracer(netlist, cells)

    by_source = {}
    ungated = {}
    flops = 0
    gated = 0
    for name, (master, pins) in sorted(netlist.instances.items()):
        cell = cells.get(master)
        if cell is None or not cell.is_flop:
            continue
        flops += 1
        clock_pin, _ = cell.clock_pin
        net = pins.get(clock_pin)
        source, gates = tracer.trace(net) if net else ("unconnected clock pin", 0)
        entry = by_source.setdefault(source, [0, 0])
        entry[0] += 1
        if gates:
            gated += 1
            entry[1] += 1
        else:
            group = register_group(name)
            ungated[group] = ungated.get(group, 0) + 1

    if flops == 0:
        print("gated_flops: FAIL, no flops found in %s" % args.netlist)
        return 1

    print("gated_flops: %s" % args.netlist)
    print("  %-40s %8s %8s" % ("clock source", "flops", "gated"))
    for source in sorted(by_source, key=lambda key: -by_source[key][0]):
        total, behind = by_source[source]
        print("  %-40s %8s %8s" % (source, format(total, ","), format(behind, ",")))
    if ungated:
        print("  largest ungated register groups:")
        for group in sorted(ungated, key=lambda key: -ungated[key])[:args.groups]:
            print("    %6d  %s" % (ungated[group], group))

    share = 100.0 * gated / flops
    verdict = "PASS" if share >= args.min_pct else "FAIL"
    print("gated_flops: %s of %s flops (%.1f%%) behind clock gates, at least %.0f%%: %s"
          % (format(gated, ","), format(flops, ","), share, args.min_pct, verdict))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
