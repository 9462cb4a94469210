#!/usr/bin/env python3
# Scan capture X check

import argparse
import glob
import os
import re
import subprocess
import sys
import time

import scan_shift

MACRO_PIN = "rd_out"
CLAMP_NAME = re.compile(r"^u_clamp_")
PASSES = ("open", "raw")


def log(message):
    print(f"capture-x: {message}", flush=True)


def reference(name, pin=None):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        path = f"dut.{name}"
    else:
        path = f"dut.\\{name} "
    return f"{path}.{pin}" if pin else path


# Write SRAM models whose outputs are unknown at every moment
# This is the black box that the compactor's test generation assumes, so any
# path from a macro output to a register shows up at capture.
def write_unknown_macros(repository, path):
    modules = []
    for source in sorted(glob.glob(os.path.join(repository, "sim", "*.v"))):
        text = re.sub(r"//[^\n]*", "", open(source).read())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S):
            name, port_list, body = match.groups()
            ports = [port.strip() for port in port_list.split(",") if port.strip()]
            lines = [f"module {name} ({', '.join(ports)});"]
            outputs = 0
            for kind, width, pin in re.findall(
                    r"\b(input|output)\s+(?:reg\s+|wire\s+)?(\[[^\]]*\])?\s*(\w+)\s*;", body):
                lines.append("  " + " ".join(word for word in (kind, width, pin) if word) + ";")
                if kind == "output":
                    lines.append(f"  assign {pin} = 'x;")
                    outputs += 1
            if outputs == 0:
                sys.exit(f"capture-x: no output found in the model of {name} in {source}")
            lines.append("endmodule")
            modules.append((name, "\n".join(lines)))
    if not modules:
        sys.exit(f"capture-x: no SRAM model in {repository}/sim")
    with open(path, "w") as out:
        out.write("`timescale 1ns/10ps\n\n" + "\n\n".join(text for _, text in modules) + "\n")
    return [name for name, _ in modules]


# Write the probes that the testbench includes
def write_probes(netlist, macro_names, folder, patterns):
    flops = sorted(name for name, (cell, _) in netlist.instances.items() if scan_shift.is_scan_flop(cell))
    clamps = sorted(name for name in netlist.instances if CLAMP_NAME.search(name))
    macros = sorted(name for name, (cell, _) in netlist.instances.items() if cell in macro_names)
    path = os.path.join(folder, "capture_probes.svh")
    with open(path, "w") as out:
        out.write(f"localparam int FLOPS = {len(flops)};\n")
        out.write(f"localparam int CLAMPS = {len(clamps)};\n")
        out.write(f"localparam int MACROS = {len(macros)};\n")
        out.write(f"localparam int PATTERNS = {patterns};\n")
        out.write(f"localparam string SNAPSHOT = \"{os.path.abspath(folder)}/snapshot.vcd\";\n\n")
        for kind, names, pin in (("flops", flops, "QN"), ("clamps", clamps, "Y"), ("macros", macros, MACRO_PIN)):
            out.write(f"function automatic int unknown_{kind}(input int show);\n")
            out.write("  int count = 0;\n")
            for name in names:
                out.write(f"  if ($isunknown({reference(name, pin)})) begin\n")
                out.write(f"    if (count < show) $display(\"CAPTURE unknown {name}\");\n")
                out.write("    count++;\n  end\n")
            out.write("  return count;\nendfunction\n\n")
    return flops, clamps, macros


# Give every bit of a macro's read bus its own driver
def split_macro_outputs(netlist):
    for name, (cell, pins) in netlist.instances.items():
        bus = pins.get(MACRO_PIN, "")
        if scan_shift.CELL_SUFFIX.search(cell) or not bus.startswith("{"):
            continue
        netlist.drivers.pop(bus, None)
        bits = [scan_shift.clean_net(bit) for bit in bus.strip("{}").split(",")]
        for index, net in enumerate(reversed(bits)):
            if net and not net.startswith("1'b"):
                netlist.drivers[net] = (name, f"{MACRO_PIN}[{index}]")


