#!/usr/bin/env python3
"""Endpoint slack comparison of two layouts"""

import argparse
import csv
import sys


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for row in reader:
            try:
                key = (row["mode"], row["check"], row["endpoint"])
                value = float(row["slack_ps"])
            except (KeyError, ValueError):
                sys.exit(f"slack-compare: unreadable line in {path}: {row}")

            # Keep an endpoint's worst slack over its path groups
            slacks[key] = min(value, slacks.get(key, value))
    if not slacks:
        sys.exit(f"slack-compare: no slack in {path}")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--worst", type=int, default=5)
    arguments = parser.parse_args()
    before = read_slacks(arguments.before)
    after = read_slacks(arguments.after)

    # Compare each mode and check on the endpoints that both layouts time
    print("| mode | check | worst before (ps) | worst after (ps) | endpoints | changed by over 0.5 ps | largest loss (ps) |")
    print("|---|---|---|---|---|---|---|")
    losses = []
    for mode in ("func", "func_swoff", "shift"):
        for check in ("setup", "hold"):
            keys = [key for key in before if key[0] == mode and key[1] == check]
            shared = [key for key in keys if key in after]
            if not shared:
                sys.exit(f"slack-compare: no endpoint of {mode} {check} in both layouts")
            worst_before = min(before[key] for key in keys)
            worst_after = min(value for key, value in after.items() if key[0] == mode and key[1] == check)
            deltas = [(after[key] - before[key], key) for key in shared]
            changed = sum(1 for delta, _ in deltas if abs(delta) > 0.5)
            largest = min(deltas)
            print(f"| {mode} | {check} | {worst_before:.1f} | {worst_after:.1f} | {len(shared)} | {changed} | {-min(largest[0], 0.0):.1f} |")
            losses.extend((delta, key, before[key], after[key]) for delta, key in deltas if delta < -0.5)

    # Compare the clamp paths to the engine 4 to 7 pins
    key = ("func", "clamp_setup", "clamp paths")
    if key not in before or key not in after:
        sys.exit("slack-compare: the clamp paths are missing")
    print()
    print(f"Clamp paths to the engine 4 to 7 pins, func setup: {before[key]:.1f} ps before, {after[key]:.1f} ps after")

    # List the largest losses
    print()
    print(f"Largest losses, {len(losses)} endpoints lost over 0.5 ps:")
    for delta, key, old, new in sorted(losses)[:arguments.worst]:
        print(f"  {key[0]} {key[1]} {key[2]}: {old:.1f} -> {new:.1f} ps ({delta:+.1f})")


if __name__ == "__main__":
    main()
