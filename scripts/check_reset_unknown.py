#!/usr/bin/env python3
# ==============================================================================
# check_reset_unknown.py
# Four-state reset run on the RTL and on netlists
# ==============================================================================

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from sim_support import CheckError, cell_models, fail, macro_models, netlist_options, run_simulator

NAME = "check_reset_unknown"
CONTROLS = 8
CONTROL_LINE = re.compile(r"^RESETX control (\S+) (ok|FAIL) (.*)$")
DATA_LINE = re.compile(r"^RESETX data phy_data valid cycles (\d+) unknown (\d+), ring_out_data valid cycles (\d+) unknown (\d+)$")


def rtl_files(design_json):
    root = os.path.dirname(os.path.abspath(design_json))
    try:
        files = json.load(open(design_json))["files"]
    except (OSError, ValueError, KeyError) as error:
        raise CheckError(f"file list of {design_json} not read: {error}")
    paths = [os.path.join(root, name) for name in files]
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"no RTL file {path}")
    return paths


# One run; returns a list of problems, empty when it passed.
def run_one(label, design_files, is_netlist, extra, common, out_dir, timeout_s):
    arguments = (netlist_options() if is_netlist else []) + common + design_files + extra["files"]
    arguments += ["--top", "tb_reset_unknown"] + [word for top in extra["tops"] for word in ("--top", top)]
    log = os.path.join(out_dir, f"reset_{label}.log")
    status, output, elapsed = run_simulator(arguments, log, timeout_s)

    controls = {}
    data = None
    passed = False
    assertions = 0
    for line in output.splitlines():
        control = CONTROL_LINE.match(line)
        if control:
            controls[control.group(1)] = control.group(2)
            print(f"{NAME} {label} {line}")
        elif DATA_LINE.match(line):
            data = DATA_LINE.match(line)
            print(f"{NAME} {label} {line}")
        elif line.startswith("RESETX "):
            print(f"{NAME} {label} {line}")
            passed = passed or line == "RESETX PASS"
        if "assertion failed" in line:
            assertions += 1
    print(f"{NAME} {label} simulation exit {status} in {elapsed:.1f} s, {assertions} failed assertions, log {log}")

    problems = []
    if status != 0:
        problems.append(f"{label}: simulator exit {status}")
    if len(controls) != CONTROLS:
        problems.append(f"{label}: {len(controls)} of {CONTROLS} control outputs reported")
    if data is None:
        problems.append(f"{label}: no data line")
    if any(verdict != "ok" for verdict in controls.values()) or not passed:
        problems.append(f"{label}: unknown output after reset")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out_dir")
    parser.add_argument("--design", default="design.json", help="design.json of the RTL run")
    parser.add_argument("--netlist", action="append", default=[], help="LABEL=FILE, a netlist run")
    parser.add_argument("--extra", action="append", default=[], help="an added source whose module is also a top")
    parser.add_argument("--no-rtl", action="store_true")
    parser.add_argument("--timeout", type=int, default=900)
    options = parser.parse_args()
    repo = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    bench = os.path.join(repo, "tests/reset/tb_reset_unknown.sv")

    problems = []
    try:
        if not os.path.isfile(bench):
            raise CheckError(f"no bench {bench}")
        os.makedirs(options.out_dir, exist_ok=True)
        extra = {"files": [], "tops": []}
        for path in options.extra:
            if not os.path.isfile(path):
                raise CheckError(f"no file {path}")
            extra["files"].append(path)
            extra["tops"].append(os.path.splitext(os.path.basename(path))[0])
        common = cell_models(options.out_dir) + macro_models(repo) + [bench]
        runs = []
        if not options.no_rtl:
            runs.append(("rtl", rtl_files(options.design), False))
        for entry in options.netlist:
            label, _, path = entry.partition("=")
            if not path or not os.path.isfile(path):
                raise CheckError(f"no netlist for '{entry}'")
            runs.append((label, [path], True))
        if not runs:
            raise CheckError("nothing to run")
        for label, files, is_netlist in runs:
            problems += run_one(label, files, is_netlist, extra, common, options.out_dir, options.timeout)
    except CheckError as error:
        fail(NAME, str(error))

    if problems:
        fail(NAME, "; ".join(problems))
    print(f"PASS {NAME}: {', '.join(label for label, _, _ in runs)}")


if __name__ == "__main__":
    main()
