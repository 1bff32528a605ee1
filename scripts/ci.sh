#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Checks run on every landing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build
log=build/ci
mkdir -p "$log"
passed=0
failed=0
names=()

# Each step runs in the background with its log; a group ends when all of
# its steps have ended, and a step that left no status counts as failed.
start_step() {
    local name=$1
    shift
    echo "=== $name"
    rm -f "$log/$name.status"
    (
        begin=$SECONDS
        "$@" >"$log/$name.log" 2>&1
        echo "$? $((SECONDS - begin))" >"$log/$name.status"
    ) &
}

end_group() {
    wait
    local name status seconds
    for name in "$@"; do
        status=1
        seconds=0
        if [ -s "$log/$name.status" ]; then
            read -r status seconds <"$log/$name.status"
        fi
        if [ "$status" = 0 ]; then
            passed=$((passed + 1))
            echo "--- $name passed ($seconds s)"
        else
            failed=$((failed + 1))
            names+=("$name")
            echo "--- $name FAILED ($seconds s)"
            tail -n 40 "$log/$name.log" 2>/dev/null || echo "$name did not run"
        fi
    done
}

# ---------------------------------------------------------------- function and flow

# The sign-off of the RTL and the bench, and then the early run on the
# placed layout, run beside the flow on the cores that the flow leaves
# free. The placed DEF holds the stitched scan chains, so the early run
# judges every mode's constraints against the specification's: no
# unconstrained endpoint, every exception matching a path, a delay on
# every scan output and no input that drives nothing. The flow runs at
# full size through detailed route, the two ECO rounds and the fill; the
# route and ECO stages stop on any router marker and the fill on an
# unfilled row, whether or not signoff/pending lists them.
start_step function taskset -c 8-14 signoff run signoff/frejus_ftx.toml \
    --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
start_step flow make final
while [ ! -s "$log/function.status" ]; do
    sleep 10
done
# the clock tree's input stamp appears once placement has written its layout
while [ ! -e build/flow/hash/cts.sha ] && [ ! -s "$log/flow.status" ]; do
    sleep 10
done
# DEF has no form for a blockage that is both soft and partial, as the
# queue row's placement blockages are, so the early run reads a copy
# without them.
rm -f build/flow/place/early.def
if [ -s build/flow/place/frejus_ftx.def ]; then
    sed '/^BLOCKAGES/,/^END BLOCKAGES/d' build/flow/place/frejus_ftx.def >build/flow/place/early.def
fi
start_step early taskset -c 8-14 signoff run signoff/frejus_ftx.toml \
    --early build/flow/place/early.def --out build/signoff/ci-early
end_group function flow early

# ---------------------------------------------------------------- layout

# The layout run fails on an illegal macro, a supply pin off its net, an
# unrouted net, a router violation or negative slack unless signoff/pending
# lists the item.
if [ -s build/flow/final/frejus_ftx.def ]; then
    start_step floorplan make check-floorplan
    start_step equivalence make check-equivalence
    start_step layout signoff run signoff/frejus_ftx.toml --only placement,macros,grid,routing,slack \
        --out build/signoff/ci-layout
fi
end_group floorplan equivalence layout

echo
for name in "${names[@]}"; do
    echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
