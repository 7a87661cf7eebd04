#!/usr/bin/env python3
# ============================================================================
# port_compare.py
# Port dumps of two RTL copies compared run by run
# ============================================================================
"""Compare the port dumps of the same bench runs on two copies of the RTL,
port by port and event by event, and check that every run passed."""

import argparse
import bisect
import pathlib
import re
import sys
import textwrap

UNITS = {"s": 10**15, "ms": 10**12, "us": 10**9, "ns": 10**6, "ps": 10**3, "fs": 1}

VERDICTS = """verdicts:
  EQUAL             dumps equal event by event and both runs passed
  EQUAL-RESET-EDGE  equal but for differences that --reset-edge accepts,
                    each listed with its port and time
  LISTED            a listed run failed in both copies alike, dumps equal
  DIFF              a difference outside any allowance, the first one given
  MISSING           a dump is missing or unreadable
  FAIL              dumps equal, but a run failed

--reset-edge PORT accepts the second copy's PORT low where the first's is
high or unknown, within the clock cycle that starts at the clock's rising
edge that first samples the reset low: an edge that samples it low after
the edge before it sampled it high, or the first edge of the dump if it
samples the reset low. The reset is sampled as its value before the
edge's time step. Where the reset changes in the same time step as a
rising edge, that edge's sample is unknown, and neither it nor the edge
after it can start such a cycle."""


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


def stretches(first, second):
    """(start, end, first value, second value) of each stretch in which two
    event lists differ; end is None for a stretch that lasts to the end."""
    times = sorted({time for time, _ in first} | {time for time, _ in second})
    values = ["none", "none"]
    cursors = [0, 0]
    found = []
    for index, time in enumerate(times):
        for side, events in enumerate((first, second)):
            if cursors[side] < len(events) and events[cursors[side]][0] == time:
                values[side] = events[cursors[side]][1]
                cursors[side] += 1
        if values[0] != values[1]:
            found.append((time, times[index + 1] if index + 1 < len(times) else None, *values))
    return found


def reset_edge_cycles(ports, clock, reset):
    """(start, end) of each clock cycle that starts at a rising edge that
    first samples the reset low, after an edge that sampled it high or as
    the first edge of the dump."""
    for name in (clock, reset):
        if name not in ports:
            raise DumpError(f"no port {name} for the reset edge")
    clock_events = ports[clock][1]
    edges = [time for index, (time, value) in enumerate(clock_events)
             if value == "1" and index and clock_events[index - 1][1] == "0"]

    # Reset as each edge samples it, None where it changes at the edge itself
    reset_events = ports[reset][1]
    samples = []
    cursor = 0
    for edge in edges:
        while cursor < len(reset_events) and reset_events[cursor][0] < edge:
            cursor += 1
        if cursor < len(reset_events) and reset_events[cursor][0] == edge:
            samples.append(None)
        else:
            samples.append(reset_events[cursor - 1][1] if cursor else None)

    return [(edges[index], edges[index + 1]) for index in range(len(edges) - 1)
            if samples[index] == "0" and (index == 0 or samples[index - 1] == "1")]


