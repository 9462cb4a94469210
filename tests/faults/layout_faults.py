#!/usr/bin/env python3
# Damaged DEF copies

import argparse
import os
import re
import sys

STANDARD_CELL = re.compile(r"^    - (\S+) (\w+_ASAP7_75t_(R|L|SL)) ")
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def log(message):
    print(f"layout-faults: {message}", flush=True)


def read_lines(path):
    with open(path) as handle:
        return handle.read().split("\n")


def section(lines, name):
    start = next(index for index, line in enumerate(lines) if line.startswith(f"{name} "))
    end = next(index for index in range(start, len(lines)) if lines[index].startswith(f"END {name}"))
    return start, end


def recount(lines, name, change):
    start, _ = section(lines, name)
    count = int(lines[start].split()[1])
    lines[start] = f"{name} {count + change} ;"


def standard_cells(lines):
    start, end = section(lines, "COMPONENTS")
    for index in range(start + 1, end):
        match = STANDARD_CELL.match(lines[index])
        if match and not PHYSICAL_CELL.match(match[2]):
            yield index, match


# Add copies of a share of the standard cells, as a netlist that grew after the outline was frozen
def grow_cells(lines, arguments):
    cells = list(standard_cells(lines))
    step = round(1 / arguments.share)
    copies = [lines[index].replace(f"- {match[1]} ", f"- {match[1]}_copy ", 1) for index, match in cells[::step]]
    _, end = section(lines, "COMPONENTS")
    lines[end:end] = copies
    recount(lines, "COMPONENTS", len(copies))
    log(f"{len(copies)} standard cells added to {len(cells)}")


# Swap a share of the RVT cells to their SLVT versions
def swap_to_slvt(lines, arguments):
    cells = [(index, match) for index, match in standard_cells(lines) if match[3] == "R"]
    step = round(1 / arguments.share)
    for index, match in cells[::step]:
        lines[index] = lines[index].replace(f" {match[2]} ", f" {match[2][:-1]}SL ", 1)
    log(f"{len(cells[::step])} of {len(cells)} RVT cells swapped to SLVT")


# Move one top-layer strap of a supply net sideways
def move_strap(lines, arguments):
    start, end = section(lines, "SPECIALNETS")
    stripe = re.compile(r"(.*(?:ROUTED|NEW) M9 \d+ \+ SHAPE STRIPE \( )(\d+) (\S+) \) \( (\S+) (\S+) \)(.*)")
    net = None
    shift = round(arguments.shift * arguments.units)
    for index in range(start + 1, end):
        if lines[index].startswith("    - "):
            net = lines[index].split()[1]
        match = stripe.match(lines[index])
        if net == arguments.net and match and match[4] in ("*", match[2]):
            x = int(match[2])
            lines[index] = f"{match[1]}{x + shift} {match[3]} ) ( {x + shift} {match[5]} ){match[6]}"
            log(f"{net}: M9 strap at x {x / arguments.units:.3f} um moved by {arguments.shift} um")
            return
    sys.exit(f"layout-faults: no vertical M9 strap of {arguments.net}")


# Tie the enables of the matching clock gates high through a new tie cell
def open_gates(lines, arguments):
    start, end = section(lines, "NETS")
    pins = []
    for index in range(start + 1, end):
        for name in re.findall(r"\( (\S+) ENA \)", lines[index]):
            if arguments.gates in name:
                lines[index] = lines[index].replace(f"( {name} ENA )", "")
                pins.append(name)
    if not pins:
        sys.exit(f"layout-faults: no clock gate enable matches {arguments.gates}")
    connections = " ".join(f"( {name} ENA )" for name in pins)
    lines[end:end] = [f"    - gate_enable_tied ( gate_enable_tie H ) {connections} + USE SIGNAL ;"]
    recount(lines, "NETS", 1)

    # Place the tie cell on the first gate, because nothing here is routed to it
    first = next(index for index, match in standard_cells(lines) if match[1] == pins[0])
    location = re.search(r"\+ PLACED \( \d+ \d+ \) \w+", lines[first])[0]
    _, end = section(lines, "COMPONENTS")
    lines[end:end] = [f"    - gate_enable_tie TIEHIx1_ASAP7_75t_R {location} ;"]
    recount(lines, "COMPONENTS", 1)
    for name in pins:
        log(f"{name}/ENA tied high")


def main():
    parser = argparse.ArgumentParser(description="Write a damaged copy of a DEF")
    faults = parser.add_subparsers(dest="fault", required=True)
    grow = faults.add_parser("grow-cells")
    grow.add_argument("--share", type=float, required=True)
    slvt = faults.add_parser("swap-to-slvt")
    slvt.add_argument("--share", type=float, required=True)
    strap = faults.add_parser("move-strap")
    strap.add_argument("--net", required=True)
    strap.add_argument("--shift", type=float, required=True, help="um")
    gates = faults.add_parser("open-gates")
    gates.add_argument("--gates", required=True, help="text in the names of the clock gates")
    for fault in (grow, slvt, strap, gates):
        fault.add_argument("layout")
        fault.add_argument("output")
    arguments = parser.parse_args()

    # Refuse to overwrite a DEF reached through a link
    # The working tree's build folder is a link to the build cache, while the
    # sign-off command plants faults in a copy whose build folder is real.
    if os.path.realpath(arguments.output) == os.path.realpath(arguments.layout) \
            and os.path.realpath(arguments.layout) != os.path.abspath(arguments.layout):
        sys.exit(f"layout-faults: {arguments.layout} lies behind a link, so it is not overwritten")

    lines = read_lines(arguments.layout)
    arguments.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", "\n".join(lines[:20]))[1])
    log(f"{len(lines)} lines read from {arguments.layout}")
    {"grow-cells": grow_cells, "swap-to-slvt": swap_to_slvt, "move-strap": move_strap,
     "open-gates": open_gates}[arguments.fault](lines, arguments)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines))
    log(f"copy written to {arguments.output}")


if __name__ == "__main__":
    main()
