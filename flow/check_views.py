#!/usr/bin/env python3
#==============================================================================
# check_views.py : hand-off views against the layout
#==============================================================================
"""Compares the block's hand-off views, as the tools read them back, with
the routed layout. Each subcommand prints one line a check and exits 1 on
any miss, or when an input is missing or cannot be read."""

import argparse
import fnmatch
import pathlib
import re
import sys

import klayout.db as kdb

import merge_gds

NM = 1000  # database units of the shape checks, per micron

# Pin edges of the specification's floorplan section. The scan ports have
# no edge there and take the one that the DEF gives them.
SPEC_SIDES = [
    ("s_axis_*", "west"),
    ("m_axis_*", "east"),
    ("s_axil_*", "north"),
    ("irq", "north"),
    ("clk", "north"),
    ("lite_clk", "north"),
    ("rst_n", "north"),
    ("lite_rst_n", "north"),
]
AS_PLACED = ["scan_*"]
SUPPLY_USE = {"VDD": "POWER", "VSS": "GROUND"}


class Results:
    def __init__(self):
        self.failed = 0

    def report(self, passed, name, detail=""):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<28} {detail}")
        if not passed:
            self.failed += 1

    def finish(self):
        print(f"{'FAIL' if self.failed else 'PASS'}  {self.failed} misses")
        return 1 if self.failed else 0


def to_nm(value):
    return int(round(float(value) * NM))


def bit_name(name):
    return name.replace("\\", "")


#------------------------------------------------------------------------------
# Readers
#------------------------------------------------------------------------------
def netlist_ports(path):
    """{bit name: direction} from the module header of a flat netlist."""
    ports = {}
    with open(path) as netlist:
        for line in netlist:
            match = re.match(r"\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", line)
            if match:
                direction, _, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction
                else:
                    low, high = sorted((int(low), int(high)))
                    for index in range(low, high + 1):
                        ports[f"{name}[{index}]"] = direction
            elif re.match(r"\s*(wire|[A-Za-z]\w*\s+[\w\\]+\s*\()", line) and ports:
                break
    if not ports:
        raise ValueError(f"{path}: no ports in the module header")
    return ports


