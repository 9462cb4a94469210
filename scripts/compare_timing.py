#!/usr/bin/env python3
# Timing correlation with sign-off

import argparse
import json
import os
import shlex
import statistics
import subprocess
import sys

MODES = ("func", "func_swoff", "shift")
CORNERS = {"SS": "slow", "FF": "fast", "TT": "typical"}
SESSIONS = ("slow fast", "typical")
PATH_COUNT = 20
NET_COUNT = 50
NEAR_PS = 30.0


class Failure(Exception):
    pass


def log(message):
    print(f"compare-timing: {message}", flush=True)


def read_table(path, width):
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    rows = []
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != width:
            raise Failure(f"{path}:{number}: {len(fields)} fields where {width} were expected")
        rows.append(fields)
    return rows


# Read one mode and corner of the sign-off run
def read_signoff(folder, mode, corner):
    path = os.path.join(folder, "timing", mode, corner, "sta.tsv")
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    ends = {"max": {}, "min": {}}
    sinks = {}
    slews = {}
    worst = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        try:
            if fields[0] == "slack":
                side, slack, end, start = fields[1], float(fields[4]) * 1000, fields[5], fields[6]
                if end not in ends[side] or slack < ends[side][end][0]:
                    ends[side][end] = (slack, start)
            elif fields[0] == "sink":
                sinks[fields[2]] = (fields[1], float(fields[3]) * 1000)
            elif fields[0] == "register" and fields[4] == "1":
                slews[fields[1]] = max(float(fields[6]), float(fields[7])) * 1000
            elif fields[0] == "worst":
                worst[fields[1]] = float(fields[2]) * 1000
        except (IndexError, ValueError):
            raise Failure(f"{path}:{number}: cannot read '{line.strip()}'")
    if not ends["max"] or not ends["min"] or set(worst) != {"max", "min"}:
        raise Failure(f"{path} holds no slack or no worst slack")
    limits = {}
    for kind in ("max_slew", "max_capacitance"):
        report = os.path.join(folder, "timing", mode, corner, f"{kind}.rpt")
        lines = [line.split() for line in open(report)] if os.path.isfile(report) else []
        rows = [fields for fields in lines if len(fields) == 5 and fields[4] in ("(MET)", "(VIOLATED)")]
        if not rows:
            raise Failure(f"{report} is missing or holds no check")
        pin, limit, value = rows[0][0], float(rows[0][1]), float(rows[0][2])
        scale = 1000 if kind == "max_slew" else 1
        limits[kind] = (pin, limit * scale, value * scale)
    return {"ends": ends, "sinks": sinks, "slews": slews, "worst": worst, "limits": limits}


def write_path_list(signoff, mode, path):
    with open(path, "w") as out:
        for corner, flow_corner in CORNERS.items():
            for side in ("max", "min"):
                ranked = sorted(signoff[mode, corner]["ends"][side].items(), key=lambda item: item[1][0])
                for end, (slack, start) in ranked[:PATH_COUNT]:
                    out.write(f"{flow_corner}\t{side}\t{start}\t{end}\n")


