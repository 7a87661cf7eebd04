#!/usr/bin/env bash
#==============================================================================
# eqcheck_points.sh : compare points that differ between two netlists
#==============================================================================
# tools/eqcheck_points.sh WORK_DIR GOLDEN.v CANDIDATE.v POINTS.txt
set -euo pipefail

# Both netlists come from synthesis or layout with the same register names,
# so registers are paired by name. eqcheck refuses a path through a link
# and inputs in its own folder: it runs in the real folder, with the inputs
# one folder below.
work=$(realpath -m "$1")
golden=$2
candidate=$3
points=$(realpath -m "$4")
rm -rf "$work"
mkdir -p "$work/inputs"
python3 tools/eqcheck_netlist.py "$golden" "$work/inputs/golden.v"
python3 tools/eqcheck_netlist.py "$candidate" "$work/inputs/candidate.v"

libraries=$(tclsh <<'TCL'
source flow/setup.tcl
puts [join [concat [corner_libraries ss] $macro_libraries] " "]
TCL
)
lib_args=()
for library in $libraries; do lib_args+=(--lib "$library"); done

# The scan inputs are tied low in the copies: with scan_en held at 0 they
# are not read, and the control rule would take them for readers that the
# golden lacks.
for copy in golden candidate; do
    sed -i -E "s/\.SI\([^)]*\)/.SI(1'b0)/g" "$work/inputs/$copy.v"
done

cd "$work"
status=0
eqcheck inputs/golden.v inputs/candidate.v --top cpich_meas "${lib_args[@]}" --paired \
    --clock clk --clock lite_clk --const scan_en=0 --threads "${EQCHECK_THREADS:-4}" --wall 1200 \
    --report report.json --log eqcheck.log > run.log 2>&1 || status=$?
grep -E '^(EQUIVALENT|NOT-EQUIVALENT|INCONCLUSIVE)' run.log || true

# Only a verdict of equal (0) or not equal (1) with every point compared
# gives a list; no answer, a refusal or a cut-off list is a failure.
python3 - "$status" "$points" <<'PY'
import json
import sys

status, points = int(sys.argv[1]), sys.argv[2]
if status not in (0, 1):
    sys.exit(f"eqcheck_points: no verdict (exit {status})")
report = json.load(open("report.json"))
comparison = report["comparison"]
if comparison["compare_points_compared"] != comparison["compare_points_comparable"]:
    sys.exit("eqcheck_points: not every compare point was compared")
names = sorted({difference["candidate"] for difference in comparison["differences"]})
# The flag of a cut list is also set where every difference found is
# listed, so the count decides.
if len(comparison["differences"]) != comparison["differences_found"]:
    sys.exit("eqcheck_points: the list of differences is cut off")
if status == 1 and not names:
    sys.exit("eqcheck_points: not equal, but no point is listed")
with open(points, "w") as stream:
    stream.write("".join(name + "\n" for name in names))
print(f"eqcheck_points: {len(names)} of {comparison['compare_points_compared']} compare points differ")
PY