def read_def(path):
    """Die box, pins {name: {direction, use, shapes [(layer, box)]}} and the
    special-net stripes [(net, layer, box)], all in nm."""
    die = None
    pins = {}
    stripes = []
    section = None
    scale = None
    pin = None
    port_shapes = []
    net = None
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and "MICRONS" in words:
                scale = NM / int(words[words.index("MICRONS") + 1])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = kdb.Box(*[round(number * scale) for number in numbers[:4]])
            elif words[0] in ("PINS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] in ("PINS", "SPECIALNETS"):
                if words[1] == "SPECIALNETS":
                    break
                section = None
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"direction": None, "use": None, "shapes": []}
                    pins[bit_name(words[1])] = pin
                for key in ("DIRECTION", "USE"):
                    if key in words:
                        pin[key.lower()] = words[words.index(key) + 1]
                if "PORT" in words:
                    port_shapes = []
                if "LAYER" in words:
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    port_shapes.append((words[words.index("LAYER") + 1], numbers[:4]))
                for key in ("PLACED", "FIXED"):
                    if key in words:
                        at = words.index(key)
                        x, y, orientation = int(words[at + 2]), int(words[at + 3]), words[at + 5]
                        if orientation != "N":
                            raise ValueError(f"{path}: pin orientation {orientation} is not handled")
                        for layer, (x1, y1, x2, y2) in port_shapes:
                            pin["shapes"].append((layer, kdb.Box(
                                round((x + x1) * scale), round((y + y1) * scale),
                                round((x + x2) * scale), round((y + y2) * scale))))
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                match = re.search(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                                  r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", line)
                if match:
                    layer, width, x1, y1, x2, y2 = match.groups()
                    x1, y1 = int(x1), int(y1)
                    x2 = x1 if x2 == "*" else int(x2)
                    y2 = y1 if y2 == "*" else int(y2)
                    half = int(width) // 2
                    if y1 == y2:
                        box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                    else:
                        box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
                    stripes.append((net, layer, kdb.Box(*[round(value * scale) for value in box])))
    if die is None or not pins:
        raise ValueError(f"{path}: no DIEAREA or no PINS")
    return die, pins, stripes


def read_lef_dump(path):
    """Size, pins {name: {direction, use, shapes}} and obstructions, in nm,
    from the dump of readback_lef.tcl."""
    size = None
    pins = {}
    obstructions = {}
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "size":
            size = (to_nm(words[1]), to_nm(words[2]))
        elif words[0] == "pin":
            pins[bit_name(words[1])] = {"direction": words[2], "use": words[3], "shapes": []}
        elif words[0] == "shape":
            box = kdb.Box(*[to_nm(value) for value in words[3:7]])
            pins[bit_name(words[1])]["shapes"].append((words[2], box))
        elif words[0] == "obs":
            box = kdb.Box(*[to_nm(value) for value in words[3:7]])
            obstructions.setdefault(words[2], kdb.Region()).insert(box)
    if size is None:
        raise ValueError(f"{path}: no size line")
    return size, pins, {layer: region.merged() for layer, region in obstructions.items()}


#------------------------------------------------------------------------------
# LEF
#------------------------------------------------------------------------------
def side_of(box, die):
    sides = []
    if box.left <= die.left:
        sides.append("west")
    if box.right >= die.right:
        sides.append("east")
    if box.top >= die.top:
        sides.append("north")
    if box.bottom <= die.bottom:
        sides.append("south")
    return sides[0] if len(sides) == 1 else "+".join(sides) or "inside"


def spec_side(name):
    for pattern, side in SPEC_SIDES:
        if fnmatch.fnmatchcase(name, pattern):
            return side
    return None


def shape_set(shapes):
    return sorted((layer, box.left, box.bottom, box.right, box.top) for layer, box in shapes)


def layer_range(text):
    low, high = text.split("-")
    return [f"M{index}" for index in range(int(low[1:]), int(high[1:]) + 1)]


def check_lef(arguments):
    results = Results()
    die, def_pins, stripes = read_def(arguments.layout)
    size, lef_pins, obstructions = read_lef_dump(arguments.lef_dump)
    ports = netlist_ports(arguments.netlist)

    # Outline
    results.report(size == (die.width(), die.height()), "size equals die",
                   f"LEF {size[0] / NM} x {size[1] / NM} um, DEF {die.width() / NM} x {die.height() / NM} um")

    # Pin list
    expected = set(ports) | set(SUPPLY_USE)
    for name, names in (("LEF", set(lef_pins)), ("DEF", set(def_pins))):
        missing = sorted(expected - names)
        extra = sorted(names - expected)
        results.report(not missing and not extra, f"{name} pins are the ports",
                       f"{len(names)} pins" + (f", missing {missing[:8]}" if missing else "")
                       + (f", extra {extra[:8]}" if extra else ""))

    # Signal pins: direction, shapes and edge
    wrong_direction, moved, wrong_side, def_off_spec = [], [], [], []
    side_counts = {}
    for name, direction in sorted(ports.items()):
        lef, layout = lef_pins.get(name), def_pins.get(name)
        if lef is None or layout is None:
            continue
        if lef["direction"].lower() != direction or (layout["direction"] or "").lower() != direction:
            wrong_direction.append(name)
        if shape_set(lef["shapes"]) != shape_set(layout["shapes"]):
            moved.append(name)
        layout_sides = {side_of(box, die) for _, box in layout["shapes"]}
        lef_sides = {side_of(box, kdb.Box(0, 0, *size)) for _, box in lef["shapes"]}
        wanted = spec_side(name)
        if wanted is None:
            if not any(fnmatch.fnmatchcase(name, pattern) for pattern in AS_PLACED):
                wrong_side.append(f"{name} (no edge given)")
                continue
            wanted = layout_sides.pop() if len(layout_sides) == 1 else "unknown"
        elif layout_sides != {wanted}:
            def_off_spec.append(f"{name} {'/'.join(sorted(layout_sides))}")
        if lef_sides != {wanted}:
            wrong_side.append(f"{name} {'/'.join(sorted(lef_sides))} not {wanted}")
        side_counts[wanted] = side_counts.get(wanted, 0) + 1
    results.report(not wrong_direction, "pin directions", ", ".join(wrong_direction[:8]))
    results.report(not def_off_spec, "DEF pins on specified edges", ", ".join(def_off_spec[:8]))
    results.report(not moved, "LEF pin shapes equal DEF", ", ".join(moved[:8]))
    results.report(not wrong_side, "LEF pins on expected edges",
                   ", ".join(wrong_side[:8]) if wrong_side else
                   " ".join(f"{side} {count}" for side, count in sorted(side_counts.items())))

    # Supply pins
    for name, use in SUPPLY_USE.items():
        lef, layout = lef_pins.get(name), def_pins.get(name)
        if lef is None or layout is None:
            results.report(False, f"{name} pin", "missing")
            continue
        layers = sorted({layer for layer, _ in lef["shapes"]})
        missing_layers = [layer for layer in arguments.supply_layers if layer not in layers]
        results.report(lef["use"] == use and not missing_layers and
                       shape_set(lef["shapes"]) == shape_set(layout["shapes"]),
                       f"{name} pin", f"use {lef['use']}, {len(lef['shapes'])} shapes on {','.join(layers)}"
                       + (f", none on {','.join(missing_layers)}" if missing_layers else ""))

    # Obstructions: the whole outline on each signal layer, less pin access
    outline = kdb.Region(kdb.Box(0, 0, *size))
    access = round(arguments.pin_access * NM)
    for layer in layer_range(arguments.obs_layers):
        pins_here = kdb.Region()
        for pin in lef_pins.values():
            for shape_layer, box in pin["shapes"]:
                if shape_layer == layer:
                    pins_here.insert(box)
        allowed = pins_here.sized(access) & outline
        blocked = obstructions.get(layer, kdb.Region())
        open_area = (outline - blocked - allowed).merged()
        largest = max(open_area.each(), key=lambda polygon: polygon.area(), default=None)
        results.report(open_area.is_empty(), f"OBS covers {layer}",
                       f"{open_area.area() / NM ** 2:.1f} um2 open in {open_area.count()} pieces"
                       + (f", largest {largest.bbox().to_dtype(1 / NM)}" if largest else ""))

    # No obstruction may cover a pin shape on its own layer.
    covered = []
    for name, pin in sorted(lef_pins.items()):
        for layer, box in pin["shapes"]:
            if not (kdb.Region(box) & obstructions.get(layer, kdb.Region())).is_empty():
                covered.append(f"{name} {layer}")
                break
    results.report(not covered, "pins clear of OBS", f"{len(covered)} covered " + ", ".join(covered[:6]))

    # Grid layers above the signal layers: how the LEF holds the stripes
    for layer in sorted({layer for _, layer, _ in stripes if layer not in layer_range(arguments.obs_layers)}):
        grid = kdb.Region([box for _, stripe_layer, box in stripes if stripe_layer == layer]).merged()
        pin_region = kdb.Region([box for name in SUPPLY_USE for shape_layer, box in lef_pins[name]["shapes"]
                                 if shape_layer == layer]) if all(name in lef_pins for name in SUPPLY_USE) else kdb.Region()
        as_pins = (grid - pin_region).is_empty()
        as_obs = (grid - obstructions.get(layer, kdb.Region())).is_empty()
        print(f"INFO  {layer} grid: {grid.count()} stripes, "
              + ("pins" if as_pins else "obstructions" if as_obs else "partly neither pins nor obstructions"))

    return results.finish()


#------------------------------------------------------------------------------
# Liberty arcs
#------------------------------------------------------------------------------
# Short names of the timer's arc roles
ROLES = {"setup": "setup", "hold": "hold", "output": "Reg Clk to Q"}


def port_range(text):
    """Bit names of NAME, NAME[I] or NAME[LOW:HIGH]."""
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", text)
    if not match:
        return [text]
    name, low, high = match.group(1), int(match.group(2)), int(match.group(3))
    return [f"{name}[{index}]" for index in range(low, high + 1)]


def check_arcs(arguments):
    """Each port of the netlist is the end of an arc or check of the model,
    but for the clocks, whose own checks are listed apart. Ports given with
    --expect need each of their roles against each of their clocks."""
    results = Results()
    ports = netlist_ports(arguments.netlist)
    ends = {}
    related = {}
    for line in pathlib.Path(arguments.arcs).read_text().splitlines():
        words = line.split(maxsplit=3)
        if len(words) == 4 and words[0] == "arc":
            name, clock, role = bit_name(words[1]), bit_name(words[2]), words[3]
            ends.setdefault(name, set()).add(role)
            related.setdefault((name, role), set()).add(clock)
    model_ports = {bit_name(line.split()[1]) for line in pathlib.Path(arguments.arcs).read_text().splitlines()
                   if line.startswith("port ")}
    results.report(model_ports == set(ports), "model ports are the ports",
                   f"{len(model_ports)} ports" + (f", differ {sorted(model_ports ^ set(ports))[:8]}"
                                                  if model_ports != set(ports) else ""))
    clock_roles = {"width", "period", "min clock tree path", "max clock tree path"}
    missing, allowed, clocks = [], [], []
    for name in sorted(ports):
        roles = ends.get(name, set())
        if name in arguments.clocks:
            clocks.append(f"{name} ({', '.join(sorted(roles))})")
            results.report(roles <= clock_roles, f"clock {name} has no data arc", ", ".join(sorted(roles)))
        elif not roles - clock_roles:
            allow = any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.allow_missing)
            (allowed if allow else missing).append(name)
    results.report(not missing, "ports with an arc or check",
                   f"{len(ports) - len(missing) - len(allowed) - len(clocks)} of {len(ports)}"
                   + (f", none on {missing[:12]}" if missing else ""))
    if allowed:
        print(f"INFO  no arc on {', '.join(allowed)}, allowed")

    for names, roles, expected_clocks in arguments.expect:
        bits = port_range(names)
        lacking = []
        for name in bits:
            for role in roles.split(","):
                found = related.get((name, ROLES.get(role, role)), set())
                lacking += [f"{name} {role} {clock}" for clock in expected_clocks.split(",")
                            if clock not in found or name not in ports]
        results.report(not lacking, f"{names} {roles}",
                       f"{len(bits)} port{'s' if len(bits) > 1 else ''} against {expected_clocks}"
                       + (f", missing {', '.join(lacking[:6])}" if lacking else ""))
    return results.finish()


