#!/usr/bin/env python3
"""Design file for a bench of its own, from a copy of the tree's design file

The project's testbench rules in the copy (make sim) then build and run the
named bench on the design's files, or on the same files from another RTL
folder, as the sign-off command runs an extra bench.
"""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="the copy's design file, with paths relative to the copy")
    parser.add_argument("output", help="the design file to write")
    parser.add_argument("--top", required=True, help="the bench's top module")
    parser.add_argument("--file", action="append", required=True, help="a bench source, relative to the copy")
    parser.add_argument("--plusargs", action="append", required=True, help="one run's plusargs")
    parser.add_argument("--rtl-dir", help="take each RTL file of the folder rtl/ from this folder instead")
    args = parser.parse_args()

    design = json.load(open(args.design))
    base = os.path.dirname(os.path.abspath(args.design))
    if args.rtl_dir:
        files = []
        for path in design["files"]:
            if path.startswith("rtl/"):
                path = os.path.join(args.rtl_dir, path[len("rtl/"):])
            files.append(path)
        design["files"] = files
    missing = [path for path in design["files"] + args.file if not os.path.exists(os.path.join(base, path))]
    if missing:
        sys.exit(f"bench-design: missing {', '.join(missing)}")
    design["bench"] = {"top": args.top, "files": args.file, "inc": [], "data": [], "timescale": "1ns/1ps",
                       "seconds": design["bench"].get("seconds"), "plusargs": args.plusargs}
    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
