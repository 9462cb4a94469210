#!/usr/bin/env python3
"""Bump feed points for the IR drop analysis."""

import argparse
import re
import sys

BUMP_PITCH = 50.0
PAD_SIZE = 16.0
FEED_OFFSETS = (-6.0, 0.0, 6.0)
LAYER = "M9"


def read_def(path):
    """Read the die, the fence and each supply net's straps on the top layer."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    fence = re.search(r"- PD_SW \( (\d+) (\d+) \) \( (\d+) (\d+) \) \+ TYPE FENCE", text)
    if fence is None:
        sys.exit("bumps: no PD_SW fence in the DEF")
    fence = [float(v) / units for v in fence.groups()]
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if section is None:
        sys.exit("bumps: no SPECIALNETS section in the DEF")
    straps = {}
    for block in section.group(1).split("\n    - ")[1:]:
        name = block.split()[0]
        pattern = r"(?:ROUTED|NEW) %s (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)" % LAYER
        for width, x0, y0, x1, y1 in re.findall(pattern, block):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            straps.setdefault(name, []).append(tuple(float(v) / units for v in (x0, y0, x1, y1)))
    return die, fence, straps


def feed_points(straps, bump_x, bump_y):
    """List the points on a net's vertical straps under one pad."""
    half = PAD_SIZE / 2
    points = []
    for x0, y0, x1, y1 in straps:
        if x0 != x1 or abs(x0 - bump_x) > half:
            continue
        for offset in FEED_OFFSETS:
            y = bump_y + offset
            if min(y0, y1) <= y <= max(y0, y1):
                points.append((x0, y))
    return points


def lattice(start_x, start_y, x_range, y_range):
    """List the bump sites of one rail within a box."""
    sites = []
    x = start_x
    while x <= x_range[1]:
        y = start_y
        while y <= y_range[1]:
            if x >= x_range[0] and y >= y_range[0]:
                sites.append((x, y))
            y += BUMP_PITCH
        x += BUMP_PITCH
    return sites


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--check", metavar="CONFIG", help="compare with the points in this configuration")
    args = parser.parse_args()
    die, fence, straps = read_def(args.def_file)
    width, height = die[2], die[3]

    # VDD and VSS over the whole block, staggered by half a pitch, and
    # VDD_SW over the region on the lattice that neither uses
    half = BUMP_PITCH / 2
    rails = {
        "VDD": lattice(half, half, (0, width), (0, height)),
        "VSS": lattice(BUMP_PITCH, BUMP_PITCH, (0, width), (0, height)),
        "VDD_SW": lattice(BUMP_PITCH, half, (fence[0], fence[2]), (fence[1], fence[3])),
    }
    lines = []
    for net, sites in rails.items():
        if net not in straps:
            sys.exit("bumps: no %s straps on %s" % (net, LAYER))
        rows = []
        count = 0
        for bump_x, bump_y in sites:
            under = feed_points(straps[net], bump_x, bump_y)
            if not under:
                sys.exit("bumps: the %s bump at (%.1f, %.1f) is over no %s strap" % (net, bump_x, bump_y, net))
            count += len(under)
            rows.append("    " + ", ".join('["%s", %.3f, %.3f]' % (LAYER, x, y) for x, y in under) + ",")
        print("bumps: %s has %d bumps and %d feed points" % (net, len(sites), count), file=sys.stderr)
        lines.append("sources.%s = [\n%s\n]" % (net, "\n".join(rows)))
    text = "\n".join(lines)
    if args.check:
        if text not in open(args.check).read():
            sys.exit("bumps: FAIL, the feed points in %s differ from the floorplan's" % args.check)
        print("bumps: PASS, %s holds the floorplan's feed points" % args.check)
        return
    print(text)


if __name__ == "__main__":
    main()
