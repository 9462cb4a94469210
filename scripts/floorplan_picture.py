"""Floorplan picture from a DEF: macros, the switched region's fence and grid, and the pins."""

import argparse
import os
import re

import klayout.db as db
import klayout.lay as lay

# Layer, colour and stipple of each kind of shape
STYLES = [
    ("die", 0x808080, 1),
    ("vss", 0x3a3a3a, 0),
    ("vdd", 0x5a4a20, 0),
    ("fence", 0xe07020, 9),
    ("vdd_sw", 0x40c040, 0),
    ("macro", 0x3070e0, 0),
    ("pin", 0xf03030, 0),
]


def log(message):
    print(f"floorplan-picture: {message}", flush=True)


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def read_def(path, sizes):
    shapes = {name: [] for name, _, _ in STYLES}
    units = 1000.0
    section = None
    net = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
                shapes["die"].append(tuple(numbers[:4]))
            elif words[0] in ("REGIONS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS") and len(words) >= 2:
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "REGIONS" and "FENCE" in line:
                numbers = [float(value) / units for value in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line) for value in value]
                shapes["fence"].append(tuple(numbers[:4]))
            elif section == "COMPONENTS" and words[0] == "-" and len(words) > 2 and words[2] in sizes:
                match = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                x, y = float(match.group(1)) / units, float(match.group(2)) / units
                width, height = sizes[words[2]]
                if match.group(3) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                shapes["macro"].append((x, y, x + width, y + height))
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                match = re.search(r"M9 (\d+) \+ SHAPE STRIPE \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", line)
                if match and net in ("VDD", "VSS", "VDD_SW"):
                    half = float(match.group(1)) / units / 2
                    x1, y1 = float(match.group(2)) / units, float(match.group(3)) / units
                    x2 = x1 if match.group(4) == "*" else float(match.group(4)) / units
                    y2 = y1 if match.group(5) == "*" else float(match.group(5)) / units
                    box = (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
                    shapes[{"VDD": "vdd", "VSS": "vss", "VDD_SW": "vdd_sw"}[net]].append(box)
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"power": "USE POWER" in line or "USE GROUND" in line}
                if pin is not None and not pin["power"]:
                    match = re.search(r"(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    if match:
                        x, y = float(match.group(2)) / units, float(match.group(3)) / units
                        shapes["pin"].append((x - 0.6, y - 0.6, x + 0.6, y + 0.6))
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--width", type=int, default=900)
    arguments = parser.parse_args()

    sizes = macro_sizes(arguments.lef)
    log(f"reading {arguments.def_file}, {len(sizes)} macro views")
    shapes = read_def(arguments.def_file, sizes)
    counts = {name: len(boxes) for name, boxes in shapes.items()}
    log("shapes " + ", ".join(f"{name} {count}" for name, count in counts.items()))
    for name in ("die", "fence", "macro", "pin", "vdd_sw"):
        if counts[name] == 0:
            raise SystemExit(f"floorplan-picture: no {name} shapes found in {arguments.def_file}")

    # Draw each kind on a layer of its own
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("floorplan")
    for index, (name, _, _) in enumerate(STYLES):
        layer = layout.layer(index + 1, 0)
        for x1, y1, x2, y2 in shapes[name]:
            box = db.DBox(x1, y1, x2, y2)
            if name == "die":
                top.shapes(layer).insert(db.DPath([db.DPoint(x1, y1), db.DPoint(x2, y1), db.DPoint(x2, y2),
                                                   db.DPoint(x1, y2), db.DPoint(x1, y1)], 0.6))
            else:
                top.shapes(layer).insert(box)

    # Render with a colour for each kind
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(layout_path(layout), True)
    view.clear_layers()
    for number, (name, colour, stipple) in enumerate(STYLES):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number + 1}/0@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = 0x102050 if name == "macro" else colour
        properties.width = 1 if name == "macro" else 0
        properties.dither_pattern = stipple
        properties.transparent = name == "fence"
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = int(arguments.width * 0.68)
    view.save_image(arguments.png_file, arguments.width, height)
    log(f"wrote {arguments.png_file}")


def layout_path(layout):
    path = os.path.join(os.environ.get("TMPDIR", "/tmp"), f"floorplan_picture_{os.getpid()}.gds")
    layout.write(path)
    return path


if __name__ == "__main__":
    main()