# Read the snapshots of the top-level nets
def read_snapshots(path):
    identifiers = {}
    snapshots = []
    current = None
    time_now = 0
    in_section = False
    with open(path, errors="replace") as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$var":
                name = words[4].lstrip("\\")
                width = int(words[2])
                low = high = None
                rest = " ".join(words[5:-1])
                bounds = re.match(r"\[(\d+):(\d+)\]", rest) or re.search(r"\[(\d+):(\d+)\]$", name)
                if width > 1 and bounds:
                    if name.endswith(bounds.group(0)):
                        name = name[:-len(bounds.group(0))]
                    high, low = int(bounds.group(1)), int(bounds.group(2))
                identifiers.setdefault(words[3], []).append((name, width, high, low))
            elif words[0].startswith("#"):
                time_now = int(words[0][1:])
            elif words[0] == "$dumpon":
                current = {"time": time_now, "values": {}}
                in_section = True
            elif words[0] in ("$dumpoff", "$dumpvars"):
                in_section = False
            elif words[0] == "$end":
                if in_section and current is not None:
                    snapshots.append(current)
                    current = None
                in_section = False
            elif in_section and current is not None:
                if words[0][0] in "bB":
                    bits, code = words[0][1:], words[1]
                elif words[0][0] in "01xXzZ":
                    bits, code = words[0][0], words[0][1:]
                else:
                    continue
                for name, width, high, low in identifiers.get(code, []):
                    bits_full = bits.rjust(width, "0" if bits[0] in "01" else bits[0])
                    if width == 1:
                        current["values"][name] = bits_full.lower()
                        continue
                    step = -1 if high >= low else 1
                    for offset, index in enumerate(range(high, low + step, step)):
                        current["values"][f"{name}[{index}]"] = bits_full[offset].lower()
    return snapshots


# Walk back from an unknown net to the cells where the unknown starts
def unknown_roots(netlist, values, net, memo, active=None):
    if net in memo:
        return memo[net]
    active = active or set()
    if net in active:
        return set()
    active.add(net)
    driver = netlist.drivers.get(net)
    if driver is None:
        roots = {f"port or undriven net {net}"}
    else:
        name, pin = driver
        cell = netlist.cell(name)
        if not scan_shift.CELL_SUFFIX.search(cell):
            roots = {f"SRAM {name} ({cell})"}
        elif scan_shift.is_scan_flop(cell):
            roots = {f"flop {name}, unknown before capture"}
        else:
            roots = set()
            for input_net in netlist.instances[name][1].values():
                if input_net and input_net not in netlist.output_net(name) \
                        and values.get(input_net, "0") in "xz":
                    roots |= unknown_roots(netlist, values, input_net, memo, active)
            if not roots:
                roots = {f"cell {name} ({cell}) with known inputs"}
            if CLAMP_NAME.search(name):
                roots = {f"{root}, through clamp {name}" for root in roots}
    active.discard(net)
    memo[net] = roots
    return roots


def trace_snapshots(netlist, flops, path):
    if not os.path.isfile(path):
        log(f"no snapshot {path}, so the unknowns could not be traced")
        return None
    sources = {}
    problems = []
    snapshots = read_snapshots(path)
    macro_nets = [net for net, (name, _) in netlist.drivers.items()
                  if not scan_shift.CELL_SUFFIX.search(netlist.cell(name))]
    for number, snapshot in enumerate(snapshots):
        values = snapshot["values"]
        unknown = sum(1 for value in values.values() if value in "xz")
        log(f"snapshot {number} at {snapshot['time']} ps: {unknown} of {len(values)} top-level nets unknown")

        # Refuse a snapshot in which the SRAM outputs are not all seen unknown
        seen = sum(1 for net in macro_nets if values.get(net, "0") in "xz")
        if seen != len(macro_nets) or not macro_nets:
            problems.append(f"snapshot {number} shows {seen} of {len(macro_nets)} SRAM output bits unknown")
        memo = {}
        for name in flops:
            pins = netlist.instances[name][1]
            for pin in ("D", "CLK", "SE"):
                net = pins.get(pin, "")
                if net and values.get(net, "0") in "xz":
                    for root in unknown_roots(netlist, values, net, memo):
                        sources.setdefault(root, set()).add(name)
    return sources, len(snapshots), problems


