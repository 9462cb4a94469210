#!/usr/bin/env python3
"""Switched-supply cells: read a power netlist and name the cells on VDD_SW.

The region checks take the cells that lose their supply with VDD_SW from the
power netlist that the layout writes, not from instance names, because the
repair and clock tree steps add buffers, hold cells and tree leaves inside
the fence whose names do not say where they are.

As a command it writes the names, one a line, for the timer's proof:

    supply_cells.py POWER_NETLIST SIGNAL_NETLIST OUTPUT
"""

import re
import sys

SWITCHED_NET = "VDD_SW"
ALWAYS_ON_NET = "VDD"
POWER_PIN = "VDD"
REGION_NAME = re.compile(r"^u_region[./]")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
POWER_CONNECTION = re.compile(r"\.%s\(\s*([^()]*?)\s*\)" % POWER_PIN)


class SupplyError(Exception):
    pass


def clean_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def module_body(path):
    text = open(path).read()
    start = text.find("module ")
    if start < 0:
        raise SupplyError(f"{path} has no module")
    return text[text.index(");", start) + 2:]


def instance_names(path):
    """Names of every instance of a netlist."""
    return {clean_name(match[2]) for match in INSTANCE.finditer(module_body(path))}


def read_supplies(path):
    """Map each instance of a power netlist to the net on its VDD pin."""
    supplies = {}
    unpowered = []
    for match in INSTANCE.finditer(module_body(path)):
        name = clean_name(match[2])
        found = POWER_CONNECTION.findall(match[3])
        if len(found) != 1 or not found[0]:
            unpowered.append(name)
            continue
        supplies[name] = clean_name(found[0])
    if unpowered:
        raise SupplyError(f"{len(unpowered)} instances of {path} have no {POWER_PIN} connection, "
                          f"such as {', '.join(unpowered[:3])}")
    nets = set(supplies.values())
    if not supplies or SWITCHED_NET not in nets:
        raise SupplyError(f"{path} has no instance on {SWITCHED_NET}")
    unknown = nets - {SWITCHED_NET, ALWAYS_ON_NET}
    if unknown:
        raise SupplyError(f"{path} powers instances from {', '.join(sorted(unknown))}, "
                          f"neither {ALWAYS_ON_NET} nor {SWITCHED_NET}")
    return supplies


def switched_cells(power_netlist, names):
    """The instances among names that VDD_SW supplies.

    Every name must be in the power netlist, and every instance named after
    the region must be on VDD_SW, or the two netlists don't belong together.
    Returns the switched names and the count of those not named after the
    region.
    """
    supplies = read_supplies(power_netlist)
    missing = sorted(name for name in names if name not in supplies)
    if missing:
        raise SupplyError(f"{len(missing)} instances are not in the power netlist {power_netlist}, "
                          f"such as {', '.join(missing[:3])}")
    switched = {name for name in names if supplies[name] == SWITCHED_NET}
    misplaced = sorted(name for name in names if REGION_NAME.search(name) and name not in switched)
    if misplaced:
        raise SupplyError(f"{len(misplaced)} region instances are on {ALWAYS_ON_NET}, "
                          f"such as {', '.join(misplaced[:3])}")
    unnamed = sum(1 for name in switched if not REGION_NAME.search(name))
    return switched, unnamed


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: supply_cells.py POWER_NETLIST SIGNAL_NETLIST OUTPUT")
    power_netlist, signal_netlist, output = sys.argv[1:]
    try:
        names = instance_names(signal_netlist)
        switched, unnamed = switched_cells(power_netlist, names)
    except (OSError, SupplyError) as error:
        sys.exit(f"supply-cells: {error}")
    with open(output, "w") as out:
        for name in sorted(switched):
            out.write(name + "\n")
    print(f"supply-cells: {len(switched)} of {len(names)} instances of {signal_netlist} are on {SWITCHED_NET}, "
          f"{unnamed} of them not named after the region", flush=True)


if __name__ == "__main__":
    main()