#------------------------------------------------------------------------------
# Probe of port timing
#------------------------------------------------------------------------------
def read_figures(path):
    figures = {}
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 5:
            figures[tuple(words[:4])] = float(words[4])
        elif len(words) == 2 and words[1] == "none":
            figures[(words[0], "none", "-", "-")] = None
    if not figures:
        raise ValueError(f"{path}: no figures")
    return figures


def check_probe(arguments):
    results = Results()
    routed = read_figures(arguments.routed)
    model = read_figures(arguments.model)
    worst = 0.0
    print(f"      {'port':<18} {'check':<6} {'clock':<9} {'edge':<5} {'routed':>9} {'model':>9} {'diff':>7} {'ratio':>6}")
    for key in sorted(set(routed) | set(model)):
        routed_value, model_value = routed.get(key), model.get(key)
        if routed_value is None or model_value is None:
            results.report(False, " ".join(key), f"routed {routed_value} model {model_value}")
            continue
        difference = model_value - routed_value
        tolerance = arguments.tolerance_ps
        worst = max(worst, abs(difference))
        passed = abs(difference) <= tolerance
        print(f"{'PASS' if passed else 'FAIL'}  {key[0]:<18} {key[1]:<6} {key[2]:<9} {key[3]:<5} "
              f"{routed_value:9.2f} {model_value:9.2f} {difference:7.2f} {routed_value / model_value:6.3f}")
        if not passed:
            results.failed += 1
    ports = {key[0] for key in routed}
    results.report(bool(ports) and not results.failed, "probe", f"{len(ports)} ports, {len(routed)} figures, "
                   f"largest difference {worst:.2f} ps, tolerance {arguments.tolerance_ps} ps")
    return results.finish()


