#!/usr/bin/env python3
"""Design file of a patched copy of the tree"""

import argparse
import json
import os
import sys

# Keys that hold paths, as lists or single strings
LIST_KEYS = [("files",), ("inc",), ("bench", "files"), ("bench", "inc"), ("bench", "data"), ("flow", "sdc")]
TEXT_KEYS = [("spec",), ("model",), ("flow", "config")]


def lookup(design, keys):
    node = design
    for key in keys[:-1]:
        node = node.get(key)
        if not isinstance(node, dict):
            return None, None
    return node, keys[-1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tree", help="the copy, relative to the project's root")
    parser.add_argument("output", help="the design file to write")
    parser.add_argument("--rtl-from", metavar="DESIGN",
                        help="take the RTL files from this design file instead, as they stand")
    args = parser.parse_args()
    if os.path.isabs(args.tree):
        sys.exit(f"tree-design: {args.tree} must be relative to the project's root")
    source = os.path.join(args.tree, "design.json")
    design = json.load(open(source))

    # Put the copy's folder in front of every path and check that it exists
    missing = []

    def moved(path):
        if os.path.isabs(path):
            return path
        path = os.path.normpath(os.path.join(args.tree, path))
        if not os.path.exists(path):
            missing.append(path)
        return path

    count = 0
    for keys in LIST_KEYS:
        node, key = lookup(design, keys)
        if node is not None and key in node:
            node[key] = [moved(path) for path in node[key]]
            count += len(node[key])
    for keys in TEXT_KEYS:
        node, key = lookup(design, keys)
        if node is not None and node.get(key):
            node[key] = moved(node[key])
            count += 1
    if args.rtl_from:
        design["files"] = json.load(open(args.rtl_from))["files"]
        missing.extend(path for path in design["files"] if not os.path.exists(path))
    if missing:
        sys.exit("tree-design: missing in the copy: " + ", ".join(missing))

    # Write it
    with open(args.output + ".new", "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")
    os.replace(args.output + ".new", args.output)
    print(f"tree-design: {count} paths of {source} moved under {args.tree} in {args.output}")
    if args.rtl_from:
        print(f"tree-design: RTL files taken from {args.rtl_from}")


if __name__ == "__main__":
    main()