def compare(first, second, reset_edge_ports=(), cycles=()):
    """The earliest difference outside the allowance as (time, port, first
    value, second value), or None, and the accepted differences as
    (time, port), one for each port in each reset-edge cycle."""
    found = None
    accepted = set()
    starts = [start for start, _ in cycles]
    for name in sorted(set(first) | set(second)):
        if name not in first or name not in second:
            return (0, name, "absent" if name not in first else "present",
                    "absent" if name not in second else "present"), []
        if first[name][0] != second[name][0]:
            return (0, name, f"{first[name][0]} bits", f"{second[name][0]} bits"), []
        if first[name][1] == second[name][1]:
            continue
        for start, end, first_value, second_value in stretches(first[name][1], second[name][1]):
            if name in reset_edge_ports and first_value in ("1", "x") and second_value == "0":
                index = bisect.bisect_right(starts, start) - 1
                if index >= 0 and start < cycles[index][1]:
                    accepted.add((cycles[index][0], name))
                    if end is not None and end <= cycles[index][1]:
                        continue
                    # A stretch that outlasts the cycle differs from the cycle's end
                    start = cycles[index][1]
            if found is None or (start, name) < found[:2]:
                found = (start, name, first_value, second_value)
            break
    if found:
        accepted = {event for event in accepted if event[0] < found[0]}
    return found, sorted(accepted)


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog=VERDICTS,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--runs", required=True, help="run list of +test=NAME lines")
    parser.add_argument("--first", required=True, help="folder of the first copy's logs and dumps")
    parser.add_argument("--second", required=True, help="folder of the second copy's logs and dumps")
    parser.add_argument("--first-label", default="first")
    parser.add_argument("--second-label", default="second")
    parser.add_argument("--pending", help="list of open items whose rows may name runs")
    parser.add_argument("--pending-prefix", help="key of a listed run, less the run's name")
    parser.add_argument("--reset-edge", nargs="+", default=[], metavar="PORT",
                        help="ports that the second copy may hold low one cycle early at a reset")
    parser.add_argument("--clock", default="clk", help="clock port of the reset edge")
    parser.add_argument("--reset", default="rst_n", help="active-low reset port of the reset edge")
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
    counts = {"EQUAL": 0, "EQUAL-RESET-EDGE": 0, "LISTED": 0, "DIFF": 0, "MISSING": 0, "FAIL": 0}
    accepted_total = 0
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

        cycles = []
        if len(dumps) == 2 and args.reset_edge:
            try:
                cycles = reset_edge_cycles(dumps[0], args.clock, args.reset)
            except DumpError as error:
                notes.insert(0, f"{sides[0][1]} dump unreadable, {error}")
                dumps.pop()

        accepted = []
        if len(dumps) < 2:
            state, text = "MISSING", ""
        else:
            difference, accepted = compare(*dumps, args.reset_edge, cycles)
            if difference:
                time, port, first, second = difference
                state = "DIFF"
                text = (f"{port} at {time / 1e6:.3f} ns, "
                        f"{sides[0][1]} {shown(first)}, {sides[1][1]} {shown(second)}")
            else:
                state = "LISTED" if same_listed_miss else "FAIL" if notes else \
                        "EQUAL-RESET-EDGE" if accepted else "EQUAL"
                if same_listed_miss:
                    listed_runs += 2
                events = sum(len(events) for _, events in dumps[0].values())
                text = f"{len(dumps[0])} ports, {events} events equal"
            if accepted:
                text += (f", {len(accepted)} accepted at reset edges before it" if difference
                         else f" but for {len(accepted)} accepted at reset edges")
        counts[state] += 1
        accepted_total += len(accepted)
        print(f"{state:<16} {name:<{width}}  " + "; ".join(filter(None, [text] + notes)))

        # Accepted differences by port, times in ns
        for port in sorted({port for _, port in accepted}):
            times = ", ".join(f"{time / 1e6:.3f}" for time, accepted_port in accepted if accepted_port == port)
            print(textwrap.fill(f"{port} at {times} ns", width=100, initial_indent=" " * 17,
                                subsequent_indent=" " * 19))

    passed = (counts["EQUAL"] + counts["EQUAL-RESET-EDGE"] + counts["LISTED"] == len(names)
              and failed_runs == listed_runs)
    print(f"port_compare: {'PASS' if passed else 'FAIL'}, {len(names)} runs: "
          + ", ".join(f"{count} {state}" for state, count in counts.items())
          + f", {2 * len(names) - failed_runs} of {2 * len(names)} bench runs with BENCH PASS"
          + (f", {accepted_total} differences accepted at reset edges" if args.reset_edge else ""))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
