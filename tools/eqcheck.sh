#!/usr/bin/env bash
#==============================================================================
# eqcheck.sh : last netlist against the RTL with eqcheck
#==============================================================================
# tools/eqcheck.sh BUILD_DIR RTL_FILE..
set -euo pipefail

# eqcheck refuses a path through a link and inputs in its own folder, so it
# runs in the real build folder with the inputs one folder below.
build=$(realpath "$1")
shift
work=$build/eqcheck
rm -rf "$work"
mkdir -p "$work/inputs"

libraries=$(tclsh <<'TCL'
source flow/setup.tcl
puts [join [concat [corner_libraries ss] $macro_libraries] " "]
TCL
)
liberty_list="[$(printf "'%s', " $libraries | sed 's/, $//')]"
lib_args=()
for library in $libraries; do lib_args+=(--lib "$library"); done

# Reference: the RTL without the scan outputs, which the RTL ties low and
# the netlist drives from the chains
gatesyn ref --top cpich_meas "${lib_args[@]}" --remove-port scan_out \
    -o "$work/inputs/ref.v" --findings "$work/inputs/ref_findings.txt" "$@"

# Candidate: the routed netlist without scan outputs, taps and fill
python3 tools/eqcheck_netlist.py "$build/6_final.v" "$work/inputs/net.v"

# Synthesis stages guide the search; nothing in them is believed.
if [ -d "$build/stages" ]; then
    cp -r "$build/stages" "$work/inputs/stages"
else
    mkdir -p "$work/inputs/stages"
fi

# EQCHECK_THREADS and EQCHECK_GOLDEN_X replace the job's own values for a trial run.
sed -e "s|@LIBERTY@|$liberty_list|" \
    -e "s|^threads: .*|threads: ${EQCHECK_THREADS:-8}|" \
    ${EQCHECK_GOLDEN_X:+-e "s|^golden_x: .*|golden_x: $EQCHECK_GOLDEN_X|"} \
    tools/eqcheck_job.yaml > "$work/job.yaml"
cd "$work"
eqcheck --config job.yaml
