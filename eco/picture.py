"""Picture of the ECO's region: the die and its macros, the cells that the change added, and the
wires of the nets that it routed again, drawn from the ECO'd DEF."""

import argparse
import re

import klayout.db as kdb
import klayout.lay as klay


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                name = match.group(1)
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and name:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_def(path, nets):
    units = 1000.0
    die = None
    placed = {}
    wires = []
    section = None
    current_net = None
    keep_net = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                die = [n / units for n in numbers[:4]]
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS "):
                section = "nets"
            elif line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
            elif section == "components":
                statement += line
                if ";" in line:
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                     statement, re.S)
                    if match:
                        name, master, x, y, orient = match.groups()
                        placed[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
                    statement = ""
            elif section == "nets":
                match = re.match(r"\s*-\s+(\S+)", line)
                if match:
                    current_net = match.group(1).replace("\\", "")
                    keep_net = current_net in nets
                if keep_net:
                    wires.extend(route_segments(line, units))
    return die, placed, wires


def route_segments(line, units):
    match = re.search(r"(?:ROUTED|NEW)\s+(\S+)(.*)", line)
    if not match:
        return []
    points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", match.group(2))
    segments = []
    last = None
    for x, y in points:
        if last is None:
            point = (int(x), int(y))
        else:
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
        if last is not None and point != last:
            segments.append(((last[0] / units, last[1] / units), (point[0] / units, point[1] / units)))
        last = point
    return segments


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    added = set()
    for line in open(args.changes):
        fields = line.rstrip("\n").split("\t")
        if len(fields) >= 3 and fields[0] == "added" and fields[1] != "fill":
            added.add(fields[2])
    nets = {line.strip() for line in open(args.nets) if line.strip() and not line.startswith("#")}
    sizes = lef_sizes(args.lef)
    die, placed, wires = read_def(args.def_file, nets)
    if die is None or not placed:
        raise SystemExit(f"no die or no components in {args.def_file}")

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco_region")
    outline = layout.layer(1, 0)
    macro_layer = layout.layer(2, 0)
    cell_layer = layout.layer(10, 0)
    wire_layer = layout.layer(11, 0)
    top.shapes(outline).insert(kdb.DBox(die[0], die[1], die[2], die[3]))
    marked = 0
    for name, (master, x, y, orient) in placed.items():
        width, height = sizes.get(master, (0.0, 0.0))
        if master.startswith("RM_"):
            if orient in ("R90", "R270", "MXR90", "MYR90"):
                width, height = height, width
            top.shapes(macro_layer).insert(kdb.DBox(x, y, x + width, y + height))
        elif name in added:
            # a cell is drawn 10 um wide, so that it shows at the picture's scale
            top.shapes(cell_layer).insert(kdb.DBox(x - 5, y - 5, x + width + 5, y + height + 5))
            marked += 1
    for (x0, y0), (x1, y1) in wires:
        top.shapes(wire_layer).insert(kdb.DPath([kdb.DPoint(x0, y0), kdb.DPoint(x1, y1)], 3.0))
    if marked != len(added):
        raise SystemExit(f"{len(added) - marked} added cells are not in {args.def_file}")

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    for layer, colour, dither in ((outline, 0x000000, 1), (macro_layer, 0xa0a0a0, 2),
                                  (wire_layer, 0x2060ff, 0), (cell_layer, 0xe02020, 0)):
        properties = klay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = int(args.width * (die[3] - die[1]) / (die[2] - die[0])) + 20
    view.save_image(args.output, args.width, height)
    print(f"picture: {marked} added cells and {len(nets)} rerouted nets ({len(wires)} wire segments)")


if __name__ == "__main__":
    main()
