#!/usr/bin/env python3
# ==============================================================================
# drop_map.py
# Static drop map of one supply net, as PNG
# ==============================================================================
"""Draw the static drop of a supply net from the sign-off's voltage file.

usage: drop_map.py VOLTAGE_CSV OUT_PNG --net VDD|VSS --supply 0.63
                   --die WIDTH HEIGHT [--limit 18.9] [--scale 2]

Each pixel holds the largest drop of the cell pins inside it. Pins at or
above the limit are drawn in the upper half of the colour scale, so the
limit stands where green turns to yellow. The bar beneath is labelled in mV.
"""

import argparse
import csv
import struct
import sys
import zlib

import numpy

# 3 x 5 digits and the few letters the labels use
GLYPHS = {
    "0": ["111", "101", "101", "101", "111"],
    "1": ["010", "110", "010", "010", "111"],
    "2": ["111", "001", "111", "100", "111"],
    "3": ["111", "001", "111", "001", "111"],
    "4": ["101", "101", "111", "001", "001"],
    "5": ["111", "100", "111", "001", "111"],
    "6": ["111", "100", "111", "101", "111"],
    "7": ["111", "001", "010", "010", "010"],
    "8": ["111", "101", "111", "101", "111"],
    "9": ["111", "101", "111", "001", "111"],
    ".": ["000", "000", "000", "000", "010"],
    " ": ["000", "000", "000", "000", "000"],
    "m": ["000", "000", "111", "111", "101"],
    "V": ["101", "101", "101", "101", "010"],
    "D": ["110", "101", "101", "101", "110"],
    "S": ["111", "100", "111", "001", "111"],
    "x": ["000", "000", "101", "010", "101"],
}

# colour scale: blue, green at the limit, then yellow to red
STOPS = [
    (0.0, (20, 40, 140)),
    (0.25, (30, 130, 200)),
    (0.5, (40, 170, 70)),
    (0.5001, (230, 220, 40)),
    (0.75, (240, 140, 30)),
    (1.0, (200, 20, 20)),
]


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if fraction <= high:
            step = 0.0 if high == low else (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * step) for a, b in zip(low_rgb, high_rgb))
    return STOPS[-1][1]


def scale_position(drop, limit, top):
    # below the limit the lower half, above it the upper half up to the worst
    if drop <= limit or top <= limit:
        return 0.5 * drop / limit
    return 0.5 + 0.5 * (drop - limit) / (top - limit)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def draw_text(image, text, left, top, size, rgb):
    for index, character in enumerate(text):
        glyph = GLYPHS.get(character)
        if glyph is None:
            raise ValueError(f"no glyph for {character!r}")
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit == "1":
                    x = left + (index * 4 + column) * size
                    y = top + row * size
                    image[y:y + size, x:x + size] = rgb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages")
    parser.add_argument("output")
    parser.add_argument("--net", required=True, choices=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--die", type=float, nargs=2, required=True)
    parser.add_argument("--limit", type=float, default=None, help="mV, default 3% of the supply")
    parser.add_argument("--scale", type=int, default=2, help="pixels per um")
    arguments = parser.parse_args()

    limit = arguments.limit if arguments.limit is not None else 0.03 * arguments.supply * 1000
    width = int(arguments.die[0] * arguments.scale) + 1
    height = int(arguments.die[1] * arguments.scale) + 1
    grid = numpy.full((height, width), -1.0)

    rows = 0
    with open(arguments.voltages, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader)
        if header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            sys.exit(f"drop_map: unexpected header in {arguments.voltages}: {header}")
        for line in reader:
            x, y, volts = float(line[3]), float(line[4]), float(line[5])
            drop = (arguments.supply - volts if arguments.net == "VDD" else volts) * 1000
            column = int(x * arguments.scale)
            row = height - 1 - int(y * arguments.scale)
            if not (0 <= column < width and 0 <= row < height):
                sys.exit(f"drop_map: pin outside the die at {x} {y}")
            grid[row, column] = max(grid[row, column], drop)
            rows += 1
    if rows == 0:
        sys.exit(f"drop_map: no pins in {arguments.voltages}")

    # rails of one net stand 0.54 um apart, so some pixel rows hold no pin
    empty = grid < 0
    above_row = numpy.vstack([numpy.full((1, width), -1.0), grid[:-1]])
    below_row = numpy.vstack([grid[1:], numpy.full((1, width), -1.0)])
    bridged = empty & (above_row >= 0) & (below_row >= 0)
    grid[bridged] = numpy.maximum(above_row, below_row)[bridged]

    worst = float(grid.max())
    top = max(worst, limit * 1.01)
    bar_height = 14 * 2 + 30
    image = numpy.zeros((height + bar_height, width, 3), dtype=numpy.uint8)
    filled = grid >= 0
    for row, column in zip(*numpy.nonzero(filled)):
        image[row, column] = colour(scale_position(grid[row, column], limit, top))

    # colour bar with the zero, the limit and the worst drop
    bar_top = height + 6
    for column in range(width):
        drop = column / (width - 1) * top
        image[bar_top:bar_top + 12, column] = colour(scale_position(drop, limit, top))
    limit_column = int(limit / top * (width - 1))
    image[bar_top - 3:bar_top + 15, max(limit_column - 1, 0):limit_column + 1] = (255, 255, 255)
    label_top = bar_top + 17
    white = (255, 255, 255)
    draw_text(image, "0", 2, label_top, 2, white)
    draw_text(image, f"{limit:.1f} mV", max(limit_column - 20, 0), label_top, 2, white)
    worst_label = f"{arguments.net} {worst:.1f} mV"
    draw_text(image, worst_label, width - len(worst_label) * 8 - 2, label_top, 2, white)
    write_png(arguments.output, image)

    above = float((grid[filled] > limit).sum()) / float(filled.sum())
    print(f"drop_map: {arguments.net} worst {worst:.1f} mV, limit {limit:.1f} mV, "
          f"{100 * above:.1f}% of the drawn pixels above the limit, {rows} pins")


if __name__ == "__main__":
    main()
