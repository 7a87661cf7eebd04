#!/usr/bin/env python3
#==============================================================================
# finish_views.py : hand-off LEF and Liberty from the raw views
#==============================================================================
"""Gives each view its own first line, keeps the LEF's obstructions on the
block's routing layers and opens them over the signal pins, and keeps the
GDS to the kit's layers.

    finish_views.py lef RAW OUT --obs-layers M1 M2 ... --title TEXT
    finish_views.py lib RAW OUT --title TEXT [--note TEXT ...]
    finish_views.py gds RAW OUT --layer-table KIT.lyp
"""

import argparse
import pathlib
import re
import sys


def fail(message):
    print("finish_views: " + message, file=sys.stderr)
    sys.exit(1)


#------------------------------------------------------------------------------
# LEF
#------------------------------------------------------------------------------
def number(value):
    return ("%.3f" % value).rstrip("0").rstrip(".")


def rect_line(box):
    return "     RECT  " + " ".join(number(value) for value in box) + " ;"


def read_pins(lines):
    """Signal pins' shapes by layer, and the block's size."""
    size = None
    shapes = {}
    pin = None
    use = None
    layer = None
    for line in lines:
        words = line.split()
        if words[:1] == ["SIZE"]:
            size = (float(words[1]), float(words[3]))
        elif words[:1] == ["PIN"]:
            pin, use, layer = words[1], "SIGNAL", None
        elif pin and words[:1] == ["USE"]:
            use = words[1]
        elif pin and words[:1] == ["LAYER"]:
            layer = words[1]
        elif pin and words[:1] == ["RECT"] and use == "SIGNAL":
            box = tuple(float(value) for value in words[1:5])
            shapes.setdefault(layer, []).append((pin, box))
        elif pin and words[:2] == ["END", pin]:
            pin = None
    if size is None:
        fail("no SIZE in the LEF")
    return size, shapes


def merged(intervals):
    result = []
    for low, high, inner in sorted(intervals):
        if result and low <= result[-1][1]:
            last = result[-1]
            result[-1] = (last[0], max(last[1], high), max(last[2], inner))
        else:
            result.append((low, high, inner))
    return result


def strip(along_low, along_high, depth, pins, make):
    """Rectangles of an edge strip with the pins' openings left out. Each
    pin is (low, high, how deep it reaches into the strip)."""
    boxes = []
    position = along_low
    for low, high, reach in merged(pins):
        if low > position:
            boxes.append(make(position, low, 0.0, depth))
        if reach < depth:
            boxes.append(make(low, high, reach, depth))
        position = max(position, high)
    if position < along_high:
        boxes.append(make(position, along_high, 0.0, depth))
    return boxes


def open_pins(size, pins, clearance):
    """The die less each pin with its clearance. Pins must touch an edge."""
    width, height = size
    edges = {"west": [], "east": [], "south": [], "north": []}
    for name, (x1, y1, x2, y2) in pins:
        x1, y1 = max(0.0, x1 - clearance), max(0.0, y1 - clearance)
        x2, y2 = min(width, x2 + clearance), min(height, y2 + clearance)
        if x1 == 0.0:
            edges["west"].append((y1, y2, x2))
        elif x2 == width:
            edges["east"].append((y1, y2, width - x1))
        elif y1 == 0.0:
            edges["south"].append((x1, x2, y2))
        elif y2 == height:
            edges["north"].append((x1, x2, height - y1))
        else:
            fail("pin %s lies off the edges" % name)
    depth = {edge: max([pin[2] for pin in found], default=0.0) for edge, found in edges.items()}
    west, east, south, north = depth["west"], depth["east"], depth["south"], depth["north"]
    for edge in ("south", "north"):
        for low, high, _ in edges[edge]:
            if low < west or high > width - east:
                fail("a %s pin lies in a corner" % edge)

    boxes = [(west, south, width - east, height - north)]
    if west:
        boxes += strip(0.0, height, west, edges["west"],
                       lambda low, high, inner, outer: (inner, low, outer, high))
    if east:
        boxes += strip(0.0, height, east, edges["east"],
                       lambda low, high, inner, outer: (width - outer, low, width - inner, high))
    if south:
        boxes += strip(west, width - east, south, edges["south"],
                       lambda low, high, inner, outer: (low, inner, high, outer))
    if north:
        boxes += strip(west, width - east, north, edges["north"],
                       lambda low, high, inner, outer: (low, height - outer, high, height - inner))
    return [box for box in boxes if box[2] > box[0] and box[3] > box[1]]


