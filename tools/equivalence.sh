#!/usr/bin/env bash
# ==============================================================================
# equivalence.sh
# eqcheck of a netlist against the RTL
# ==============================================================================
#
# usage: tools/equivalence.sh NETLIST STAGES_DIR RUN_DIR [DESIGN_JSON]
set -uo pipefail

netlist=$1
stages=$2
run_dir=$3
design_json=${4:-design.json}
budget_s=${EQUIV_BUDGET_S:-2400}
threads=${EQUIV_THREADS:-3}
repo=$(pwd)

fail() {
    echo "FAIL check_equivalence: $*"
    exit 1
}

for tool in gatesyn eqcheck python3 tclsh timeout; do
    command -v $tool > /dev/null || fail "no $tool on PATH"
done
[ -s "$netlist" ] || fail "no netlist $netlist"
[ -d "$stages" ] || fail "no synthesis stages folder $stages"
[ -s "$design_json" ] || fail "no $design_json"

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder: it runs in the real folder, with its inputs in in/.
mkdir -p "$run_dir"
run_dir=$(realpath "$run_dir")
rm -rf "$run_dir/in" "$run_dir"/*.log "$run_dir"/report.json "$run_dir"/job.yaml
mkdir -p "$run_dir/in"

# ------------------------------------------------------------------ inputs

libraries=$(tclsh <<'EOF'
source flow/settings.tcl
puts [join [corner_liberty SS] " "]
EOF
) || fail "libraries not found"
rtl_files=$(python3 -c '
import json, os, sys
path = sys.argv[1]
root = os.path.dirname(os.path.abspath(path))
print(" ".join(os.path.join(root, f) for f in json.load(open(path))["files"]))' "$design_json") \
    || fail "file list of $design_json not read"

library_options=()
for library in $libraries; do
    library_options+=(--lib "$library")
done

# reference, scan outputs off
timeout 900 gatesyn ref --top frejus_ftx "${library_options[@]}" --remove-port scan_out \
    -o "$run_dir/in/ref.v" --findings "$run_dir/in/ref.findings" $rtl_files > "$run_dir/ref.log" 2>&1 \
    || { tail -n 8 "$run_dir/ref.log"; fail "reference not written, log $run_dir/ref.log"; }

# netlist copy, scan outputs off: the port becomes an internal wire
python3 - "$netlist" "$run_dir/in/net.v" <<'EOF' || fail "scan_out not taken off the netlist"
import re, sys
text = open(sys.argv[1]).read()
header = re.search(r"module\s+frejus_ftx\s*\((.*?)\);", text, re.S)
ports = [p.strip() for p in header.group(1).split(",")]
if "scan_out" not in ports:
    sys.exit("no scan_out port")
ports.remove("scan_out")
text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
text, count = re.subn(r"\boutput\s+(\[15:0\])\s+scan_out\s*;", r"wire \1 scan_out;", text)
if count != 1:
    sys.exit("no scan_out declaration")
open(sys.argv[2], "w").write(text)
EOF

cp -r "$stages" "$run_dir/in/stages" || fail "stages not copied"

# An x in the reference (an unassigned default, say) may take any value.
golden_x=free
if grep -Eq "^(x|undriven|full_case|parallel_case) " "$run_dir/in/ref.findings"; then
    golden_x=dont_care
fi

# ------------------------------------------------------------------ job

# Registers power up free, so both designs start from the three resets
# held together for 16 ticks, more than the deepest reset pipeline.

library_list=$(printf "'%s', " $libraries)
cat > "$run_dir/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'frejus_ftx'
verilog_design2_top: 'frejus_ftx'
liberty_files: [${library_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [clk_link_full, clk_link_half, clk_fabric, clk_ring, clk_scan]
control_rule: off
constants: {scan_en: 0}
reset: {link_rst_n: 0, fab_rst_n: 0, ring_rst_n: 0}
reset_cycles: 16
hints: ['in/stages']
budget_wall_s: $budget_s
threads: $threads
report_json: report.json
log_file: eqcheck.log
EOF

# ------------------------------------------------------------------ run

start=$SECONDS
(cd "$run_dir" && timeout $((budget_s + 300)) eqcheck --config job.yaml > run.log 2>&1)
status=$?
elapsed=$((SECONDS - start))
tail -n 12 "$run_dir/run.log"
echo "eqcheck exit $status after $elapsed s, golden_x $golden_x, run folder $run_dir"
case $status in
    0)   echo "PASS check_equivalence: $netlist equals the RTL" ;;
    1)   fail "not equivalent" ;;
    2)   fail "no answer" ;;
    3)   fail "the netlist was refused" ;;
    4)   fail "the job, a library or the reference was refused" ;;
    124) fail "timed out after $elapsed s" ;;
    *)   fail "the tool could not run (exit $status)" ;;
esac
