#!/usr/bin/env python3
# Scan shift check

import argparse
import glob
import os
import re
import subprocess
import sys
import time

CHAIN_COUNT = 16
KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")

# Cell polarity along a chain
# Gates of several inputs are taken only on the way to a scan output (the
# isolation clamps). Whether scan mode opens them is left to the simulation.
PASS_CELLS = [
    (re.compile(r"^(BUF|HB|CKBUF)"), 0),
    (re.compile(r"^(INV|CKINV)"), 1),
]
GATE_CELLS = [
    (re.compile(r"^(AND|OR)\d"), 0),
    (re.compile(r"^(NAND|NOR)\d"), 1),
]


def log(message):
    print(f"scan-shift: {message}", flush=True)


def kit_folder():
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    return os.path.join(platform, "verilog", "stdcell")


def read_module_ports(paths):
    ports = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", "", open(path).read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            name, body = match.groups()
            directions = {}
            for declaration in re.finditer(r"\b(input|output|inout)\b([^;]*);", body):
                kind, rest = declaration.groups()
                rest = re.sub(r"\b(reg|wire|logic)\b", "", rest)
                rest = re.sub(r"\[[^\]]*\]", "", rest)
                for pin in re.split(r"[,\s]+", rest.strip()):
                    if pin:
                        directions[pin] = kind
            ports[name] = directions
    return ports


def clean_net(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].strip()
    return text


def read_netlist(path):
    text = open(path).read()
    body_start = text.index(");", text.index("module ")) + 2
    instances = []
    inputs = set(re.findall(r"^\s*input\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", text, re.M))
    statement = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
    pin = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)")
    for chunk in text[body_start:].split(";"):
        chunk = chunk.strip()
        if not chunk or chunk.startswith(("input", "output", "wire", "endmodule", "inout")):
            continue
        if chunk.startswith("assign"):
            sys.exit(f"{path}: assign statements are not traced")
        match = statement.match(chunk)
        if not match:
            continue
        cell, name, connections = match.groups()
        pins = {p: clean_net(n) for p, n in pin.findall(connections)}
        instances.append((cell, clean_net(name), pins))
    return instances, inputs


def base_cell(cell):
    return CELL_SUFFIX.sub("_ASAP7_75t_R", cell)


# Write the cell models and the file list of a gate-level run
def write_models(netlist, folder, repository):
    os.makedirs(folder, exist_ok=True)
    kit = kit_folder()
    kit_paths = [os.path.join(kit, name) for name in KIT_FILES]
    for path in kit_paths:
        if not os.path.isfile(path):
            sys.exit(f"models: kit model {path} is missing")
    kit_ports = read_module_ports(kit_paths)
    used = sorted({cell for cell, _, _ in read_netlist(netlist)[0] if CELL_SUFFIX.search(cell)})

    # Map the LVT and SLVT cells onto the RVT models, which have the same function
    wrappers = []
    for cell in used:
        if cell in kit_ports:
            continue
        model = base_cell(cell)
        if model not in kit_ports:
            sys.exit(f"models: no kit model of {cell}")
        pins = kit_ports[model]
        lines = [f"module {cell} ({', '.join(pins)});"]
        for pin_name, kind in pins.items():
            lines.append(f"  {kind} {pin_name};")
        lines.append(f"  {model} rvt ({', '.join(f'.{p}({p})' for p in pins)});")
        lines.append("endmodule")
        wrappers.append("\n".join(lines))
    wrapper_path = os.path.join(folder, "threshold_cells.v")
    with open(wrapper_path, "w") as out:
        out.write("`timescale 1ns/10ps\n\n" + "\n\n".join(wrappers) + "\n")

    macro_models = sorted(glob.glob(os.path.join(repository, "sim", "*.v")))
    file_list = os.path.join(folder, "cells.f")
    with open(file_list, "w") as out:
        for path in kit_paths + [wrapper_path] + macro_models:
            out.write(os.path.abspath(path) + "\n")
    print(f"models: {len(used)} kit cells in the netlist, {len(wrappers)} mapped onto RVT models, "
          f"{len(macro_models)} SRAM models", flush=True)
    return file_list


class Netlist:
    def __init__(self, path, ports):
        self.drivers = {}
        self.loads = {}
        self.instances = {}
        unknown = set()
        instances, self.inputs = read_netlist(path)
        for cell, name, pins in instances:
            directions = ports.get(cell) or ports.get(base_cell(cell))
            if directions is None:
                unknown.add(cell)
                continue
            self.instances[name] = (cell, pins)
            for pin_name, net in pins.items():
                if not net:
                    continue
                if directions.get(pin_name) == "output":
                    self.drivers[net] = (name, pin_name)
                else:
                    self.loads.setdefault(net, []).append((name, pin_name))
        if unknown:
            sys.exit(f"scan-shift: no port list for {', '.join(sorted(unknown))}")

    def cell(self, name):
        return self.instances[name][0]

    def pin(self, name, pin_name):
        return self.instances[name][1].get(pin_name, "")

    def output_net(self, name):
        cell, pins = self.instances[name]
        return [net for pin_name, net in pins.items() if pin_name in ("Y", "QN", "Q", "GCLK")]


