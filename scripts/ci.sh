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
step function signoff run signoff/frejus_ftx.toml --only lock,design,bench,mutants \
    --out build/signoff/ci-function

# ---------------------------------------------------------------- flow
step flow make place
step early signoff run signoff/frejus_ftx.toml --early build/flow/place/frejus_ftx.def \
    --out build/signoff/ci-early
step floorplan make check-floorplan

echo
for name in "${names[@]}"; do
    echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
