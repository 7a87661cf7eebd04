#!/usr/bin/env python3
# ============================================================================
# cell_origin.py
# Placed standard cells by the flow step that added them
# ============================================================================
"""Split the standard cells of a layout by origin: synthesis, placement
repair, clock tree, setup repair, hold repair and ECO.

Cells are counted as the stage summary counts them, without taps, fill,
decaps and macros. A cell's stage is the first stage DEF that holds its
name. With --steps, the instance lists that a replay of the stages wrote
after each step give the exact step. Without them the step is guessed
from the name, which cannot tell the buffers that the timing-driven
placement keeps from those of the first setup repair (both 'rebuffer').
"""

import argparse
import collections
import csv
import os
import re
import sys

from cell_library import read_lef_classes, read_liberty
from flat_netlist import read_netlist
from vt_share import def_components

ORIGINS = ("synthesis", "placement repair", "clock tree", "setup repair", "hold repair", "ECO")
STAGES = ("place", "cts", "route")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# Steps of the replayed stages, as the instance lists name them
STEP_ORIGINS = {
    "timing_driven_placement": "placement repair",
    "buffer_ports": "placement repair",
    "memory_clock_buffers": "clock tree",
    "clock_tree": "clock tree",
    "lite_clk_delay": "clock tree",
    "repair_design": "placement repair",
    "repair_timing_setup": "setup repair",
    "repair_timing_hold": "hold repair",
    "repair_timing_setup_again": "setup repair",
}

# Name prefixes, for a layout without instance lists
CLOCK_PREFIXES = ("clkbuf", "clkload", "memory_clock_buffer", "lite_clk_delay")
PORT_PREFIXES = ("input", "output")
DESIGN_REPAIR_PREFIXES = ("load_slew", "max_length", "max_cap", "fanout", "wire")
SETUP_PREFIXES = ("rebuffer", "remap", "clone", "split", "gate_clone")


def plain(name):
    """DEF and database names escape brackets and the like."""
    return re.sub(r"\\(.)", r"\1", name)


def counted_cells(path, classes):
    cells = {}
    for name, master in def_components(path).items():
        if PHYSICAL.match(master) or classes.get(master, "").startswith("BLOCK"):
            continue
        cells[plain(name)] = master
    return cells


def read_steps(directory):
    """Step lists in the order that they were written: (stage, step, names)."""
    pattern = re.compile(r"^(%s)_(\d+)_(\w+)\.txt$" % "|".join(STAGES))
    found = []
    for entry in os.listdir(directory):
        match = pattern.match(entry)
        if match:
            found.append((STAGES.index(match.group(1)), int(match.group(2)), match.group(1), match.group(3), entry))
    if not found:
        raise ValueError("no step lists in %s" % directory)
    steps = []
    for _, _, stage, step, entry in sorted(found):
        with open(os.path.join(directory, entry)) as stream:
            names = {plain(line.split()[0]) for line in stream if line.strip()}
        steps.append((stage, step, names))
    return steps


def origin_by_name(stage, name, master):
    """Step and origin that the name and stage point to."""
    if name.startswith(CLOCK_PREFIXES):
        return "clock tree", "clock_tree"
    if name.startswith("hold"):
        return "hold repair", "repair_timing_setup" if stage == "place" else "repair_timing_hold"
    if stage == "place" and name.startswith(PORT_PREFIXES):
        return "placement repair", "buffer_ports"
    if name.startswith(DESIGN_REPAIR_PREFIXES) or master.startswith("TIE"):
        return "placement repair", "repair_design"
    if stage == "place" and name.startswith("rebuffer"):
        return "placement repair", "timing_driven_placement"
    if name.startswith(SETUP_PREFIXES):
        return "setup repair", "repair_timing_setup"
    return "unknown", "unknown"


def table(title, header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                               for index, (cell, width) in enumerate(zip(row, widths))).rstrip())
    lines += [rule, ""]
    return lines


#------------------------------------------------------------------------------
# scan_en and reset trees
#------------------------------------------------------------------------------
def buffer_trees(netlist, cells, roots):
    """Buffers and inverters reached from the root nets through buffers
    and inverters alone."""
    loads = netlist.loads()
    aliases = collections.defaultdict(list)
    for target, source in netlist.assigns:
        aliases[source].append(target)
    reached = set()
    seen = set()
    stack = list(roots)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        stack.extend(aliases.get(net, ()))
        for name, pin in loads.get(net, ()):
            master, pins = netlist.instances[name]
            cell = cells.get(master)
            if cell is None or not cell.single_input_function() or name in reached:
                continue
            reached.add(name)
            stack.extend(pins[output] for output in cell.outputs if output in pins)
    return reached


