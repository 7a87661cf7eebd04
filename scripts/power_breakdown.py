#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py
# Cell power of one run by kind, unit and Vt
# ============================================================================
"""Split the standard-cell power of one run by kind of cell, by unit of
the design and by threshold class, from a table of instance power and
the gate-level netlist that it was computed on.

A flat name from synthesis has no unit, so such a cell takes the unit
of the nearest named register or macro that it drives.
"""

import argparse
import collections
import csv
import re
import sys

from cell_library import VT_SUFFIX, read_liberty
from flat_netlist import read_netlist

KINDS = ("clock buffers", "clock gates", "registers", "combinational")
ORIGIN_KINDS = ("clock buffers", "clock gates", "registers", "hold buffers", "repair buffers", "other logic")
REPAIR_ORIGINS = ("placement repair", "setup repair")
VT_CLASSES = ("L", "R", "SL")
SHARED_CLOCK = "clock tree, shared"
NO_UNIT = "top level"


def read_instances(path):
    rows = {}
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        missing = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"} - set(reader.fieldnames or ())
        if missing:
            raise ValueError("%s lacks the columns %s" % (path, ", ".join(sorted(missing))))
        for row in reader:
            rows[row["instance"]] = (row["cell"], float(row["internal_w"]), float(row["switching_w"]),
                                     float(row["leakage_w"]), float(row["total_w"]))
    return rows


def output_nets(cell, pins):
    return [pins[pin] for pin in cell.outputs if pin in pins]


def unit_of(name):
    """Top-level instance of a hierarchical name, with generate indices
    folded, or None for a flat name."""
    if "." not in name:
        return None
    return re.sub(r"\[\d+\]$", "[*]", name.split(".")[0])


def clock_network(netlist, cells, clocks):
    """Kind of each clock-tree instance and the clock nets, from the
    clock ports forward."""
    loads = netlist.loads()
    aliases = collections.defaultdict(list)
    for target, source in netlist.assigns:
        aliases[source].append(target)
    kinds = {}
    nets = set()
    stack = list(clocks)
    while stack:
        net = stack.pop()
        if net in nets:
            continue
        nets.add(net)
        stack.extend(aliases.get(net, ()))
        for name, pin in loads.get(net, ()):
            master, pins = netlist.instances[name]
            cell = cells.get(master)
            if cell is None or name in kinds:
                continue
            if cell.is_clock_gate and pin == cell.gate_pins.get("clock"):
                kinds[name] = "clock gates"
            elif cell.single_input_function():
                kinds[name] = "clock buffers"
            else:
                continue
            stack.extend(output_nets(cell, pins))
    return kinds, nets


def assign_units(netlist, cells, macros, clock_kinds, clock_nets, unit_name=unit_of):
    """Unit of every instance of the netlist, the registers and macros
    named by unit_name."""
    units = {}
    drivers = {}
    for name, (master, pins) in netlist.instances.items():
        cell = cells.get(master)
        if cell is not None:
            for net in output_nets(cell, pins):
                drivers[net] = name
        if (cell is not None and (cell.is_flop or cell.latches or cell.is_clock_gate)) or master in macros:
            unit = unit_name(name)
            if unit is not None:
                units[name] = unit

    # Clock tree: the one unit below it, else shared
    loads = netlist.loads()
    below = {}

    def reached(name):
        if name in below:
            return below[name]
        below[name] = set()
        master, pins = netlist.instances[name]
        found = set()
        for net in output_nets(cells[master], pins):
            for load, _ in loads.get(net, ()):
                if load in clock_kinds and load not in units:
                    found |= reached(load)
                elif load in units:
                    found.add(units[load])
        below[name] = found
        return found

    for name in clock_kinds:
        if name not in units:
            found = reached(name)
            units[name] = found.pop() if len(found) == 1 else SHARED_CLOCK

    # Logic: backward from named cells, level by level, so that each cell
    # takes the unit of the nearest register that it feeds.
    queue = collections.deque(name for name in units if name not in clock_kinds)
    while queue:
        name = queue.popleft()
        master, pins = netlist.instances[name]
        cell = cells.get(master)
        inputs = cell.inputs if cell is not None else list(pins)
        for pin in inputs:
            net = pins.get(pin)
            if net is None or net in clock_nets:
                continue
            driver = drivers.get(net)
            if driver is not None and driver not in units:
                units[driver] = units[name]
                queue.append(driver)

    # Cells that feed only ports take their driver's unit.
    changed = True
    while changed:
        changed = False
        for name, (master, pins) in netlist.instances.items():
            if name in units:
                continue
            cell = cells.get(master)
            for pin in (cell.inputs if cell is not None else ()):
                driver = drivers.get(pins.get(pin))
                if driver in units:
                    units[name] = units[driver]
                    changed = True
                    break
    return units


