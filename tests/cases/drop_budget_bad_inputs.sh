#!/usr/bin/env bash
# ==============================================================================
# drop_budget_bad_inputs.sh
# Bad inputs for the drop report with the requirements' macro powers
# ==============================================================================
# Usage: tests/cases/drop_budget_bad_inputs.sh DROP_BUDGET_FOLDER DB SPEF
# Needs the folder of a finished make report-drop-budget (its dump and
# feed points). Each case must fail: the dump read under a scope that is not
# the block's (no activity), feed points off the block, a configuration with
# no feed points, and an empty voltage file.
set -uo pipefail
folder=$1
db=$2
spef=$3
tool=${PNR_TOOL:?PNR_TOOL names the layout tool}
bad=$folder/bad
mkdir -p "$bad"
[ -s "$folder/workload.vcd" ] && [ -s "$folder/VDD.vsrc" ] && [ -s "$folder/VSS.vsrc" ] \
    && [ -s "$folder/macro_scale.tsv" ] \
    || { echo "FAIL: no finished report in $folder"; exit 1; }

session() {
    env CHECK_DB="$db" CHECK_SPEF="$spef" CHECK_VCD="$folder/workload.vcd" CHECK_FROM_PS=500000 \
        CHECK_TO_PS=2600000 CHECK_OUT="$bad" CHECK_MACRO_POWER=requirement CHECK_SUPPLY_V=0.63 "$@" \
        timeout 1200 $tool scripts/report_drop_budget.tcl
}

failed=0
expect_fail() {
    local name=$1
    shift
    if "$@" > "$bad/$name.log" 2>&1 && ! grep -q "Error" "$bad/$name.log"; then
        echo "bad input $name PASSED"
    else
        echo "bad input $name failed as expected: $(grep -m1 -E "^(Error|drop_|ram_|FAIL)" "$bad/$name.log")"
        failed=$((failed + 1))
    fi
}

awk -F', ' '{ print $1 + 1000 ", " $2 + 1000 ", " $3 ", " $4 }' "$folder/VDD.vsrc" > "$bad/VDD_off_block.vsrc"
printf '[power]\nmode = "func_full"\n' > "$bad/no_sources.toml"
printf 'Instance,Terminal,Layer,X location,Y location,Voltage\n' > "$bad/empty.csv"

expect_fail wrong_scope session CHECK_SCOPE=tb_frejus_ftx/no_such_block \
    CHECK_VSRC_VDD="$folder/VDD.vsrc" CHECK_VSRC_VSS="$folder/VSS.vsrc"
expect_fail sources_off_block session CHECK_SCOPE=tb_frejus_ftx/dut \
    CHECK_VSRC_VDD="$bad/VDD_off_block.vsrc" CHECK_VSRC_VSS="$folder/VSS.vsrc"
expect_fail sources_other_net session CHECK_SCOPE=tb_frejus_ftx/dut \
    CHECK_VSRC_VDD="$folder/VDD.vsrc" CHECK_VSRC_VSS="$folder/VDD.vsrc"
sed '1d' "$folder/macro_scale.tsv" > "$bad/scale_missing.tsv"
expect_fail gated_share_missing session CHECK_SCOPE=tb_frejus_ftx/dut CHECK_MACRO_POWER=gated_plus_limit \
    CHECK_MACRO_SCALE="$bad/scale_missing.tsv" CHECK_VSRC_VDD="$folder/VDD.vsrc" CHECK_VSRC_VSS="$folder/VSS.vsrc"
expect_fail window_past_dump python3 scripts/ram_enable_duty.py "$folder/workload.vcd" 500000 900000000 \
    "$bad/enables.tsv" "$bad/scale.tsv"
awk '/\$enddefinitions/ { print; exit } !/ fab_(io|mem|cache)_ready /' "$folder/workload.vcd" > "$bad/no_ready.vcd"
expect_fail ready_port_missing python3 scripts/ram_enable_duty.py "$bad/no_ready.vcd" 500000 2600000 \
    "$bad/enables_no_ready.tsv" "$bad/scale_no_ready.tsv"
expect_fail no_sources python3 scripts/drop_sources.py "$bad/no_sources.toml" VDD 0.63 0.48 "$bad/none.vsrc"
expect_fail empty_voltages python3 scripts/drop_summary.py "$bad/empty.csv" 0.63 3

# the first pin of the requirement count's VDD file set 19.9 mV below the supply
requirement=$folder/requirement/VDD.csv
[ -s "$requirement" ] || { echo "FAIL: no requirement count in $folder"; exit 1; }
awk -F, 'NR == 2 { $6 = "0.6101" } { print }' OFS=, "$requirement" > "$bad/over_limit.csv"
python3 scripts/drop_summary.py "$bad/over_limit.csv" 0.63 3 --decide > "$bad/over_limit.log" 2>&1
status=$?
if [ $status -eq 3 ] && grep -q "OVER THE LIMIT" "$bad/over_limit.log"; then
    echo "bad input over_limit failed as expected: $(grep -m1 "OVER THE LIMIT" "$bad/over_limit.log")"
    failed=$((failed + 1))
else
    echo "bad input over_limit ended with status $status, not the decision's 3"
fi

echo "drop_budget_bad_inputs: $failed of 9 bad inputs failed"
[ "$failed" -eq 9 ]
