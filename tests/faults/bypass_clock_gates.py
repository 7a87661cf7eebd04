#!/usr/bin/env python3
# ============================================================================
# bypass_clock_gates.py
# Replace the clock gates of one unit with buffers
# ============================================================================
"""Replace with a buffer every clock gate of a netlist whose flops all
belong to one unit, as a netlist of that unit written without clock
gating would have it. The buffer drives the gated clock net from the
gate's clock input."""

import argparse
import pathlib
import sys

import netlist_text

# Masters by name prefix, with their clock or signal pins
GATE = ("ICG", "CLK", "GCLK")
REPEATERS = {"BUF": ("A", "Y"), "INV": ("A", "Y"), "HB": ("A", "Y")}
FLOPS = ("SDFH", "SDFL", "DFF")
BYPASS = "BUFx2_ASAP7_75t_"


def flops_behind(gate, loads, by_name):
    """Flops that a gate's output clocks, through repeaters and inner gates."""
    flops = set()
    pending = [gate.pins.get(GATE[2])]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            instance = by_name[name]
            if instance.master.startswith(FLOPS) and pin == "CLK":
                flops.add(name)
            elif instance.master.startswith(GATE[0]) and pin == GATE[1]:
                pending.append(instance.pins.get(GATE[2]))
            for prefix, (source, drain) in REPEATERS.items():
                if instance.master.startswith(prefix) and pin == source:
                    pending.append(instance.pins.get(drain))
    return flops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--unit", required=True, help="instance path of the unit, such as u_estimator")
    args = parser.parse_args()

    path = pathlib.Path(args.netlist)
    text = path.read_text()
    found = netlist_text.instances(text)
    by_name = {instance.name: instance for instance in found}
    loads = {}
    for instance in found:
        for pin, net in instance.pins.items():
            loads.setdefault(net, []).append((instance.name, pin))

    edits = []
    ungated = set()
    for gate in found:
        if not gate.master.startswith(GATE[0]):
            continue
        flops = flops_behind(gate, loads, by_name)
        if flops and all(name.startswith(args.unit + ".") for name in flops):
            vt = gate.master.rsplit("_", 1)[1]
            pins = {"A": gate.pins[GATE[1]], "Y": gate.pins[GATE[2]]}
            edits.append((gate.span, netlist_text.write_instance(BYPASS + vt, gate.text_name, pins)))
            ungated |= flops

    if not edits:
        print("bypass_clock_gates: no clock gate of %s in %s" % (args.unit, path))
        return 1
    path.write_text(netlist_text.replace(text, edits))
    print("bypass_clock_gates: %d clock gates of %s replaced by buffers, %d flops behind them, in %s"
          % (len(edits), args.unit, len(ungated), path))
    return 0


if __name__ == "__main__":
    sys.exit(main())
