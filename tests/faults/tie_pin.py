#!/usr/bin/env python3
# ============================================================================
# tie_pin.py
# Tie one input pin of an instance to a tie cell
# ============================================================================
"""Connect one input of one instance of a netlist to the output of a tie
cell already in it, as a tie-off left in place by an edit would."""

import argparse
import pathlib
import sys

import netlist_text

TIE_CELLS = {"0": ("TIELO", "L"), "1": ("TIEHI", "H")}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--instance", required=True, help="instance or register bit name")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--level", choices=TIE_CELLS, required=True)
    args = parser.parse_args()

    path = pathlib.Path(args.netlist)
    text = path.read_text()
    found = netlist_text.instances(text)

    prefix, output = TIE_CELLS[args.level]
    ties = [instance.pins[output] for instance in found
            if instance.master.startswith(prefix) and output in instance.pins]
    targets = netlist_text.register_instance(found, args.instance)
    if not ties or len(targets) != 1 or args.pin not in targets[0].pins:
        print("tie_pin: %d tie cells and %d instances named %s with pin %s in %s, 1 instance expected"
              % (len(ties), len(targets), args.instance, args.pin, path))
        return 1

    target = targets[0]
    before = target.pins[args.pin]
    pins = dict(target.pins, **{args.pin: ties[0]})
    edit = (target.span, netlist_text.write_instance(target.master, target.text_name, pins))
    path.write_text(netlist_text.replace(text, [edit]))
    print("tie_pin: %s/%s from %s to %s (%s) in %s" % (target.name, args.pin, before, ties[0], prefix, path))
    return 0


if __name__ == "__main__":
    sys.exit(main())
