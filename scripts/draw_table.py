#!/usr/bin/env python3
# ============================================================================
# draw_table.py
# Tables of mutant draws from sign-off reports
# ============================================================================
"""Write the summary lines and survivors of mutant draws as RST tables.

Each argument is LABEL=FOLDER, where FOLDER is a sign-off run's --out
folder holding report.json and mutants/mutants.csv. A folder without its
report, its mutants check or one of the two bar lines is an error.
"""

import csv
import json
import os
import re
import sys

NOTE = re.compile(r"^survivor (\d+) \((all|control)\): (?:.*?/src/)?(rtl/[\w.]+):(\d+): (.*)$")
BAR = re.compile(r"^([\d.]+) % \(at least (\d+)\), (\d+) of (\d+) caught(.*?)(; see .*)?$")


def table(header, rows):
    widths = [max(len(str(c)) for c in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def read_draw(folder):
    report = json.load(open(os.path.join(folder, "report.json")))
    check = report["checks"].get("mutants")
    if check is None:
        raise SystemExit(f"{folder}: no mutants check in the report")
    bars = {}
    for item in check["items"]:
        match = BAR.match(item["text"])
        if not match:
            raise SystemExit(f"{folder}: unparsed line: {item['text']}")
        bars[item["name"]] = (int(match.group(3)), int(match.group(4)), item["status"], match.group(5).strip(" ,"))
    if set(bars) != {"all", "control"}:
        raise SystemExit(f"{folder}: bar lines {sorted(bars)}")
    survivors = []
    for note in check.get("notes", []):
        if not note.startswith("survivor "):
            continue
        match = NOTE.match(note)
        if not match:
            raise SystemExit(f"{folder}: unparsed survivor note: {note}")
        number, group, path, line, change = match.groups()
        survivors.append((int(number), group, f"{path}:{line}", change, os.path.basename(path)[:-3]))
    verdicts = {}
    with open(os.path.join(folder, "mutants", "mutants.csv")) as handle:
        for row in csv.DictReader(handle):
            verdicts[int(row["number"])] = row["verdict"]
    for survivor in survivors:
        if verdicts.get(survivor[0]) != "survived":
            raise SystemExit(f"{folder}: survivor {survivor[0]} is '{verdicts.get(survivor[0])}' in mutants.csv")
    return bars, survivors


def main():
    summary = []
    survivors = []
    for argument in sys.argv[1:]:
        label, folder = argument.split("=", 1)
        bars, found = read_draw(folder)
        caught_all, drawn_all, status_all, extra_all = bars["all"]
        caught_control, drawn_control, status_control, extra_control = bars["control"]
        summary.append((label, f"{caught_all} of {drawn_all}", status_all,
                        f"{caught_control} of {drawn_control}", status_control))
        for number, group, place, change, unit in found:
            survivors.append((label, number, group, place, unit, change))
    print(table(("Draw", "All", "Bar", "Control", "Bar"), summary))
    print()
    if survivors:
        print(table(("Draw", "Mutant", "Group", "Place", "Unit", "Change"), survivors))
    else:
        print("No survivors.")


if __name__ == "__main__":
    main()
