#!/usr/bin/env python3
# ==============================================================================
# ram_enable_duty.py
# Share of each RAM clock's rising edges that meet its enable high, from the
# workload run's dump
# ==============================================================================
"""Usage: ram_enable_duty.py DUMP.vcd FROM_PS TO_PS OUT.tsv SCALE.tsv

The macros' Liberty views charge their clock-pin energy on every edge,
enabled or not. This script counts, for each macro of the dump, the rising
edges of each clock pin inside the window and those at which the pin's
enable is high: wclk with wen_in and rclk with ren_in on a 128x64 macro,
clk with ce_in on a 256x256 macro. OUT.tsv gets one line a macro and clock:
instance, clock pin, edges, enabled edges, share. SCALE.tsv gets one line a
macro: its instance and the share of all its clock edges that are enabled,
by which its clock-pin energy would scale if each clock were gated by its
enable (every edge of a macro's clocks carries the same energy in these
views). An enable counts as it stood before the edge's time step, since
registers that the edge loads change within that step. For the write clock
of a queue RAM, OUT.tsv also gives the share of edges with the queue's
fab_*_ready port high, the enable of a write clock gate taken from
registers. Fails when the dump holds
no macro, a clock has no edge in the window, or the dump has no time past
the window's end."""

import re
import sys

PAIRS = {"wclk": "wen_in", "rclk": "ren_in", "clk": "ce_in"}
READY = re.compile(r"^fab_(io|mem|cache)_ready$")
QUEUE = re.compile(r"u_queue_(io|mem|cache)_ram")
SCOPE = re.compile(r"^\$scope module (\S+) \$end")
VAR = re.compile(r"^\$var \S+ 1 (\S+) (\S+) \$end")


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    path, start, stop, out, scale_out = sys.argv[1], int(sys.argv[2]), int(sys.argv[3]), sys.argv[4], sys.argv[5]
    clocks = {}     # id -> list of (instance, clock pin)
    enables = {}    # (instance, clock pin) -> enable id
    values = {}     # id -> current value
    settled = {}    # id -> value before the current time
    readies = {}    # port name -> id
    scope = None
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("$enddefinitions"):
                break
            match = SCOPE.match(line)
            if match:
                scope = match.group(1)
                continue
            if line.startswith("$upscope"):
                scope = None
                continue
            match = VAR.match(line)
            if match and scope == "dut" and READY.match(match.group(2)):
                readies[match.group(2)] = match.group(1)
                continue
            if match and scope and re.search(r"_ram(_\d+)+\.u_macro$", scope):
                code, name = match.groups()
                if name in PAIRS:
                    clocks.setdefault(code, []).append((scope, name))
                elif name in PAIRS.values():
                    for clock, enable in PAIRS.items():
                        if enable == name:
                            enables[(scope, clock)] = code
        if not clocks:
            sys.exit(f"ram_enable_duty: no macro clock pin in {path}")
        for key in [key for ids in clocks.values() for key in ids if key[1] == "wclk"]:
            queue = QUEUE.search(key[0])
            if queue and f"fab_{queue.group(1)}_ready" not in readies:
                sys.exit(f"ram_enable_duty: no fab_{queue.group(1)}_ready port in {path}")
        watched = set(clocks) | set(enables.values()) | set(readies.values())
        edges = {key: 0 for ids in clocks.values() for key in ids}
        enabled = dict(edges)
        ready = dict(edges)
        time = 0
        last_time = 0
        for line in handle:
            first = line[:1]
            if first == "#":
                time = int(line[1:])
                last_time = time
                settled.update(values)
                if time > stop:
                    break
                continue
            if first in "01xzXZ" and len(line) > 1:
                code = line[1:].strip()
                if code not in watched:
                    continue
                value = first
                if code in clocks and value == "1" and values.get(code) == "0" and start <= time <= stop:
                    for key in clocks[code]:
                        edges[key] += 1
                        if settled.get(enables.get(key)) == "1":
                            enabled[key] += 1
                        queue = QUEUE.search(key[0])
                        if key[1] == "wclk" and queue and settled.get(readies[f"fab_{queue.group(1)}_ready"]) == "1":
                            ready[key] += 1
                values[code] = value
    if last_time < stop:
        sys.exit(f"ram_enable_duty: the dump ends at {last_time} ps, before {stop} ps")
    with open(out, "w") as handle:
        handle.write("instance\tclock\tedges\tenabled\tshare\tready_share\n")
        for key in sorted(edges):
            if edges[key] == 0:
                sys.exit(f"ram_enable_duty: {key[0]} {key[1]} has no edge in the window")
            ready_share = f"{ready[key] / edges[key]:.4f}" if key[1] == "wclk" and QUEUE.search(key[0]) else "n/a"
            handle.write(f"{key[0]}\t{key[1]}\t{edges[key]}\t{enabled[key]}\t{enabled[key] / edges[key]:.4f}\t"
                         f"{ready_share}\n")
    instances = sorted({key[0] for key in edges})
    with open(scale_out, "w") as handle:
        for instance in instances:
            keys = [key for key in edges if key[0] == instance]
            share = sum(enabled[key] for key in keys) / sum(edges[key] for key in keys)
            handle.write(f"{instance}\t{share:.4f}\n")
    total_edges = sum(edges.values())
    total_enabled = sum(enabled.values())
    print(f"ram_enable_duty: {len(edges)} macro clock pins, {total_enabled} of {total_edges} rising edges "
          f"enabled ({100.0 * total_enabled / total_edges:.1f}%)")


if __name__ == "__main__":
    main()