def polarity(cell, table):
    for pattern, inverted in table:
        if pattern.match(cell):
            return inverted
    return None


def is_scan_flop(cell):
    return cell.startswith("SDFH")


# Find the scan inputs that a net reaches through buffers and inverters
def next_flops(netlist, net, depth=12):
    found = []
    frontier = [(net, 0, [])]
    for _ in range(depth):
        following = []
        for current, parity, path in frontier:
            for name, pin_name in netlist.loads.get(current, []):
                cell = netlist.cell(name)
                if is_scan_flop(cell) and pin_name == "SI":
                    found.append((name, parity, path))
                    continue
                inverted = polarity(cell, PASS_CELLS)
                if inverted is not None:
                    for out in netlist.output_net(name):
                        following.append((out, parity ^ inverted, path + [name]))
        frontier = following
    return found


# Walk back from a port to a net through buffers, inverters and simple gates
def path_to_port(netlist, port_net, target, depth=12):
    frontier = [(port_net, 0, [])]
    for _ in range(depth):
        following = []
        for current, parity, path in frontier:
            if current == target:
                return parity, path
            driver = netlist.drivers.get(current)
            if driver is None:
                continue
            name = driver[0]
            cell = netlist.cell(name)
            inverted = polarity(cell, PASS_CELLS)
            if inverted is None:
                inverted = polarity(cell, GATE_CELLS)
            if inverted is None:
                continue
            for pin_name, net in netlist.instances[name][1].items():
                if net and net not in netlist.output_net(name):
                    following.append((net, parity ^ inverted, [name] + path))
        frontier = following
    for current, parity, path in frontier:
        if current == target:
            return parity, path
    return None


# Count the clock gates that scan_en can't open
# The registers behind such a gate shift only while its functional enable
# happens to be 1, which the unknown start of the simulation shows.
def tied_clock_gates(netlist):
    gates = tied = 0
    for name, (cell, pins) in netlist.instances.items():
        if not cell.startswith("ICG"):
            continue
        gates += 1
        net = pins.get("SE", "")
        driver = netlist.drivers.get(net)
        if driver is None and net.split("[")[0] in netlist.inputs:
            continue
        if driver is None or netlist.cell(driver[0]).startswith("TIE"):
            tied += 1
    return gates, tied


def trace_chains(netlist):
    chains = []
    seen = set()
    for index in range(CHAIN_COUNT):
        flops = []
        inversions = 0
        net = f"scan_in[{index}]"
        problem = ""
        while True:
            hits = next_flops(netlist, net)
            if not hits:
                break
            if len(hits) > 1:
                problem = f"net {net} feeds {len(hits)} scan inputs"
                break
            name, parity, _ = hits[0]
            if name in seen:
                problem = f"flop {name} is reached twice"
                break
            seen.add(name)
            flops.append(name)
            inversions += parity + 1
            net = netlist.pin(name, "QN")
        if not problem:
            tail = path_to_port(netlist, f"scan_out[{index}]", net)
            if tail is None:
                where = flops[-1] if flops else f"scan_in[{index}]"
                problem = f"scan_out[{index}] is not reached from {where}"
            else:
                inversions += tail[0]
        chains.append({"index": index, "flops": flops, "inversions": inversions, "problem": problem})
    total = sum(1 for name in netlist.instances if is_scan_flop(netlist.cell(name)))
    return chains, total - len(seen)


def write_bench_header(chains, path, margin):
    lengths = [len(chain["flops"]) for chain in chains]
    longest = max(lengths)
    pattern_length = longest + margin
    walk_end = 16
    with open(path, "w") as out:
        out.write(f"localparam int CHAINS = {CHAIN_COUNT};\n")
        out.write(f"localparam int LONGEST = {longest};\n")
        out.write(f"localparam int PATTERN_LENGTH = {pattern_length};\n")
        out.write(f"localparam int WALK_END = {walk_end};\n")
        out.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};\n")
        out.write("localparam bit INVERT [CHAINS] = '{"
                  + ", ".join(str(chain["inversions"] & 1) for chain in chains) + "};\n")
    return pattern_length


