#!/usr/bin/env python3
# ============================================================================
# hold_endpoints.py
# Hold buffers by the endpoint that they pad
# ============================================================================
"""Class every hold buffer of a netlist by the endpoint that it pads, and
count the buffers by class, stage and master.

A hold buffer is an instance named hold*, or any delay cell (HB*). Its
output is followed through buffers and inverters to the first pins that
are neither, and those pins give the class. With --instances the power
of the buffers is summed by class, and with --ff-liberty the delay of
each chain at the fast corner is set against the kit's delay cells.
"""

import argparse
import collections
import csv
import math
import re
import sys

from cell_library import open_text, read_liberty
from flat_netlist import read_netlist

CLASSES = ("flop to flop", "scan shift", "memory input", "output port", "clock gate enable", "other", "mixed")
STAGES = ("place", "cts", "route", "ECO")
DELAY_CELL = re.compile(r"^HB\d")
DELAY_CELLS = ("HB1xp67", "HB2xp67", "HB3xp67", "HB4xp67")
VT_CLASSES = ("L", "R", "SL")


def read_origins(path):
    stages = {}
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            stages[row["instance"]] = row["stage"]
    return stages


def read_power(path):
    power = {}
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            power[row["instance"]] = float(row["total_w"])
    return power


#------------------------------------------------------------------------------
# Liberty delay tables
#------------------------------------------------------------------------------
def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", text)]


def arc_tables(paths, masters):
    """Mean of cell_rise and cell_fall from the input to the output, and
    the input capacitance, of each named cell."""
    wanted = set(masters)
    found = {}
    for path in paths:
        text = open_text(path).read()
        for match in re.finditer(r"cell \((\w+)\) \{", text):
            name = match.group(1)
            if name not in wanted or name in found:
                continue
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            capacitance = float(re.search(r"pin \(A\) \{.*?\bcapacitance : ([\d.]+);", body, re.S).group(1))
            tables = []
            for kind in ("cell_rise", "cell_fall"):
                block = re.search(kind + r" \(\w+\) \{\s*index_1 \(\"([^\"]*)\"\);\s*index_2 \(\"([^\"]*)\"\);"
                                  r"\s*values \((.*?)\);", body, re.S)
                tables.append((numbers(block.group(1)), numbers(block.group(2)), numbers(block.group(3))))
            found[name] = (tables, capacitance)
    return found


def interpolate(axis, value):
    index = max(0, min(len(axis) - 2, sum(1 for point in axis if point <= value) - 1))
    low, high = axis[index], axis[index + 1]
    return index, (value - low) / (high - low)


def delay(tables, slew, load):
    total = 0.0
    for slews, loads, values in tables:
        row, row_fraction = interpolate(slews, slew)
        column, column_fraction = interpolate(loads, load)
        width = len(loads)
        corner = lambda r, c: values[r * width + c]
        top = corner(row, column) * (1 - column_fraction) + corner(row, column + 1) * column_fraction
        bottom = corner(row + 1, column) * (1 - column_fraction) + corner(row + 1, column + 1) * column_fraction
        total += top * (1 - row_fraction) + bottom * row_fraction
    return total / len(tables)