def tree_report(netlist_path, liberty, origins, reset_instances):
    netlist = read_netlist(netlist_path)
    cells = read_liberty(liberty)
    trees = {"scan_en": {"scan_en"}}
    for prefix in reset_instances:
        roots = set()
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if name.startswith(prefix + ".") and cell is not None and cell.is_flop:
                roots.update(pins[output] for output in cell.outputs if output in pins)
        if not roots:
            raise ValueError("no reset synchroniser flop under %s" % prefix)
        trees[prefix] = roots
    rows = []
    for tree, roots in trees.items():
        members = buffer_trees(netlist, cells, roots)
        by_origin = collections.Counter(origins.get(name, ("", "", "not counted"))[2] for name in members)
        masters = collections.Counter(netlist.instances[name][0] for name in members)
        rows.append([tree, format(len(members), ","),
                     *(format(by_origin[origin], ",") for origin in ORIGINS),
                     ", ".join("%s %d" % (master.replace("_ASAP7_75t", ""), count)
                               for master, count in masters.most_common(4))])
    return table("Buffer trees on scan_en and the synchronised resets",
                 ["tree", "buffers", *ORIGINS, "main masters"], rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--def", dest="layout", required=True, help="layout to split")
    parser.add_argument("--stage-defs", nargs="+", required=True,
                        help="floorplan, place, cts and route DEFs of the build, in that order")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--steps", help="folder of per-step instance lists from a replay of the stages")
    parser.add_argument("--netlist", help="netlist of the layout, for the scan_en and reset trees")
    parser.add_argument("--liberty", nargs="*", default=[])
    parser.add_argument("--resets", nargs="*", default=["u_core_reset", "u_lite_reset"],
                        help="reset synchroniser instances")
    parser.add_argument("--output", help="table of every cell's stage, step and origin (TSV)")
    args = parser.parse_args()

    if len(args.stage_defs) != 4:
        print("cell_origin: FAIL, give the floorplan, place, cts and route DEFs", file=sys.stderr)
        return 1
    try:
        classes = read_lef_classes(args.lef)
        layout = counted_cells(args.layout, classes)
        stage_cells = [set(counted_cells(path, classes)) for path in args.stage_defs]
        steps = read_steps(args.steps) if args.steps else None
    except (OSError, ValueError) as error:
        print("cell_origin: FAIL, %s" % error, file=sys.stderr)
        return 1
    if not layout:
        print("cell_origin: FAIL, no standard cells in %s" % args.layout, file=sys.stderr)
        return 1

    # Step that first holds each name
    first_step = {}
    if steps:
        for stage, step, names in steps:
            for name in names:
                first_step.setdefault(name, (stage, step))

    floorplan, placed, clocked, routed = stage_cells
    origins = {}
    guessed = collections.Counter()
    differ = collections.Counter()
    for name, master in layout.items():
        if name in floorplan:
            origins[name] = ("floorplan", "synthesis", "synthesis")
            continue
        if name not in routed:
            origins[name] = ("ECO", "eco", "ECO")
            continue
        stage = "place" if name in placed else "cts" if name in clocked else "route"
        origin, step = origin_by_name(stage, name, master)
        if steps:
            if name not in first_step:
                print("cell_origin: FAIL, %s is in no step list" % name, file=sys.stderr)
                return 1
            step_stage, exact_step = first_step[name]
            exact = STEP_ORIGINS.get(exact_step, "unknown")
            # A setup repair ends with a hold pass of its own, whose
            # buffers are hold buffers like those of the hold repair.
            if exact == "setup repair" and name.startswith("hold"):
                exact = "hold repair"
            if step_stage != stage:
                print("cell_origin: FAIL, %s is in the %s lists but first in the %s DEF"
                      % (name, step_stage, stage), file=sys.stderr)
                return 1
            if exact != origin:
                differ[(stage, exact_step, origin)] += 1
            origin, step = exact, exact_step
        else:
            guessed[origin] += 1
        origins[name] = (stage, step, origin)

    unknown = [name for name, entry in origins.items() if entry[2] == "unknown"]
    if unknown:
        print("cell_origin: FAIL, %d cells of no known origin, such as %s (%s)"
              % (len(unknown), unknown[0], layout[unknown[0]]), file=sys.stderr)
        return 1

    # Tables
    stages = ("floorplan",) + STAGES + ("ECO",)
    counts = collections.Counter((entry[2], entry[0]) for entry in origins.values())
    total = len(origins)
    rows = []
    for origin in ORIGINS:
        row_total = sum(counts[(origin, stage)] for stage in stages)
        rows.append([origin, *(format(counts[(origin, stage)], ",") for stage in stages),
                     format(row_total, ","), "%.1f" % (100.0 * row_total / total)])
    rows.append(["total", *(format(sum(counts[(origin, stage)] for origin in ORIGINS), ",") for stage in stages),
                 format(total, ","), "100.0"])
    source = "replayed step lists" if steps else "stage and name prefix"
    lines = ["%s: %s standard cells, origin from %s" % (args.layout, format(total, ","), source), ""]
    lines += table("Cells by origin and stage", ["origin", *stages, "total", "share %"], rows)

    step_counts = collections.Counter(entry for entry in origins.values() if entry[0] in STAGES)
    steps_in_order = list(STEP_ORIGINS)
    rows = [[stage, step, origin, format(count, ",")]
            for (stage, step, origin), count in sorted(step_counts.items(), key=lambda item: (
                STAGES.index(item[0][0]), steps_in_order.index(item[0][1]), ORIGINS.index(item[0][2])))]
    lines += table("Cells by step", ["stage", "step", "origin", "cells"], rows)

    if differ:
        rows = [[stage, step, origin, format(count, ",")] for (stage, step, origin), count in sorted(differ.items())]
        lines += table("Cells whose name points to another origin", ["stage", "replayed step", "name says", "cells"], rows)

    if args.netlist:
        try:
            lines += tree_report(args.netlist, args.liberty, origins, args.resets)
        except (OSError, ValueError) as error:
            print("cell_origin: FAIL, %s" % error, file=sys.stderr)
            return 1

    print("\n".join(lines))
    if args.output:
        with open(args.output, "w", newline="") as stream:
            writer = csv.writer(stream, delimiter="\t", lineterminator="\n")
            writer.writerow(["instance", "master", "stage", "step", "origin"])
            for name in sorted(origins):
                writer.writerow([name, layout[name], *origins[name]])
    return 0


if __name__ == "__main__":
    sys.exit(main())
