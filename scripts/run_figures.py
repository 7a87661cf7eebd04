#!/usr/bin/env python3
# ============================================================================
# run_figures.py
# Figures of one layout run for its record
# ============================================================================
"""Gather the figures that a run record gives from a build folder: cells
by origin, SLVT cells, slack, clock tree, global-route overflow, router
markers and the sign-off power check of each load. A figure whose report
is missing is printed as such and makes the script exit 1."""

import argparse
import json
import pathlib
import re
import subprocess
import sys

ORIGIN_ROW = re.compile(r"^(synthesis|placement repair|clock tree|setup repair|hold repair|ECO|total)\s+((?:[\d,]+\s+){5})([\d,]+)")


def summary(path):
    figures = {}
    for line in pathlib.Path(path).read_text().splitlines():
        name, value = line.split()
        figures[name] = float(value)
    return figures


def clock_figures(path):
    rows = {}
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 8 and words[0] in ("clk", "lite_clk"):
            rows[words[0]] = [float(word) for word in words[1:]]
    sinks, late_min, late_mean, late_max, skew, early_min, slew = rows["clk"]
    return {"skew_ps": skew, "insertion_ps": late_max,
            "lite_against_clk_ps": abs(rows["lite_clk"][2] - late_mean)}


def overflow(log):
    found = None
    for line in pathlib.Path(log).read_text().splitlines():
        match = re.search(r"GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks", line)
        if match:
            found = int(match.group(2))
    if found is None:
        raise ValueError(f"no final overflow line in {log}")
    return found


def origins(build, lefs):
    stage_defs = [str(build / f"{stage}.def") for stage in ("2_floorplan", "3_place", "4_cts", "5_route")]
    result = subprocess.run([sys.executable, str(pathlib.Path(__file__).with_name("cell_origin.py")),
                             "--def", str(build / "6_final.def"), "--stage-defs", *stage_defs, "--lef", *lefs],
                            capture_output=True, text=True, check=True)
    counts = {}
    for line in result.stdout.splitlines():
        match = ORIGIN_ROW.match(line)
        if match:
            counts[match.group(1)] = int(match.group(3).replace(",", ""))
    return counts


def slvt_count(layout, lefs):
    result = subprocess.run([sys.executable, str(pathlib.Path(__file__).with_name("vt_share.py")),
                             "--def", str(layout), "--lef", *lefs, "--max-pct", "100"],
                            capture_output=True, text=True)
    match = re.search(r"^\s+SLVT\s+([\d,]+)", result.stdout, re.M)
    if not match:
        raise ValueError(f"no SLVT count for {layout}")
    return int(match.group(1).replace(",", ""))


def power(pattern):
    figures = {}
    for run in ("workload", "quarter", "idle"):
        path = pathlib.Path(pattern.replace("NAME", run)) / "report.json"
        numbers = json.loads(path.read_text())["figures"]
        figures[f"{run}_mw"] = numbers["power_mw"] - numbers["macro_power_mw"]
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--build", required=True, help="build folder of the run")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--power", help="sign-off power folders, with NAME for the load")
    args = parser.parse_args()
    build = pathlib.Path(args.build)

    figures = {}
    missing = []
    steps = [
        ("cells", lambda: origins(build, args.lef)),
        ("slvt", lambda: {"slvt_cells": slvt_count(build / "6_final.def", args.lef)}),
        ("slack", lambda: {key: value for key, value in summary(build / "reports/6_final_summary.txt").items()
                           if key in ("setup_wns_ss_ps", "hold_wns_ff_ps", "router_violations", "unrouted_nets")}),
        ("clock", lambda: clock_figures(build / "reports/6_final_clock.txt")),
        ("overflow", lambda: {"overflow_tracks": overflow(build / "5_route.log")}),
    ]
    if args.power:
        steps.append(("power", lambda: power(args.power)))
    for name, step in steps:
        try:
            figures.update(step())
        except (OSError, KeyError, ValueError, subprocess.CalledProcessError) as error:
            missing.append(f"{name}: {error}")

    for key, value in figures.items():
        print(f"{key:<22} {value:>12,.2f}" if isinstance(value, float) else f"{key:<22} {value:>12,}")
    for entry in missing:
        print(f"run_figures: FAIL, {entry}")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