def read_origins(path):
    """Origin of each instance from the table that cell_origin.py writes."""
    origins = {}
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        if not {"instance", "origin"} <= set(reader.fieldnames or ()):
            raise ValueError("%s lacks the columns instance and origin" % path)
        for row in reader:
            origins[row["instance"]] = row["origin"]
    return origins


def origin_kind(cell, origin):
    """Kind of a cell outside the clock tree, by the step that placed it.
    Hold repair counts whole, with any delay cells. Of the other repairs
    only buffers and inverters count, since rebuilt logic and cloned
    registers do the design's own work."""
    if cell.is_flop or cell.latches:
        return "registers"
    if origin == "hold repair":
        return "hold buffers"
    if origin in REPAIR_ORIGINS and cell.single_input_function():
        return "repair buffers"
    return "other logic"


def threshold_class(master):
    match = VT_SUFFIX.search(master)
    return match.group(1) if match else "other"


def mw(value):
    return "%.3f" % (1e3 * value)


def table(title, header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = [title, ""]
    rule = "  ".join("=" * width for width in widths)
    lines.append(rule)
    lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        lines.append("  ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                               for index, (cell, width) in enumerate(zip(row, widths))).rstrip())
    lines.append(rule)
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--instances", required=True, help="table of instance power")
    parser.add_argument("--netlist", required=True, help="netlist that the table was computed on")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macros", nargs="*", default=[], help="macro masters, left out of cell power")
    parser.add_argument("--clocks", nargs="+", required=True, help="clock ports")
    parser.add_argument("--title", default="run", help="run named in the tables")
    parser.add_argument("--output", help="file for the tables, in reStructuredText; default: print them")
    parser.add_argument("--origins", help="instance origins from cell_origin.py; splits hold and repair buffers "
                        "out of the logic")
    args = parser.parse_args()

    # Inputs
    try:
        power = read_instances(args.instances)
        cells = read_liberty(args.liberty)
        netlist = read_netlist(args.netlist)
        origins = read_origins(args.origins) if args.origins else None
    except (OSError, ValueError) as error:
        print("power_breakdown: FAIL, %s" % error, file=sys.stderr)
        return 1
    macros = set(args.macros)

    # Every instance needs power and a cell
    faults = []
    absent = [name for name in netlist.instances if name not in power]
    if absent:
        faults.append("%d netlist instances have no power, such as %s" % (len(absent), absent[0]))
    unknown = sorted({master for master, _ in netlist.instances.values() if master not in cells and master not in macros})
    if unknown:
        faults.append("no Liberty cell for %s" % ", ".join(unknown[:5]))
    if origins is not None:
        unplaced = [name for name, (master, _) in netlist.instances.items()
                    if master not in macros and name not in origins and not master.startswith(("TAPCELL", "FILLER", "DECAP"))]
        if unplaced:
            faults.append("%d netlist cells have no origin, such as %s" % (len(unplaced), unplaced[0]))
    if faults:
        for fault in faults:
            print("power_breakdown: FAIL, %s" % fault, file=sys.stderr)
        return 1

    missing = [port for port in args.clocks if port not in netlist.ports]
    if missing:
        print("power_breakdown: FAIL, the netlist has no clock port %s" % ", ".join(missing), file=sys.stderr)
        return 1
    clock_kinds, clock_nets = clock_network(netlist, cells, args.clocks)
    units = assign_units(netlist, cells, macros, clock_kinds, clock_nets)
    kinds = ORIGIN_KINDS if origins is not None else KINDS
    logic_kinds = [kind for kind in kinds if not kind.startswith("clock")]

    # Sums
    zero = lambda: [0, 0.0, 0.0, 0.0, 0.0]
    by_kind = collections.defaultdict(zero)
    by_vt = collections.defaultdict(zero)
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    unit_cells = collections.Counter()
    macro_total = 0.0
    for name, (master, _) in netlist.instances.items():
        _, internal, switching, leakage, total = power[name]
        if master in macros:
            macro_total += total
            continue
        cell = cells[master]
        if name in clock_kinds:
            kind = clock_kinds[name]
        elif origins is not None:
            kind = origin_kind(cell, origins.get(name))
        elif cell.is_flop or cell.latches:
            kind = "registers"
        else:
            kind = "combinational"
        for entry in (by_kind[kind], by_vt[threshold_class(master)]):
            entry[0] += 1
            entry[1] += internal
            entry[2] += switching
            entry[3] += leakage
            entry[4] += total
        unit = units.get(name, NO_UNIT)
        unit_cells[unit] += 1
        by_unit[unit]["clock" if kind.startswith("clock") else kind] += total
        by_unit[unit]["leakage"] += leakage
        by_unit[unit]["total"] += total

    cell_total = sum(entry[4] for entry in by_kind.values())
    if cell_total <= 0:
        print("power_breakdown: FAIL, the table gives no cell power", file=sys.stderr)
        return 1
    share = lambda value: "%.1f" % (100.0 * value / cell_total)

    # Tables
    lines = ["Cell power of %s is %s mW. The macros' %s mW is left out." % (args.title, mw(cell_total), mw(macro_total)), ""]
    rows = [[kind, format(by_kind[kind][0], ","), mw(by_kind[kind][1]), mw(by_kind[kind][2]),
             mw(by_kind[kind][3]), mw(by_kind[kind][4]), share(by_kind[kind][4])] for kind in kinds]
    rows.append(["total", format(sum(entry[0] for entry in by_kind.values()), ","),
                 *(mw(sum(entry[column] for entry in by_kind.values())) for column in (1, 2, 3, 4)), "100.0"])
    lines += table("By kind of cell (%s)" % args.title,
                   ["kind", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "share %"], rows)

    leakage_total = sum(entry[3] for entry in by_vt.values())
    rows = [[vt, format(by_vt[vt][0], ","), mw(by_vt[vt][3]),
             "%.1f" % (100.0 * by_vt[vt][3] / leakage_total if leakage_total else 0.0), mw(by_vt[vt][4])]
            for vt in VT_CLASSES + tuple(sorted(set(by_vt) - set(VT_CLASSES)))]
    lines += table("Leakage by threshold class (%s)" % args.title,
                   ["class", "cells", "leakage mW", "share of leakage %", "total mW"], rows)

    order = sorted(by_unit, key=lambda unit: -by_unit[unit]["total"])
    rows = [[unit, format(unit_cells[unit], ","), mw(by_unit[unit]["clock"]),
             *(mw(by_unit[unit][kind]) for kind in logic_kinds), mw(by_unit[unit]["leakage"]),
             mw(by_unit[unit]["total"]), share(by_unit[unit]["total"])] for unit in order]
    lines += table("By unit (%s)" % args.title,
                   ["unit", "cells", "clock mW", *("%s mW" % kind for kind in logic_kinds), "of which leakage mW",
                    "total mW", "share %"], rows)

    text = "\n".join(lines)
    if args.output:
        with open(args.output, "w") as stream:
            stream.write(text)
    print(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