def run(arguments):
    started = time.time()
    folder = arguments.folder
    os.makedirs(folder, exist_ok=True)
    for path in (arguments.netlist, arguments.cells):
        if not os.path.isfile(path):
            log(f"{path} is missing, so nothing was run")
            print("capture-x: FAIL", flush=True)
            return 1

    # Trace the chains, as the shift check does
    log(f"tracing {scan_shift.CHAIN_COUNT} chains in {arguments.netlist}")
    kit = scan_shift.kit_folder()
    ports = scan_shift.read_module_ports(
        [os.path.join(kit, name) for name in scan_shift.KIT_FILES]
        + sorted(glob.glob(os.path.join(arguments.repository, "sim", "*.v"))))
    netlist = scan_shift.Netlist(arguments.netlist, ports)
    split_macro_outputs(netlist)
    chains, unchained = scan_shift.trace_chains(netlist)
    problems = [f"chain {chain['index']}: {chain['problem']}" for chain in chains if chain["problem"]]
    if unchained:
        problems.append(f"{unchained} scan flops on no chain")
    for problem in problems:
        log(problem)
    scan_shift.write_bench_header(chains, os.path.join(folder, "scan_chains.svh"), 0)
    log(f"{sum(len(chain['flops']) for chain in chains)} flops on chains, "
        f"longest {max(len(chain['flops']) for chain in chains)}")

    # Write the unknown SRAM models, the probes and the file list
    macro_names = write_unknown_macros(arguments.repository, os.path.join(folder, "unknown_macros.v"))
    flops, clamps, macros = write_probes(netlist, macro_names, folder, arguments.patterns)
    log(f"probing {len(flops)} scan flops, {len(clamps)} clamp cells and {len(macros)} SRAM macros "
        f"({', '.join(macro_names)} always unknown)")
    model_folder = os.path.abspath(os.path.join(arguments.repository, "sim"))
    bench = os.path.join(arguments.repository, "tests", "cases", "capture_x_tb.sv")
    file_list = os.path.join(folder, "run.f")
    with open(file_list, "w") as out:
        for line in open(arguments.cells):
            if os.path.dirname(os.path.abspath(line.strip())) != model_folder:
                out.write(line)
        out.write(os.path.abspath(os.path.join(folder, "unknown_macros.v")) + "\n")
        out.write(f"+incdir+{os.path.abspath(folder)}\n")
        out.write(os.path.abspath(arguments.netlist) + "\n")
        out.write(os.path.abspath(bench) + "\n")

    # Load, capture and unload in both passes
    snapshot = os.path.join(folder, "snapshot.vcd")
    if os.path.exists(snapshot):
        os.remove(snapshot)
    log(f"simulating {arguments.patterns} patterns in each pass ({', '.join(PASSES)})")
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

    # Gather the counts of every pattern
    reasons = []
    counts = {}
    lines = open(sim_log, errors="replace").read().splitlines()
    unloads = {}
    for line in lines:
        match = re.match(r"CAPTURE pass (\w+) unload (\d+): chain (\d+) unknown (\d+) of (\d+)", line)
        if match:
            chains_seen, bits, unknown = unloads.get((match[1], match[2]), (0, 0, 0))
            unloads[(match[1], match[2])] = (chains_seen + 1, bits + int(match[5]), unknown + int(match[4]))
            continue
        if line.startswith("CAPTURE ") and not line.startswith("CAPTURE unknown "):
            log(line[len("CAPTURE "):])
        elif line.startswith("CAPTURE unknown "):
            log(f"  {line[len('CAPTURE unknown '):]} unknown")
        match = re.match(r"CAPTURE pass (\w+) pattern (\d+) (\w+): flops (\d+) of (\d+), "
                         r"clamps (\d+) of (\d+), macros (\d+) of (\d+) unknown", line)
        if match:
            counts[(match[1], int(match[2]), match[3])] = tuple(int(value) for value in match.groups()[3:])
    for (pass_name, unload), (chains_seen, bits, unknown) in unloads.items():
        log(f"pass {pass_name} unload {unload}: {bits} bits from {chains_seen} chains, {unknown} unknown")
        if unknown:
            reasons.append(f"pass {pass_name} unload {unload}: {unknown} unknown bits at scan_out")
    unload_lines = sum(chains_seen for chains_seen, _, _ in unloads.values())
    finished = "CAPTURE done" in lines

    # Judge every pattern
    for pass_name in PASSES:
        for pattern in range(arguments.patterns):
            for stage in ("loaded", "captured"):
                key = (pass_name, pattern, stage)
                if key not in counts:
                    reasons.append(f"pass {pass_name} pattern {pattern}: no {stage} count from the simulation")
                    continue
                flop_x, flop_total, clamp_x, clamp_total, macro_x, macro_total = counts[key]
                if flop_total != len(flops) or clamp_total != len(clamps) or macro_total != len(macros):
                    reasons.append(f"pass {pass_name} pattern {pattern}: probe counts differ from the netlist")
                if flop_x:
                    reasons.append(f"pass {pass_name} pattern {pattern}: {flop_x} scan flops unknown when {stage}")
                if clamp_x:
                    reasons.append(f"pass {pass_name} pattern {pattern}: {clamp_x} clamp outputs unknown when {stage}")
                if macro_x != macro_total:
                    reasons.append(f"pass {pass_name} pattern {pattern}: only {macro_x} of {macro_total} SRAM "
                                   "outputs unknown, so the black-box models are not in use")
    expected_unloads = len(PASSES) * arguments.patterns * scan_shift.CHAIN_COUNT
    if unload_lines != expected_unloads:
        reasons.append(f"{unload_lines} of {expected_unloads} chain unloads reported")
    if not flops or len(macros) == 0:
        reasons.append("no scan flop or no SRAM macro in the netlist")
    if status != 0 or not finished:
        reasons.append(f"the simulation did not finish cleanly ({ending})")
    reasons.extend(problems)

    # Trace every unknown D or clock back to where it starts
    traced = trace_snapshots(netlist, flops, snapshot)
    if traced is None:
        reasons.append("the snapshots are missing")
    else:
        sources, snapshot_count, snapshot_problems = traced
        reasons.extend(snapshot_problems)
        if snapshot_count != len(PASSES) * arguments.patterns:
            reasons.append(f"{snapshot_count} of {len(PASSES) * arguments.patterns} snapshots written")
        for root, reached in sorted(sources.items(), key=lambda item: -len(item[1])):
            example = sorted(reached)[0]
            log(f"unknown from {root} reaches {len(reached)} scan flops, for example {example}")
        if sources:
            reasons.append(f"{len(sources)} sources put an unknown into a scan flop")

    checked = sum(1 for key in counts if key[2] == "captured")
    log(f"{len(flops)} scan flops checked after each of {checked} captures")
    for reason in reasons:
        log(f"failed: {reason}")
    passed = not reasons
    print(f"capture-x: {'PASS' if passed else 'FAIL'}", flush=True)
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description="Scan capture with every SRAM output unknown")
    parser.add_argument("netlist")
    parser.add_argument("folder")
    parser.add_argument("--cells", required=True, help="file list that the models step wrote")
    parser.add_argument("--repository", default=".")
    parser.add_argument("--patterns", type=int, default=4, help="random loads in each pass")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    words = sys.argv[1:]
    if "--" not in words:
        parser.error("give the simulator command after --")
    arguments = parser.parse_args(words[:words.index("--")])
    arguments.command = words[words.index("--") + 1:]
    return run(arguments)


if __name__ == "__main__":
    sys.exit(main())
