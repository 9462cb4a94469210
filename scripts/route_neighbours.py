#!/usr/bin/env python3
"""Routes that changed between two DEFs, and those beside a given net

Lists the nets whose routing differs between the two layouts, and for each
net named, the wires of other nets that run on the same layer beside it
within a gap, with their run length, in both layouts. Run by hand, for
example to find which rerouted net loads an untouched clock net:

    route_neighbours.py before.def after.def clknet_leaf_14_clk --gap 0.3
"""

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_nets(path):
    """Net name to its DEF statement, and the distance unit"""
    nets, units = {}, None
    current, lines, inside = None, [], False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            if text.startswith("NETS "):
                inside = True
                continue
            if text.startswith("END NETS"):
                break
            if not inside:
                continue
            if text.startswith("- "):
                current, lines = text.split()[1], [text]
            elif current is not None:
                lines.append(text)
            if current is not None and text.endswith(";"):
                nets[current] = "\n".join(lines)
                current = None
    if not nets or units is None:
        sys.exit(f"route-neighbours: no NETS section or units in {path}")
    return nets, units


def wires(statement):
    """Straight wires (layer, x0, y0, x1, y1) of a net's routing"""
    found = []
    for part in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
        words = part.split()
        if not words:
            continue
        layer, points = words[0], []
        for match in POINT.finditer(part):
            x, y = match.group(1), match.group(2)
            last = points[-1] if points else (None, None)
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            if x is None or y is None:
                sys.exit(f"route-neighbours: unreadable point in: {part.strip()[:80]}")
            points.append((x, y))
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            found.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    return found


def beside(first, second, gap):
    """Gap and run length of two parallel wires on one layer, or None"""
    if first[0] != second[0]:
        return None
    _, ax0, ay0, ax1, ay1 = first
    _, bx0, by0, bx1, by1 = second
    run_x, run_y = min(ax1, bx1) - max(ax0, bx0), min(ay1, by1) - max(ay0, by0)
    space_x, space_y = max(0, bx0 - ax1, ax0 - bx1), max(0, by0 - ay1, ay0 - by1)
    if run_x > 0 and space_x == 0 and 0 < space_y <= gap:
        return space_y, run_x
    if run_y > 0 and space_y == 0 and 0 < space_x <= gap:
        return space_x, run_y
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("nets", nargs="*")
    parser.add_argument("--gap", type=float, default=0.3, help="microns")
    args = parser.parse_args()

    before, units = read_nets(args.before)
    after, _ = read_nets(args.after)
    changed = sorted(name for name in after if before.get(name) != after[name])
    gone = sorted(set(before) - set(after))
    print(f"route-neighbours: {len(changed)} nets routed differently or new, {len(gone)} removed")
    for name in changed:
        print(f"  changed {name}")
    for name in gone:
        print(f"  removed {name}")

    gap = round(args.gap * units)
    for target in args.nets:
        for label, nets in (("before", before), ("after", after)):
            if target not in nets:
                sys.exit(f"route-neighbours: no net {target} in the {label} layout")
            mine = wires(nets[target])
            runs = {}
            for name, statement in nets.items():
                if name == target:
                    continue
                for wire in wires(statement):
                    for own in mine:
                        found = beside(own, wire, gap)
                        if found:
                            key = (name, wire[0], found[0])
                            runs[key] = runs.get(key, 0) + found[1]
            print(f"route-neighbours: {target}, {label}: {len(mine)} wires, {len(runs)} neighbours within {args.gap} um")
            for (name, layer, space), length in sorted(runs.items(), key=lambda item: -item[1]):
                mark = " (rerouted)" if name in changed else ""
                print(f"  {name}{mark} {layer} gap {space / units:.3f} um, run {length / units:.2f} um")


if __name__ == "__main__":
    main()
