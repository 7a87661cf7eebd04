#!/usr/bin/env python3
# ============================================================================
# pin_edges.py
# Signal pins of a layout by edge, as a table
# ============================================================================
"""Write the signal pins of a DEF as an RST table by edge: each run of
pins of one bus on one edge and layer, with the centre of its first and
last pin and its pitch in um. West and east run from south to north,
north and south from west to east."""

import argparse
import re
import sys

PIN = re.compile(r"^\s*- (\S+) \+ NET (\S+)(.*?);", re.S | re.M)
LAYER = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACED = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
DIE = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", re.M)
BIT = re.compile(r"^(.*)\[(\d+)\]$")

# Bits further apart than this start a new run
NEAR_UM = 5.0


def read_pins(text):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = DIE.search(text)
    if not die:
        raise ValueError("no DIEAREA")
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    pins = []
    for match in PIN.finditer(section):
        name, body = match.group(1), match.group(3)
        if "+ SPECIAL" in body:
            continue
        layers = LAYER.findall(body)
        placed = PLACED.search(body)
        if len(layers) != 1 or not placed:
            raise ValueError(f"pin {name}: expected one shape and one place")
        layer = layers[0][0]
        reach = max(abs(int(value)) for value in layers[0][1:])
        x, y = int(placed.group(1)), int(placed.group(2))
        distance, edge, along = min((x - x0, "west", y), (x1 - x, "east", y),
                                    (y1 - y, "north", x), (y - y0, "south", x))
        if distance > reach:
            raise ValueError(f"pin {name} at ({x}, {y}) does not reach a die edge")
        pins.append((edge, along / units, layer, name.replace("\\", "")))
    if not pins:
        raise ValueError("no signal pin")
    return pins, (x1 - x0) / units, (y1 - y0) / units


def runs(pins):
    """Consecutive pins of one bus, edge and layer, in order along the edge."""
    order = {"west": 0, "north": 1, "east": 2, "south": 3}
    groups = []
    for edge, along, layer, name in sorted(pins, key=lambda pin: (order[pin[0]], pin[1])):
        bit = BIT.match(name)
        base, index = (bit.group(1), int(bit.group(2))) if bit else (name, None)
        last = groups[-1] if groups else None
        if (last and index is not None and last["base"] == base and last["edge"] == edge
                and last["layer"] == layer and abs(index - last["indices"][-1]) == 1
                and along - last["positions"][-1] < NEAR_UM
                and (len(last["indices"]) < 2
                     or index - last["indices"][-1] == last["indices"][-1] - last["indices"][-2])):
            last["indices"].append(index)
            last["positions"].append(along)
            continue
        groups.append({"edge": edge, "layer": layer, "base": base,
                       "indices": [index] if index is not None else [], "positions": [along]})
    return groups


def label(group):
    if not group["indices"]:
        return f"``{group['base']}``"
    first, last = group["indices"][0], group["indices"][-1]
    if first == last:
        return f"``{group['base']}[{first}]``"
    return f"``{group['base']}[{first}:{last}]``"


def table(groups):
    rows = [("Edge", "Pins", "Layer", "First (um)", "Last (um)", "Pitch (um)")]
    for group in groups:
        positions = group["positions"]
        pitch = ""
        if len(positions) > 1:
            steps = {round(b - a, 3) for a, b in zip(positions, positions[1:])}
            pitch = ", ".join(f"{step:.3f}" for step in sorted(steps))
        rows.append((group["edge"], label(group), group["layer"], f"{positions[0]:.3f}",
                     f"{positions[-1]:.3f}" if len(positions) > 1 else "", pitch))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    for row in rows[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--output", help="file to write; standard output if left out")
    args = parser.parse_args()
    try:
        with open(args.def_file) as handle:
            pins, width, height = read_pins(handle.read())
    except (OSError, ValueError) as error:
        sys.exit(f"pin_edges: {error}")
    groups = runs(pins)
    text = (f".. Generated by scripts/pin_edges.py from {args.def_file}: "
            f"{len(pins)} signal pins, die {width:.2f} x {height:.2f} um\n\n{table(groups)}\n")
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
