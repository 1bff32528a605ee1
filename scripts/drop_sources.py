#!/usr/bin/env python3
# ==============================================================================
# drop_sources.py
# Feed points of the sign-off configuration as a source file for the drop
# analysis of the layout tool
# ==============================================================================
"""Usage: drop_sources.py CONFIG.toml NET VOLTS SIZE_UM OUT

Writes one line 'x, y, size, volts' for each [power] sources.NET point of the
configuration, which scripts/bump_sources.py generated. Fails when the
configuration has no point for the net or a point that is not on M9."""

import sys
import tomllib


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    config, net, volts, size, out = sys.argv[1:]
    with open(config, "rb") as handle:
        data = tomllib.load(handle)
    points = data.get("power", {}).get("sources", {}).get(net, [])
    if not points:
        sys.exit(f"drop_sources: no sources.{net} in {config}")
    with open(out, "w") as handle:
        for layer, x, y in points:
            if layer != "M9":
                sys.exit(f"drop_sources: a source of {net} on {layer}, not M9")
            handle.write(f"{x}, {y}, {float(size)}, {float(volts)}\n")
    print(f"drop_sources: {len(points)} points of {net} at {volts} V")


if __name__ == "__main__":
    main()
