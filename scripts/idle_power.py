#!/usr/bin/env python3
# Idle power check

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

import scan_shift

RUNS = ("idle", "workload")
CELL_GROUPS = ("Sequential", "Combinational", "Clock")
SCOPE = "power_window_tb/bench/dut"


def log(message):
    print(f"idle-power: {message}", flush=True)


def run_command(command, log_path, timeout, cwd=None, env=None):
    with open(log_path, "w") as out:
        try:
            return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                  timeout=timeout, cwd=cwd, env=env).returncode
        except subprocess.TimeoutExpired:
            return "time-out"
        except OSError as error:
            return f"no start of {command[0]} ({error.strerror})"


def pnr_step(arguments, step, log_path, **settings):
    env = dict(os.environ, POWER_STEP=step, CHECK_LAYOUT=arguments.layout)
    env.update({key: str(value) for key, value in settings.items()})
    command = shlex.split(arguments.pnr) + [os.path.join(arguments.repository, "scripts", "idle_power.tcl")]
    return run_command(command, log_path, arguments.timeout, cwd=arguments.repository, env=env)


# List the files of a testbench run on the layout's netlist
def write_file_list(arguments, netlist, cells, path):
    design = json.load(open(os.path.join(arguments.repository, "design.json")))
    root = os.path.abspath(arguments.repository)
    with open(path, "w") as out:
        out.writelines(open(cells).readlines())
        out.write(os.path.abspath(netlist) + "\n")
        for folder in design["bench"]["inc"]:
            out.write(f"+incdir+{os.path.join(root, folder)}\n")
        for name in design["bench"]["files"]:
            out.write(os.path.join(root, name) + "\n")
        out.write(os.path.join(root, "tests", "cases", "power_window_tb.sv") + "\n")
    return design["clocks"][0]["period_ns"]


def standard_cell_power(path):
    groups = json.load(open(path))
    return sum(groups[group]["total"] for group in CELL_GROUPS), groups["Macro"]["total"]