#------------------------------------------------------------------------------
# GDS
#------------------------------------------------------------------------------
def def_use(path):
    """Die box in nm, the layer names of the DEF's pins, of its wires and of
    the vias that they use, and the masters of its components."""
    text = pathlib.Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    scale = NM / int(units.group(1))
    die_box = kdb.Box(*[round(int(value) * scale) for value in die.groups()])

    sections = {name: body for name, body in
                re.findall(r"^(VIAS|COMPONENTS|PINS|SPECIALNETS|NETS) \d+ ;(.*?)^END \1", text, re.M | re.S)}
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in sections:
            raise ValueError(f"{path}: no {name} section")

    vias = {}
    for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);", sections.get("VIAS", ""), re.M | re.S):
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", body)
        vias[name] = set(layers.groups()) if layers else set(re.findall(r"\+ RECT (\S+)", body))
    lef = pathlib.Path(merge_gds.TECH_LEF).read_text()
    for name, body in re.findall(r"^VIA (\S+).*?$(.*?)^END \1", lef, re.M | re.S):
        vias[name] = set(re.findall(r"^\s*LAYER (\S+)", body, re.M))

    wires = sections.get("SPECIALNETS", "") + sections["NETS"]
    layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)", wires))
    for name in set(re.findall(r"\)\s+(\w+)", wires)) & set(vias):
        layers |= vias[name]
    pin_layers = set(re.findall(r"\+ LAYER (\w+)", sections["PINS"]))
    masters = set(re.findall(r"^\s*-\s+\S+\s+(\S+)", sections["COMPONENTS"], re.M))
    return die_box, layers, pin_layers, masters


