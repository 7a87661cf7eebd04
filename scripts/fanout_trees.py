#!/usr/bin/env python3
# ============================================================================
# fanout_trees.py
# Buffer trees of broadcast and high-fanout nets
# ============================================================================
"""Count the buffers and inverters that hang on wide nets, by the flow
step that added them.

A tree starts at the output of a cell that is not a buffer or inverter,
or at an input port, and runs through buffers and inverters to its sinks.
The sweeper's broadcast registers are the u_sweeper registers whose
sinks lie in every lane. Clock nets are left out.
"""

import argparse
import collections
import csv
import re
import sys

from cell_library import read_liberty
from flat_netlist import read_netlist
import power_breakdown
from power_breakdown import assign_units, clock_network

ORIGINS = ("synthesis", "placement repair", "setup repair", "hold repair", "ECO")
LANE = re.compile(r"^g_lane\[(\d+)\]")


def read_origins(path):
    origins = {}
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            origins[row["instance"]] = row["origin"]
    return origins


def table(title, header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(title)
    print()
    print(rule)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                        for index, (cell, width) in enumerate(zip(row, widths))).rstrip())
    print(rule)
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--clocks", nargs="+", default=["clk", "lite_clk"])
    parser.add_argument("--origins", required=True, help="table of cell origins from cell_origin.py")
    parser.add_argument("--lanes", type=int, default=10)
    parser.add_argument("--min-fanout", type=int, default=32, help="sinks above which a net is wide")
    parser.add_argument("--instances", help="table of instance power, for the power of the buffers")
    parser.add_argument("--list", type=int, default=12, help="widest nets to list")
    args = parser.parse_args()

    try:
        netlist = read_netlist(args.netlist)
        cells = read_liberty(args.liberty)
        origins = read_origins(args.origins)
        power = {}
        if args.instances:
            with open(args.instances, newline="") as stream:
                power = {row["instance"]: float(row["total_w"]) for row in csv.DictReader(stream, delimiter="\t")}
    except (OSError, ValueError) as error:
        print("fanout_trees: FAIL, %s" % error, file=sys.stderr)
        return 1
    macros = set(args.macros)

    # Units by lane, not folded as the power tables fold them
    power_breakdown.unit_of = lambda name: name.split(".")[0] if "." in name else None
    clock_kinds, clock_nets = clock_network(netlist, cells, args.clocks)
    units = assign_units(netlist, cells, macros, clock_kinds, clock_nets)
    loads = netlist.loads()
    aliases = collections.defaultdict(list)
    for target, source in netlist.assigns:
        aliases[source].append(target)

    def is_buffer(name):
        master = netlist.instances[name][0]
        cell = cells.get(master)
        return cell is not None and master not in macros and cell.single_input_function() is not None

    def outputs(name):
        master, pins = netlist.instances[name]
        cell = cells.get(master)
        return [pins[pin] for pin in (cell.outputs if cell is not None else ()) if pin in pins]

    def tree(net):
        buffers, sinks = [], []
        stack, seen = [net], set()
        while stack:
            net = stack.pop()
            if net in seen or net in clock_nets:
                continue
            seen.add(net)
            stack.extend(aliases.get(net, ()))
            for load, pin in loads.get(net, ()):
                cell = cells.get(netlist.instances[load][0])
                if cell is not None and pin in cell.outputs:
                    continue
                if is_buffer(load):
                    buffers.append(load)
                    stack.extend(outputs(load))
                else:
                    sinks.append((load, pin))
        return buffers, sinks

    # Every tree from a driver that is not a buffer
    trees = []
    roots = [(port, port) for port, direction in netlist.ports.items() if direction == "input" and port not in args.clocks]
    for name in netlist.instances:
        if name in clock_kinds or is_buffer(name) or netlist.instances[name][0] in macros:
            continue
        roots.extend((name, net) for net in outputs(name))
    for driver, net in roots:
        if net in clock_nets:
            continue
        buffers, sinks = tree(net)
        if buffers or len(sinks) > args.min_fanout:
            trees.append((driver, net, buffers, sinks))

    def lanes(sinks):
        found = set()
        for load, _ in sinks:
            match = LANE.match(units.get(load) or load)
            if match:
                found.add(match.group(1))
        return found

    def group(name):
        return re.sub(r"\[\d+\]", "[]", name.split("$")[0])

    broadcast = [entry for entry in trees if entry[0].startswith("u_sweeper.")
                 and cells.get(netlist.instances[entry[0]][0]) is not None
                 and cells[netlist.instances[entry[0]][0]].is_flop and len(lanes(entry[3])) >= args.lanes]
    broadcast_drivers = {(entry[0], entry[1]) for entry in broadcast}
    wide = [entry for entry in trees if (entry[0], entry[1]) not in broadcast_drivers and len(entry[3]) > args.min_fanout]

    def summary(entries, key):
        rows = collections.OrderedDict()
        for driver, net, buffers, sinks in sorted(entries, key=lambda entry: key(entry[0])):
            row = rows.setdefault(key(driver), [0, 0, collections.Counter(), 0.0])
            row[0] += 1
            row[1] += len(sinks)
            for buffer in buffers:
                row[2][origins.get(buffer, "not counted")] += 1
                row[3] += power.get(buffer, 0.0)
        return rows

    print("fanout_trees: %s" % args.netlist)
    print()
    rows = []
    totals = [0, 0, collections.Counter(), 0.0]
    for name, (count, sinks, by_origin, watts) in summary(broadcast, group).items():
        rows.append([name, format(count, ","), "%.1f" % (sinks / count), format(sum(by_origin.values()), ","),
                     *(format(by_origin[origin], ",") for origin in ORIGINS), "%.3f" % (1e3 * watts)])
        totals[0] += count
        totals[1] += sinks
        totals[2].update(by_origin)
        totals[3] += watts
    if rows:
        rows.append(["total", format(totals[0], ","), "%.1f" % (totals[1] / totals[0]),
                     format(sum(totals[2].values()), ","), *(format(totals[2][origin], ",") for origin in ORIGINS),
                     "%.3f" % (1e3 * totals[3])])
    table("Sweeper registers with sinks in all %d lanes, and their buffers" % args.lanes,
          ["register", "bits", "sinks per bit", "buffers", *ORIGINS, "buffer mW"], rows)

    by_origin = collections.Counter()
    watts = 0.0
    for _, _, buffers, _ in wide:
        by_origin.update(origins.get(buffer, "not counted") for buffer in buffers)
        watts += sum(power.get(buffer, 0.0) for buffer in buffers)
    table("Other nets with more than %d sinks, and their buffers" % args.min_fanout,
          ["nets", "sinks", "buffers", *ORIGINS, "buffer mW"],
          [[format(len(wide), ","), format(sum(len(entry[3]) for entry in wide), ","),
            format(sum(by_origin.values()), ","), *(format(by_origin[origin], ",") for origin in ORIGINS),
            "%.3f" % (1e3 * watts)]])

    rows = []
    for driver, net, buffers, sinks in sorted(wide, key=lambda entry: -len(entry[2]))[:args.list]:
        count = collections.Counter(origins.get(buffer, "not counted") for buffer in buffers)
        rows.append([driver, format(len(sinks), ","), format(len(buffers), ","),
                     *(format(count[origin], ",") for origin in ORIGINS),
                     "%.3f" % (1e3 * sum(power.get(buffer, 0.0) for buffer in buffers))])
    table("Wide nets with the most buffers", ["driver", "sinks", "buffers", *ORIGINS, "buffer mW"], rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
