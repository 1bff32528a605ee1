#!/usr/bin/env python3
# ==============================================================================
# bump_sources.py
# Feed points of the micro-bump array for the drop analysis
# ==============================================================================
"""Print the [power] sources of the sign-off configuration.

usage: bump_sources.py [--die 453.546 100.980] [--bump-pitch 40] [--pad 16]
                       [--first-strap 2.43] [--strap-pitch 0.54] [--strap-width 0.48]

The block lies under the chip's micro-bump array, VDD and VSS in turn along
rows and columns, centred on the block. The M9 straps alternate VSS and VDD
from the first strap, and no strap centre lies outside the core. A bump's pad lands on every strap of its net whose
width lies wholly under the pad, and each landing is one feed point at the
bump's centre line.
"""

import argparse


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", type=float, nargs=2, default=[453.546, 100.980])
    parser.add_argument("--bump-pitch", type=float, default=40.0)
    parser.add_argument("--pad", type=float, default=16.0)
    parser.add_argument("--first-strap", type=float, default=2.43, help="centre of the first strap, VSS")
    parser.add_argument("--strap-pitch", type=float, default=0.54, help="centre to centre, nets in turn")
    parser.add_argument("--strap-width", type=float, default=0.48)
    parser.add_argument("--core-margin", type=float, default=1.08, help="die edge to core, no strap centre beyond it")
    arguments = parser.parse_args()

    width, height = arguments.die
    pitch = arguments.bump_pitch
    columns = int(width // pitch) + 1
    rows = int(height // pitch) + 1
    first_x = (width - (columns - 1) * pitch) / 2
    first_y = (height - (rows - 1) * pitch) / 2

    straps = {"VSS": [], "VDD": []}
    index = 0
    while True:
        centre = arguments.first_strap + index * arguments.strap_pitch
        if centre > width - arguments.core_margin:
            break
        straps["VSS" if index % 2 == 0 else "VDD"].append(centre)
        index += 1

    half = arguments.pad / 2 - arguments.strap_width / 2
    points = {"VDD": [], "VSS": []}
    for row in range(rows):
        y = first_y + row * pitch
        for column in range(columns):
            x = first_x + column * pitch
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            landings = [centre for centre in straps[net] if abs(centre - x) <= half + 1e-9]
            points[net].append((x, y, landings))

    print(f"# written by scripts/bump_sources.py --bump-pitch {pitch:g} --pad {arguments.pad:g} "
          f"--first-strap {arguments.first_strap:g} --strap-pitch {arguments.strap_pitch:g} "
          f"--strap-width {arguments.strap_width:g}")
    print(f"# bumps: {rows} rows from {first_y:.2f} um and {columns} columns from {first_x:.2f} um")
    for net in ("VDD", "VSS"):
        print(f"sources.{net} = [")
        for x, y, landings in points[net]:
            cells = ", ".join(f'["M9", {centre:.2f}, {y:.2f}]' for centre in landings)
            print(f"    {cells},  # bump at {x:.2f}")
        print("]")


if __name__ == "__main__":
    main()
