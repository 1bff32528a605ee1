#!/usr/bin/env python3
# ==============================================================================
# gated_macro_power.py
# Macro power with gated clocks, three ways
# ==============================================================================
"""Usage: gated_macro_power.py INSTANCES.tsv ENABLES.tsv

INSTANCES.tsv is the sign-off power check's table of instance powers and
ENABLES.tsv the table of scripts/ram_enable_duty.py. A macro's Liberty power
scales with the share of its clock edges that a gate would pass, and the
requirements' macro power is added as the sign-off adds it. Prints the
macros' power with free clocks, with each clock gated by its enable, and
with the write clocks of the queue RAMs gated by their queue's ready port
instead. Fails when a macro of either table is missing from the other."""

import csv
import sys

ADDED_W = {"fakeregfile_128x64": 1.5e-3, "fakeram7_256x256": 4.0e-3}


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    liberty = {}
    with open(sys.argv[1]) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["cell"] in ADDED_W:
                liberty[row["instance"]] = (row["cell"], float(row["total_w"]))
    clocks = {}
    with open(sys.argv[2]) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            clocks.setdefault(row["instance"], []).append(row)
    if not liberty or set(liberty) != set(clocks):
        sys.exit("gated_macro_power: the two tables do not name the same macros")
    totals = {"free": 0.0, "gated by the enables": 0.0, "write clocks by ready": 0.0}
    for instance, (cell, power) in liberty.items():
        rows = clocks[instance]
        edges = sum(int(row["edges"]) for row in rows)

        def scaled(column, write_column=None):
            passed = 0.0
            for row in rows:
                name = write_column if write_column and row["ready_share"] != "n/a" else column
                passed += int(row["edges"]) * float(row[name])
            return power * passed / edges + ADDED_W[cell]

        totals["free"] += power + ADDED_W[cell]
        totals["gated by the enables"] += scaled("share")
        totals["write clocks by ready"] += scaled("share", "ready_share")
    for name, watts in totals.items():
        print(f"gated_macro_power: {len(liberty)} macros, {name}: {watts * 1e3:.1f} mW")


if __name__ == "__main__":
    main()
