# ==============================================================================
# sim_support.py
# Cell models and simulator runs for the check scripts
# ==============================================================================

import glob
import os
import re
import shlex
import subprocess
import sys
import time

VT_FLAVOURS = {"LVT": "L", "SLVT": "SL"}


class CheckError(Exception):
    pass


def fail(name, message):
    print(f"FAIL {name}: {message}")
    sys.exit(1)


# The kit models only the regular-threshold cells. The other flavours share
# their function, so each RVT file is copied under the other suffixes.
def cell_models(out_dir):
    kit = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell")
    sources = sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_*_RVT_*.v")))
    if len(sources) != 5:
        raise CheckError(f"expected five RVT cell models in {kit}, found {len(sources)}")
    empty = os.path.join(kit, "empty.v")
    if not os.path.isfile(empty):
        raise CheckError(f"no {empty}")
    model_dir = os.path.join(out_dir, "models")
    os.makedirs(model_dir, exist_ok=True)
    files = list(sources) + [empty]
    for source in sources:
        text = open(source).read()
        for flavour, suffix in VT_FLAVOURS.items():
            target = os.path.join(model_dir, os.path.basename(source).replace("_RVT_", f"_{flavour}_"))
            with open(target, "w") as handle:
                handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text))
            files.append(target)
    return files


def macro_models(repo):
    files = [os.path.join(repo, "tb/models", name) for name in ("fakeregfile_128x64.v", "fakeram7_256x256.v")]
    for path in files:
        if not os.path.isfile(path):
            raise CheckError(f"no macro model {path}")
    return files


# Runs the simulator named by CHECK_SIMULATOR; returns exit status, output
# and seconds. A time-out is an error.
def run_simulator(arguments, log_path, timeout_s):
    command = os.environ.get("CHECK_SIMULATOR", "")
    if not command:
        raise CheckError("CHECK_SIMULATOR is not set")
    full = shlex.split(command) + arguments
    start = time.time()
    try:
        result = subprocess.run(full, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout_s)
    except FileNotFoundError:
        raise CheckError(f"simulator not found: {full[0]}")
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        open(log_path, "w").write(output)
        raise CheckError(f"simulation timed out after {timeout_s} s, log {log_path}")
    elapsed = time.time() - start
    with open(log_path, "w") as handle:
        handle.write(" ".join(shlex.quote(word) for word in full) + "\n")
        handle.write(result.stdout)
    return result.returncode, result.stdout, elapsed


def netlist_options():
    return shlex.split(os.environ.get("CHECK_SIMULATOR_NETLIST", ""))
