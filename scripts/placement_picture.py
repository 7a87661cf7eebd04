#!/usr/bin/env python3
# ============================================================================
# placement_picture.py
# Placed cells coloured by unit, with the memories named
# ============================================================================
"""Draw the placed standard cells of a layout coloured by unit, every
memory macro outlined and named, and a legend, as a PNG.

Units are those of the power breakdown: a flat name from synthesis takes
the unit of the nearest named register or macro that it drives, and a
clock buffer the one unit below it.
"""

import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

from cell_library import open_text, read_lef_sizes, read_liberty
from flat_netlist import read_netlist
from power_breakdown import NO_UNIT, SHARED_CLOCK, assign_units, clock_network, unit_of

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO_SUFFIX = re.compile(r"(\.u_sram)?\.u_macro$")
ROTATED = {"E", "W", "FE", "FW"}

# Unit colours, then the two groups without a unit of their own
PALETTE = (0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2,
           0xbcbd22, 0x17becf, 0x393b79, 0xe7ba52, 0x637939,
           0xaec7e8, 0xffbb78, 0x98df8a, 0xff9896, 0xc5b0d5, 0xc49c94, 0xf7b6d2,
           0xdbdb8d, 0x9edae5, 0x843c39, 0x7b4173, 0x31a354)
SHARED_COLOUR = 0x7f7f7f
NO_UNIT_COLOUR = 0xc7c7c7
MACRO_FILL = 0xa0a0a0
MACRO_FRAME = 0x000000
TEXT_COLOUR = 0x000000

# Vector font of the view, about 0.81 of its size a character
FONT = 2
CHARACTER_WIDTH = 0.81
MACRO_TEXT_MAX = 3.0
LEGEND_TEXT = 4.5
LEGEND_WIDTH = 150.0
MARGIN = 4.0


def def_placement(path):
    """Die box and the placed components of a DEF, as name to master,
    lower-left corner and orientation, in um."""
    scale = 1000.0
    die = None
    components = {}
    inside = False
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    scale = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) / scale for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                    die = db.DBox(numbers[0], numbers[1], numbers[2], numbers[3])
                elif words[0] == "COMPONENTS":
                    inside = True
                continue
            if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            statement.extend(words)
            if statement[-1] != ";":
                continue
            name, master = statement[1].replace("\\", ""), statement[2]
            for index, word in enumerate(statement):
                if word in ("PLACED", "FIXED") and statement[index + 1] == "(":
                    x, y = float(statement[index + 2]) / scale, float(statement[index + 3]) / scale
                    components[name] = (master, x, y, statement[index + 5])
                    break
            statement = []
    if die is None:
        raise ValueError("%s has no DIEAREA" % path)
    return die, components


def outline(sizes, master, x, y, orientation):
    width, height = sizes[master]
    if orientation in ROTATED:
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


def macro_labels(shapes, box, name):
    """The macro's name along its long side, the unit on the first line."""
    lines = MACRO_SUFFIX.sub("", name).split(".", 1)
    along, across = (box.height(), box.width()) if box.height() >= box.width() else (box.width(), box.height())
    size = min(MACRO_TEXT_MAX, 0.9 * along / (CHARACTER_WIDTH * max(len(line) for line in lines)),
               0.8 * across / (1.6 * len(lines)))
    centre = box.center()
    rotation = db.DTrans.R90 if box.height() >= box.width() else db.DTrans.R0
    for index, line in enumerate(lines):
        offset = (index - (len(lines) - 1) / 2.0) * 1.6 * size
        shift = db.DVector(offset, 0) if rotation == db.DTrans.R90 else db.DVector(0, -offset)
        text = db.DText(line, db.DTrans(rotation, centre + shift))
        text.size = size
        text.halign = db.HAlign.HAlignCenter
        text.valign = db.VAlign.VAlignCenter
        shapes.insert(text)


