#!/usr/bin/env python3
# ==============================================================================
# layout_picture.py
# Congestion map of a global route, or a layout picture made smaller
# ==============================================================================

import re
import struct
import sys
import zlib

import numpy

# track pitch of each routing layer in um, and its direction
LAYERS = {
    "M2": (0.036, "h"), "M3": (0.036, "v"), "M4": (0.048, "h"),
    "M5": (0.048, "v"), "M6": (0.064, "h"), "M7": (0.064, "v"),
}


def read_die(def_file):
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = re.match(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
            if match:
                return units, [int(value) for value in match.groups()]
    raise SystemExit(f"layout_picture: no DIEAREA in {def_file}")


def read_guides(guide_file):
    """Each guide box on a routing layer, as x0 y0 x1 y1 and layer."""
    boxes = []
    with open(guide_file) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 5 and fields[4] in LAYERS:
                boxes.append((int(fields[0]), int(fields[1]), int(fields[2]), int(fields[3]), fields[4]))
    if not boxes:
        raise SystemExit(f"layout_picture: no guides in {guide_file}")
    return boxes


def usage_map(boxes, die, units):
    """Wire runs per gcell over the tracks that cross it, worst layer.

    A guide of one gcell marks a via or a pin access, not a wire, so only
    guides that run over two gcells or more along their layer count.
    """
    cell = min(box[2] - box[0] for box in boxes)
    columns = (die[2] - die[0]) // cell + 1
    rows = (die[3] - die[1]) // cell + 1
    demand = {layer: numpy.zeros((rows, columns)) for layer in LAYERS}
    for x0, y0, x1, y1, layer in boxes:
        along = (x1 - x0) if LAYERS[layer][1] == "h" else (y1 - y0)
        if along > cell:
            demand[layer][y0 // cell:(y1 - 1) // cell + 1, x0 // cell:(x1 - 1) // cell + 1] += 1
    usage = numpy.zeros((rows, columns))
    for layer, (pitch, _) in LAYERS.items():
        usage = numpy.maximum(usage, demand[layer] / (cell / units / pitch))
    return usage


def colour(usage):
    """Blue at no use, through green and yellow, to red at full use and over."""
    level = numpy.clip(usage, 0.0, 1.0)
    red = numpy.clip(2.0 * level, 0.0, 1.0)
    green = numpy.clip(2.0 - 2.0 * level, 0.0, 1.0) * numpy.clip(3.0 * level, 0.0, 1.0)
    blue = numpy.clip(1.0 - 3.0 * level, 0.0, 1.0)
    picture = numpy.stack([red, green, blue], axis=-1)
    picture[usage > 1.0] = (1.0, 1.0, 1.0)
    return (255 * picture).astype(numpy.uint8)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def shrink(source, target, factor):
    """Averages blocks of factor x factor pixels and keeps 32 levels a
    channel, so that a picture drawn at full detail stays small."""
    import klayout.lay

    picture = klayout.lay.PixelBuffer.read_png(source)
    width, height = picture.width(), picture.height()
    data = numpy.frombuffer(picture.to_bytes(), dtype=numpy.uint8)
    pixels = data[len(data) - 4 * width * height:].reshape(height, width, 4)[:, :, [2, 1, 0]]
    height, width = height // factor * factor, width // factor * factor
    blocks = pixels[:height, :width].reshape(height // factor, factor, width // factor, factor, 3)
    smaller = blocks.mean(axis=(1, 3))
    smaller = (numpy.round(smaller / 8.0) * 8.0).clip(0, 255).astype(numpy.uint8)
    write_png(target, numpy.ascontiguousarray(smaller))
    print(f"picture: {width // factor} x {height // factor} pixels")


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "--shrink":
        shrink(sys.argv[2], sys.argv[3], int(sys.argv[4]))
        return
    if len(sys.argv) != 4:
        raise SystemExit("usage: layout_picture.py DEF GUIDES PNG, or --shrink PNG SMALLER_PNG FACTOR")
    units, die = read_die(sys.argv[1])
    usage = usage_map(read_guides(sys.argv[2]), die, units)

    # north up, two pixels a gcell
    pixels = colour(usage[::-1]).repeat(2, axis=0).repeat(2, axis=1)
    write_png(sys.argv[3], pixels)
    print(f"congestion map: {usage.shape[1]} x {usage.shape[0]} gcells, "
          f"worst use {usage.max():.2f}, {int((usage > 1.0).sum())} gcells over full")


if __name__ == "__main__":
    main()
