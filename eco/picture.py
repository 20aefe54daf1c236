"""Picture of the ECO's region: the macros, the spare cells that the change uses, the other spare
groups, and the wires of the nets that it routed again, drawn from the ECO'd DEF."""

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
    parser.add_argument("--used", required=True, help="used spares, one row a pin")
    parser.add_argument("--nets", required=True, help="rerouted nets, one a line")
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=960)
    parser.add_argument("--margin", type=float, default=60.0, help="um around the change")
    args = parser.parse_args()

    used = {line.split("\t")[0] for line in open(args.used).read().splitlines()[1:] if line.strip()}
    nets = {line.strip() for line in open(args.nets) if line.strip() and not line.startswith("#")}
    sizes = lef_sizes(args.lef)
    die, placed, wires = read_def(args.def_file, nets)
    if die is None or not placed:
        raise SystemExit(f"no die or no components in {args.def_file}")
    missing = used - set(placed)
    if missing:
        raise SystemExit(f"used spares not in {args.def_file}: {sorted(missing)}")

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco_region")
    outline = layout.layer(1, 0)
    macro_layer = layout.layer(2, 0)
    spare_layer = layout.layer(9, 0)
    cell_layer = layout.layer(10, 0)
    wire_layer = layout.layer(11, 0)
    top.shapes(outline).insert(kdb.DBox(die[0], die[1], die[2], die[3]))
    xs = []
    ys = []
    for name, (master, x, y, orient) in placed.items():
        width, height = sizes.get(master, (0.0, 0.0))
        if master.startswith("RM_"):
            if orient in ("R90", "R270", "MXR90", "MYR90"):
                width, height = height, width
            top.shapes(macro_layer).insert(kdb.DBox(x, y, x + width, y + height))
        elif name in used:
            # a cell is drawn 6 um larger all round, so that it shows at the picture's scale
            top.shapes(cell_layer).insert(kdb.DBox(x - 6, y - 6, x + width + 6, y + height + 6))
            xs += [x, x + width]
            ys += [y, y + height]
        elif name.startswith("spare_"):
            top.shapes(spare_layer).insert(kdb.DBox(x - 2, y - 2, x + width + 2, y + height + 2))
    for (x0, y0), (x1, y1) in wires:
        top.shapes(wire_layer).insert(kdb.DPath([kdb.DPoint(x0, y0), kdb.DPoint(x1, y1)], 2.0))
        xs += [x0, x1]
        ys += [y0, y1]
    window = kdb.DBox(max(die[0], min(xs) - args.margin), max(die[1], min(ys) - args.margin),
                      min(die[2], max(xs) + args.margin), min(die[3], max(ys) + args.margin))

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    for layer, colour, dither in ((outline, 0x000000, 1), (macro_layer, 0xa0a0a0, 2), (spare_layer, 0xf0a000, 0),
                                  (wire_layer, 0x2060ff, 0), (cell_layer, 0xe02020, 0)):
        properties = klay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(window)
    height = int(args.width * window.height() / window.width())
    view.save_image(args.output, args.width, height)
    print(f"picture: {len(used)} used spares and {len(nets)} rerouted nets ({len(wires)} wire segments), "
          f"window {window}")


if __name__ == "__main__":
    main()
