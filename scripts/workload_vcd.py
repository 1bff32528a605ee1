#!/usr/bin/env python3
# ==============================================================================
# workload_vcd.py
# The bench's sustained workload run on a netlist, with its activity dumped
# ==============================================================================
"""Usage: workload_vcd.py NETLIST DESIGN_JSON OUT_DIR [--timeout S]

Runs the testbench's workload run (its first plusargs entry, +test=workload)
on the netlist with the kit's cell models and the macro models, at the
first clock's period as the sign-off passes it, and dumps every signal to
OUT_DIR/workload.vcd for the drop analysis. Fails unless the run ends with
BENCH PASS and the dump is written."""

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from sim_support import CheckError, cell_models, fail, macro_models, netlist_options, run_simulator

NAME = "workload_vcd"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("design_json")
    parser.add_argument("out_dir")
    parser.add_argument("--timeout", type=int, default=1800)
    options = parser.parse_args()
    repo = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    design = json.load(open(options.design_json))
    bench = design["bench"]
    plusargs = bench["plusargs"][0].split()
    if "+test=workload" not in plusargs:
        fail(NAME, f"the bench's first run is {bench['plusargs'][0]}, not the workload")
    period = design["clocks"][0]["period_ns"]
    os.makedirs(options.out_dir, exist_ok=True)
    vcd = os.path.join(options.out_dir, "workload.vcd")
    if os.path.exists(vcd):
        os.remove(vcd)
    if not os.path.isfile(options.netlist):
        fail(NAME, f"no netlist {options.netlist}")
    try:
        files = cell_models(options.out_dir) + macro_models(repo) + [options.netlist]
        files += [os.path.join(repo, path) for path in bench["files"]]
        includes = [word for path in bench["inc"] for word in ("-I", os.path.join(repo, path))]
        arguments = includes + netlist_options() + files + ["--top", bench["top"], "-vcd", vcd]
        arguments += plusargs + [f"+period_ns={period}"]
        log = os.path.join(options.out_dir, "workload_sim.log")
        status, output, elapsed = run_simulator(arguments, log, options.timeout)
    except CheckError as error:
        fail(NAME, str(error))
    lines = [line for line in output.splitlines() if line.strip()]
    if status != 0 or not lines or lines[-1].strip() != "BENCH PASS" or "BENCH FAIL" in output:
        fail(NAME, f"the workload run did not pass (exit {status}), log {log}")
    if not os.path.isfile(vcd) or os.path.getsize(vcd) == 0:
        fail(NAME, f"no dump {vcd}")
    print(f"{NAME}: workload run passed on {options.netlist} in {elapsed:.0f} s, "
          f"dump of {os.path.getsize(vcd) / 1e9:.1f} GB")


if __name__ == "__main__":
    main()
