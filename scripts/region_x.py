#!/usr/bin/env python3
"""Region forced unknown: write the forcing bench for a placed netlist."""

import re
import sys

import supply_cells

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "rd_out"}


def log(message):
    print(f"region-x: {message}", flush=True)


# Read the nets driven by the region's cells, the cells on VDD_SW
def region_nets(netlist_path, switched):
    text = open(netlist_path).read()
    vectors = set(re.findall(r"^\s*wire\s+\[\d+:\d+\]\s+(\\\S+|\w+)", text, re.M))
    nets = set()
    cells = 0
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", text, re.M | re.S):
        if supply_cells.clean_name(match[2]) not in switched:
            continue
        cells += 1
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match[3]):
            net = net.strip()
            if pin in OUTPUT_PINS and net and not net.startswith("{"):
                nets.add(net)
    return nets, vectors, cells


# Write one hierarchical reference to a net of the netlist
def reference(net, vectors):
    bit = re.fullmatch(r"(.*?)\s*(\[\d+\])", net)
    if bit and bit[1] in vectors:
        base, index = bit[1], bit[2]
    else:
        base, index = net, ""
    if base.startswith("\\"):
        return f"bench.dut.{base} {index}"
    return f"bench.dut.{base}{index}"


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: region_x.py NETLIST POWER_NETLIST BENCH")
    netlist_path, power_netlist, bench_path = sys.argv[1:]
    try:
        switched, unnamed = supply_cells.switched_cells(power_netlist, supply_cells.instance_names(netlist_path))
    except (OSError, supply_cells.SupplyError) as error:
        sys.exit(f"region-x: {error}")
    log(f"{len(switched)} instances on {supply_cells.SWITCHED_NET} in {power_netlist}, "
        f"{unnamed} of them not named after the region")
    nets, vectors, cells = region_nets(netlist_path, switched)
    if cells == 0 or not nets:
        sys.exit("region-x: no cell on VDD_SW in the netlist")
    if cells != len(switched):
        sys.exit(f"region-x: {cells} of the {len(switched)} cells on VDD_SW read from the netlist")
    log(f"{cells} region cells drive {len(nets)} nets")
    references = sorted(reference(net, vectors) for net in nets)
    with open(bench_path, "w") as out:
        out.write("// Region forced unknown, written by scripts/region_x.py\n\n")
        out.write("module region_x_tb;\n\n")
        out.write("  nbu_tb bench();\n\n")
        out.write("  // Force the region unknown while it is isolated\n")
        out.write("  always @(posedge bench.dut.pwr_sw_iso) begin\n")
        out.write("    repeat (6) @(posedge bench.dut.clk);\n")
        out.write("    if (bench.dut.pwr_sw_iso) begin\n")
        out.write("      $display(\"region-x: region forced unknown at %0t\", $time);\n")
        for ref in references:
            out.write(f"      force {ref} = 1'bx;\n")
        out.write("    end\n")
        out.write("  end\n\n")
        out.write("  // Release it when isolation ends, ahead of the region reset\n")
        out.write("  always @(negedge bench.dut.pwr_sw_iso) begin\n")
        out.write("    $display(\"region-x: region released at %0t\", $time);\n")
        for ref in references:
            out.write(f"    release {ref};\n")
        out.write("  end\n\n")
        out.write("endmodule\n")
    log(f"bench written to {bench_path}")


if __name__ == "__main__":
    main()
