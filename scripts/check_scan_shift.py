#!/usr/bin/env python3
# ==============================================================================
# check_scan_shift.py
# Scan shift simulation through every chain
# ==============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from sim_support import CheckError, cell_models, fail, macro_models, netlist_options, run_simulator

NAME = "check_scan_shift"
CHAINS = 16

CHAIN_HEADER = re.compile(r"^chain (\d+) (link|fabric|ring) (\d+) (\S+) (\S+)$")
CHAIN_MEMBER = re.compile(r"^  (\S+)$")
INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(")
RESULT = re.compile(r"^SCAN chain (\d+) length (-?\d+) inversion (-?\d+) (ok|FAIL)")


def plain(name):
    return name.replace("\\", "")


# ------------------------------------------------------------------ chain file

def read_chains(path):
    chains = {}
    current = None
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        header = CHAIN_HEADER.match(line)
        member = CHAIN_MEMBER.match(line)
        if header:
            index = int(header.group(1))
            if index in chains:
                raise CheckError(f"{path}:{number}: chain {index} listed twice")
            current = {"domain": header.group(2), "length": int(header.group(3)),
                       "first": plain(header.group(4)), "last": plain(header.group(5)), "flops": []}
            chains[index] = current
        elif member and current is not None:
            current["flops"].append(plain(member.group(1)))
        else:
            raise CheckError(f"{path}:{number}: line not understood: {line[:80]}")
    if sorted(chains) != list(range(CHAINS)):
        raise CheckError(f"{path}: chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    for index, chain in chains.items():
        flops = chain["flops"]
        if len(flops) != chain["length"] or not flops:
            raise CheckError(f"{path}: chain {index} header says {chain['length']} flops, {len(flops)} listed")
        if flops[0] != chain["first"] or flops[-1] != chain["last"]:
            raise CheckError(f"{path}: chain {index} first or last flop differs from its header")
    return chains


# ------------------------------------------------------------------ netlist

# sequential cells of the netlist: name -> (master, output pin)
def read_flops(path):
    flops = {}
    statement = ""
    for line in open(path):
        statement += line
        if ";" not in line:
            continue
        match = INSTANCE.match(statement)
        if match and re.match(r"^(SDF|DFF|DHL|DLL|ICG)", match.group(1)):
            output = "QN" if ".QN(" in statement else ("Q" if ".Q(" in statement else "")
            flops[plain(match.group(2))] = (match.group(1), output)
        statement = ""
    return flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("out_dir")
    parser.add_argument("--timeout", type=int, default=900)
    options = parser.parse_args()
    repo = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    bench = os.path.join(repo, "tests/scan/tb_scan_shift.sv")

    try:
        for path in (options.netlist, options.chains, bench):
            if not os.path.isfile(path):
                raise CheckError(f"no file {path}")
        os.makedirs(options.out_dir, exist_ok=True)
        chains = read_chains(options.chains)
        flops = read_flops(options.netlist)
    except CheckError as error:
        fail(NAME, str(error))

    # every scan flop of the netlist on exactly one chain
    scan_flops = {name for name, (master, _) in flops.items() if master.startswith("SDF")}
    plain_flops = sorted(name for name, (master, _) in flops.items() if master.startswith(("DFF", "DHL", "DLL")))
    listed = [name for chain in chains.values() for name in chain["flops"]]
    duplicates = len(listed) - len(set(listed))
    missing = sorted(scan_flops - set(listed))
    unknown = sorted(set(listed) - scan_flops)
    print(f"{NAME} netlist {len(scan_flops)} scan flops, {len(plain_flops)} plain flops; "
          f"chain file {len(listed)} flops in {len(chains)} chains")
    membership_ok = not missing and not unknown and duplicates == 0 and scan_flops
    print(f"{NAME} membership {'ok' if membership_ok else 'FAIL'}: {len(missing)} scan flops on no chain "
          f"{missing[:2]}, {len(unknown)} chain entries not scan flops of the netlist {unknown[:2]}, "
          f"{duplicates} listed twice")
    for name in plain_flops:
        print(f"{NAME} plain flop {name} {flops[name][0]}")

    # Each flop with only an inverted output inverts the shifted bit.
    expected = {}
    for index, chain in chains.items():
        inverting = sum(1 for name in chain["flops"] if name in flops and flops[name][1] == "QN")
        expected[index] = (chain["length"], inverting % 2)

    # ------------------------------------------------------------------ shift
    try:
        files = cell_models(options.out_dir) + macro_models(repo) + [options.netlist, bench]
        arguments = netlist_options() + files + ["--top", "tb_scan_shift"]
        for index, (length, inversion) in expected.items():
            arguments += [f"+length_{index}={length}", f"+inversion_{index}={inversion}"]
        log = os.path.join(options.out_dir, "scan_shift.log")
        status, output, elapsed = run_simulator(arguments, log, options.timeout)
    except CheckError as error:
        fail(NAME, str(error))

    results = {}
    passed_line = False
    for line in output.splitlines():
        result = RESULT.match(line)
        if result:
            results[int(result.group(1))] = line
            print(f"{NAME} {line}")
        elif line.startswith("SCAN PASS"):
            passed_line = True
    print(f"{NAME} simulation exit {status} in {elapsed:.1f} s, log {log}")

    problems = []
    if status != 0:
        problems.append(f"simulator exit {status}")
    if sorted(results) != list(range(CHAINS)):
        problems.append(f"results for {len(results)} of {CHAINS} chains")
    if not passed_line or any(line.endswith("FAIL") or " FAIL " in line for line in results.values()):
        problems.append("shift mismatch")
    if not membership_ok:
        problems.append("chain membership")
    if problems:
        fail(NAME, ", ".join(problems))
    lengths = " ".join(str(expected[index][0]) for index in range(CHAINS))
    print(f"PASS {NAME}: {CHAINS} chains, {len(listed)} flops, lengths {lengths}")


if __name__ == "__main__":
    main()