def run(arguments):
    folder = arguments.folder
    os.makedirs(folder, exist_ok=True)
    reasons = []
    if not os.path.isfile(arguments.layout):
        log(f"{arguments.layout} is missing, so nothing was run")
        print("idle-power: FAIL", flush=True)
        return 1

    # Write the layout's netlist and its cell models
    netlist = os.path.abspath(os.path.join(folder, "layout.v"))
    status = pnr_step(arguments, "netlist", os.path.join(folder, "netlist.log"), POWER_NETLIST=netlist)
    if status != 0 or not os.path.isfile(netlist):
        log(f"writing the netlist of {arguments.layout} ended with {status}, see {folder}/netlist.log")
        print("idle-power: FAIL", flush=True)
        return 1
    cells = scan_shift.write_models(netlist, folder, arguments.repository)
    file_list = os.path.join(folder, "run.f")
    period = write_file_list(arguments, netlist, cells, file_list)

    results = {}
    for name in RUNS:
        run_folder = os.path.join(folder, name)
        os.makedirs(run_folder, exist_ok=True)
        started = time.time()

        # Run the whole testbench run once to find its window
        # The run prints the window's edges only as it passes them, so the dump
        # comes from a second run of the same seed.
        plain_log = os.path.join(run_folder, "bench.log")
        command = arguments.command + [f"+test={name}", f"+period_ns={period}"]
        status = run_command(command, plain_log, arguments.timeout, cwd=run_folder)
        text = open(plain_log, errors="replace").read()
        passed = status == 0 and "BENCH PASS" in text and "BENCH FAIL" not in text
        window = [re.search(rf"^FIGURE {name}_{edge}_ns (\d+)", text, re.M) for edge in ("start", "end")]
        log(f"{name}: testbench run {'passed' if passed else 'failed'} after {time.time() - started:.0f} s")
        if not passed:
            reasons.append(f"the {name} run did not pass on the netlist, see {plain_log}")
            continue
        if not all(window):
            reasons.append(f"the {name} run printed no FIGURE {name}_start_ns and {name}_end_ns")
            continue
        start, end = (int(match[1]) for match in window)
        if arguments.window_cycles:
            end = min(end, start + round(arguments.window_cycles * period))
        log(f"{name}: window {start} to {end} ns, {(end - start) / period:.0f} cycles")

        # Run it again and dump the window alone
        vcd = os.path.abspath(os.path.join(run_folder, f"{name}.vcd"))
        dump_log = os.path.join(run_folder, "dump.log")
        command += [f"+vcd={vcd}", f"+window_start_ns={start}", f"+window_end_ns={end}"]
        status = run_command(command, dump_log, arguments.timeout, cwd=run_folder)
        if status != 0 or "POWER window closes" not in open(dump_log, errors="replace").read() \
                or not os.path.isfile(vcd):
            reasons.append(f"the {name} window was not dumped ({status}), see {dump_log}")
            continue
        log(f"{name}: {os.path.getsize(vcd) / 1e6:.0f} MB of activity dumped")

        # Compute its power
        power_json = os.path.join(run_folder, "power.json")
        power_log = os.path.join(run_folder, "power.log")
        if os.path.exists(power_json):
            os.remove(power_json)
        status = pnr_step(arguments, "power", power_log, POWER_VCD=vcd, POWER_SCOPE=SCOPE,
                          POWER_JSON=power_json, POWER_SPEF=arguments.spef or "")
        power_text = open(power_log, errors="replace").read()
        for line in power_text.splitlines():
            if line.startswith("idle-power: "):
                print(line, flush=True)
        coverage = re.search(r"^idle-power: activity annotated on (\d+) of (\d+) pins", power_text, re.M)
        if status != 0 or not coverage or not os.path.isfile(power_json):
            reasons.append(f"the power of the {name} window was not computed ({status}), see {power_log}")
            continue
        share = 100.0 * int(coverage[1]) / int(coverage[2])
        log(f"{name}: activity read for {share:.2f}% of the pins")
        if share < arguments.coverage:
            reasons.append(f"the {name} dump covers {share:.1f}% of the pins, under {arguments.coverage:.0f}%")
            continue
        try:
            cell_power, macro_power = standard_cell_power(power_json)
        except (ValueError, KeyError) as error:
            reasons.append(f"the power report of {name} could not be read ({error})")
            continue
        log(f"{name}: standard cells {1e3 * cell_power:.3f} mW, macros {1e3 * macro_power:.3f} mW (left out)")
        results[name] = cell_power

    # Compare idle with full load
    if len(results) == len(RUNS) and results["workload"] > 0:
        ratio = 100.0 * results["idle"] / results["workload"]
        log(f"idle {1e3 * results['idle']:.3f} mW, full load {1e3 * results['workload']:.3f} mW, "
            f"ratio {ratio:.1f}%, limit {arguments.limit:.0f}%")
        if ratio > arguments.limit:
            reasons.append(f"idle power is {ratio:.1f}% of full load, over {arguments.limit:.0f}%")
    elif not reasons:
        reasons.append("no full-load power to compare with")
    for reason in reasons:
        log(f"failed: {reason}")
    print(f"idle-power: {'FAIL' if reasons else 'PASS'}", flush=True)
    return 1 if reasons else 0


def main():
    parser = argparse.ArgumentParser(description="Idle against full-load standard-cell power at SS")
    parser.add_argument("layout", help="DEF or database of the layout")
    parser.add_argument("folder")
    parser.add_argument("--pnr", required=True, help="command that runs a Tcl script of the router")
    parser.add_argument("--spef", default="", help="parasitics of the layout; estimated from placement if not given")
    parser.add_argument("--repository", default=".")
    parser.add_argument("--limit", type=float, default=15.0, help="idle power in percent of full load")
    parser.add_argument("--coverage", type=float, default=90.0, help="percent of pins that the dump must cover")
    parser.add_argument("--window-cycles", type=int, default=0, help="longest window; 0 takes the whole window")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each step")
    words = sys.argv[1:]
    if "--" not in words:
        parser.error("give the simulator command after --, reading FOLDER/run.f")
    arguments = parser.parse_args(words[:words.index("--")])
    arguments.command = words[words.index("--") + 1:]
    return run(arguments)


if __name__ == "__main__":
    sys.exit(main())
