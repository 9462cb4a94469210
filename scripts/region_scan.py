#!/usr/bin/env python3
# Region-off scan check

import argparse
import glob
import os
import re
import subprocess
import sys
import time

import capture_x
import scan_shift
import supply_cells

CLAMP_CELL = re.compile(r"^u_clamp_.*\.bit_clamp$")
CLAMP_REGISTER = re.compile(r"^clamp_closed_q\[\d+\]")

# Register values that the last load leaves, by name ahead of the $ suffix
# They clear the clamp registers and leave both synchronizers inactive. That
# is the state in which leaving scan mode with rst_n high opens the clamps
# (design review DR-17), so the exit is checked from its worst start.
EXIT_STATE = [
    (re.compile(r"^clamp_closed_q\[\d+\]$"), 0),
    (re.compile(r"^hold_count_q\[\d+\]$"), 0),
    (re.compile(r"^u_sync_iso\.stage[12]_q$"), 0),
    (re.compile(r"^u_sync_rst\.stage[12]_q$"), 1),
]


def log(message):
    print(f"region-scan: {message}", flush=True)


# Sort the chains into always-on and VDD_SW ones
def region_chains(chains, switched):
    flags = []
    problems = []
    for chain in chains:
        inside = sum(1 for name in chain["flops"] if name in switched)
        if inside and inside != len(chain["flops"]):
            problems.append(f"chain {chain['index']} has {inside} of {len(chain['flops'])} flops in the region")
        flags.append(inside > 0)
    return flags, problems


# Find the scan-in bit and shift cycle that load each exit-state register
# A register at position p takes the bit shifted in LONGEST - 1 - p cycles
# into the load, inverted once for every inverter and QN pin on its way.
def exit_presets(netlist, chains, longest):
    presets = []
    for chain in chains:
        net = f"scan_in[{chain['index']}]"
        inversion = 0
        for position, name in enumerate(chain["flops"]):
            hits = scan_shift.next_flops(netlist, net)
            if len(hits) != 1 or hits[0][0] != name:
                break
            inversion ^= hits[0][1] ^ (position > 0)
            net = netlist.pin(name, "QN")
            for pattern, value in EXIT_STATE:
                if pattern.search(name.split("$")[0]):
                    presets.append((name, chain["index"], longest - 1 - position, value ^ inversion, value))
    return presets


# Find the region's nets that reach a cell outside the region
# The region is every cell on VDD_SW in the power netlist. Only these nets
# are forced unknown. Every net outside the region then takes exactly the
# values it would take with all region nets forced, and forcing all of them
# made the simulation more than ten times slower.
def region_boundary(netlist, outputs, switched):
    cells = [name for name in netlist.instances if name in switched]
    inside = set(cells)
    nets = {net for net, (name, _) in netlist.drivers.items() if name in inside}
    boundary = set()
    for net in nets:
        if net.split("[")[0] in outputs or any(name not in inside for name, _ in netlist.loads.get(net, [])):
            boundary.add(net)
    return len(cells), nets, boundary


# Read the names of the netlist's vectors and output ports
def declarations(path):
    text = open(path).read()
    vectors = set(re.findall(r"^\s*(?:wire|input|output)\s+\[\d+:\d+\]\s+(\w+)", text, re.M))
    outputs = set(re.findall(r"^\s*output\s+(?:\[\d+:\d+\]\s+)?(\w+)", text, re.M))
    return vectors, outputs


# Write a hierarchical reference to a net of the netlist
def net_reference(net, vectors):
    bit = re.fullmatch(r"(\w+)\[\d+\]", net)
    if (bit and bit[1] in vectors) or re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", net):
        return f"dut.{net}"
    return f"dut.\\{net} "


# Write a function that counts the conditions that hold and names the first few
def write_count(out, function, tests):
    out.write(f"function automatic int {function}(input int show);\n  int count = 0;\n")
    for condition, message in tests:
        out.write(f"  if ({condition}) begin\n")
        out.write(f"    if (count < show) $display({message});\n")
        out.write("    count++;\n  end\n")
    out.write("  return count;\nendfunction\n\n")