def layer_map(path):
    """{DEF layer name: (layer, datatype)} of the reader's LEF/DEF map."""
    found = re.findall(r"'([\w.]+) : (\d+)/(\d+)'", pathlib.Path(path).read_text())
    if not found:
        raise ValueError(f"{path}: no LEF/DEF layer map")
    return {name: (int(layer), int(datatype)) for name, layer, datatype in found}


def layers_with_shapes(layout, cells):
    """(layer, datatype) of each layer with a shape in one of the cells or
    below it."""
    found = set()
    for index in layout.layer_indexes():
        if any(not cell.bbox_per_layer(index).empty() for cell in cells):
            info = layout.get_info(index)
            found.add((info.layer, info.datatype))
    return found


def layer_text(layers):
    return " ".join(f"{layer}/{datatype}" for layer, datatype in sorted(layers))


def check_gds(arguments):
    results = Results()
    die, wire_layers, pin_layers, masters = def_use(arguments.layout)
    mapping = layer_map(merge_gds.LAYER_TECH)
    layout = kdb.Layout()
    layout.read(arguments.gds)

    # Top cell and outline
    tops = [cell.name for cell in layout.top_cells()]
    results.report(tops == [arguments.top], "top cell", f"{', '.join(tops) or 'none'}, expected {arguments.top}")
    top = layout.cell(arguments.top) if layout.has_cell(arguments.top) else next(iter(layout.top_cells()), None)
    box = top.dbbox() if top else kdb.DBox()
    size = kdb.Box(*[round(value * NM) for value in (box.left, box.bottom, box.right, box.top)])
    results.report(size == die, "bounding box equals die",
                   f"GDS {box.width():.3f} x {box.height():.3f} um at ({box.left:g}, {box.bottom:g}), "
                   f"DEF {die.width() / NM} x {die.height() / NM} um")

    # Layers of the DEF: wires and vias drawn, pins drawn, as pins and as
    # labels. The top's own shapes and the DEF's vias hold them, and the
    # other cells are the components' masters.
    unmapped = sorted(name for name in wire_layers | pin_layers if name not in mapping)
    from_def = {mapping[name] for name in wire_layers | pin_layers if name in mapping}
    from_def |= {mapping[f"{name}.{kind}"] for name in pin_layers for kind in ("PIN", "LABEL")
                 if f"{name}.{kind}" in mapping}
    from_def.add(mapping["DIEAREA"])
    placed = [layout.cell(index) for index in top.each_child_cell()] if top else []
    wiring = layers_with_shapes(layout, [top] + [cell for cell in placed if cell.name not in masters]) if top else set()
    missing = from_def - wiring
    results.report(not missing and not unmapped, "layers of the DEF",
                   f"{len(from_def)} layers from {len(wire_layers)} wire and via layers and "
                   f"{len(pin_layers)} pin layers" + (f", missing {layer_text(missing)}" if missing else "")
                   + (f", no GDS layer for {' '.join(unmapped)}" if unmapped else ""))

    # Cells: each master is a cell of the GDS, with the layers of the kit's
    # layout. The memories have none in the kit and stay empty.
    library = kdb.Layout()
    for path in merge_gds.CELL_GDS:
        library.read(str(path))
    from_cells, no_cell, memories, not_empty = set(), [], [], []
    for master in sorted(masters):
        cell = layout.cell(master) if layout.has_cell(master) else None
        if cell is None:
            no_cell.append(master)
        elif merge_gds.EMPTY_CELLS.search(master):
            memories.append(master)
            if not cell.is_empty():
                not_empty.append(master)
        elif library.has_cell(master):
            from_cells |= layers_with_shapes(library, [library.cell(master)])
        else:
            no_cell.append(f"{master} (not in the kit)")
    results.report(not no_cell and not not_empty, "cells of the DEF",
                   f"{len(masters)} masters, {len(memories)} memories as empty cells"
                   + (f", missing {', '.join(no_cell[:6])}" if no_cell else "")
                   + (f", not empty {', '.join(not_empty)}" if not_empty else ""))
    cell_layers = layers_with_shapes(layout, [cell for cell in placed if cell.name in masters])
    missing = from_cells - cell_layers
    results.report(not missing, "layers of the cells",
                   f"{len(from_cells)} layers" + (f", missing {layer_text(missing)}" if missing else ""))

    # Nothing else
    present = wiring | cell_layers
    unexpected = present - from_def - from_cells
    results.report(not unexpected, "no other layers",
                   f"{len(present)} layers in the GDS" + (f", unexpected {layer_text(unexpected)}" if unexpected else ""))
    return results.finish()


