#!/usr/bin/env python3
"""Metal-only change that joins a clock gate's test enable to the scan enable of its neighbours."""

import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_cones import Netlist  # noqa: E402
from eco_spares import LOW_LAYERS, LOW_VIAS, read_def, via_layers  # noqa: E402

# Output pins of the cells that can drive a test enable
DRIVER_PINS = {"Y", "H", "L"}


def log(message):
    print(f"gate_enable_fix: {message}", flush=True)


def fail(message):
    print(f"gate_enable_fix: FAIL: {message}", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist of the released layout")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the released layout")
    parser.add_argument("--gate", required=True, help="clock gate whose test enable is wrong")
    parser.add_argument("--pin", default="SE", help="test-enable pin of the gate")
    parser.add_argument("--reference", required=True,
                        help="pattern of the gates in the same module whose test enable is right")
    parser.add_argument("--port", default="scan_en", help="port that every test enable must reach")
    parser.add_argument("--tcl", required=True, help="database edits to write")
    parser.add_argument("--nets", required=True, help="nets to reroute, one a line")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    netlist = Netlist(arguments.routed)
    log(f"{len(netlist.cells)} cells read from {arguments.routed}")
    loads = {}
    for instance, (master, pins) in netlist.cells.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append((instance, master, pin))

    # Read what drives the gate's test enable today
    if arguments.gate not in netlist.cells:
        fail(f"no cell {arguments.gate}")
    master, pins = netlist.cells[arguments.gate]
    if not master.startswith("ICG"):
        fail(f"{arguments.gate} is a {master}, not a clock gate")
    if arguments.pin not in pins:
        fail(f"{arguments.gate} has no connected pin {arguments.pin}")
    old_net = pins[arguments.pin]
    old_pins = loads.get(old_net, [])
    drivers = [(instance, cell, pin) for instance, cell, pin in old_pins if pin in DRIVER_PINS]
    others = [(instance, cell, pin) for instance, cell, pin in old_pins
              if (instance, pin) != (arguments.gate, arguments.pin) and pin not in DRIVER_PINS]
    if old_net in netlist.inputs:
        fail(f"{arguments.gate}/{arguments.pin} is on the port {old_net}")
    if len(drivers) != 1:
        fail(f"net {old_net} has {len(drivers)} drivers")
    driver, driver_master, driver_pin = drivers[0]
    log(f"{arguments.gate}/{arguments.pin} ({master}) is on net {old_net}, driven by {driver}/{driver_pin} ({driver_master}), "
        f"{len(others)} other loads")

    # Find the gates whose test enable is right, nearest first
    units, components, net_layers = read_def(arguments.def_file)
    if arguments.gate not in components:
        fail(f"{arguments.gate} is not placed in {arguments.def_file}")
    _, gate_x, gate_y = components[arguments.gate]

    def low_wiring(net):
        used = net_layers.get(net)
        if used is None:
            return False
        metals = {layer for layer in used if not layer.startswith("VIA")}
        return metals <= LOW_LAYERS and via_layers(layer for layer in used if layer.startswith("VIA")) <= LOW_VIAS

    def driver_of(net):
        found = [(instance, cell) for instance, cell, pin in loads.get(net, []) if pin in DRIVER_PINS]
        if net in netlist.inputs:
            found.append(("<port>", net))
        if len(found) != 1:
            fail(f"net {net} has {len(found)} drivers")
        return found[0]

    # Follow a net back to the port through buffers and inverter pairs
    def reaches_port(net):
        inverters = 0
        for _ in range(1000):
            instance, cell = driver_of(net)
            if instance == "<port>":
                return cell == arguments.port and inverters % 2 == 0
            if cell.startswith("INV"):
                inverters += 1
            elif not cell.startswith(("BUF", "HB")):
                return False
            net = netlist.cells[instance][1]["A"]
        fail(f"no end to the chain behind {net}")

    def place_of(instance):
        _, x, y = components[instance]
        return x, y

    # Take the net of the module's other gates where it stays on M1 to M4
    # Rerouting a net with wiring above M4 would change held masks, so the
    # nearest net of the scan-enable tree on low layers stands in.
    choices = []
    for instance, (cell, cell_pins) in sorted(netlist.cells.items()):
        if instance == arguments.gate or not fnmatch.fnmatchcase(instance, arguments.reference):
            continue
        if not cell.startswith("ICG"):
            continue
        net = cell_pins.get(arguments.pin)
        if net is None or net == old_net:
            continue
        x, y = place_of(instance)
        distance = (abs(x - gate_x) + abs(y - gate_y)) / units
        choices.append((distance, instance, net))
    if not choices:
        fail(f"no clock gate matches {arguments.reference}")
    nets = sorted({net for _, _, net in choices})
    log(f"{len(choices)} reference gates on {len(nets)} nets: {', '.join(nets)}")
    for net in nets:
        if not reaches_port(net):
            fail(f"reference net {net} does not reach {arguments.port} through buffers")
    choices.sort()
    chosen = None
    reason = "the net of the module's other gates"
    for distance, instance, net in choices:
        if low_wiring(net):
            chosen = (distance, instance, net)
            break
    if chosen is None:
        log(f"every reference net has wiring above M4, so the nearest net of the {arguments.port} tree on M1 to M4 is taken")
        reason = f"the nearest net of the {arguments.port} tree on M1 to M4, since {', '.join(nets)} has wiring above M4"
        tree = []
        for net, net_loads in loads.items():
            if net == old_net or net in nets or not low_wiring(net):
                continue
            if not any(pin == arguments.pin or pin == "SE" for _, _, pin in net_loads):
                continue
            instance, cell = driver_of(net)
            if instance == "<port>" or not cell.startswith(("BUF", "HB", "INV")):
                continue
            if not reaches_port(net):
                continue
            for load, _, pin in net_loads:
                if pin in DRIVER_PINS:
                    continue
                x, y = place_of(load)
                tree.append(((abs(x - gate_x) + abs(y - gate_y)) / units, load, net))
        if not tree:
            fail(f"no net of the {arguments.port} tree lies on M1 to M4")
        chosen = min(tree)
    distance, reference, new_net = chosen
    new_driver, new_driver_master = driver_of(new_net)
    new_loads = len(loads.get(new_net, [])) - 1
    log(f"{arguments.gate}/{arguments.pin} joins net {new_net} at {reference}, {distance:.1f} um away, "
        f"driven by {new_driver} ({new_driver_master}) with {new_loads} loads")
    if not low_wiring(old_net):
        fail(f"net {old_net} has wiring above M4")

    # Write the database edit and the nets to reroute
    touched = sorted({old_net, new_net})
    with open(arguments.tcl, "w") as tcl:
        tcl.write("# Generated by scripts/gate_enable_fix.py from the released layout\n\n")
        tcl.write(f"metal_connect {{{arguments.gate}}} {arguments.pin} {{{new_net}}}\n")
    with open(arguments.nets, "w") as handle:
        handle.write("\n".join(touched) + "\n")
    with open(arguments.report, "w") as report:
        report.write(f"gate\t{arguments.gate}\t{master}\n")
        report.write(f"old driver\t{driver}/{driver_pin}\t{driver_master}\t{old_net}\t{len(others)} other loads\n")
        report.write(f"nearest load of the new net\t{reference}\t{distance:.1f} um\n")
        report.write(f"choice\t{reason}\n")
        report.write(f"new net\t{new_net}\tdriven by {new_driver} ({new_driver_master})\t{new_loads} loads before\n")
        report.write(f"connect\t{arguments.gate}/{arguments.pin}\t{new_net}\n")
        for net in touched:
            report.write(f"reroute\t{net}\n")
    log(f"1 edit, {len(touched)} nets to reroute; edits in {arguments.tcl}")


if __name__ == "__main__":
    main()
