#!/bin/bash
# ============================================================================
# run_rate_change.sh
# Run the rate-change simulation on a netlist
# ============================================================================

# usage: run_rate_change.sh NETLIST BUILD_FOLDER [+changes=N] [+seed=N] [+verbose]
#        [+fault=late_phy|corrupt|glitch]
# CHECK_SIMULATOR and CHECK_SIMULATOR_NETLIST come from the tools' make include.

set -u
cd "$(dirname "$0")/../.."

netlist=${1:-build/flow/synth/frejus_ftx.v}
out=${2:-build/verify/rate_change}
shift 2 2>/dev/null || shift $#
root_instance=${RATE_CHANGE_ROOT:-u_link_test_mux.u_mux}
root_pin=${RATE_CHANGE_ROOT_PIN:-Y}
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

# ---------------------------------------------------------------- link clock root

# net on the output pin of the link test mux, the root of the muxed link clock
root_net=$(awk -v instance="$root_instance" -v pin="$root_pin" '
    index($0, "\\" instance " ") || $2 == instance { inside = 1 }
    inside && index($0, "." pin "(") {
        line = substr($0, index($0, "." pin "(") + length(pin) + 2)
        sub(/\).*$/, "", line)
        gsub(/^ +| +$/, "", line)
        print line
        exit
    }
    inside && /\);/ { inside = 0 }' "$netlist")
[ -n "$root_net" ] || fail "no net on pin $root_pin of $root_instance in $netlist"
{
    echo "\`define LINK_ROOT dut.$root_net "
    echo "\`define LINK_ROOT_NAME \"$root_net\""
} > "$out/link_root.svh"

{
    ls "$out"/cells/*.v tb/models/*.v
    echo "$netlist"
    echo tb/ftx_reference_model.sv
    echo tests/rate_change/tb_rate_change.sv
} > "$out/files.f"

# ---------------------------------------------------------------- run

start=$(date +%s)
timeout 1800 $CHECK_SIMULATOR ${CHECK_SIMULATOR_NETLIST:-} -f "$out/files.f" +incdir+"$out" +incdir+tb --top-module tb_rate_change "$@" > "$out/run.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep -E '^(FIGURE|ERROR)' "$out/run.log" | head -40
echo "netlist $netlist, link root $root_net, $seconds s, log $out/run.log"
verdict=$(grep -oE 'RATE CHANGE (PASS|FAIL).*' "$out/run.log" | tail -1)
if [ $status -eq 0 ] && [[ "$verdict" == "RATE CHANGE PASS"* ]]; then
    echo "$verdict"
    exit 0
fi
echo "${verdict:-RATE CHANGE FAIL: the run ended without a verdict, exit status $status}"
exit 1
