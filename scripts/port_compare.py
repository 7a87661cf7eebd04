#!/usr/bin/env python3
# ============================================================================
# port_compare.py
# Port dumps of two RTL copies compared run by run
# ============================================================================
"""Compare the port dumps of the same bench runs on two copies of the RTL,
port by port and event by event, and check that every run passed."""

import argparse
import pathlib
import re
import sys

UNITS = {"s": 10**15, "ms": 10**12, "us": 10**9, "ns": 10**6, "ps": 10**3, "fs": 1}


class DumpError(Exception):
    pass


def run_names(path):
    names = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = re.fullmatch(r"\+test=(\w+)", line.strip())
        if not match:
            raise DumpError(f"line {number} of {path} is not +test=NAME")
        names.append(match.group(1))
    if not names:
        raise DumpError(f"no run in {path}")
    return names


def run_verdict(directory, name):
    """None for a run that passed, else what went wrong."""
    log = directory / f"{name}.log"
    status = directory / f"{name}.exit"
    if not log.exists() or not status.exists():
        return "not run"
    text = log.read_text(errors="replace")
    verdicts = re.findall(r"^BENCH (?:PASS|FAIL).*$", text, re.M)
    failed = [line for line in verdicts if line.startswith("BENCH FAIL")]
    verdict = failed[0] if failed else (verdicts[-1] if verdicts else "no verdict")
    code = status.read_text().strip()
    if code == "0" and verdict == "BENCH PASS":
        return None
    return f"exit {code}, {verdict}"


def widen(value, width):
    value = value.lower()
    if len(value) < width:
        value = ("0" if value[0] == "1" else value[0]) * (width - len(value)) + value
    return value


def shown(value):
    if len(value) > 4 and set(value) <= set("01"):
        return "%d'h%0*x" % (len(value), (len(value) + 3) // 4, int(value, 2))
    return value


def read_dump(path):
    """Ports as {name: (width, [(time in fs, value), ...])}."""
    if not path.exists() or path.stat().st_size == 0:
        raise FileNotFoundError(path)
    codes = {}
    ports = {}
    time = None
    with open(path) as source:
        header = ""
        for line in source:
            header += line
            if "$enddefinitions" in line:
                break
        else:
            raise DumpError(f"{path} has no $enddefinitions")
        scale = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", header)
        if not scale:
            raise DumpError(f"{path} has no timescale")
        unit = int(scale.group(1)) * UNITS[scale.group(2)]
        for width, code, name in re.findall(r"\$var\s+\S+\s+(\d+)\s+(\S+)\s+(\S+)", header):
            codes.setdefault(code, []).append(name)
            ports[name] = (int(width), [])
        if not ports:
            raise DumpError(f"{path} has no variables")

        for number, line in enumerate(source, header.count("\n") + 1):
            line = line.strip()
            if not line or line.startswith("$"):
                continue
            if line[0] == "#":
                time = int(line[1:]) * unit
                continue
            if line[0] in "bBrR":
                value, _, code = line[1:].partition(" ")
            elif line[0] in "01xzXZ":
                value, code = line[0], line[1:]
            else:
                raise DumpError(f"line {number} of {path} is not a value change: {line}")
            if code not in codes or time is None or not value:
                raise DumpError(f"line {number} of {path} names no variable at a time: {line}")
            for name in codes[code]:
                width, events = ports[name]
                record(events, time, widen(value, width))
    return ports


def record(events, time, value):
    # A later value in the same time step replaces the earlier one, and a
    # value equal to the last is dropped, since a simulator can write a
    # variable again without a change.
    if events and events[-1][0] == time:
        events.pop()
    if not events or events[-1][1] != value:
        events.append((time, value))


def first_difference(first, second):
    """(time, port, first value, second value) of the earliest difference."""
    found = None
    for name in sorted(set(first) | set(second)):
        if name not in first or name not in second:
            return (0, name, "absent" if name not in first else "present",
                    "absent" if name not in second else "present")
        if first[name][0] != second[name][0]:
            return (0, name, f"{first[name][0]} bits", f"{second[name][0]} bits")
        events = (first[name][1], second[name][1])
        for index in range(max(map(len, events))):
            pair = [side[index] if index < len(side) else None for side in events]
            if pair[0] == pair[1]:
                continue
            time = min(event[0] for event in pair if event)
            values = [event[1] if event and event[0] == time else side[index - 1][1] if index else "none"
                      for side, event in zip(events, pair)]
            if found is None or (time, name) < found[:2]:
                found = (time, name, *values)
            break
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--runs", required=True, help="run list of +test=NAME lines")
    parser.add_argument("--first", required=True, help="folder of the first copy's logs and dumps")
    parser.add_argument("--second", required=True, help="folder of the second copy's logs and dumps")
    parser.add_argument("--first-label", default="first")
    parser.add_argument("--second-label", default="second")
    parser.add_argument("--pending", help="list of open items whose rows may name runs")
    parser.add_argument("--pending-prefix", help="key of a listed run, less the run's name")
    args = parser.parse_args()

    # A run that the list names may fail in both copies, with the same
    # verdict and equal dumps. It is reported as LISTED.
    listed = set()
    if args.pending and args.pending_prefix:
        for line in pathlib.Path(args.pending).read_text().splitlines():
            key = line.split()[0] if line.split() else ""
            if key.startswith(args.pending_prefix):
                listed.add(key[len(args.pending_prefix):])

    try:
        names = run_names(args.runs)
    except (OSError, DumpError) as error:
        print(f"port_compare: FAIL, {error}")
        return 2
    sides = [(pathlib.Path(args.first), args.first_label), (pathlib.Path(args.second), args.second_label)]
    width = max(map(len, names))
    counts = {"EQUAL": 0, "LISTED": 0, "DIFF": 0, "MISSING": 0, "FAIL": 0}
    failed_runs = 0
    listed_runs = 0

    for name in names:
        notes = []
        verdicts = [run_verdict(directory, name) for directory, _ in sides]
        for verdict, (_, label) in zip(verdicts, sides):
            if verdict:
                notes.append(f"{label} run {verdict}")
                failed_runs += 1
        same_listed_miss = name in listed and verdicts[0] and verdicts[0] == verdicts[1]

        dumps = []
        for directory, label in sides:
            try:
                dumps.append(read_dump(directory / f"{name}_ports.vcd"))
            except FileNotFoundError:
                notes.insert(0, f"no {label} dump")
            except (OSError, DumpError) as error:
                notes.insert(0, f"{label} dump unreadable, {error}")

        if len(dumps) < 2:
            state, text = "MISSING", ""
        else:
            difference = first_difference(*dumps)
            if difference:
                time, port, first, second = difference
                state = "DIFF"
                text = (f"{port} at {time / 1e6:.3f} ns, "
                        f"{sides[0][1]} {shown(first)}, {sides[1][1]} {shown(second)}")
            else:
                state = "LISTED" if same_listed_miss else "FAIL" if notes else "EQUAL"
                if same_listed_miss:
                    listed_runs += 2
                events = sum(len(events) for _, events in dumps[0].values())
                text = f"{len(dumps[0])} ports, {events} events equal"
        counts[state] += 1
        print(f"{state:<8} {name:<{width}}  " + "; ".join(filter(None, [text] + notes)))

    passed = counts["EQUAL"] + counts["LISTED"] == len(names) and failed_runs == listed_runs
    print(f"port_compare: {'PASS' if passed else 'FAIL'}, {len(names)} runs: "
          + ", ".join(f"{count} {state}" for state, count in counts.items())
          + f", {2 * len(names) - failed_runs} of {2 * len(names)} bench runs with BENCH PASS")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
