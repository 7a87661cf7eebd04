#!/usr/bin/env python3
# ============================================================================
# path_classes.py
# Endpoint slack tables sorted into path classes
# ============================================================================
"""Sort the endpoints of what-if timing tables into path classes and give
the endpoints, failing endpoints, worst slack and total negative slack of
each class.

A table holds one line per endpoint, ``slack_ps start end launch capture``,
after a header line that names the corner and the constraints. Pins are
``instance/pin`` with ``.`` between hierarchy levels, and ports are bare
names. The first rule that matches a line gives its class, so every
endpoint lands in exactly one. A line that cannot be read, or that no rule
takes, stops the script with status 1.
"""

import argparse
import os
import re
import sys

CLASSES = [
    ("rows", "broadcast rows to lanes"),
    ("lane", "lane accumulate and code generator"),
    ("estimator", "estimator"),
    ("cell_filter", "cell filter and divider"),
    ("memory_in", "memory inputs"),
    ("memory_out", "memory outputs"),
    ("ports", "ports"),
    ("scan_ports", "scan ports"),
    ("scan_links", "scan links"),
    ("clock_gates", "clock gate enables"),
]

UNITS = {
    "u_ingress": "ingress",
    "u_sample_buffer": "sample buffer",
    "u_sweeper": "sweeper",
    "u_egress": "egress",
    "u_lite_regs": "lite_regs",
    "u_estimator": "estimator",
    "u_cell_filter": "cell filter",
    "u_core_reset": "core reset",
    "u_lite_reset": "lite reset",
}

SCAN_PORT = re.compile(r"^(scan_in|scan_out)\[\d+\]$|^scan_en$")
PORT = re.compile(r"^[A-Za-z_][A-Za-z0-9_]*(\[\d+\])?$")
LANE = re.compile(r"^(g_lane\[\d+\])\.")
ROW_REGISTER = re.compile(r"^u_sweeper\.row_(cur|prev)\[\d+\]")
MEMORY = re.compile(r"\.u_macro$")
HEADER = re.compile(r"^# slack_ps start end launch capture \((\d+) endpoints, (ss|ff), (\S+?)\.sdc")


class TableError(Exception):
    pass


def split_pin(name):
    """Instance and pin of a pin name, or None and the name of a port."""
    if "/" not in name:
        if not PORT.match(name):
            raise TableError(f"neither a pin nor a port: {name}")
        return None, name
    instance, pin = name.rsplit("/", 1)
    if not instance or not pin:
        raise TableError(f"empty instance or pin: {name}")
    return instance, pin


def unit_of(instance):
    """Unit that holds an instance, or None when it is not a known unit."""
    lane = LANE.match(instance)
    if lane:
        return lane.group(1)
    top = instance.split(".", 1)[0]
    return top if top in UNITS else None


def unit_label(unit):
    return "lanes" if unit.startswith("g_lane") else UNITS[unit]


def classify(start, end, launch, capture):
    """Class key and, for the other class, the units it names."""
    start_instance, _ = split_pin(start)
    end_instance, end_pin = split_pin(end)

    # Ports
    if start_instance is None and SCAN_PORT.match(start):
        return "scan_ports"
    if end_instance is None and SCAN_PORT.match(end):
        return "scan_ports"
    if start_instance is None or end_instance is None:
        return "ports"

    # Memories
    if MEMORY.search(end_instance):
        return "memory_in"
    if MEMORY.search(start_instance):
        return "memory_out"

    # Scan inputs and clock gates
    if end_pin == "SI":
        return "scan_links"
    if end_pin == "ENA":
        return "clock_gates"

    # Crossings
    if launch != capture:
        if "-" in (launch, capture):
            return None
        return f"other: crossing {launch} to {capture}"

    # Units
    start_unit = unit_of(start_instance)
    end_unit = unit_of(end_instance)
    if start_unit is None or end_unit is None:
        return None
    if ROW_REGISTER.match(start_instance) and end_unit.startswith("g_lane"):
        return "rows"
    if start_unit == end_unit:
        if start_unit.startswith("g_lane"):
            return "lane"
        if start_unit == "u_estimator":
            return "estimator"
        if start_unit == "u_cell_filter":
            return "cell_filter"
        return f"other: {unit_label(start_unit)}"
    return f"other: {unit_label(start_unit)} to {unit_label(end_unit)}"


