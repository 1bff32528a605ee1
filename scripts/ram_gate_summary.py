#!/usr/bin/env python3
# ==============================================================================
# ram_gate_summary.py
# Verdict on the RAM clock gate reports of both corners
# ==============================================================================
"""Reads the reports of scripts/report_ram_gates.tcl at SS and FF and fails
unless every one of the 44 macro clock pins has a gate of its own, with the
gate's setup met at SS and its hold met at FF."""

import sys

PINS = 44


def read_report(path):
    rows = {}
    totals = {}
    done = False
    with open(path) as handle:
        header = handle.readline().split()
        if header[:2] != ["pin", "clock"]:
            raise SystemExit(f"FAIL check_ram_gates: no header in {path}")
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if line.startswith("pins without a gate"):
                totals["missing"] = int(fields[-1])
            elif line.startswith("pins whose gate"):
                totals["shared"] = int(fields[-1])
            elif fields == ["done"]:
                done = True
            elif len(fields) == 3 and fields[1:] == ["no", "gate"]:
                rows[fields[0]] = None
            elif len(fields) == 9:
                rows[fields[0]] = dict(zip(header[1:], fields[1:]))
            else:
                raise SystemExit(f"FAIL check_ram_gates: unparsed line in {path}: {line.rstrip()}")
    if not done or set(totals) != {"missing", "shared"}:
        raise SystemExit(f"FAIL check_ram_gates: {path} is not complete")
    return rows


def slack(row, key):
    value = row[key]
    if value == "n/a":
        return None
    return float(value)


def main():
    slow = read_report(sys.argv[1])
    fast = read_report(sys.argv[2])
    faults = []
    if len(slow) != PINS or set(slow) != set(fast):
        faults.append(f"{len(slow)} macro clock pins at SS and {len(fast)} at FF, against {PINS}")
    for name in sorted(slow):
        if slow[name] is None or fast.get(name) is None:
            faults.append(f"{name}: no clock gate")
            continue
        if slow[name]["shared"] != "0":
            faults.append(f"{name}: its gate drives other sinks too")
        setup = slack(slow[name], "setup_ps")
        hold = slack(fast[name], "hold_ps")
        if setup is None or setup < 0:
            faults.append(f"{name}: gate setup {slow[name]['setup_ps']} ps at SS")
        if hold is None or hold < 0:
            faults.append(f"{name}: gate hold {fast[name]['hold_ps']} ps at FF")
    rows = [row for row in slow.values() if row]
    if rows:
        setups = [value for value in (slack(row, "setup_ps") for row in rows) if value is not None]
        holds = [value for value in (slack(fast[name], "hold_ps") for name in slow if fast.get(name)) if value is not None]
        distances = [float(row["dist_um"]) for row in rows]
        cells = sorted({row["gate_cell"] for row in rows})
        print(f"gates {len(rows)}, cells {' '.join(cells)}")
        print(f"gate to pin {min(distances):.1f} to {max(distances):.1f} um")
        if setups and holds:
            print(f"worst gate setup {min(setups):.1f} ps (SS), worst gate hold {min(holds):.1f} ps (FF)")
    for fault in faults:
        print(f"  {fault}")
    if faults:
        print(f"FAIL check_ram_gates: {len(faults)} faults")
        sys.exit(1)
    print("PASS check_ram_gates")


if __name__ == "__main__":
    main()
