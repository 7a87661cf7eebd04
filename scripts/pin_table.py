#!/usr/bin/env python3
# ============================================================================
# pin_table.py
# Signal pins of a layout as place_pin commands
# ============================================================================
"""Write the signal pins of a DEF as place_pin commands, so that another
floorplan puts every pin on the same layer, place and size."""

import argparse
import re
import sys

PIN = re.compile(r"^\s*- (\S+) \+ NET (\S+)(.*?);", re.S | re.M)
LAYER = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACED = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")


def read_pins(text):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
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
        layer, x0, y0, x1, y1 = layers[0]
        x, y, orientation = placed.groups()
        if orientation != "N":
            raise ValueError(f"pin {name}: orientation {orientation} not handled")
        centre_x = int(x) + (int(x0) + int(x1)) / 2
        centre_y = int(y) + (int(y0) + int(y1)) / 2
        pins.append((name.replace("\\", ""), layer, centre_x / units, centre_y / units,
                     (int(x1) - int(x0)) / units, (int(y1) - int(y0)) / units))
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--title", required=True)
    args = parser.parse_args()

    with open(args.layout) as stream:
        pins = read_pins(stream.read())
    if not pins:
        sys.exit("pin_table: no signal pins found")
    with open(args.output, "w") as stream:
        stream.write("#" + "=" * 78 + "\n")
        stream.write(f"# {args.title}\n")
        stream.write("#" + "=" * 78 + "\n\n")
        for name, layer, x, y, width, height in pins:
            stream.write(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.4f} {y:.4f}}}"
                         f" -pin_size {{{width:.4f} {height:.4f}}}\n")
    print(f"pin_table: {len(pins)} pins to {args.output}")


if __name__ == "__main__":
    main()
