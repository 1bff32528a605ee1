#!/usr/bin/env bash
# ==============================================================================
# sim_annotation.sh
# Poppy's SDF summary and timing-check report, restated
# ==============================================================================
#
# usage: tools/sim_annotation.sh LOG CHECK_REPORT
# Prints one line on the annotation and one line a timing-check violation
# ("violation TIME_NS CHECK INSTANCE", instances below the bench's dut).
# Exits 1 when the annotation is missing or incomplete, or the report is.
set -uo pipefail

log=$1
report=$2

fail() {
    echo "annotation FAIL: $*"
    exit 1
}

[ -s "$log" ] || fail "no simulation log $log"
summary=$(grep -m1 '^\[sdf\]' "$log") || fail "the simulator printed no SDF summary in $log"

number() {
    grep -oE "$1" <<< "$summary" | head -1 | grep -oE '[0-9]+' | sed -n "${2}p"
}

cells=$(number 'cells [0-9]+/[0-9]+ matched' 1)
cells_total=$(number 'cells [0-9]+/[0-9]+ matched' 2)
mismatched=$(number '[0-9]+ CELLTYPE mismatch' 1)
paths=$(number 'IOPATH [0-9]+ \([0-9]+ applied' 1)
paths_applied=$(number 'IOPATH [0-9]+ \([0-9]+ applied' 2)
wires=$(number 'INTERCONNECT/PORT [0-9]+ \([0-9]+ applied' 1)
wires_applied=$(number 'INTERCONNECT/PORT [0-9]+ \([0-9]+ applied' 2)
unresolved=$(number '[0-9]+ unresolved' 1)
checks=$(number 'TIMINGCHECK [0-9]+ \([0-9]+ applied' 1)
checks_applied=$(number 'TIMINGCHECK [0-9]+ \([0-9]+ applied' 2)
parse_errors=$(number 'parse errors [0-9]+' 1)
macros=$(number 'macro shells: [0-9]+/[0-9]+' 1)
macros_total=$(number 'macro shells: [0-9]+/[0-9]+' 2)
for value in cells cells_total mismatched paths paths_applied wires wires_applied unresolved checks checks_applied parse_errors macros macros_total; do
    [ -n "${!value}" ] || fail "no $value in the SDF summary: $summary"
done

# The summary names a coverage only when some instance of the design is
# left without delays.
uncovered=$(grep -oE 'coverage: [^;]*' <<< "$summary")

echo "annotation cells $cells of $cells_total, macros $macros of $macros_total, delay paths $paths_applied of $paths," \
     "timing checks $checks_applied of $checks, wires $wires_applied of $wires, $unresolved unresolved, $mismatched cell mismatches, $parse_errors parse errors," \
     "${uncovered:-every instance annotated}"
[ -z "$uncovered" ] && [ "$cells" -eq "$cells_total" ] && [ "$macros" -eq "$macros_total" ] && [ "$paths_applied" -eq "$paths" ] \
    && [ "$checks_applied" -eq "$checks" ] && [ "$wires_applied" -eq "$wires" ] && [ "$unresolved" -eq 0 ] && [ "$mismatched" -eq 0 ] \
    && [ "$parse_errors" -eq 0 ] && [ "$cells_total" -gt 0 ] || fail "incomplete annotation"

# timing checks: report only, times in fs
grep -q '^\[tchk\] timing checks' "$log" || fail "the simulator printed no timing-check summary in $log"
[ -f "$report" ] || fail "no timing-check report $report"
head -1 "$report" | grep -q $'^t\tinstance\tcell\tcheck' || fail "unknown header in $report"
awk -F'\t' 'NR > 1 {
    instance = $2
    sub(/^[^.]*\.dut\./, "", instance)
    printf "violation %.3f %s %s\n", $5 / 1e6, $4, instance
}' "$report"
