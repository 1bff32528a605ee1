#!/usr/bin/env python3
# ==============================================================================
# rate_change_sdf_drop_cell.py
# SDF with one cell's delays left out
# ==============================================================================
"""usage: rate_change_sdf_drop_cell.py SDF_IN SDF_OUT INSTANCE

Copies an SDF without the CELL entry of INSTANCE (its name as in the
netlist), a bad input for the rate-change run's annotation check.
"""

import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__.splitlines()[0])
    source, target, instance = sys.argv[1:]
    wanted = "(INSTANCE " + instance.replace(".", "\\.") + ")"
    dropped = 0
    block = []
    depth = 0
    with open(source) as sdf_in, open(target, "w") as sdf_out:
        for line in sdf_in:
            if not block and line.strip() != "(CELL":
                sdf_out.write(line)
                continue
            block.append(line)
            depth += line.count("(") - line.count(")")
            if depth > 0:
                continue
            if any(wanted in entry for entry in block[:4]):
                dropped += 1
            else:
                sdf_out.writelines(block)
            block = []
            depth = 0
    if dropped != 1:
        sys.exit(f"rate_change_sdf_drop_cell: {dropped} entries of {instance} in {source}")
    print(f"{target}: {source} without the delays of {instance}")


if __name__ == "__main__":
    main()
