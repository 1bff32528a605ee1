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

step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@" >"$log/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $name passed ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        names+=("$name")
        echo "--- $name FAILED ($((SECONDS - start)) s)"
        tail -n 40 "$log/$name.log"
    fi
}

# ---------------------------------------------------------------- function
step function signoff run signoff/frejus_ftx.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff/ci-function

# ---------------------------------------------------------------- flow

# The flow at full size through detailed route, the ECO and the fill. The
# route and ECO stages stop on any router marker and the fill on an
# unfilled row, whether or not signoff/pending lists them.
step flow make final
step floorplan make check-floorplan
step equivalence make check-equivalence

# The early run holds the constraints to the specification's: nothing
# unconstrained, every exception matched. The layout run fails on an
# illegal macro, a supply pin off its net, an unrouted net, a router
# violation or negative slack unless signoff/pending lists the item.
step early signoff run signoff/frejus_ftx.toml --early build/flow/final/frejus_ftx.def \
    --out build/signoff/ci-early
step layout signoff run signoff/frejus_ftx.toml --only placement,macros,grid,routing,slack \
    --out build/signoff/ci-layout

echo
for name in "${names[@]}"; do
    echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
