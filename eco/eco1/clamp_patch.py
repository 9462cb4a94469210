#!/usr/bin/env python3
"""Clamp control patch from a synthesized netlist"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def database_name(name):
    """Escape the brackets of a dotted name, as the layout database holds them."""
    if "." not in name:
        return name
    return name.replace("[", "\\[").replace("]", "\\]")


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    cells = {}
    drivers = {}
    loads = {}
    for cell, name, pins in INSTANCE.findall(body):
        if cell in ("input", "output", "wire", "assign", "module"):
            continue
        connections = {pin: plain(net) for pin, net in PIN.findall(pins)}
        cells[plain(name)] = (cell, connections)
        for pin, net in connections.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (plain(name), pin)
            else:
                loads.setdefault(net, []).append((plain(name), pin))
    ports = set(re.findall(r"^\s*input\s+(?:\[[^\]]*\]\s*)?(\w+)", text, re.M))
    return cells, drivers, loads, ports


def trace_back(net, cells, drivers, ports, inside):
    """Follow buffers and inverters back to a port or a register output."""
    parity = 0
    while True:
        if net in ports:
            return ("port", net, parity)
        if net not in drivers:
            sys.exit(f"clamp patch: net {net} has no driver")
        name, pin = drivers[net]
        if name in inside:
            return ("net", name, parity)
        master, connections = cells[name]
        if re.match(r"^(DFF|SDF)", master):
            return ("register", name, pin, parity)
        if re.match(r"^(BUF|INV|HB)", master):
            parity ^= master.startswith("INV")
            net = connections["A"]
            continue
        sys.exit(f"clamp patch: {net} comes from {master} {name}, not a buffer, port or register")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--prefix", default="u_iso_control.")
    parser.add_argument("--register", default=r"^clamp_closed_q\[(\d+)\]")
    arguments = parser.parse_args()

    # Collect the kept cells of the clamp control
    cells, drivers, loads, ports = read_netlist(arguments.netlist)
    inside = sorted(name for name in cells if name.startswith(arguments.prefix))
    if not inside:
        sys.exit(f"clamp patch: no cell named {arguments.prefix}* in {arguments.netlist}")
    print(f"clamp patch: {len(inside)} cells in {arguments.netlist}")
    enable = re.compile(arguments.register)

    # Describe each pin by the signal it takes
    lines = ["# Clamp control cells of the synthesized netlist, by the signals they take",
             f"# Written by eco/eco1/clamp_patch.py from {arguments.netlist}",
             "set patch_cells {"]
    enables = 0
    for name in inside:
        master, connections = cells[name]
        pins = []
        registers = set()
        for pin, net in sorted(connections.items()):
            if pin in OUTPUT_PINS:
                outside = [load for load in loads.get(net, []) if load[0] not in inside]
                pins.append(f"{{{pin} enable {name}}}" if outside else f"{{{pin} net {name}_output}}")
                continue
            source = trace_back(net, cells, drivers, ports, inside)
            if source[0] == "port":
                if source[2]:
                    sys.exit(f"clamp patch: {name}/{pin} takes an inverted port {source[1]}")
                pins.append(f"{{{pin} port {source[1]}}}")
            elif source[0] == "net":
                if source[2]:
                    sys.exit(f"clamp patch: {name}/{pin} takes an inverted copy of {source[1]}")
                pins.append(f"{{{pin} net {source[1]}_output}}")
            else:
                _, register, output, parity = source
                polarity = output if not parity else ("Q" if output == "QN" else "QN")
                pins.append(f"{{{pin} register {{{register}}} {polarity}}}")
                registers.add(register)

        # Name the enable that a gate drives by its clamp register
        for index, entry in enumerate(pins):
            if entry.split()[1] != "enable":
                continue
            found = [enable.match(register) for register in registers]
            if len(found) != 1 or not found[0]:
                sys.exit(f"clamp patch: {name} drives the clamps but takes registers {sorted(registers)}")
            pins[index] = entry.replace(f"enable {name}", f"enable {found[0].group(1)}")
            enables += 1
        lines.append(f"    {{{{{database_name(name)}}} {master} {{{' '.join(pins)}}}}}")
    lines.append("}")
    open(arguments.output, "w").write("\n".join(lines) + "\n")
    print(f"clamp patch: {enables} clamp enables driven, written to {arguments.output}")


if __name__ == "__main__":
    main()
