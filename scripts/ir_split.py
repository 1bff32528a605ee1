#!/usr/bin/env python3
# ==============================================================================
# ir_split.py
# Parts of the worst static drop, from the drop reports
# ==============================================================================
"""Split the worst drop of a supply net into the parts of its path.

usage: ir_split.py IR_DIR NET DEF --supply 0.63 [--rail-cuts 2] [--macro-cuts 1]
                   [--cells N] [--voltage-file FILE] [--current-file FILE]

IR_DIR holds the sign-off's NET.voltage.csv and NET.current.csv; the layout
tool's own analysis writes files of the same form, which --voltage-file and
--current-file name. --cells splits the N worst logic cells. Each part is
the current that the report gives for an element times the element's
resistance (sheet resistance times length over width for a wire, resistance
of a cut over the cuts of a via). The rest of the drop, between the feed
points and the top of the stack, is the spread in M9 and M8. Resistances are
the ones the sign-off states for the kit.
"""

import argparse
import csv
import re
import sys
from collections import defaultdict

OHMS_PER_SQUARE = {"M1": 1.268, "M2": 0.832, "M3": 0.654, "M4": 0.487, "M5": 0.463,
                   "M6": 0.38, "M7": 0.401, "M8": 0.401, "M9": 0.401}
OHMS_PER_CUT = {"V1": 17.2, "V2": 17.2, "V3": 17.2, "V4": 11.8, "V5": 11.8,
                "V6": 8.2, "V7": 8.2, "V8": 6.3}
RAIL_WIDTH = 0.018
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


def fail(message):
    sys.exit(f"ir_split: {message}")


def read_currents(path):
    vias = defaultdict(dict)
    rails = defaultdict(list)
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader)
        if len(header) != 7 or header[-1] != "Current":
            fail(f"unexpected header in {path}: {header}")
        for row in reader:
            low, x0, y0, high, x1, y1, amps = row
            x0, y0, x1, y1, amps = float(x0), float(y0), float(x1), float(y1), float(amps)
            if low != high:
                vias[(round(x0, 1), round(y0, 2))][low] = amps
            elif low == "M2":
                rails[round(y0, 3)].append((min(x0, x1), max(x0, x1), amps))
    return vias, rails


def read_voltages(path):
    pins = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader)
        if header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"unexpected header in {path}: {header}")
        for row in reader:
            pins.append((row[0], float(row[3]), float(row[4]), float(row[5])))
    if not pins:
        fail(f"no pins in {path}")
    return pins


def macro_boxes(def_path):
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    sizes = {"fakeregfile_128x64": (8.36, 33.6), "fakeram7_256x256": (33.25, 84.0)}
    boxes = {}
    for match in re.finditer(r"- (\S+) (fakeregfile_128x64|fakeram7_256x256) \+ \w+ \( (-?\d+) (-?\d+) \)", text):
        width, height = sizes[match.group(2)]
        x, y = int(match.group(3)) / units, int(match.group(4)) / units
        boxes[match.group(1).replace("\\", "")] = (x, y, x + width, y + height)
    if not boxes:
        fail(f"no macros in {def_path}")
    return boxes