# Write the forces, probes and clamp watches that the testbench includes
# Each clamp output is watched on its rising edge, which also catches a 0 to X
# change and a pulse that returns to 0 in the same time step.
def write_probes(path, region_references, flops, clamps, registers, flags, presets, patterns, reset_cycles):
    with open(path, "w") as out:
        out.write(f"localparam int FLOPS = {len(flops)};\n")
        out.write(f"localparam int CLAMPS = {len(clamps)};\n")
        out.write(f"localparam int CLAMP_REGISTERS = {len(registers)};\n")
        out.write(f"localparam int PATTERNS = {patterns};\n")
        out.write(f"localparam int RESET_CYCLES = {reset_cycles};\n")
        out.write("localparam bit REGION_CHAIN [CHAINS] = '{" + ", ".join(str(int(flag)) for flag in flags) + "};\n")
        out.write(f"localparam int PRESETS = {len(presets)};\n")
        for label, column, kind in (("CHAIN", 1, "int"), ("CYCLE", 2, "int"), ("BIT", 3, "bit")):
            values = ", ".join(str(int(preset[column])) for preset in presets)
            out.write(f"localparam {kind} PRESET_{label} [PRESETS] = '{{{values}}};\n")
        out.write("\n")

        out.write("// Hold VDD_SW off for the whole run\n")
        out.write("initial begin\n")
        for reference in region_references:
            out.write(f"  force {reference} = 1'bx;\n")
        out.write(f"  $display(\"REGION forced {len(region_references)} region nets unknown\");\n")
        out.write("end\n\n")

        flop_tests = [(f"$isunknown({capture_x.reference(name, 'QN')})", f'"REGION unknown {name}"')
                      for name in flops]
        write_count(out, "unknown_flops", flop_tests)
        clamp_tests = [(f"{capture_x.reference(name, 'Y')} !== 1'b0",
                        f'"REGION clamp {name} is %b", {capture_x.reference(name, "Y")}') for name in clamps]
        write_count(out, "open_clamps", clamp_tests)

        # Count the registers by their QN pins, which are 0 while a register holds 1
        exit_tests = [(f"{capture_x.reference(name, 'QN')} === 1'b{1 - value}", f'"REGION loaded {name}"')
                      for name, _, _, _, value in presets]
        write_count(out, "loaded_exit_state", exit_tests)
        for function, value in (("set_clamp_registers", 0), ("clear_clamp_registers", 1)):
            tests = [(f"{capture_x.reference(name, 'QN')} === 1'b{value}", f'"REGION clamp register {name}"')
                     for name in registers]
            write_count(out, function, tests)

        out.write("// Watch every clamp output\n")
        for name in clamps:
            pin = capture_x.reference(name, "Y")
            out.write(f"always @(posedge {pin}) clamp_left_zero(\"{name}\", {pin});\n")


# Run the simulator and show its stage lines as they come
def simulate(command, log_path, timeout):
    shown = re.compile(r"^REGION (forced|pattern|clamps (at|after capture)|exit|watch|done|clamp \S+ went|unknown|\d+ chains)")
    try:
        process = subprocess.Popen(["timeout", str(timeout)] + command, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL, text=True, errors="replace")
    except OSError as error:
        return f"no start of {command[0]} ({error.strerror})", []
    lines = []
    with open(log_path, "w") as out:
        for line in process.stdout:
            out.write(line)
            line = line.rstrip("\n")
            lines.append(line)
            if shown.match(line):
                log(line[len("REGION "):])
    status = process.wait()
    return ("time-out" if status == 124 else status), lines