def read_table(path):
    """Header facts and the classified lines of one table."""
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines:
        raise TableError(f"{path}: empty table")
    header = HEADER.match(lines[0])
    if not header:
        raise TableError(f"{path}:1: no header line")
    count, corner, constraints = int(header.group(1)), header.group(2), header.group(3)
    mode = constraints.rsplit("_", 1)[-1]

    rows = []
    problems = []
    for line_number, line in enumerate(lines[1:], start=2):
        words = line.split()
        try:
            if len(words) != 5:
                raise TableError("expected five fields")
            slack = float(words[0])
            key = classify(*words[1:])
        except (TableError, ValueError) as error:
            problems.append(f"{path}:{line_number}: unparsed ({error}): {line}")
            continue
        if key is None:
            problems.append(f"{path}:{line_number}: unclassified: {line}")
            continue
        rows.append((key, slack))
    if len(rows) + len(problems) != count:
        problems.append(f"{path}: header gives {count} endpoints, {len(lines) - 1} lines read")
    return {"corner": corner, "mode": mode, "constraints": constraints, "rows": rows}, problems


def class_figures(rows):
    figures = {}
    for key, slack in rows:
        entry = figures.setdefault(key, [0, 0, None, 0.0])
        entry[0] += 1
        if slack < 0:
            entry[1] += 1
            entry[3] += slack
        entry[2] = slack if entry[2] is None else min(entry[2], slack)
    return figures


def label_of(key):
    return dict(CLASSES).get(key, key)


def ordered_keys(keys):
    fixed = [key for key, _ in CLASSES]
    others = sorted(key for key in keys if key not in fixed)
    return fixed + others


def print_table(header, body):
    widths = [max(len(row[column]) for row in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in body:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


def number(value):
    if value is None:
        return ".."
    return f"{value:+,.1f}" if value else "0.0"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("tables", nargs="+", help="endpoint tables of the what-if timing")
    parser.add_argument("--all", action="store_true", help="list every unit pair of the other class")
    arguments = parser.parse_args()

    tables = []
    problems = []
    for path in arguments.tables:
        try:
            table, found = read_table(path)
        except (OSError, TableError) as error:
            problems.append(str(error))
            continue
        problems += found
        tables.append((os.path.splitext(os.path.basename(path))[0], table))
    if problems:
        for problem in problems[:20]:
            print(problem, file=sys.stderr)
        print(f"path_classes: FAIL, {len(problems)} lines unparsed or unclassified", file=sys.stderr)
        return 1

    # One table per input
    for name, table in tables:
        figures = class_figures(table["rows"])
        failing = sum(entry[1] for entry in figures.values())
        worst = min(slack for _, slack in table["rows"])
        check = "setup" if table["corner"] == "ss" else "hold"
        print(f"\n{name}: {table['mode']} mode, {check} at {table['corner']}, "
              f"{len(table['rows']):,} endpoints, {failing:,} failing, worst {worst:+.1f} ps\n")
        body = []
        passing = [0, 0, None, 0.0]
        for key in ordered_keys(figures):
            entry = figures.get(key, [0, 0, None, 0.0])
            if key.startswith("other") and entry[1] == 0 and not arguments.all:
                passing[0] += entry[0]
                passing[2] = entry[2] if passing[2] is None else min(passing[2], entry[2])
                continue
            body.append([label_of(key), f"{entry[0]:,}", f"{entry[1]:,}", number(entry[2]), number(entry[3])])
        if passing[0]:
            body.append(["other, no failing endpoint", f"{passing[0]:,}", "0", number(passing[2]), "0.0"])
        print_table(["Class", "Endpoints", "Failing", "Worst (ps)", "TNS (ps)"], body)
    return 0


if __name__ == "__main__":
    sys.exit(main())