def run(arguments):
    started = time.time()
    folder = arguments.folder
    os.makedirs(folder, exist_ok=True)
    if not os.path.isfile(arguments.netlist):
        log(f"{arguments.netlist} is missing, so nothing was run")
        print("0 passed, 16 failed")
        return 1

    # Trace every chain through the netlist
    log(f"tracing {CHAIN_COUNT} chains in {arguments.netlist}")
    kit = kit_folder()
    ports = read_module_ports([os.path.join(kit, name) for name in KIT_FILES]
                              + sorted(glob.glob(os.path.join(arguments.repository, "sim", "*.v"))))
    netlist = Netlist(arguments.netlist, ports)
    chains, unchained = trace_chains(netlist)
    with open(os.path.join(folder, "chains.txt"), "w") as out:
        for chain in chains:
            out.write(f"chain {chain['index']} length {len(chain['flops'])} "
                      f"inversions {chain['inversions']}\n")
            out.writelines(f"  {name}\n" for name in chain["flops"])
    for chain in chains:
        note = f", {chain['problem']}" if chain["problem"] else ""
        log(f"chain {chain['index']}: {len(chain['flops'])} flops, "
            f"{chain['inversions']} inversions{note}")
    chained = sum(len(chain["flops"]) for chain in chains)
    log(f"{chained} flops on chains, {unchained} scan flops on no chain")
    gates, tied = tied_clock_gates(netlist)
    log(f"{tied} of {gates} clock gates have a tied or open test enable")

    # Shift the patterns through every chain
    header = os.path.join(folder, "scan_chains.svh")
    pattern_length = write_bench_header(chains, header, arguments.margin)
    bench = os.path.join(arguments.repository, "tests", "cases", "scan_shift_tb.sv")
    file_list = os.path.join(folder, "run.f")
    with open(file_list, "w") as out:
        out.write(f"-f {os.path.abspath(arguments.cells)}\n")
        out.write(f"+incdir+{os.path.abspath(folder)}\n")
        out.write(os.path.abspath(arguments.netlist) + "\n")
        out.write(os.path.abspath(bench) + "\n")
    log(f"shifting {pattern_length} bits through each chain")
    sim_log = os.path.join(folder, "sim.log")
    with open(sim_log, "w") as out:
        try:
            status = subprocess.run(arguments.command, stdout=out, stderr=subprocess.STDOUT,
                                    stdin=subprocess.DEVNULL, timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
        except OSError as error:
            status = f"no start of {arguments.command[0]} ({error.strerror})"
    ending = f"status {status}" if isinstance(status, int) else status
    log(f"simulation ended with {ending} after {time.time() - started:.0f} s, see {sim_log}")

    # Judge each chain by the trace and the simulation
    results = {}
    for line in open(sim_log, errors="replace"):
        match = re.match(r"SCAN chain (\d+) checked (\d+) mismatches (\d+) unknown (\d+)", line)
        if match:
            results[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
    finished = any(line.startswith("SCAN done") for line in open(sim_log, errors="replace"))
    passed = failed = 0
    for chain in chains:
        index = chain["index"]
        reasons = []
        if chain["problem"]:
            reasons.append(chain["problem"])
        if index not in results:
            reasons.append("no result from the simulation")
        else:
            checked, mismatches, unknown = results[index]
            if checked != pattern_length:
                reasons.append(f"{checked} of {pattern_length} bits checked")
            if mismatches or unknown:
                reasons.append(f"{mismatches} wrong and {unknown} unknown bits at scan_out[{index}]")
        if not chain["flops"]:
            reasons.append("no flops")
        if reasons:
            failed += 1
            log(f"chain {index} failed: {'; '.join(reasons)}")
        else:
            passed += 1
            log(f"chain {index} passed, {len(chain['flops'])} flops")
    if status != 0 or not finished:
        log("the simulation did not finish cleanly, so every chain without a result has failed")
    if unchained:
        log(f"failed: {unchained} scan flops are on no chain")
    print(f"{passed} passed, {failed} failed", flush=True)
    return 0 if failed == 0 and unchained == 0 and status == 0 and finished else 1


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a placed netlist")
    commands = parser.add_subparsers(dest="action", required=True)
    models = commands.add_parser("models", help="write the cell models and their file list")
    models.add_argument("netlist")
    models.add_argument("folder")
    shift = commands.add_parser("run", help="trace the chains and shift patterns through them")
    shift.add_argument("netlist")
    shift.add_argument("folder")
    shift.add_argument("--cells", required=True, help="file list that the models step wrote")
    shift.add_argument("--margin", type=int, default=64, help="pattern bits beyond the longest chain")
    shift.add_argument("--timeout", type=int, default=3600, help="seconds")
    for sub in (models, shift):
        sub.add_argument("--repository", default=".")
    words = sys.argv[1:]
    command = []
    if "--" in words:
        command = words[words.index("--") + 1:]
        words = words[:words.index("--")]
    arguments = parser.parse_args(words)
    if arguments.action == "models":
        write_models(arguments.netlist, arguments.folder, arguments.repository)
        return 0
    if not command:
        parser.error("give the simulator command after --")
    arguments.command = command
    return run(arguments)


if __name__ == "__main__":
    sys.exit(main())