def legend_text(shapes, text, x, y, size):
    label = db.DText(text, db.DTrans(db.DVector(x, y)))
    label.size = size
    label.valign = db.VAlign.VAlignCenter
    shapes.insert(label)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--netlist", required=True, help="netlist of the same layout")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macros", nargs="+", required=True, help="macro masters")
    parser.add_argument("--clocks", nargs="+", required=True, help="clock ports")
    parser.add_argument("--title", default="placed cells by unit")
    parser.add_argument("--width", type=int, default=2800, help="picture width in pixels")
    parser.add_argument("--each", nargs="*", default=[],
                        help="arrays of units drawn one element a colour, such as g_lane")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Inputs
    try:
        sizes = read_lef_sizes(args.lef)
        die, components = def_placement(args.layout)
        cells = read_liberty(args.liberty)
        netlist = read_netlist(args.netlist)
    except (OSError, ValueError, IndexError) as error:
        print("placement_picture: FAIL, %s" % error, file=sys.stderr)
        return 1
    macros = set(args.macros)
    placed = {name: place for name, place in components.items() if not PHYSICAL.match(place[0])}
    faults = []
    unsized = sorted({place[0] for place in placed.values() if place[0] not in sizes})
    if unsized:
        faults.append("no LEF size for %s" % ", ".join(unsized[:5]))
    absent = [name for name in placed if name not in netlist.instances]
    if absent:
        faults.append("%d placed cells are not in the netlist, such as %s" % (len(absent), absent[0]))
    memories = sorted(name for name, place in placed.items() if place[0] in macros)
    if not memories:
        faults.append("no macro of %s is placed" % ", ".join(sorted(macros)))
    if faults:
        for fault in faults:
            print("placement_picture: FAIL, %s" % fault, file=sys.stderr)
        return 1

    # Units
    clock_kinds, clock_nets = clock_network(netlist, cells, args.clocks)
    def unit_name(name):
        unit = unit_of(name)
        if unit is not None and unit.endswith("[*]") and unit[:-3] in args.each:
            return name.split(".")[0]
        return unit

    units = assign_units(netlist, cells, macros, clock_kinds, clock_nets, unit_name)
    counts = collections.Counter(units.get(name, NO_UNIT) for name, place in placed.items() if place[0] not in macros)
    named = sorted(unit for unit in counts if unit not in (SHARED_CLOCK, NO_UNIT))
    if len(named) > len(PALETTE):
        print("placement_picture: FAIL, %d units and %d colours" % (len(named), len(PALETTE)), file=sys.stderr)
        return 1
    colours = dict(zip(named, PALETTE))
    colours[SHARED_CLOCK] = SHARED_COLOUR
    colours[NO_UNIT] = NO_UNIT_COLOUR
    order = named + [unit for unit in (SHARED_CLOCK, NO_UNIT) if unit in counts]

    # Layout: one layer a unit, then macros and text
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placement")
    layers = {unit: layout.layer(index + 1, 0) for index, unit in enumerate(order)}
    macro_layer = layout.layer(100, 0)
    frame_layer = layout.layer(101, 0)
    text_layer = layout.layer(102, 0)
    for name, (master, x, y, orientation) in placed.items():
        if master in macros:
            continue
        top.shapes(layers[units.get(name, NO_UNIT)]).insert(outline(sizes, master, x, y, orientation))
    for name in memories:
        box = outline(sizes, *placed[name])
        top.shapes(macro_layer).insert(box)
        macro_labels(top.shapes(text_layer), box, name)
    top.shapes(frame_layer).insert(db.DPath([die.p1, db.DPoint(die.left, die.top), die.p2,
                                              db.DPoint(die.right, die.bottom), die.p1], 0.3))

    # Legend, in as many columns as the die's height needs
    step = 2.2 * LEGEND_TEXT
    left = die.right + 3 * MARGIN
    first_row = die.top - LEGEND_TEXT
    legend_text(top.shapes(text_layer), args.title, left, first_row, LEGEND_TEXT)
    entries = [(layers[unit], "%s  %s cells" % (unit, format(counts[unit], ","))) for unit in order]
    entries.append((macro_layer, "SRAM macros  %d" % len(memories)))
    per_column = max(1, int((die.height() - 1.5 * step) // step))
    columns = (len(entries) + per_column - 1) // per_column
    for index, (layer, label) in enumerate(entries):
        x = left + (index // per_column) * LEGEND_WIDTH
        row = first_row - 1.5 * step - (index % per_column) * step
        swatch = db.DBox(x, row - LEGEND_TEXT / 2, x + 1.4 * LEGEND_TEXT, row + LEGEND_TEXT / 2)
        top.shapes(layer).insert(swatch)
        legend_text(top.shapes(text_layer), label, swatch.right + LEGEND_TEXT, row, LEGEND_TEXT)

    # View
    view = lay.LayoutView()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-font", str(FONT)),
                       ("apply-text-trans", "true"), ("text-lazy-rendering", "false"),
                       ("default-text-size", str(LEGEND_TEXT)), ("text-color", "#000000")):
        view.set_config(key, value)
    view.show_layout(layout, False)
    view.max_hier()

    def show(layer, fill, frame, pattern, width=0):
        properties = lay.LayerPropertiesNode()
        info = layout.get_info(layer)
        properties.source = "%d/%d@1" % (info.layer, info.datatype)
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = pattern
        properties.width = width
        view.insert_layer(view.end_layers(), properties)

    for unit in order:
        show(layers[unit], colours[unit], colours[unit], 0)
    show(macro_layer, MACRO_FILL, MACRO_FRAME, 5, 2)
    show(frame_layer, 0x000000, 0x000000, 0)
    show(text_layer, TEXT_COLOUR, TEXT_COLOUR, 1, 2)

    region = db.DBox(die.left - MARGIN, die.bottom - MARGIN, die.right + columns * LEGEND_WIDTH, die.top + MARGIN)
    height = int(round(args.width * region.height() / region.width()))
    view.save_image_with_options(args.output, args.width, height, 0, 2, 0, region, False)
    print("placement_picture: %d cells in %d groups, %d macros, %s" % (sum(counts.values()), len(order),
                                                                        len(memories), args.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
