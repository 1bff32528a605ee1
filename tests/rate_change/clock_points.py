#!/usr/bin/env python3
# ==============================================================================
# clock_points.py
# Clock nets and leaf pins of a netlist for the rate-change run
# ==============================================================================
"""usage: clock_points.py NETLIST OUT_SVH

Writes the defines that the rate-change bench reads: the link clock root
(the output net of the link test mux), the gated clock of the rate mux's
half leg, and the clock and data pins of the registers that launch
phy_valid and fab_io_ready, which are leaves of the link and fabric trees.
"""

import re
import sys

ROOT = ("u_link_test_mux.u_mux", "Y")
HALF_GATE = ("u_rate_mux.u_half_gate.u_cell", "GCLK")
LINK_PORT = "phy_valid"
FABRIC_PORT = "fab_io_ready"

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def fail(message):
    print(f"RATE CHANGE FAIL: {message}")
    sys.exit(1)


def read_instances(path):
    # body of the top module, one statement a semicolon
    with open(path) as netlist:
        text = netlist.read()
    instances = {}
    for statement in text.split(";"):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        cell, name, body = match.groups()
        name = name.strip().lstrip("\\")
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        instances[name] = (cell, pins)
    return instances


def driver_index(instances):
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = name
    return drivers


def launching_register(instances, drivers, port):
    # back from the port, nearest register first; the reset gating of the
    # port is passed over, since its synchronizer launches no data
    frontier = [port]
    seen = set()
    for _ in range(8):
        following = []
        for net in frontier:
            name = drivers.get(net)
            if name is None or name in seen:
                continue
            seen.add(name)
            cell, pins = instances[name]
            if REGISTER.match(cell) and "reset_sync" not in name:
                return name
            if REGISTER.match(cell):
                continue
            following += [net for pin, net in sorted(pins.items()) if pin not in OUTPUT_PINS and net]
        frontier = following
    fail(f"no register within 8 cells of {port}")


def hierarchical(name):
    # escaped names need their trailing space
    if re.fullmatch(r"[A-Za-z_]\w*", name):
        return f"dut.{name}"
    return f"dut.\\{name} "


def main():
    if len(sys.argv) != 3:
        fail(__doc__.splitlines()[0])
    instances = read_instances(sys.argv[1])
    if not instances:
        fail(f"no instances read from {sys.argv[1]}")
    drivers = driver_index(instances)

    defines = {}
    for key, (instance, pin) in (("LINK_ROOT", ROOT), ("HALF_GATE", HALF_GATE)):
        if instance not in instances:
            fail(f"no instance {instance} in {sys.argv[1]}")
        net = instances[instance][1].get(pin, "")
        if not net:
            fail(f"no net on pin {pin} of {instance}")
        defines[key] = (hierarchical(net.lstrip("\\").strip()), net.lstrip("\\").strip())
    for key, port in (("LINK_LEAF", LINK_PORT), ("FABRIC_LEAF", FABRIC_PORT)):
        register = launching_register(instances, drivers, port)
        defines[key] = (hierarchical(register) + ".CLK", register + "/CLK")
        defines[key + "_DATA"] = (hierarchical(register) + ".D", register + "/D")

    with open(sys.argv[2], "w") as out:
        for key, (reference, label) in defines.items():
            out.write(f"`define {key} {reference}\n")
            out.write(f"`define {key}_NAME \"{label}\"\n")
    for key, (reference, label) in defines.items():
        print(f"{key.lower()} {label}")


if __name__ == "__main__":
    main()