def run(arguments):
    started = time.time()
    folder = arguments.folder
    os.makedirs(folder, exist_ok=True)
    bench = os.path.join(arguments.repository, "tests", "cases", "region_scan_tb.sv")
    for path in (arguments.netlist, arguments.supply, arguments.cells, bench):
        if not os.path.isfile(path):
            log(f"{path} is missing, so nothing was run")
            print("region-scan: FAIL (missing input)", flush=True)
            return 1

    # Trace the chains and find the region's cells, flops and clamps
    log(f"tracing {scan_shift.CHAIN_COUNT} chains in {arguments.netlist}")
    kit = scan_shift.kit_folder()
    ports = scan_shift.read_module_ports(
        [os.path.join(kit, name) for name in scan_shift.KIT_FILES]
        + sorted(glob.glob(os.path.join(arguments.repository, "sim", "*.v"))))
    netlist = scan_shift.Netlist(arguments.netlist, ports)
    try:
        switched, unnamed = supply_cells.switched_cells(arguments.supply, set(netlist.instances))
    except supply_cells.SupplyError as error:
        log(str(error))
        print("region-scan: FAIL (no supply map)", flush=True)
        return 1
    log(f"{len(switched)} instances on {supply_cells.SWITCHED_NET} in {arguments.supply}, "
        f"{unnamed} of them not named after the region")
    chains, unchained = scan_shift.trace_chains(netlist)
    problems = [f"chain {chain['index']}: {chain['problem']}" for chain in chains if chain["problem"]]
    if unchained:
        problems.append(f"{unchained} scan flops on no chain")
    flags, mixed = region_chains(chains, switched)
    problems.extend(mixed)
    scan_shift.write_bench_header(chains, os.path.join(folder, "scan_chains.svh"), 0)
    log(f"{flags.count(False)} always-on chains ({', '.join(str(c['index']) for c, f in zip(chains, flags) if not f)}), "
        f"{flags.count(True)} VDD_SW chains ({', '.join(str(c['index']) for c, f in zip(chains, flags) if f)})")

    capture_x.split_macro_outputs(netlist)
    vectors, outputs = declarations(arguments.netlist)
    region_cells, nets, boundary = region_boundary(netlist, outputs, switched)
    references = sorted(net_reference(net, vectors) for net in boundary)
    flops = sorted(name for name, (cell, _) in netlist.instances.items()
                   if scan_shift.is_scan_flop(cell) and name not in switched)
    clamps = sorted(name for name in netlist.instances if CLAMP_CELL.search(name))
    registers = sorted(name for name, (cell, _) in netlist.instances.items()
                       if CLAMP_REGISTER.search(name) and scan_shift.is_scan_flop(cell))
    log(f"{region_cells} region cells drive {len(nets)} nets, {len(boundary)} of which reach cells outside the "
        "region and are forced unknown")
    log(f"probing {len(flops)} always-on scan flops, {len(clamps)} clamp cells and {len(registers)} clamp registers")
    if not region_cells or not boundary:
        problems.append("no region cell found")
    if not flops or not clamps or not registers:
        problems.append("no always-on scan flop, clamp cell or clamp register found")
    if True not in flags or False not in flags:
        problems.append("the chains are not split between the region and the always-on logic")
    presets = exit_presets(netlist, chains, max(len(chain["flops"]) for chain in chains))
    log(f"the last load sets {len(presets)} registers to their exit state "
        f"({', '.join(sorted({name.split('[')[0].split('$')[0] for name, *_ in presets}))})")
    for pattern, _ in EXIT_STATE:
        if not any(pattern.search(name.split("$")[0]) for name, *_ in presets):
            problems.append(f"no register on a chain matches {pattern.pattern} for the exit state")
    for problem in problems:
        log(problem)

    # Write the probes and the file list
    write_probes(os.path.join(folder, "region_probes.svh"), references, flops, clamps, registers, flags, presets,
                 arguments.patterns, arguments.reset_cycles)
    file_list = os.path.join(folder, "run.f")
    with open(file_list, "w") as out:
        out.write(f"-f {os.path.abspath(arguments.cells)}\n")
        out.write(f"+incdir+{os.path.abspath(folder)}\n")
        out.write(os.path.abspath(arguments.netlist) + "\n")
        out.write(os.path.abspath(bench) + "\n")

    # Shift, capture and unload with VDD_SW off, then leave scan mode
    # The run has no cell delays, so a glitch of the clamp gate as scan_mode
    # falls can't show here; make clamp-hazard proves the gate free of one.
    sim_log = os.path.join(folder, "sim.log")
    log(f"simulating {arguments.patterns} patterns, then the exit from scan mode")
    status, lines = simulate(arguments.command, sim_log, arguments.timeout)
    ending = f"status {status}" if isinstance(status, int) else status
    log(f"simulation ended with {ending} after {time.time() - started:.0f} s, see {sim_log}")

    # Gather the results
    failed = {}

    def fail(kind, reason):
        failed.setdefault(kind, []).append(reason)

    captured = set()
    loaded = set()
    clamp_checks = 0
    unloads = 0
    registers_line = None
    watch_line = None
    exit_lines = {}
    for line in lines:
        match = re.match(r"REGION pattern (\d+) (loaded|captured): (\d+) of (\d+) always-on scan flops unknown", line)
        if match:
            pattern, stage, unknown, total = int(match[1]), match[2], int(match[3]), int(match[4])
            (captured if stage == "captured" else loaded).add(pattern)
            if total != len(flops):
                fail("the run is incomplete", f"pattern {pattern}: {total} flops probed, {len(flops)} expected")
            if unknown:
                fail(f"always-on scan flops unknown after {'capture' if stage == 'captured' else 'load'}",
                     f"pattern {pattern}: {unknown} always-on scan flops unknown when {stage}")
            continue
        match = re.match(r"REGION clamps (.*): (\d+) of (\d+) not at 0", line)
        if match:
            clamp_checks += 1
            if int(match[2]):
                fail("clamp outputs not at 0", f"{match[2]} of {match[3]} clamp outputs not at 0 {match[1]}")
            continue
        match = re.match(r"REGION unload (\d+): chain (\d+) (VDD_SW not 0|always-on unknown) (\d+) of (\d+)", line)
        if match:
            unloads += 1
            if int(match[4]) and match[3] == "VDD_SW not 0":
                fail("VDD_SW scan outputs not at 0",
                     f"unload {match[1]}: scan_out[{match[2]}] not 0 in {match[4]} of {match[5]} cycles")
            elif int(match[4]):
                fail("always-on scan outputs unknown",
                     f"unload {match[1]}: scan_out[{match[2]}] unknown in {match[4]} of {match[5]} bits")
            continue
        match = re.match(r"REGION exit: (\d+) of (\d+) clamp registers set", line)
        if match:
            registers_line = (int(match[1]), int(match[2]))
            continue
        match = re.match(r"REGION exit: (\d+) of (\d+) (registers loaded with the exit state|clamp registers clear)", line)
        if match:
            exit_lines[match[3]] = (int(match[1]), int(match[2]))
            continue
        match = re.match(r"REGION watch: (\d+) clamp output changes away from 0", line)
        if match:
            watch_line = int(match[1])

    # Judge the run
    if watch_line:
        fail("clamp outputs not at 0", f"{watch_line} clamp output changes away from 0 while watched")
    if registers_line is None:
        fail("the run is incomplete", "no count of the clamp registers after reset")
    elif registers_line[0] != registers_line[1] or registers_line[1] != len(registers):
        fail("clamp registers not set by the reset",
             f"{registers_line[0]} of {len(registers)} clamp registers set before rst_n rose")
    for kind, total in (("registers loaded with the exit state", len(presets)), ("clamp registers clear", len(registers))):
        if kind not in exit_lines:
            fail("the run is incomplete", f"no count of the {kind}")
        elif exit_lines[kind] != (total, total):
            fail("the exit did not start from clear clamp registers",
                 f"{exit_lines[kind][0]} of {total} {kind} as scan mode ended")
    expected = set(range(arguments.patterns))
    if captured != expected or loaded != expected:
        fail("the run is incomplete", f"{len(captured)} of {arguments.patterns} captures reported")
    if unloads != arguments.patterns * scan_shift.CHAIN_COUNT:
        fail("the run is incomplete", f"{unloads} of {arguments.patterns * scan_shift.CHAIN_COUNT} chain unloads reported")
    expected_checks = 1 + arguments.patterns + 4 + 2 * arguments.reset_cycles
    if clamp_checks != expected_checks or watch_line is None:
        fail("the run is incomplete", f"{clamp_checks} of {expected_checks} clamp checks reported")
    if status != 0 or "REGION done" not in lines:
        fail("the run is incomplete", f"the simulation did not finish cleanly ({ending})")
    for problem in problems:
        fail("the netlist could not be traced", problem)

    for kind, reasons in failed.items():
        for reason in reasons[:5]:
            log(f"failed: {reason}")
        if len(reasons) > 5:
            log(f"failed: {len(reasons) - 5} more of the kind '{kind}'")
    log(f"{time.time() - started:.0f} s in all")
    if failed:
        print(f"region-scan: FAIL ({', '.join(failed)})", flush=True)
        return 1
    log(f"no unknown in {len(flops)} always-on scan flops after {arguments.patterns} captures, "
        f"VDD_SW scan outputs at 0, {len(clamps)} clamp outputs at 0 through the exit from scan mode")
    print("region-scan: PASS", flush=True)
    return 0


def main():
    parser = argparse.ArgumentParser(description="Scan with VDD_SW off and isolation held, then the exit from scan mode")
    parser.add_argument("netlist")
    parser.add_argument("folder")
    parser.add_argument("--cells", required=True, help="file list that the models step wrote")
    parser.add_argument("--supply", required=True, help="power netlist of the same layout")
    parser.add_argument("--repository", default=".")
    parser.add_argument("--patterns", type=int, default=4, help="captures")
    parser.add_argument("--reset-cycles", type=int, default=8, help="clk cycles with rst_n low after scan mode ends")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    words = sys.argv[1:]
    if "--" not in words:
        parser.error("give the simulator command after --")
    arguments = parser.parse_args(words[:words.index("--")])
    arguments.command = words[words.index("--") + 1:]
    if not arguments.command or arguments.patterns < 1:
        parser.error("give the simulator command after --, and at least one pattern")

    # Fail with the check's own line where the netlist reader gives up
    try:
        return run(arguments)
    except SystemExit as error:
        if error.code in (0, None):
            raise
        log(str(error.code))
        print("region-scan: FAIL (the netlist could not be read)", flush=True)
        return 1


if __name__ == "__main__":
    sys.exit(main())
