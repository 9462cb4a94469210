#!/usr/bin/env python3
"""Count a layout's placed standard cells by kind, from their instance names.

Reads the COMPONENTS section of a DEF and classes each standard cell by the
name that synthesis or the layout flow gave it. Taps, fillers and macros are
left out. The table of block sizes in the specification is made with it:

    python3 scripts/cell_kinds.py build/pnr/final.def
"""

import argparse
import collections
import re
import sys

# Name patterns of the cells that the layout flow adds, in the order tried
KINDS = (
    ("repair buffers for slew, load and setup", r"^(rebuffer|load_slew|split)\d"),
    ("hold cells", r"^hold\d"),
    ("output port buffers", r"^output\d"),
    ("input port buffers", r"^input\d"),
    ("clock tree, SRAM clock buffers and gate delay buffers", r"^(clkbuf|clkload)|_(trim|clock|delay)\d+$"),
    ("scan enable tree and scan output buffers", r"^scan_(enable|out)"),
)
SYNTHESIS = "from synthesis, and cells that repair added under netlist names"
LEFT_OUT = ("TAPCELL", "FILLER", "DECAP", "fakeram")


def count(path):
    counts = collections.Counter()
    delay_inputs = 0
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if not match:
                continue
            name, master = match.groups()
            if master.startswith(LEFT_OUT):
                continue
            leaf = name.split(".")[-1]
            kind = SYNTHESIS
            for label, pattern in KINDS:
                if re.search(pattern, leaf):
                    kind = label
                    break
            counts[kind] += 1
            if kind == "input port buffers" and master.startswith("HB"):
                delay_inputs += 1
    if not inside:
        raise SystemExit(f"cell-kinds: no COMPONENTS section in {path}")
    return counts, delay_inputs


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    args = parser.parse_args()
    counts, delay_inputs = count(args.def_file)
    total = sum(counts.values())
    if total == 0:
        raise SystemExit(f"cell-kinds: no standard cell in {args.def_file}")
    print(f"cell-kinds: {args.def_file}, {total} placed standard cells")
    for label in [SYNTHESIS] + [label for label, _ in KINDS]:
        note = f" ({delay_inputs} of them delay cells)" if label == "input port buffers" else ""
        print(f"cell-kinds: {counts[label]:7d}  {label}{note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