#------------------------------------------------------------------------------
# SDC
#------------------------------------------------------------------------------
# readback_sdc.tcl prints these two marks around the view's reading.
SDC_START = "readback_sdc: reading "
SDC_END = "readback_sdc: read, clocks"


def check_sdc(arguments):
    """The session's log of one SDC view on the netlist view. Every object
    that the view names must match, so that the timer warns of none."""
    results = Results()
    view = pathlib.Path(arguments.sdc).read_text()
    lines = pathlib.Path(arguments.log).read_text().splitlines()
    starts = [index for index, line in enumerate(lines) if line.startswith(SDC_START)]
    ends = [index for index, line in enumerate(lines) if line.startswith(SDC_END)]
    finished = bool(starts) and bool(ends) and ends[-1] > starts[0]
    results.report(finished, f"{arguments.mode} SDC read on netlist",
                   f"{len(view.splitlines())} lines" if finished else "the session did not finish the view")

    lookups = len(re.findall(r"\[get_(?:ports|pins|cells|nets|clocks)\b", view))
    unmatched = [line.strip() for line in lines if re.search(r"\bnot found\b", line)]
    results.report(finished and not unmatched, f"{arguments.mode} SDC objects match",
                   f"{lookups} lookups, {len(unmatched)} not found" + (f": {unmatched[0]}" if unmatched else ""))

    # Every kind of constraint of the mode's own file, such as its driving
    # cell or its case analysis, is in the view.
    commands = re.compile(r"^\s*((?:set|create)_\w+)", re.M)
    kinds = set(commands.findall(pathlib.Path(arguments.constraints).read_text()))
    lacking = sorted(kinds - set(commands.findall(view)))
    results.report(bool(kinds) and not lacking, f"{arguments.mode} SDC commands",
                   f"{len(kinds)} kinds of the constraints" + (f", none of {', '.join(lacking)}" if lacking else ""))

    # The clocks that the session made against those that the view creates
    wanted = {name: float(period) for period, name in
              re.findall(r"^create_clock\s+.*?-period\s+([\d.]+).*?-name\s+(\S+)", view, re.M)}
    wanted |= {name: float(period) for name, period in
               re.findall(r"^create_clock\s+-name\s+(\S+)\s+-period\s+([\d.]+)", view, re.M)}
    made = {}
    if finished:
        for item in lines[ends[-1]][len(SDC_END):].split(","):
            words = item.split()
            if len(words) == 2:
                made[words[0]] = float(words[1])
    results.report(bool(wanted) and made == wanted, f"{arguments.mode} SDC clocks",
                   ", ".join(f"{name} {period:g} ps" for name, period in sorted(made.items()))
                   + ("" if made == wanted else f", view creates {sorted(wanted.items())}"))
    return results.finish()


