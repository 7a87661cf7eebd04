#!/usr/bin/env python3
# ============================================================================
# compare_builds.py
# Stage outputs of two build folders, byte for byte
# ============================================================================
import argparse
import filecmp
import fnmatch
import pathlib
import sys

# Releases 1.2, 1.3 and 1.4 run the same stages and write the same files.
RELEASE_STAGES = [
    ("synthesis", ["1_synth.v"]),
    ("port activity", ["power_test/workload_ports.vcd"]),
    ("floorplan", ["2_floorplan.def", "2_floorplan.odb"]),
    ("place", ["3_place.def", "3_place.odb", "scan_chains.txt"]),
    ("cts", ["4_cts.def", "4_cts.odb", "reports/scan_order.txt"]),
    ("global route", ["5_1_grt.def", "5_1_grt.odb"]),
    ("route", ["5_route.def", "5_route.odb", "5_route.v", "5_route.spef",
               "reports/5_route_summary.txt", "reports/5_route_clock.txt"]),
    ("final", ["6_final.def", "6_final.odb", "6_final.v", "6_final.spef", "reports/6_final_summary.txt"]),
    ("gds", ["6_final.gds"]),
    ("views", ["views/*.lef", "views/*.lib", "views/*.sdc", "views/*.v", "views/*.spef", "views/*.gds"]),
]

# Flow folder, then each stage with the files that it writes and a later
# stage, check or record reads
STAGES = {
    "cpich_meas": [
        ("synthesis", ["1_synth.v"]),
        ("floorplan", ["2_floorplan.def", "2_floorplan.odb"]),
        ("place", ["3_place.def", "3_place.odb", "scan_chains.txt"]),
        ("cts", ["4_cts.def", "4_cts.odb"]),
        ("global route", ["5_1_grt.def", "5_1_grt.odb"]),
        ("route", ["5_route.def", "5_route.odb", "5_route.v", "5_route.spef",
                   "reports/5_route_summary.txt", "reports/5_route_clock.txt"]),
        ("final", ["6_final.def", "6_final.odb", "6_final.v", "6_final.spef", "reports/6_final_summary.txt"]),
        ("gds", ["6_final.gds"]),
        ("views", ["views/*.lef", "views/*.lib", "views/*.sdc", "views/*.v", "views/*.spef", "views/*.gds"]),
    ],
    "cpich_meas_eco1": [
        ("synthesis", ["1_synth.v"]),
        ("changed points", ["base_padded.v", "changed_points.txt", "eco_edits.tcl", "eco_cones.txt"]),
        ("eco", ["6_final.def", "6_final.odb", "6_final.v", "6_final.spef", "eco_first_route.spef",
                 "reports/6_final_summary.txt", "reports/6_final_clock.txt", "reports/eco_changes.txt",
                 "reports/eco_scan_chains.txt"]),
        ("scope", ["scope_points.txt"]),
        ("gds", ["6_final.gds"]),
        ("views", ["views/*.lef", "views/*.lib", "views/*.sdc", "views/*.v", "views/*.spef", "views/*.gds"]),
    ],
    "cpich_meas_1_2": RELEASE_STAGES,
    "cpich_meas_1_3": RELEASE_STAGES,
    "cpich_meas_1_4": RELEASE_STAGES,
    "power_gate": [
        ("base bench", ["base/*_ports.vcd"]),
        ("patched bench", ["patched/*_ports.vcd"]),
    ],
}


def expand(folder, patterns):
    """Paths that a pattern names in either build; a plain name stays even
    where neither build has it, so that it is reported as missing."""
    names = []
    for pattern in patterns:
        if any(mark in pattern for mark in "*?["):
            parent = pathlib.PurePosixPath(pattern).parent
            found = set()
            for root in folder:
                directory = root / parent
                if directory.is_dir():
                    found.update(str(parent / path.name) for path in directory.iterdir()
                                 if fnmatch.fnmatch(path.name, pathlib.PurePosixPath(pattern).name))
            names.extend(sorted(found) or [pattern])
        else:
            names.append(pattern)
    return names


def compare(first, second, flows, skip_missing_flows):
    rows = []
    for flow in flows:
        roots = (first / flow, second / flow)
        if skip_missing_flows and not any(root.is_dir() for root in roots):
            continue
        for stage, patterns in STAGES[flow]:
            for name in expand(roots, patterns):
                left, right = (root / name for root in roots)
                if not left.is_file() or not right.is_file():
                    where = " and ".join(side for side, path in (("first", left), ("second", right))
                                         if not path.is_file())
                    rows.append((flow, stage, name, f"missing in {where}"))
                elif filecmp.cmp(left, right, shallow=False):
                    rows.append((flow, stage, name, "equal"))
                else:
                    rows.append((flow, stage, name, "differs"))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Compares the stage outputs of two build folders byte for byte.")
    parser.add_argument("first", type=pathlib.Path)
    parser.add_argument("second", type=pathlib.Path)
    parser.add_argument("--flows", nargs="+", choices=sorted(STAGES), default=list(STAGES))
    parser.add_argument("--skip-missing-flows", action="store_true",
                        help="pass by a flow that neither build has, such as the gate's folder")
    parser.add_argument("--differences", action="store_true", help="print only the files that differ or are missing")
    args = parser.parse_args()

    for folder in (args.first, args.second):
        if not folder.is_dir():
            print(f"compare_builds: no folder {folder}", file=sys.stderr)
            return 2

    rows = compare(args.first, args.second, args.flows, args.skip_missing_flows)
    if not rows:
        print("compare_builds: FAIL, no file to compare")
        return 1
    width = max(len(name) for _, _, name, _ in rows)
    current = None
    for flow, stage, name, verdict in rows:
        if args.differences and verdict == "equal":
            continue
        if (flow, stage) != current:
            current = (flow, stage)
            print(f"{flow} / {stage}")
        print(f"    {name:{width}s}  {verdict}")

    bad = [row for row in rows if row[3] != "equal"]
    print(f"compare_builds: {len(rows) - len(bad)} equal, {sum(row[3] == 'differs' for row in bad)} differ, "
          f"{sum(row[3] != 'differs' for row in bad)} missing, of {len(rows)} files")
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