#------------------------------------------------------------------------------
# Endpoint class of each hold buffer
#------------------------------------------------------------------------------
def sink_class(netlist, cells, macros, name, pin):
    master, _ = netlist.instances[name]
    if master in macros:
        return "memory input"
    cell = cells.get(master)
    if cell is None:
        return "other"
    if cell.is_clock_gate and pin == cell.gate_pins.get("enable"):
        return "clock gate enable"
    if cell.is_flop:
        if master.startswith("SDF") and pin == "SI":
            return "scan shift"
        if pin == "D":
            return "flop to flop"
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty for cell functions")
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--origins", required=True, help="table of cell origins from cell_origin.py")
    parser.add_argument("--instances", help="table of instance power, for the power of each class")
    parser.add_argument("--ff-liberty", nargs="*", default=[], help="fast-corner Liberty, for chain delays")
    parser.add_argument("--slew", type=float, default=10.0, help="input slew of a chain cell, ps")
    args = parser.parse_args()

    try:
        netlist = read_netlist(args.netlist)
        cells = read_liberty(args.liberty)
        stages = read_origins(args.origins)
        power = read_power(args.instances) if args.instances else {}
    except (OSError, ValueError) as error:
        print("hold_endpoints: FAIL, %s" % error, file=sys.stderr)
        return 1
    macros = set(args.macros)

    holds = [name for name, (master, _) in netlist.instances.items()
             if name.startswith("hold") or DELAY_CELL.match(master)]
    if not holds:
        print("hold_endpoints: FAIL, no hold buffer in %s" % args.netlist, file=sys.stderr)
        return 1
    missing = [name for name in holds if name not in stages]
    if missing:
        print("hold_endpoints: FAIL, %d hold buffers have no origin, such as %s" % (len(missing), missing[0]),
              file=sys.stderr)
        return 1
    hold_set = set(holds)

    loads = netlist.loads()
    ports = {net for net, direction in netlist.ports.items() if direction == "output"}
    aliases = collections.defaultdict(list)
    for target, source in netlist.assigns:
        aliases[source].append(target)

    def output_nets(name):
        master, pins = netlist.instances[name]
        return [pins[pin] for pin in cells[master].outputs if pin in pins]

    def sinks(name):
        """Endpoint pins past buffers and inverters, and the hold buffers on the way."""
        found = set()
        chain = {name}
        stack = output_nets(name)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            stack.extend(aliases.get(net, ()))
            if net in ports:
                found.add(("output port", net, ""))
            for load, pin in loads.get(net, ()):
                master, _ = netlist.instances[load]
                cell = cells.get(master)
                if cell is not None and pin in cell.outputs:
                    continue
                if cell is not None and cell.single_input_function() and master not in macros:
                    if load in hold_set:
                        chain.add(load)
                    stack.extend(output_nets(load))
                    continue
                found.add((sink_class(netlist, cells, macros, load, pin), load, pin))
        return found, chain

    # Class of each buffer, and the chain in front of each endpoint
    buffer_class = {}
    endpoint_chain = collections.defaultdict(set)
    for name in holds:
        found, chain = sinks(name)
        classes = {entry[0] for entry in found}
        buffer_class[name] = classes.pop() if len(classes) == 1 else ("mixed" if classes else "other")
        for entry in found:
            endpoint_chain[entry].add(name)

    # Tables
    by_class = collections.Counter(buffer_class.values())
    by_stage = collections.Counter((buffer_class[name], stages[name]) for name in holds)
    masters = collections.Counter(netlist.instances[name][0] for name in holds)
    class_power = collections.defaultdict(float)
    for name in holds:
        class_power[buffer_class[name]] += power.get(name, 0.0)
    endpoints = collections.Counter(entry[0] for entry in endpoint_chain)

    def rule(widths):
        return "  ".join("=" * width for width in widths)

    def show(title, header, rows):
        widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
        print(title)
        print()
        print(rule(widths))
        print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
        print(rule(widths))
        for row in rows:
            print("  ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                            for index, (cell, width) in enumerate(zip(row, widths))).rstrip())
        print(rule(widths))
        print()

    print("hold_endpoints: %s hold buffers in %s" % (format(len(holds), ","), args.netlist))
    print()
    rows = []
    for kind in CLASSES:
        if not by_class[kind] and not endpoints[kind]:
            continue
        chain_mean = (sum(len(chain) for entry, chain in endpoint_chain.items() if entry[0] == kind)
                      / endpoints[kind]) if endpoints[kind] else 0.0
        row = [kind, format(by_class[kind], ","), *(format(by_stage[(kind, stage)], ",") for stage in STAGES),
               format(endpoints[kind], ","), "%.2f" % chain_mean]
        if power:
            row.append("%.3f" % (1e3 * class_power[kind]))
        rows.append(row)
    rows.append(["total", format(len(holds), ","),
                 *(format(sum(by_stage[(kind, stage)] for kind in CLASSES), ",") for stage in STAGES),
                 format(len(endpoint_chain), ","), ""] + (["%.3f" % (1e3 * sum(class_power.values()))] if power else []))
    show("Hold buffers by endpoint class and stage",
         ["class", "buffers", *STAGES, "endpoints", "buffers per endpoint"] + (["power mW"] if power else []), rows)

    rows = [[master, format(count, ",")] for master, count in masters.most_common()]
    show("Hold buffers by master", ["master", "buffers"], rows)

    other = collections.Counter((netlist.instances[entry[1]][0].split("_ASAP7")[0], entry[2])
                                for entry in endpoint_chain if entry[0] == "other")
    rows = [["%s/%s" % pin, format(count, ",")] for pin, count in other.most_common(8)]
    if rows:
        show("Endpoints of the class other, by cell and pin", ["pin", "endpoints"], rows)

    # Chains at the fast corner against the kit's delay cells
    if args.ff_liberty:
        names = {netlist.instances[name][0] for name in holds}
        names |= {"%s_ASAP7_75t_%s" % (cell, vt) for cell in DELAY_CELLS for vt in VT_CLASSES}
        tables = arc_tables(args.ff_liberty, names)
        absent = sorted(names - set(tables))
        if absent:
            print("hold_endpoints: FAIL, no fast-corner tables for %s" % ", ".join(absent), file=sys.stderr)
            return 1

        # Each chain cell drives the next one's input.
        def cell_delay(master, load_master):
            return delay(tables[master][0], args.slew, tables[load_master][1])

        rows = []
        for master in sorted(tables):
            rows.append([master, "%.2f" % tables[master][1], "%.1f" % cell_delay(master, master),
                         "%.3f" % (1e6 * sum(power.get(name, 0.0) for name in holds
                                             if netlist.instances[name][0] == master) /
                                   max(1, masters[master])) if power and masters[master] else ""])
        show("Delay per chain cell at the fast corner (%.0f ps slew, driving its own kind)" % args.slew,
             ["master", "input fF", "delay ps", "mean uW per cell, this run"], rows)

        rows = []
        totals = collections.Counter()
        for kind in CLASSES:
            chains = [chain for entry, chain in endpoint_chain.items() if entry[0] == kind]
            if not chains:
                continue
            padding = [sum(cell_delay(netlist.instances[name][0], netlist.instances[name][0]) for name in chain)
                       for chain in chains]
            row = [kind, format(len(chains), ","), "%.1f" % (sum(padding) / len(padding)), "%.1f" % max(padding)]
            for cell in DELAY_CELLS:
                master = "%s_ASAP7_75t_R" % cell
                count = sum(math.ceil(need / cell_delay(master, master) - 1e-9) for need in padding)
                totals[cell] += count
                row.append(format(count, ","))
            rows.append(row)
        rows.append(["total", format(len(endpoint_chain), ","), "", "",
                     *(format(totals[cell], ",") for cell in DELAY_CELLS)])
        show("Chain delay per endpoint at the fast corner, and RVT delay cells for the same delay at each endpoint",
             ["class", "endpoints", "mean ps", "worst ps", *("%s cells" % cell for cell in DELAY_CELLS)], rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
