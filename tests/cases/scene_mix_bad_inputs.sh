#!/usr/bin/env bash
# ==============================================================================
# scene_mix_bad_inputs.sh
# Bad inputs for compare_scene_mix.py, made from a good report folder
# ==============================================================================
# Usage: tests/cases/scene_mix_bad_inputs.sh SCENE_MIX_FOLDER
# Each case must make the comparison fail: a clock missing from the mixed
# session, an unparsed line, a slack that is no number and an empty file.
set -uo pipefail
folder=$1
bad=$folder/bad
mkdir -p "$bad"
alone=$folder/alone.txt
mixed=$folder/mixed.txt
[ -s "$alone" ] && [ -s "$mixed" ] || { echo "FAIL: no good report in $folder"; exit 1; }

sed '1d' "$mixed" > "$bad/clock_missing.txt"
{ cat "$mixed"; echo "slack func_full setup"; } > "$bad/unparsed.txt"
awk 'NR == 1 { $5 = "n/a" } { print }' "$mixed" > "$bad/no_number.txt"
: > "$bad/empty.txt"

failed=0
for case in clock_missing unparsed no_number empty; do
    if python3 scripts/compare_scene_mix.py "$alone" "$bad/$case.txt" > "$bad/$case.log" 2>&1; then
        echo "bad input $case PASSED the comparison"
    else
        echo "bad input $case failed as expected: $(tail -n 1 "$bad/$case.log")"
        failed=$((failed + 1))
    fi
done
echo "scene_mix_bad_inputs: $failed of 4 bad inputs failed the comparison"
[ "$failed" -eq 4 ]