def finish_lef(lines, obs_layers, clearance, title):
    body = [line for line in lines if not line.startswith("#")]
    size, pin_shapes = read_pins(body)
    output = ["# " + title]
    in_obs = False
    keep = False
    seen = []
    for line in body:
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obs = True
            output.append(line)
            continue
        if in_obs and words[:1] == ["END"]:
            in_obs = False
            output.append(line)
            continue
        if in_obs and words[:1] == ["LAYER"]:
            layer = words[1]
            keep = layer in obs_layers
            if keep:
                seen.append(layer)
                output.append(line)
                # The writer covers the whole block; a layer with pins gets
                # openings over them, so that the top can reach them.
                if layer in pin_shapes:
                    output += [rect_line(box) for box in open_pins(size, pin_shapes[layer], clearance)]
                else:
                    output.append(rect_line((0.0, 0.0) + size))
            continue
        if in_obs:
            continue
        output.append(line)
    missing = [layer for layer in obs_layers if layer not in seen]
    if missing:
        fail("no obstruction on " + " ".join(missing))
    return output


#------------------------------------------------------------------------------
# Liberty
#------------------------------------------------------------------------------
# Comments that stand alone on a line are the writer's; the early arcs are
# explained in the new header instead.
COMMENT = re.compile(r"^\s*/\*.*\*/\s*$")


def finish_lib(lines, title, notes):
    body = [line for line in lines if not COMMENT.match(line)]
    if not any(line.lstrip().startswith("library") for line in body[:3]):
        fail("no library group at the top")
    header = ["/* " + title + " */",
              "/* A timing group with an sdf_cond holds early (minimum) times,",
              "   one without holds late (maximum) times. */"]
    header += ["/* " + note + " */" for note in notes]
    return header + body


#------------------------------------------------------------------------------
# GDS
#------------------------------------------------------------------------------
def kit_layers(path):
    """(layer, datatype) of each entry of a KLayout layer table."""
    found = re.findall(r"<source>(\d+)/(\d+)@", pathlib.Path(path).read_text())
    if not found:
        fail(f"no layers in {path}")
    return {(int(layer), int(datatype)) for layer, datatype in found}


def finish_gds(raw, out, layer_table):
    """The DEF reader puts the placement blockage on a layer of its own
    choosing (31/0), which the kit does not have, so every layer outside
    the kit's table is dropped."""
    import klayout.db as db

    keep = kit_layers(layer_table)
    layout = db.Layout()
    layout.read(raw)
    dropped = []
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if (info.layer, info.datatype) not in keep:
            dropped.append(f"{info.layer}/{info.datatype}")
            layout.delete_layer(index)
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(out, options)
    print("finish_views: GDS without " + (", ".join(dropped) if dropped else "any layer dropped"))


#------------------------------------------------------------------------------
# Main
#------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["lef", "lib", "gds"])
    parser.add_argument("raw")
    parser.add_argument("out")
    parser.add_argument("--title")
    parser.add_argument("--layer-table", help="KLayout layer properties of the kit")
    parser.add_argument("--obs-layers", nargs="+", default=[])
    parser.add_argument("--pin-clearance", type=float, default=0.024)
    parser.add_argument("--note", action="append", default=[])
    args = parser.parse_args()

    if args.kind == "gds":
        if not args.layer_table:
            fail("--layer-table is required for a GDS")
        finish_gds(args.raw, args.out, args.layer_table)
        return 0
    if not args.title:
        fail("--title is required for a LEF or Liberty")
    with open(args.raw) as source:
        lines = source.read().splitlines()
    if not lines:
        fail(args.raw + " is empty")
    if args.kind == "lef":
        if not args.obs_layers:
            fail("--obs-layers is required for a LEF")
        output = finish_lef(lines, args.obs_layers, args.pin_clearance, args.title)
    else:
        output = finish_lib(lines, args.title, args.note)
    with open(args.out, "w") as sink:
        sink.write("\n".join(output) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