#------------------------------------------------------------------------------
# Wrapper of the block for the model session
#------------------------------------------------------------------------------
def write_wrapper(arguments):
    ports = netlist_ports(arguments.netlist)
    buses = {}
    for name, direction in ports.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        low, high, _ = buses.get(base, (index, index, direction))
        if index is not None:
            low, high = min(low, index), max(high, index)
        buses[base] = (low, high, direction)
    lines = [f"module {arguments.top} ({', '.join(buses)});"]
    for base, (low, high, direction) in buses.items():
        width = f" [{high}:{low}]" if low is not None else ""
        lines.append(f"  {direction}{width} {base};")
    connections = ",\n    ".join(f".{base}({base})" for base in buses)
    lines += [f"  {arguments.block} u_block (\n    {connections});", "endmodule", ""]
    pathlib.Path(arguments.output).write_text("\n".join(lines))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    lef = commands.add_parser("lef", help="the LEF against the DEF and the specified pin edges")
    lef.add_argument("--layout", required=True, help="routed DEF")
    lef.add_argument("--lef-dump", required=True, help="LEF as readback_lef.tcl dumped it")
    lef.add_argument("--netlist", required=True, help="netlist view, for the port list")
    lef.add_argument("--obs-layers", default="M1-M7")
    lef.add_argument("--supply-layers", nargs="+", default=["M8", "M9"])
    lef.add_argument("--pin-access", type=float, default=0.5,
                     help="distance around a pin, in um, that may stay open on its layer")
    lef.set_defaults(run=check_lef)

    arcs = commands.add_parser("arcs", help="an arc or check at every port of the model")
    arcs.add_argument("--arcs", required=True, help="arc list of readback_liberty.tcl")
    arcs.add_argument("--netlist", required=True)
    arcs.add_argument("--clocks", nargs="+", default=["clk", "lite_clk"])
    arcs.add_argument("--allow-missing", nargs="*", default=[], help="name patterns of ports that may lack an arc")
    arcs.add_argument("--expect", nargs=3, action="append", default=[], metavar=("PORTS", "ROLES", "CLOCKS"),
                      help="ports (NAME or NAME[LOW:HIGH]) that need each role (setup, hold, output) "
                           "against each clock, both lists joined by commas")
    arcs.set_defaults(run=check_arcs)

    probe = commands.add_parser("probe", help="model figures against routed figures")
    probe.add_argument("--routed", required=True)
    probe.add_argument("--model", required=True)
    probe.add_argument("--tolerance-ps", type=float, required=True)
    probe.set_defaults(run=check_probe)

    gds = commands.add_parser("gds", help="the GDS against the DEF and the kit's cell layouts")
    gds.add_argument("--gds", required=True)
    gds.add_argument("--layout", required=True, help="routed DEF")
    gds.add_argument("--top", required=True, help="name of the top cell")
    gds.set_defaults(run=check_gds)

    sdc = commands.add_parser("sdc", help="an SDC view as readback_sdc.tcl read it on the netlist")
    sdc.add_argument("--sdc", required=True, help="the SDC view")
    sdc.add_argument("--log", required=True, help="log of readback_sdc.tcl")
    sdc.add_argument("--constraints", required=True, help="the mode's own SDC")
    sdc.add_argument("--mode", required=True)
    sdc.set_defaults(run=check_sdc)

    wrapper = commands.add_parser("wrapper", help="a top holding one instance of the block")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--block", required=True)
    wrapper.add_argument("--top", required=True)
    wrapper.add_argument("--output", required=True)
    wrapper.set_defaults(run=write_wrapper)

    arguments = parser.parse_args()
    try:
        return arguments.run(arguments)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL  {arguments.command}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
