#!/usr/bin/env python3
# Damaged netlist copies

import argparse
import os
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
PASS_CELL = re.compile(r"^(BUF|HB|INV)")
INVERTER = re.compile(r"^INV")
INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\w+) \((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\((\\\S+ |[^()]*?)\s*\)")
RESET_SYNCHRONIZER = "u_sync_rst.stage2_q"


def log(message):
    print(f"netlist-faults: {message}", flush=True)


def net_name(text):
    return text.strip().lstrip("\\").strip()


class Netlist:
    def __init__(self, path, power=False):
        self.power = power
        with open(path) as handle:
            self.text = handle.read()
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        self.edits = []
        for match in INSTANCE.finditer(self.text):
            cell, name = match[1], net_name(match[2])
            pins = {}
            for pin in PIN.finditer(match[3]):
                start = match.start(3) + pin.start(2)
                pins[pin[1]] = (pin[2], start, start + len(pin[2]))
                for net in self.bits(pin[2]):
                    if pin[1] in OUTPUT_PINS:
                        self.drivers[net] = (name, pin[1])
                    else:
                        self.loads.setdefault(net, []).append((name, pin[1]))
            self.instances[name] = (cell, pins)
        log(f"{len(self.instances)} instances read from {path}")

    @staticmethod
    def bits(connection):
        connection = connection.strip()
        if connection.startswith("{"):
            return [net_name(part) for part in connection.strip("{}").split(",")]
        return [net_name(connection)] if connection else []

    def cell(self, name):
        return self.instances[name][0]

    def net(self, name, pin):
        return net_name(self.instances[name][1][pin][0])

    def tie(self, name, pin, value):
        _, start, end = self.instances[name][1][pin]
        self.edits.append((start, end, f"1'b{value}"))
        log(f"{name}/{pin} tied to {value}, was {self.net(name, pin)}")

    def write(self, path):
        text = self.text
        for start, end, replacement in sorted(self.edits, reverse=True):
            text = text[:start] + replacement + text[end:]
        with open(path, "w") as handle:
            handle.write(text)
        log(f"{len(self.edits)} connections changed, copy written to {path}")

    # Follow a net forward through buffers and inverters to the pins it reaches
    def reached_pins(self, net):
        found = []
        pending = [net]
        while pending:
            for name, pin in self.loads.get(pending.pop(), []):
                if PASS_CELL.match(self.cell(name)):
                    pending.append(self.net(name, "Y"))
                else:
                    found.append((name, pin))
        return found

    # Follow a net back through buffers and inverters to its driver
    def source(self, net):
        inversions = 0
        while net in self.drivers:
            name, _ = self.drivers[net]
            if not PASS_CELL.match(self.cell(name)):
                return name, net, inversions
            inversions += bool(INVERTER.match(self.cell(name)))
            net = self.net(name, "A")
        return None, net, inversions


# Tie one scan flop's scan input low, which cuts its chain there
def cut_chain(netlist, arguments):
    net = f"scan_in[{arguments.chain}]"
    for position in range(arguments.position + 1):
        flops = [name for name, pin in netlist.reached_pins(net)
                 if pin == "SI" and netlist.cell(name).startswith("SDFH")]
        if len(flops) != 1:
            sys.exit(f"netlist-faults: chain {arguments.chain} has {len(flops)} scan inputs at position {position}")
        net = netlist.net(flops[0], "QN")
    log(f"chain {arguments.chain}: cutting in front of flop {position}, {flops[0]}")
    netlist.tie(flops[0], "SI", 0)


# Tie the reset term in front of one flop to its value out of reset
# The core reset reaches the logic from the synchronizer's QN pin, which is 0
# once rst_n is high, so an input behind an odd number of inverters is tied to 1.
def cut_reset(netlist, arguments):
    flops = [name for name in netlist.instances if name.split("$")[0] == arguments.flop]
    if len(flops) != 1:
        sys.exit(f"netlist-faults: {len(flops)} flops are named {arguments.flop}")
    flop = flops[0]
    pending = [(netlist.net(flop, "D"), 0)]
    while pending:
        net, depth = pending.pop(0)
        name, _, _ = netlist.source(net)
        if name is None or netlist.cell(name).startswith(("SDFH", "fakeram")) or depth > 4:
            continue
        for pin, (connection, _, _) in netlist.instances[name][1].items():
            if pin in OUTPUT_PINS:
                continue
            driver, _, inversions = netlist.source(net_name(connection))
            if driver is not None and driver.startswith(RESET_SYNCHRONIZER):
                log(f"{flop}: reset term at {name}/{pin}, {depth + 1} cells in front of D")
                netlist.tie(name, pin, inversions % 2)
                return
            pending.append((net_name(connection), depth + 1))
    sys.exit(f"netlist-faults: no reset term found in front of {flop}")


# Tie a clamp's enable open, so that the region drives the port while isolated
def open_clamp(netlist, arguments):
    clamp, _, _ = netlist.source(arguments.port)
    if clamp is None or not clamp.startswith("u_clamp_"):
        sys.exit(f"netlist-faults: {arguments.port} is not driven by a clamp")
    cell = netlist.cell(clamp)
    if not cell.startswith("AND2"):
        sys.exit(f"netlist-faults: clamp {clamp} is a {cell}, not an AND2")
    # Look for the enable along the buffers in front of each pin, because a
    # repair may have buffered clamp_n and left its name on either side, at
    # the top or inside u_iso_control
    for pin in ("A", "B"):
        net = netlist.net(clamp, pin)
        names = [net]
        while net in netlist.drivers and PASS_CELL.match(netlist.cell(netlist.drivers[net][0])):
            net = netlist.net(netlist.drivers[net][0], "A")
            names.append(net)
        enables = [name for name in names if re.search(r"(^|\.)clamp_n", name)]
        if enables:
            log(f"{arguments.port}: clamp {clamp}, enable {enables[0]} on pin {pin}")
            netlist.tie(clamp, pin, 1)
            return
    sys.exit(f"netlist-faults: clamp {clamp} has no pin on a clamp_n net")


# Hold one read data bit of an SRAM macro at a constant
def stick_read_bit(netlist, arguments):
    if arguments.macro not in netlist.instances:
        sys.exit(f"netlist-faults: no macro {arguments.macro}")
    bits = netlist.bits(netlist.instances[arguments.macro][1]["rd_out"][0])
    net = bits[len(bits) - 1 - arguments.bit]
    loads = netlist.loads.get(net, [])
    if not loads:
        sys.exit(f"netlist-faults: rd_out[{arguments.bit}] of {arguments.macro} ({net}) has no load")
    log(f"{arguments.macro}: rd_out[{arguments.bit}] is {net}, {len(loads)} loads held at {arguments.value}")
    for name, pin in loads:
        netlist.tie(name, pin, arguments.value)


# Open every clamp in scan mode, as release 1.0 did
# Each clamp_n net is moved behind an added OR with scan_mode, so that the
# copy keeps the functional behaviour and loses only the scan-mode closing.
def open_scan_clamps(netlist, arguments):
    enables = sorted((net for net in netlist.drivers if re.fullmatch(r"clamp_n\[\d+\]", net)),
                     key=lambda net: int(net[8:-1]))
    if not enables:
        sys.exit("netlist-faults: no clamp_n net has a driver")
    if not re.search(r"^\s*input\s+scan_mode\s*;", netlist.text, re.M):
        sys.exit("netlist-faults: no scan_mode input")
    declarations = []
    cells = []
    for net in enables:
        bit = net[8:-1]
        name, pin = netlist.drivers[net]
        inner = f"fault_clamp_n_{bit}"
        _, start, end = netlist.instances[name][1][pin]
        netlist.edits.append((start, end, inner))
        declarations.append(f" wire {inner};\n")
        supplies = "    .VDD(VDD),\n    .VSS(VSS),\n" if netlist.power else ""
        cells.append(f" OR2x2_ASAP7_75t_R fault_scan_open_{bit} (.A({inner}),\n    .B(scan_mode),\n"
                     f"{supplies}    .Y(\\{net} ));\n")
        log(f"{net}: {name} ({netlist.cell(name)}) now drives {inner}, ORed with scan_mode")
    first = INSTANCE.search(netlist.text).start()
    netlist.edits.append((first, first, "".join(declarations) + "".join(cells)))


# Tie the consensus term of the shared functional gate off
# The gate's B input (pwr_sw_iso low) is the term that holds open clamps open
# while scan_mode moves. Without it the copy's static function differs only
# while rst_n is low with the clamp registers open and pwr_sw_iso low; the
# hazard proof must tell it apart in any case.
def cut_consensus(netlist, arguments):
    name = "u_iso_control.open_gate"
    if name not in netlist.instances:
        sys.exit(f"netlist-faults: no instance {name}")
    cell = netlist.cell(name)
    if not cell.startswith("AO21"):
        sys.exit(f"netlist-faults: {name} is a {cell}, not an AO21")
    netlist.tie(name, "B", 0)


def main():
    parser = argparse.ArgumentParser(description="Write a damaged copy of a netlist")
    faults = parser.add_subparsers(dest="fault", required=True)
    chain = faults.add_parser("cut-chain")
    chain.add_argument("--chain", type=int, required=True)
    chain.add_argument("--position", type=int, required=True)
    reset = faults.add_parser("cut-reset")
    reset.add_argument("--flop", required=True, help="register name, without the suffix that synthesis adds after $")
    clamp = faults.add_parser("open-clamp")
    clamp.add_argument("--port", required=True)
    read_bit = faults.add_parser("stick-read-bit")
    read_bit.add_argument("--macro", required=True)
    read_bit.add_argument("--bit", type=int, required=True)
    read_bit.add_argument("--value", type=int, choices=(0, 1), default=0)
    scan_clamps = faults.add_parser("open-scan-clamps")
    consensus = faults.add_parser("cut-consensus")
    for fault in (chain, reset, clamp, read_bit, scan_clamps, consensus):
        fault.add_argument("--supply", help="power netlist of the same layout, damaged the same way in place; "
                           "an added cell takes VDD")
        fault.add_argument("netlist")
        fault.add_argument("output")
    arguments = parser.parse_args()

    # Refuse to overwrite a netlist reached through a link
    # The working tree's build folder is a link to the build cache, while the
    # sign-off command plants faults in a copy whose build folder is real.
    if os.path.realpath(arguments.output) == os.path.realpath(arguments.netlist) \
            and os.path.realpath(arguments.netlist) != os.path.abspath(arguments.netlist):
        sys.exit(f"netlist-faults: {arguments.netlist} lies behind a link, so it is not overwritten")

    fault = {"cut-chain": cut_chain, "cut-reset": cut_reset, "open-clamp": open_clamp,
             "stick-read-bit": stick_read_bit, "open-scan-clamps": open_scan_clamps,
             "cut-consensus": cut_consensus}[arguments.fault]
    netlist = Netlist(arguments.netlist)
    fault(netlist, arguments)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    netlist.write(arguments.output)

    # Damage the power netlist the same way, so that the region checks find
    # every instance's supply
    if arguments.supply:
        if os.path.realpath(arguments.supply) != os.path.abspath(arguments.supply):
            sys.exit(f"netlist-faults: {arguments.supply} lies behind a link, so it is not overwritten")
        power = Netlist(arguments.supply, power=True)
        fault(power, arguments)
        power.write(arguments.supply)


if __name__ == "__main__":
    main()
