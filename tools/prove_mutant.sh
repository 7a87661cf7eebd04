#!/usr/bin/env bash
#==============================================================================
# prove_mutant.sh : one mutant against its RTL unit with eqcheck
#==============================================================================
# tools/prove_mutant.sh CASE_FILE WORK_DIR RTL_FILE..
set -euo pipefail

# A stop before the verdict, for whatever reason, is no answer (2) and never
# a difference.
finished=0
trap '[ "$finished" = 1 ] || { echo "prove_mutant: stopped before a verdict"; exit 2; }' EXIT

case_file=$(realpath "$1")
work=$(realpath -m "$2")
shift 2
rtl_files=()
for file in "$@"; do rtl_files+=("$(realpath "$file")"); done

field() { python3 scripts/mutant_copy.py "$case_file" - x --field "$1"; }
unit=$(field unit)
resets=$(field reset)
reset_level=$(field reset_level)
reset_cycles=$(field reset_cycles)
clocks=$(field clocks)
harness=$(field harness)

# eqcheck refuses a path through a link and inputs in its own folder, so it
# runs in the real work folder with the inputs one folder below.
rm -rf "$work"
mkdir -p "$work/inputs"
mutant_files=$(python3 scripts/mutant_copy.py "$case_file" "$work/inputs/src" "${rtl_files[@]}")
unit_files=("${rtl_files[@]}")
if [ -n "$harness" ]; then unit_files+=("$(realpath "$harness")"); fi

libraries=$(tclsh <<'TCL'
source flow/setup.tcl
puts [join [concat [corner_libraries ss] $macro_libraries] " "]
TCL
)
liberty_list="[$(printf "'%s', " $libraries | sed 's/, $//')]"
lib_args=()
for library in $libraries; do lib_args+=(--lib "$library"); done

#------------------------------------------------------------------------------
# Designs
#------------------------------------------------------------------------------
# eqcheck takes word-level RTL only as the golden, so the mutant enters as
# its own synthesized netlist. A first proof holds that netlist to the
# mutated RTL, a second to the original unit; the two give mutant = unit.
gatesyn ref --top "$unit" "${lib_args[@]}" -o "$work/inputs/unit.v" \
    --findings "$work/inputs/unit_findings.txt" "${unit_files[@]}" > "$work/ref_unit.log" 2>&1
# shellcheck disable=SC2086
gatesyn ref --top "$unit" "${lib_args[@]}" -o "$work/inputs/mutant.v" \
    --findings "$work/inputs/mutant_findings.txt" $mutant_files > "$work/ref_mutant.log" 2>&1
# shellcheck disable=SC2086
gatesyn --top "$unit" "${lib_args[@]}" --threads "${PROOF_THREADS:-4}" --same-polarity --registers keep --keep-power-up \
    $(printf -- '--reset %s ' $resets) \
    -o "$work/inputs/mutant_net.v" $mutant_files > "$work/synth_mutant.log" 2>&1

#------------------------------------------------------------------------------
# Jobs
#------------------------------------------------------------------------------
# Both designs start from the same power-up and see the unit's reset for
# reset_cycles ticks; after that every input is free in every cycle.
clock_list="[$(printf "'%s', " $clocks | sed 's/, $//')]"
reset_map="{$(printf "%s: $reset_level, " $resets | sed 's/, $//')}"
write_job() {
    cat > "$work/$1.yaml" <<EOF
input_paths:
  - ['inputs/$2.v', 'inputs/$2.v.boxes']
  - ['inputs/mutant_net.v', 'inputs/$2.v.boxes']
verilog_design1_top: '$unit'
verilog_design2_top: '$unit'
liberty_files: $liberty_list
coarse_cells: true
golden_x: free
mode: reset
clock: $clock_list
reset: $reset_map
reset_cycles: $reset_cycles
${PROOF_EXTRA_KEYS:-}
threads: ${PROOF_THREADS:-4}
budget_wall_s: ${PROOF_WALL_S:-600}
budget_rss_gb: ${PROOF_RSS_GB:-16}
report_json: '$1.json'
log_file: '$1.log'
trace_vcd: '$1.vcd'
EOF
}
write_job netlist mutant
write_job proof unit

#------------------------------------------------------------------------------
# Proofs
#------------------------------------------------------------------------------
cd "$work"
run_job() {
    local status=0
    /usr/bin/time -f "%e s %M kB" -o "$1.time" eqcheck --config "$1.yaml" > "$1.out" 2>&1 || status=$?
    printf "%-8s exit %d  %s\n" "$1" "$status" "$(tail -1 "$1.time")" >> verdicts.txt
    grep -h -E '\] (Verdict|Found difference for PO)' "$1.out" | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //' >> verdicts.txt || true
    python3 -c 'import json, sys; why = json.load(open(sys.argv[1])).get("why"); why and print("why: " + why)' \
        "$1.json" >> verdicts.txt 2>/dev/null || true
    return "$status"
}
: > verdicts.txt
netlist_status=0
run_job netlist || netlist_status=$?
if [ "$netlist_status" -eq 0 ] && ! grep -A1 '^netlist ' verdicts.txt | grep -q '^Verdict: EQUIVALENT'; then
    netlist_status=2
fi
proof_status=0
if [ "$netlist_status" -eq 0 ]; then
    run_job proof || proof_status=$?
fi
cat verdicts.txt

# Only an equal verdict of both passes (0); a difference of the second
# proof is 1; anything else, the first proof's failure included, is 2.
result=2
if [ "$netlist_status" -ne 0 ]; then
    echo "prove_mutant: the mutant's netlist is not proved equal to its RTL"
elif [ "$proof_status" -eq 0 ] && grep -A1 '^proof ' verdicts.txt | grep -q '^Verdict: EQUIVALENT'; then
    result=0
elif [ "$proof_status" -eq 0 ]; then
    echo "prove_mutant: exit 0 without an equal verdict"
elif [ "$proof_status" -eq 1 ]; then
    result=1
fi
case $result in
    0) echo equal > result.txt ;;
    1) echo different > result.txt ;;
    *) echo "no answer" > result.txt ;;
esac
finished=1
exit $result
