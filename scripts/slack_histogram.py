#!/usr/bin/env python3
"""Endpoint slack histograms of several layouts, side by side"""

import argparse
import csv
import sys

EDGES = [0, 10, 25, 50, 100, 200, 400]


def read_slacks(path, mode, check):
    slacks = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            try:
                key = (row["mode"], row["check"], row["endpoint"])
                value = float(row["slack_ps"])
            except (KeyError, ValueError):
                sys.exit(f"slack-histogram: unreadable line in {path}: {row}")
            if key[0] == mode and key[1] == check:
                slacks[key[2]] = min(value, slacks.get(key[2], value))
    if not slacks:
        sys.exit(f"slack-histogram: no {mode} {check} slack in {path}")
    return list(slacks.values())


def bin_label(index):
    if index == 0:
        return f"under {EDGES[0]}"
    if index == len(EDGES):
        return f"{EDGES[-1]} and over"
    return f"{EDGES[index - 1]} to {EDGES[index]}"


def histogram(values):
    counts = [0] * (len(EDGES) + 1)
    for value in values:
        index = 0
        while index < len(EDGES) and value >= EDGES[index]:
            index += 1
        counts[index] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", metavar="LABEL=FILE",
                        help="endpoint slack tables of scripts/endpoint_slacks.tcl")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--check", default="setup")
    arguments = parser.parse_args()

    # Read each layout's endpoints
    labels = []
    columns = []
    for table in arguments.tables:
        label, separator, path = table.partition("=")
        if not separator:
            sys.exit(f"slack-histogram: {table} is not LABEL=FILE")
        values = read_slacks(path, arguments.mode, arguments.check)
        labels.append(label)
        columns.append((histogram(values), len(values), min(values)))
        print(f"slack-histogram: {label}, {len(values)} {arguments.mode} {arguments.check} endpoints from {path}")

    # Write the table
    print()
    print(f"| {arguments.mode} {arguments.check} slack (ps) | " + " | ".join(labels) + " |")
    print("|---|" + "---|" * len(labels))
    for index in range(len(EDGES) + 1):
        print(f"| {bin_label(index)} | " + " | ".join(str(column[0][index]) for column in columns) + " |")
    print("| endpoints | " + " | ".join(str(column[1]) for column in columns) + " |")
    print("| worst | " + " | ".join(f"{column[2]:+.1f}" for column in columns) + " |")


if __name__ == "__main__":
    main()
