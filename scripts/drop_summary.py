#!/usr/bin/env python3
# ==============================================================================
# drop_summary.py
# Worst pins and the share of cells over the limit in a voltage file of the
# layout tool's drop analysis
# ==============================================================================
"""Usage: drop_summary.py NET.csv SUPPLY_V LIMIT_PCT [--decide]

The file has one line a pin: Instance, Terminal, Layer, X location,
Y location, Voltage. SUPPLY_V is the supply; on a ground net it is given as
a negative number, and a pin's drop is then its voltage, otherwise the
supply less its voltage. An instance counts with its worst pin. Filler, tap
and edge cells are left out of the counts. Fails on an
unparsed line or an empty file.

With --decide it also fails when any pin of the file, filler, tap and edge
cells included, drops more than LIMIT_PCT of the supply, with status 3,
which no other failure gives."""

import csv
import sys

SKIPPED = ("FILLER", "PHY_EDGE", "TAP")
OVER_LIMIT = 3


def main():
    arguments = sys.argv[1:]
    decide = arguments[3:] == ["--decide"]
    if len(arguments) != 3 and not decide:
        sys.exit(__doc__)
    path, supply, limit_pct = arguments[0], float(arguments[1]), float(arguments[2])
    ground = supply < 0
    nominal = abs(supply)
    limit_mv = nominal * limit_pct * 10.0
    drops = {}
    with open(path) as handle:
        reader = csv.DictReader(handle)
        for number, row in enumerate(reader, 2):
            try:
                voltage = float(row["Voltage"])
                name = row["Instance"]
            except (KeyError, TypeError, ValueError):
                sys.exit(f"drop_summary: {path}:{number}: unparsed line")
            drop = (voltage if ground else nominal - voltage) * 1e3
            drops[name] = max(drop, drops.get(name, drop))
    if not drops:
        sys.exit(f"drop_summary: {path} holds no pin")
    cells = {name: drop for name, drop in drops.items() if not name.startswith(SKIPPED)}
    ranked = sorted(cells.items(), key=lambda item: -item[1])
    over = sum(1 for drop in cells.values() if drop > limit_mv)
    print(f"{path}: {len(cells)} cells and macros, {over} over {limit_mv:.1f} mV "
          f"({100.0 * over / len(cells):.3f}%), median {ranked[len(ranked) // 2][1]:.2f} mV")
    for name, drop in ranked[:3]:
        print(f"  {drop:6.2f} mV  {name}")
    if decide:
        name, drop = max(drops.items(), key=lambda item: item[1])
        verdict = "within the limit" if drop <= limit_mv else "OVER THE LIMIT"
        print(f"{path}: worst pin {drop:.2f} mV at {name}, limit {limit_mv:.2f} mV: {verdict}")
        if drop > limit_mv:
            sys.exit(OVER_LIMIT)


if __name__ == "__main__":
    main()