def run_session(arguments, run, mode, session, net_list):
    folder = os.path.join(arguments.out, run["name"])
    os.makedirs(folder, exist_ok=True)
    tag = f"{mode}_{session.replace(' ', '_')}"
    if os.path.isfile(os.path.join(folder, f"{tag}.nets_free.tsv")) and not arguments.again:
        log(f"{run['name']}, {mode} at {session}: kept from an earlier run")
        return
    env = dict(os.environ, CORR_DIR=folder, CORR_MODE=mode, CORR_CORNERS=session,
               CORR_PATHS=os.path.join(arguments.out, f"paths_{mode}.tsv"), CORR_NETS=net_list,
               PNR_RESULTS=arguments.results, PNR_THREADS=str(arguments.threads))
    env.update(run["settings"])
    command = shlex.split(arguments.pnr) + [os.path.join(arguments.repository, "scripts", "compare_timing.tcl")]
    log_path = os.path.join(folder, f"{tag}.log")
    log(f"{run['name']}, {mode} at {session}: running")
    with open(log_path, "w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                cwd=arguments.repository, env=env, timeout=3600).returncode
    if status != 0 or "compare-timing: done" not in open(log_path).read():
        raise Failure(f"{run['name']}, {mode} at {session} ended with {status}, see {log_path}")


def read_flow(folder, mode, sessions=SESSIONS):
    figures = {"ends": {}, "paths": {}, "sinks": {}, "nets": {}, "nets_free": {}}
    for session in sessions:
        tag = f"{mode}_{session.replace(' ', '_')}"
        for corner, side, slack, end, start in read_table(os.path.join(folder, f"{tag}.ends.tsv"), 5):
            ends = figures["ends"].setdefault((corner, side), {})
            if end not in ends or float(slack) < ends[end][0]:
                ends[end] = (float(slack), start)
        for corner, side, slack, start, end in read_table(os.path.join(folder, f"{tag}.paths.tsv"), 5):
            figures["paths"][corner, side, start, end] = None if slack == "none" else float(slack)
        for corner, clock, pin, latency, rise, fall in read_table(os.path.join(folder, f"{tag}.sinks.tsv"), 6):
            figures["sinks"][corner, pin] = (clock, float(latency), max(float(rise), float(fall)))
        for reading in ("nets", "nets_free"):
            for corner, kind, net, pin, limit, value, slack in read_table(os.path.join(folder, f"{tag}.{reading}.tsv"), 7):
                figures[reading][corner, kind, net] = (pin, float(limit), float(value))
    return figures


def spread(values):
    if not values:
        return {"count": 0}
    ordered = sorted(values)
    pick = lambda share: ordered[min(len(ordered) - 1, int(share * len(ordered)))]
    return {"count": len(values), "mean": statistics.fmean(values), "low": ordered[0], "p1": pick(0.01),
            "p50": pick(0.5), "p99": pick(0.99), "high": ordered[-1]}


# Compare one run of the flow's figures with sign-off's
def compare(signoff, flow, mode, corner):
    flow_corner = CORNERS[corner]
    reference = signoff[mode, corner]
    result = {"mode": mode, "corner": corner}
    for side in ("max", "min"):
        ranked = sorted(reference["ends"][side].items(), key=lambda item: item[1][0])
        listed = []
        for end, (slack, start) in ranked[:PATH_COUNT]:
            value = flow["paths"].get((flow_corner, side, start, end))
            listed.append({"start": start, "end": end, "signoff": slack, "flow": value,
                           "difference": None if value is None else value - slack})
        ends = flow["ends"].get((flow_corner, side), {})
        differences = [ends[end][0] - slack for end, (slack, start) in reference["ends"][side].items() if end in ends]
        near = [ends[end][0] - slack for end, (slack, start) in reference["ends"][side].items()
                if end in ends and "/" in end and slack < reference["worst"][side] + NEAR_PS]
        flow_worst = min(value[0] for value in ends.values()) if ends else None
        result[side] = {"signoff_worst": reference["worst"][side], "flow_worst": flow_worst, "paths": listed,
                        "missing": sum(item["flow"] is None for item in listed),
                        "listed": spread([item["difference"] for item in listed if item["difference"] is not None]),
                        "all": spread(differences), "near": spread(near), "ends": len(ends),
                        "signoff_ends": len(reference["ends"][side])}
    latencies = {}
    for pin, (clock, latency) in reference["sinks"].items():
        if (flow_corner, pin) in flow["sinks"]:
            latencies.setdefault(clock, []).append((latency, flow["sinks"][flow_corner, pin][1]))
    result["clocks"] = {}
    for clock, pairs in latencies.items():
        signoff_side = [pair[0] for pair in pairs]
        flow_side = [pair[1] for pair in pairs]
        result["clocks"][clock] = {"sinks": len(pairs), "signoff_mean": statistics.fmean(signoff_side),
                                   "flow_mean": statistics.fmean(flow_side),
                                   "signoff_skew": max(signoff_side) - min(signoff_side),
                                   "flow_skew": max(flow_side) - min(flow_side),
                                   "difference": spread([pair[1] - pair[0] for pair in pairs])}
    clock_slews = [flow["sinks"][flow_corner, pin][2] - slew for pin, slew in reference["slews"].items()
                   if (flow_corner, pin) in flow["sinks"]]
    result["clock_slew"] = spread(clock_slews)
    result["limits"] = {}
    for kind, (pin, limit, value) in reference["limits"].items():
        readings = {}
        for reading in ("nets", "nets_free"):
            rows = [row for key, row in flow[reading].items() if key[0] == flow_corner and key[1] == kind and row[0] == pin]
            if not rows and kind == "max_slew":
                rows = [row for key, row in flow[reading].items()
                        if key[0] == flow_corner and key[1] == kind and key[2] == pin_net(flow, pin)]
            readings[reading] = rows[0][2] if rows else None
        result["limits"][kind] = {"pin": pin, "limit": limit, "signoff": value, **readings}
    return result


def pin_net(flow, pin):
    for reading in ("nets_free", "nets"):
        for key, row in flow[reading].items():
            if row[0] == pin:
                return key[2]
    return None


# Rank nets by how close they come to their limit
def worst_nets(flow, reading, corner, kind, count):
    rows = [(key[2], row) for key, row in flow[reading].items() if key[0] == corner and key[1] == kind]
    rows.sort(key=lambda item: item[1][1] - item[1][2])
    return rows[:count]


def net_table(runs, reference, reading, kind):
    table = []
    for net, row in worst_nets(runs[reference], reading, "slow", kind, NET_COUNT):
        entry = {"net": net, "pin": row[0], "limit": row[1], reference: row[2]}
        for name, flow in runs.items():
            if name == reference:
                continue
            for other in ("nets", "nets_free"):
                value = flow[other].get(("slow", kind, net))
                entry[f"{name}:{other}"] = None if value is None else value[2]
        table.append(entry)
    return table


# Derive the repair margins from the spread of one run against sign-off
# Setup binds at SS and hold at FF. The margin covers the largest optimism
# among the register and macro ends within NEAR_PS of sign-off's worst
# slack, and among the worst nets as sign-off reads them.
def margins(results, readings, run, reference):
    found = {}
    for side, corner, word in (("max", "SS", "setup_ps"), ("min", "FF", "hold_ps")):
        highs = [item[side]["near"]["high"] for item in results[run] if item["corner"] == corner and item[side]["near"]["count"]]
        found[word] = max(highs) if highs else None
    for kind, word in (("max_slew", "slew_pct"), ("max_capacitance", "cap_pct")):
        ratios = []
        for net, row in worst_nets(readings[reference], "nets_free", "slow", kind, NET_COUNT):
            value = readings[run]["nets_free"].get(("slow", kind, net))
            if value is not None:
                ratios.append(value[2] / row[2])
        found[word] = 100 * (1 - min(ratios)) if ratios else None
        found[word.replace("_pct", "_nets")] = len(ratios)
    return found


def format_spread(values):
    if not values.get("count"):
        return "none"
    return "n={count} mean {mean:+.2f} low {low:+.2f} p1 {p1:+.2f} median {p50:+.2f} p99 {p99:+.2f} high {high:+.2f}".format(**values)


def write_summary(path, results, tables, derived):
    with open(path, "w") as out:
        for run, found in derived.items():
            out.write(f"== margins from {run}: " + ", ".join(
                f"{key} {value:.2f}" if isinstance(value, float) else f"{key} {value}" for key, value in found.items()) + "\n")
        for run, items in results.items():
            out.write(f"== {run}\n")
            for item in items:
                for side, word in (("max", "setup"), ("min", "hold")):
                    figures = item[side]
                    worst = "none" if figures["flow_worst"] is None else f"{figures['flow_worst']:.2f}"
                    out.write(f"{item['mode']} {item['corner']} {word}: worst flow {worst} sign-off "
                              f"{figures['signoff_worst']:.2f}; endpoints {figures['ends']} of {figures['signoff_ends']}; "
                              f"{PATH_COUNT} worst, flow minus sign-off: {format_spread(figures['listed'])}, "
                              f"{figures['missing']} not found; every endpoint: {format_spread(figures['all'])}; "
                              f"register and macro ends within {NEAR_PS:.0f} ps of the worst: {format_spread(figures['near'])}\n")
                for clock, figures in item["clocks"].items():
                    out.write(f"{item['mode']} {item['corner']} clock {clock}: {figures['sinks']} sinks, mean latency "
                              f"flow {figures['flow_mean']:.2f} sign-off {figures['signoff_mean']:.2f}, skew flow "
                              f"{figures['flow_skew']:.2f} sign-off {figures['signoff_skew']:.2f}; sink by sink "
                              f"{format_spread(figures['difference'])}\n")
                out.write(f"{item['mode']} {item['corner']} clock pin slew, flow minus sign-off: "
                          f"{format_spread(item['clock_slew'])}\n")
                for kind, figures in item["limits"].items():
                    out.write(f"{item['mode']} {item['corner']} {kind} worst sign-off pin {figures['pin']}: sign-off "
                              f"{figures['signoff']:.2f} of {figures['limit']:.2f}, flow {figures['nets']}, "
                              f"flow with cases lifted {figures['nets_free']}\n")
        for title, table in tables.items():
            out.write(f"== {title}\n")
            for entry in table:
                out.write("\t".join(f"{key}={value:.2f}" if isinstance(value, float) else f"{key}={value}"
                                    for key, value in entry.items()) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Compare the flow's timing of a layout with a sign-off run on it")
    parser.add_argument("--pnr", default=os.environ.get("PNR", ""), help="router command, as PNR in tools/tools.mk")
    parser.add_argument("--signoff", required=True, help="folder of the sign-off run")
    parser.add_argument("--results", required=True, help="folder of the flow's results (PNR_RESULTS)")
    parser.add_argument("--out", required=True, help="folder for the figures")
    parser.add_argument("--options", default="tools/pnr_options.tcl", help="router options of the proposed settings")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--again", action="store_true", help="run sessions whose figures are already there")
    parser.add_argument("--repository", default=os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    arguments = parser.parse_args()
    arguments.out = os.path.abspath(arguments.out)
    arguments.results = os.path.abspath(arguments.results)
    options = os.path.abspath(arguments.options)
    try:
        if not arguments.pnr:
            raise Failure("no router command: give --pnr or PNR")
        for path in (arguments.signoff, arguments.results, options):
            if not os.path.exists(path):
                raise Failure(f"{path} is missing")
        os.makedirs(arguments.out, exist_ok=True)

        # Read sign-off and list its worst paths
        signoff = {}
        for mode in MODES:
            for corner in CORNERS:
                signoff[mode, corner] = read_signoff(arguments.signoff, mode, corner)
            write_path_list(signoff, mode, os.path.join(arguments.out, f"paths_{mode}.tsv"))
        log(f"read sign-off's {len(MODES)} modes at {len(CORNERS)} corners from {arguments.signoff}")

        # Time the layout in each run of settings
        repository_options = os.path.join(arguments.repository, "tools", "pnr_options.tcl")
        spef = os.path.join(arguments.signoff, "parasitics", "SS.spef")
        runs = [
            {"name": "signoff_spef", "settings": {"CORR_PARASITICS": spef, "CORR_ORDER": "after",
                                                  "PNR_OPTIONS": options}},
            {"name": "flow", "settings": {"CORR_PARASITICS": "extract", "CORR_ORDER": "flow",
                                          "PNR_OPTIONS": repository_options}},
            {"name": "proposed", "settings": {"CORR_PARASITICS": "extract", "CORR_ORDER": "after",
                                              "PNR_OPTIONS": options}},
            {"name": "groute", "modes": ("func",), "sessions": ("slow fast",),
             "settings": {"CORR_DB": os.path.join(arguments.results, "groute_func.odb"), "CORR_PARASITICS": "estimate",
                          "CORR_ORDER": "after", "PNR_OPTIONS": options}},
        ]
        net_list = os.path.join(arguments.out, "nets.txt")
        open(net_list, "a").close()
        for run in runs:
            for mode in run.get("modes", MODES):
                for session in run.get("sessions", SESSIONS):
                    run_session(arguments, run, mode, session, net_list)
            if run["name"] == "signoff_spef":
                flow = read_flow(os.path.join(arguments.out, run["name"]), "func", run.get("sessions", SESSIONS))
                names = {net for kind in ("max_slew", "max_capacitance") for reading in ("nets", "nets_free")
                         for net, row in worst_nets(flow, reading, "slow", kind, NET_COUNT)}
                with open(net_list, "w") as out:
                    out.write("\n".join(sorted(names)) + "\n")

        # Compare, run by run
        results = {}
        readings = {}
        for run in runs:
            results[run["name"]] = []
            sessions = run.get("sessions", SESSIONS)
            for mode in run.get("modes", MODES):
                flow = read_flow(os.path.join(arguments.out, run["name"]), mode, sessions)
                if mode == "func":
                    readings[run["name"]] = flow
                for corner, flow_corner in CORNERS.items():
                    if any(flow_corner in session.split() for session in sessions):
                        results[run["name"]].append(compare(signoff, flow, mode, corner))
        tables = {
            "slew, 50 worst nets as sign-off reads them (its parasitics, no case analysis)":
                net_table(readings, "signoff_spef", "nets_free", "max_slew"),
            "load, 50 worst nets as sign-off reads them":
                net_table(readings, "signoff_spef", "nets_free", "max_capacitance"),
        }
        derived = {run: margins(results, readings, run, "signoff_spef") for run in ("flow", "proposed")}
        with open(os.path.join(arguments.out, "compare.json"), "w") as out:
            json.dump({"results": results, "tables": tables, "margins": derived}, out, indent=1)
        write_summary(os.path.join(arguments.out, "compare.txt"), results, tables, derived)
        for run, items in results.items():
            for item in items:
                log(f"{run}: {item['mode']} {item['corner']} setup {item['max']['flow_worst']:.2f} against "
                    f"{item['max']['signoff_worst']:.2f}, hold {item['min']['flow_worst']:.2f} against "
                    f"{item['min']['signoff_worst']:.2f}")
        for run, found in derived.items():
            log(f"{run}: margins from the spread, setup {found['setup_ps']:.2f} ps, hold {found['hold_ps']:.2f} ps, "
                f"slew {found['slew_pct']:.1f}%, load {found['cap_pct']:.1f}%")
        log(f"figures written to {arguments.out}/compare.txt")
        return 0
    except (Failure, OSError, subprocess.TimeoutExpired) as error:
        log(f"failed: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
