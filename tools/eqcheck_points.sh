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
rm -rf "$work" "$points"
mkdir -p "$work/inputs"
python3 tools/eqcheck_netlist.py "$golden" "$work/inputs/golden.v"
python3 tools/eqcheck_netlist.py "$candidate" "$work/inputs/candidate.v"

libraries=$(tclsh <<'TCL'
source flow/setup.tcl
puts [join [concat [corner_libraries ss] $macro_libraries] " "]
TCL
)
liberty_list="[$(printf "'%s', " $libraries | sed 's/, $//')]"

# The scan inputs are tied low in the copies: with scan_en held at 0 they
# are not read, and the control rule would take them for readers that the
# golden lacks.
for copy in golden candidate; do
    sed -i -E "s/\.SI\([^)]*\)/.SI(1'b0)/g" "$work/inputs/$copy.v"
done

# The default search stops at the first difference and lists only the
# points that its threads had reached by then, so the count followed the
# thread count and the timing. The points search decides every compare
# point in one sweep, whatever the threads. EQCHECK_WALL and EQCHECK_STEPS
# cut the budgets for a trial of the failure paths.
cat > "$work/job.yaml" <<EOF
input_paths: ['inputs/golden.v', 'inputs/candidate.v']
verilog_design1_top: 'cpich_meas'
verilog_design2_top: 'cpich_meas'
liberty_files: $liberty_list
registers: paired
clock: ['clk', 'lite_clk']
constants: {scan_en: 0}
search: points
threads: ${EQCHECK_THREADS:-4}
budget_wall_s: ${EQCHECK_WALL:-1200}
${EQCHECK_STEPS:+budget_steps: $EQCHECK_STEPS}
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -E 'Verdict:' run.log || true

python3 - "$status" "$points" <<'PY'
import json
import sys

status, points = int(sys.argv[1]), sys.argv[2]


def fail(message):
    sys.exit(f"eqcheck_points: FAIL, {message}")


try:
    report = json.load(open("report.json"))
except (OSError, ValueError) as error:
    fail(f"no report ({error}), exit {status}")

# Every collected compare point is common to both designs, and none was
# skipped, cut or broken.
for design in report["designs"]:
    counts = design["compare_points"]
    if counts["collected"] == 0 or counts["common"] != counts["collected"]:
        fail(f"{design['role']}: {counts['common']} of {counts['collected']} compare points are common")
    for key in ("one_sided", "open", "broken", "agreed_open"):
        if counts[key]:
            fail(f"{design['role']}: {counts[key]} compare points are {key}")
    if sum(counts["skipped"].values()):
        fail(f"{design['role']}: compare points skipped {counts['skipped']}")
if report["budget"] is not None:
    fail(f"the {report['budget']} budget ran out")

# Equal: exit 0, every comparable point compared. Points that differ: exit
# 2 with one points-left reason whose objects give every point that
# differs, each with its verdict. The report's cut flag is set on complete
# lists too, so it is not read.
names = []
if status == 0:
    comparison = report["comparison"]
    if report["verdict"] != "EQUIVALENT" or report["reasons"]:
        fail(f"exit 0 with verdict {report['verdict']}")
    if comparison["compare_points_compared"] != comparison["compare_points_comparable"]:
        fail("not every comparable point was compared")
elif status == 2:
    reasons = report["reasons"]
    if len(reasons) != 1 or reasons[0]["code"] != "points-left":
        fail(f"no answer: {[reason['code'] + ' ' + reason['detail'] for reason in reasons]}")
    objects = reasons[0]["objects"]
    if reasons[0]["objects_count"] != len(objects):
        fail(f"{len(objects)} of {reasons[0]['objects_count']} points listed")
    undecided = [item for item in objects if not item.startswith("differs ")]
    if undecided:
        fail(f"{len(undecided)} points without a verdict, first {undecided[0]}")
    names = sorted({item[len("differs "):] for item in objects})
    if not names:
        fail("points left, but none listed")
else:
    fail(f"no verdict (exit {status})")

with open(points, "w") as stream:
    stream.write("".join(name + "\n" for name in names))
total = report["designs"][0]["compare_points"]["collected"]
print(f"eqcheck_points: {len(names)} of {total} compare points differ")
PY
