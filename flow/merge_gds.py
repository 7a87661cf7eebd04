#!/usr/bin/env python3
#==============================================================================
# merge_gds.py : final DEF to GDS with the kit's cell layouts
#==============================================================================
import argparse
import os
import pathlib
import re
import sys

import klayout.db as db

PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LAYER_TECH = PLATFORM / "KLayout" / "asap7.lyt"
TECH_LEF = PLATFORM / "lef" / "asap7_tech_1x_201209.lef"
CELL_LEFS = [PLATFORM / "lef" / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "R", "SL")]
CELL_GDS = [PLATFORM / "gds" / f"asap7sc7p5t_28_{flavour}_220121a.gds" for flavour in ("L", "R", "SL")]
MACRO_LEFS = [PLATFORM / "lef" / f"{name}.lef" for name in ("fakeram_256x128", "fakeram_256x64", "fakeram7_128x64")]

# The memories are black boxes with no layout in the kit.
EMPTY_CELLS = re.compile(r"fakeram")

DRAWN = 0
PIN = 251


def read_def(def_path):
    """The DEF with the platform's layer map, cells as LEF outlines for now."""
    technology = db.Technology()
    technology.load(str(LAYER_TECH))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [str(path) for path in [TECH_LEF, *CELL_LEFS, *MACRO_LEFS]]
    config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(str(def_path), options)
    return layout


def lef_macros():
    names = set()
    for path in [*CELL_LEFS, *MACRO_LEFS]:
        names.update(re.findall(r"^MACRO\s+(\S+)", path.read_text(), re.M))
    return names


def merge_cells(layout, top):
    """Replaces each LEF view of a cell by its layout from the kit. Cells
    that are no LEF macro, such as the DEF's vias, stay as they are."""
    library = db.Layout()
    for path in CELL_GDS:
        library.read(str(path))
    macros = lef_macros()
    replaced = 0
    emptied = []
    missing = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.name not in macros:
            continue
        source = library.cell(cell.name)
        if source is not None:
            cell.clear()
            cell.copy_tree(source)
            replaced += 1
        elif EMPTY_CELLS.search(cell.name):
            cell.clear()
            emptied.append(cell.name)
        else:
            missing.append(cell.name)
    return replaced, emptied, missing


def copy_pins(layout, top):
    """Port shapes go onto the drawn datatype too, so that the metal of each
    port exists for the checks that read drawn layers only."""
    copied = 0
    for info in list(layout.layer_infos()):
        if info.datatype != PIN:
            continue
        source = layout.layer(info)
        target = layout.layer(db.LayerInfo(info.layer, DRAWN))
        shapes = top.shapes(source)
        if shapes.size():
            top.shapes(target).insert(shapes)
            copied += shapes.size()
    return copied


def main():
    parser = argparse.ArgumentParser(description="Streams a routed DEF to GDS with the kit's cell layouts.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    arguments = parser.parse_args()

    layout = read_def(arguments.def_path)
    top = layout.cell(arguments.top)
    if top is None:
        print(f"merge_gds: no top cell {arguments.top}", file=sys.stderr)
        return 1
    replaced, emptied, missing = merge_cells(layout, top)
    copied = copy_pins(layout, top)
    if missing:
        print(f"merge_gds: no layout for {len(missing)} cells, e.g. {missing[0]}", file=sys.stderr)
        return 1

    # Only the top cell and the cells that it places are written.
    for cell in list(layout.each_cell()):
        if cell.cell_index() != top.cell_index() and cell.is_top():
            cell.delete()
    # Zero dates in the library and cell headers, so that a merge of the
    # same DEF writes the same bytes
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(arguments.gds, options)
    print(f"merge_gds: {replaced} cell layouts from the kit, {len(emptied)} black boxes "
          f"({', '.join(sorted(set(emptied)))}), {copied} pin shapes copied to drawn metal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
