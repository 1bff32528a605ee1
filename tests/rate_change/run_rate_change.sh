#!/bin/bash
# ============================================================================
# run_rate_change.sh
# Run the rate-change simulation on a netlist
# ============================================================================

# usage: run_rate_change.sh NETLIST BUILD_FOLDER [+changes=N] [+seed=N] [+verbose]
#        [+fault=late_phy|corrupt|glitch|enable_early|data_at_edge]
# CHECK_SIMULATOR, CHECK_SIMULATOR_NETLIST and CHECK_ANNOTATION come from the
# tools' make include, and RATE_CHANGE_TIMING from the make target of a corner.

set -u
cd "$(dirname "$0")/../.."

netlist=${1:-build/flow/synth/frejus_ftx.v}
out=${2:-build/verify/rate_change}
shift 2 2>/dev/null || shift $#
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell

fail() {
    echo "RATE CHANGE FAIL: $*"
    exit 1
}

[ -n "${CHECK_SIMULATOR:-}" ] || fail "CHECK_SIMULATOR names no simulator"
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -d "$stdcell" ] || fail "no cell models in $stdcell"
rm -rf "$out/cells"
mkdir -p "$out/cells"

# ---------------------------------------------------------------- cell models

# The kit has Verilog for its RVT cells only. The other threshold flavours
# share their function, so renamed copies serve for them.
cp "$stdcell"/asap7sc7p5t_*_RVT_*.v "$stdcell"/empty.v "$out/cells/" || fail "cell models missing in $stdcell"
for flavour in $(grep -oE '_ASAP7_75t_[A-Z]+\b' "$netlist" | sort -u | sed 's/_ASAP7_75t_//'); do
    [ "$flavour" = R ] && continue
    for model in "$stdcell"/asap7sc7p5t_*_RVT_*.v; do
        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" "$model" \
            > "$out/cells/$(basename "$model" .v)_$flavour.v"
    done
done

# ---------------------------------------------------------------- clock points

# link root, the half leg's gated clock, and a leaf register of the link and
# fabric trees
python3 tests/rate_change/clock_points.py "$netlist" "$out/clock_points.svh" || exit 1

{
    ls "$out"/cells/*.v tb/models/*.v
    echo "$netlist"
    echo tb/ftx_reference_model.sv
    echo tests/rate_change/tb_rate_change.sv
} > "$out/files.f"

# ---------------------------------------------------------------- run

# RATE_CHANGE_TIMING holds the simulator's options for routed delays, from
# the make include; without it the netlist runs with zero delay.
timing=${RATE_CHANGE_TIMING:-}
check_report=${RATE_CHANGE_CHECK_REPORT:-$out/timing_checks.txt}
if [ -n "$timing" ]; then
    [ -n "${CHECK_ANNOTATION:-}" ] || fail "CHECK_ANNOTATION names no annotation summary"
    options="$timing"
    set -- +annotated "$@"
    rm -f "$check_report"
else
    options=${CHECK_SIMULATOR_NETLIST:-}
fi

start=$(date +%s)
timeout ${RATE_CHANGE_TIMEOUT:-1800} $CHECK_SIMULATOR $options -f "$out/files.f" +incdir+"$out" +incdir+tb --top-module tb_rate_change "$@" > "$out/run.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep -E '^(FIGURE|ERROR)' "$out/run.log" | head -60
echo "netlist $netlist, $seconds s, log $out/run.log"
verdict=$(grep -oE 'RATE CHANGE (PASS|FAIL).*' "$out/run.log" | tail -1)
[ -n "$verdict" ] || verdict="RATE CHANGE FAIL: the run ended without a verdict, exit status $status"
[ $status -eq 0 ] || [[ "$verdict" == *FAIL* ]] || verdict="RATE CHANGE FAIL: exit status $status after: $verdict"

# ---------------------------------------------------------------- annotation and timing checks

# Every cell, wire and macro must take its delays. Timing checks are only
# reported: from the start of traffic, a violation fails the run unless it
# is at the first stage of a synchronizer, which takes the crossing.
if [ -n "$timing" ]; then
    $CHECK_ANNOTATION "$out/run.log" "$check_report" > "$out/annotation.txt"
    annotation_status=$?
    grep -v '^violation ' "$out/annotation.txt"
    traffic_ns=$(awk '$1 == "FIGURE" && $2 == "traffic_start_ns" { print $3 }' "$out/run.log")
    if [ $annotation_status -ne 0 ]; then
        verdict="RATE CHANGE FAIL: the delays were not all annotated; $verdict"
    elif [ -z "$traffic_ns" ]; then
        verdict="RATE CHANGE FAIL: the run gave no start of traffic; $verdict"
    else
        awk -v from="$traffic_ns" '$1 == "violation" && $2 >= from' "$out/annotation.txt" > "$out/violations.txt"
        synchronizers=$(grep -c '_sync\.stage_first' "$out/violations.txt")
        grep -v '_sync\.stage_first' "$out/violations.txt" > "$out/violations_unexpected.txt"
        unexpected=$(wc -l < "$out/violations_unexpected.txt")
        echo "FIGURE timing_violations synchronizers $synchronizers other $unexpected"
        head -n 8 "$out/violations_unexpected.txt"
        if [ "$unexpected" -gt 0 ]; then
            verdict="RATE CHANGE FAIL: $unexpected timing-check violations outside the synchronizers' first stages; $verdict"
        fi
    fi
fi

echo "$verdict"
[[ "$verdict" == "RATE CHANGE PASS"* ]]
