#!/usr/bin/env python3
# ============================================================================
# pin_order.py
# Signal pin order by edge, written and checked
# ============================================================================
"""Write the order of a layout's signal pins along each die edge, from a
place_pin table or a DEF, or check a DEF against a written order."""

import argparse
import re
import sys

PLACE_PIN = re.compile(r"place_pin -pin_name \{(\S+)\} -layer (\S+) -location \{(\S+) (\S+)\}")
DEF_PIN = re.compile(r"^\s*- (\S+) \+ NET \S+(.*?);", re.S | re.M)
DEF_LAYER = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
DEF_PLACED = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
EDGES = ("west", "east", "north", "south")


def edge_of(x, y, width, height):
    distances = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(distances, key=distances.get)


def pins_from_table(path):
    pins = []
    for line in open(path):
        match = PLACE_PIN.search(line)
        if match:
            name, layer, x, y = match.groups()
            pins.append((name, layer, float(x), float(y)))
    if not pins:
        sys.exit(f"pin_order: no place_pin line in {path}")
    # A pin's centre stands half its depth inside the die, as on the west edge.
    inset = min(x for _, _, x, _ in pins)
    width = max(x for _, _, x, _ in pins) + inset
    height = max(y for _, _, _, y in pins) + inset
    return pins, width, height


def pins_from_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    width = (int(die.group(3)) - int(die.group(1))) / units
    height = (int(die.group(4)) - int(die.group(2))) / units
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    pins = []
    for match in DEF_PIN.finditer(section):
        name, body = match.group(1).replace("\\", ""), match.group(2)
        if "+ SPECIAL" in body:
            continue
        layers = DEF_LAYER.findall(body)
        placed = DEF_PLACED.search(body)
        if len(layers) != 1 or not placed:
            sys.exit(f"pin_order: pin {name} has no single shape and place in {path}")
        layer, x0, y0, x1, y1 = layers[0]
        x = int(placed.group(1)) + (int(x0) + int(x1)) / 2
        y = int(placed.group(2)) + (int(y0) + int(y1)) / 2
        pins.append((name, layer, x / units, y / units))
    return pins, width, height


def order_by_edge(pins, width, height):
    edges = {edge: [] for edge in EDGES}
    for name, layer, x, y in pins:
        edge = edge_of(x, y, width, height)
        edges[edge].append((x if edge in ("north", "south") else y, name, layer))
    return {edge: [(name, layer) for _, name, layer in sorted(found)] for edge, found in edges.items()}


def read_order(path):
    order = {edge: [] for edge in EDGES}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 3 or words[0] not in EDGES:
            sys.exit(f"pin_order: {path}:{number}: expected 'edge layer name'")
        order[words[0]].append((words[2], words[1]))
    return order


def write(arguments):
    pins, width, height = pins_from_table(arguments.table) if arguments.table else pins_from_def(arguments.layout)
    order = order_by_edge(pins, width, height)
    with open(arguments.output, "w") as stream:
        stream.write(f"# {arguments.title}\n")
        stream.write("# edge, layer and pin, west and east from south to north, north from west to east\n")
        for edge in EDGES:
            for name, layer in order[edge]:
                stream.write(f"{edge:<6} {layer:<3} {name}\n")
    counts = ", ".join(f"{len(order[edge])} {edge}" for edge in EDGES)
    print(f"pin_order: {len(pins)} pins to {arguments.output} ({counts})")


def check(arguments):
    expected = read_order(arguments.order)
    pins, width, height = pins_from_def(arguments.layout)
    found = order_by_edge(pins, width, height)
    failed = False
    for edge in EDGES:
        if found[edge] == expected[edge]:
            print(f"PASS  {edge:<5} {len(found[edge])} pins on their layers in the written order")
            continue
        failed = True
        names = [name for name, _ in found[edge]]
        wanted = [name for name, _ in expected[edge]]
        if sorted(names) != sorted(wanted):
            missing = sorted(set(wanted) - set(names))[:4]
            extra = sorted(set(names) - set(wanted))[:4]
            print(f"FAIL  {edge:<5} {len(names)} pins, {len(wanted)} written; missing {missing}, not written {extra}")
        elif names != wanted:
            first = next(k for k, (a, b) in enumerate(zip(names, wanted)) if a != b)
            print(f"FAIL  {edge:<5} order differs at place {first}: {names[first]} where {wanted[first]} is written")
        else:
            layers = [(name, layer) for (name, layer), (_, want) in zip(found[edge], expected[edge]) if layer != want]
            print(f"FAIL  {edge:<5} {len(layers)} pins on another layer, first {layers[0]}")
    print("pin_order: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write")
    source = writer.add_mutually_exclusive_group(required=True)
    source.add_argument("--table", help="place_pin commands of a layout")
    source.add_argument("--def", dest="layout", help="a layout's DEF")
    writer.add_argument("--output", required=True)
    writer.add_argument("--title", required=True)
    checker = commands.add_parser("check")
    checker.add_argument("--order", required=True)
    checker.add_argument("--def", dest="layout", required=True)
    arguments = parser.parse_args()
    if arguments.command == "write":
        write(arguments)
        return 0
    return check(arguments)


if __name__ == "__main__":
    sys.exit(main())