def stack_drop(levels, cuts):
    # levels: bottom layer name -> current into the via above it
    parts = {}
    for index, bottom in enumerate(LAYERS[:-1]):
        if bottom in levels:
            cut = f"V{index + 1}"
            parts[cut] = levels[bottom] * OHMS_PER_CUT[cut] / cuts
    return parts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir_dir")
    parser.add_argument("net", choices=["VDD", "VSS"])
    parser.add_argument("def_file")
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--rail-cuts", type=int, default=2)
    parser.add_argument("--macro-cuts", type=int, default=1)
    parser.add_argument("--cells", type=int, default=1)
    parser.add_argument("--voltage-file")
    parser.add_argument("--current-file")
    arguments = parser.parse_args()

    vias, rails = read_currents(arguments.current_file or f"{arguments.ir_dir}/{arguments.net}.current.csv")
    pins = read_voltages(arguments.voltage_file or f"{arguments.ir_dir}/{arguments.net}.voltage.csv")
    boxes = macro_boxes(arguments.def_file)

    def drop_of(volts):
        return (arguments.supply - volts if arguments.net == "VDD" else volts) * 1000

    # cells that the flow names after a macro pin's net are logic
    logic = [pin for pin in pins if pin[0].replace("\\", "") not in boxes]
    macros = [pin for pin in pins if pin[0].replace("\\", "") in boxes]
    if not logic or not macros:
        fail("no logic cell or no macro pin in the voltage file")

    # worst logic cells: the rail to the nearest stack, the stack, the rest
    worst = {}
    for pin in logic:
        if pin[0].startswith(("FILLER", "PHY_EDGE", "TAP")):
            continue
        if pin[0] not in worst or drop_of(pin[3]) > drop_of(worst[pin[0]][3]):
            worst[pin[0]] = pin
    ranked = sorted(worst.values(), key=lambda pin: -drop_of(pin[3]))[:arguments.cells]
    for name, x, y, volts in ranked:
        total = drop_of(volts)
        rail_y = min(rails, key=lambda candidate: abs(candidate - y))
        if abs(rail_y - y) > 0.02:
            fail(f"no M2 rail at the cell {name} ({x}, {y})")
        stacks = [key for key, levels in vias.items()
                  if abs(key[1] - rail_y) < 0.03 and "M2" in levels and "M3" in levels]
        if not stacks:
            fail(f"no stack on the rail of {name}")
        stack = min(stacks, key=lambda key: abs(key[0] - x))
        low, high = sorted((stack[0], x))
        rail = sum(amps * OHMS_PER_SQUARE["M2"] * (right - left) / RAIL_WIDTH
                   for left, right, amps in rails[rail_y] if left >= low - 1e-6 and right <= high + 1e-6) * 1000
        parts = stack_drop(vias[stack], arguments.rail_cuts)
        riser = sum(value for cut, value in parts.items() if cut != "V8") * 1000
        top_via = parts.get("V8", 0.0) * 1000
        spread = total - rail - riser - top_via
        print(f"{arguments.net} logic cell {name} at ({x:.3f}, {y:.3f}): {total:.1f} mV")
        print(f"  rail (M2 and M1) over {abs(stack[0] - x):.2f} um to the stack   {rail:7.1f} mV")
        print(f"  stack V2 to V7 at ({stack[0]:.2f}, {stack[1]:.2f})              {riser:7.1f} mV")
        print(f"  M8 to M9 via of that stack                        {top_via:7.1f} mV")
        print(f"  spread in M9 and M8 from the feed points          {spread:7.1f} mV")

    # worst macro: its stacks, the rest
    name, x, y, volts = max(macros, key=lambda pin: drop_of(pin[3]))
    total = drop_of(volts)
    instance = name.replace("\\", "")
    if instance not in boxes:
        fail(f"macro {instance} not in {arguments.def_file}")
    left, bottom, right, top = boxes[instance]
    macro_stacks = [levels for (sx, sy), levels in vias.items()
                    if left <= sx <= right and bottom <= sy <= top and "M4" in levels]
    if not macro_stacks:
        fail(f"no stack on the bars of {instance}")
    worst_stack = max(macro_stacks, key=lambda levels: levels["M4"])
    parts = stack_drop(worst_stack, arguments.macro_cuts)
    riser = sum(value for cut, value in parts.items() if cut != "V8") * 1000
    top_via = parts.get("V8", 0.0) * 1000
    print(f"{arguments.net} worst macro {instance}: {total:.1f} mV, {len(macro_stacks)} stacks on its bars")
    print(f"  busiest bar stack V4 to V7 ({worst_stack['M4'] * 1000:.2f} mA)            {riser:7.1f} mV")
    print(f"  M8 to M9 via of that stack                        {top_via:7.1f} mV")
    print(f"  M9 and M8 above it, and the pass through the macro {total - riser - top_via:6.1f} mV")


if __name__ == "__main__":
    main()
