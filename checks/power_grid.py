import csv
import math
import os
import re
import sys
from collections import defaultdict

BIN_SIZE = 100000  # database units per bin of the shape index


class CheckError(Exception):
    pass


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_text(path, what):
    if not path or not os.path.isfile(path):
        raise CheckError(f"{what} {path or '(none given)'} is missing")
    try:
        with open(path) as stream:
            return stream.read()
    except (OSError, UnicodeDecodeError) as error:
        raise CheckError(f"{what} {path} cannot be read: {error}")


# LEF
def lef_blocks(text, keyword):
    """Name and body of every KEYWORD NAME ... END NAME block."""
    pattern = rf"^\s*{keyword}\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\s*$"
    return [(match.group(1), match.group(2)) for match in re.finditer(pattern, text, re.S | re.M)]


def read_technology(path):
    """Layers in stack order with their DC current limits, and the vias that the LEF defines."""
    text = re.sub(r"#[^\n]*", "", read_text(path, "technology LEF"))
    layers = {}
    for name, body in lef_blocks(text, "LAYER"):
        kind = re.search(r"\bTYPE\s+(\w+)", body)
        limit = None
        density = re.search(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([^;]*);", body)
        if density:
            value = density.group(1).split()
            if len(value) != 1:
                raise CheckError(f"the DCCURRENTDENSITY of {name} is a table, which is not read")
            limit = float(value[0])
        layers[name] = {"type": kind.group(1) if kind else "", "limit": limit, "level": len(layers)}
    if not layers:
        raise CheckError(f"no LAYER found in {path}")

    vias = {}
    for name, body in lef_blocks(text, "VIA"):
        rects = []
        layer = None
        for words in (line.replace(";", " ").split() for line in body.splitlines()):
            if words and words[0] == "LAYER":
                layer = words[1]
            elif words and words[0] == "RECT" and layer in layers:
                rects.append((layer, *(float(value) for value in words[1:5])))
        vias[name] = rects
    return layers, vias


def via_record(rects, layers, name):
    metals = sorted({rect[0] for rect in rects if layers[rect[0]]["type"] == "ROUTING"},
                    key=lambda layer: layers[layer]["level"])
    cuts = [rect for rect in rects if layers[rect[0]]["type"] == "CUT"]
    if len(metals) != 2 or not cuts:
        raise CheckError(f"via {name} does not join two metals through cuts")
    return {"metals": tuple(metals), "cut_layer": cuts[0][0], "cuts": len(cuts),
            "rects": [rect for rect in rects if rect[0] in metals]}


def read_macros(paths, units):
    """Supply pin rectangles of each macro, in database units of its own frame."""
    macros = {}
    for path in paths:
        text = re.sub(r"#[^\n]*", "", read_text(path, "macro LEF"))
        for name, body in lef_blocks(text, "MACRO"):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                raise CheckError(f"macro {name} in {path} has no SIZE")
            pins = []
            for pin, pin_body in lef_blocks(body, "PIN"):
                use = re.search(r"\bUSE\s+(\w+)", pin_body)
                if not use or use.group(1) not in ("POWER", "GROUND"):
                    continue
                layer = None
                for words in (line.replace(";", " ").split() for line in pin_body.splitlines()):
                    if words and words[0] == "LAYER":
                        layer = words[1]
                    elif words and words[0] == "RECT":
                        values = [round(float(value) * units) for value in words[1:5]]
                        pins.append((pin, layer, *values))
                    elif words and words[0] in ("POLYGON", "VIA"):
                        raise CheckError(f"pin {pin} of {name} has a {words[0]}, which is not read")
            macros[name] = {"size": (round(float(size.group(1)) * units), round(float(size.group(2)) * units)),
                            "pins": pins}
    return macros


# DEF
def def_section(text, name):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    return match.group(1) if match else ""


def statements(section):
    """The statements of a DEF section, each from its '-' to its ';', as word lists."""
    words = section.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()
    result = []
    current = None
    for word in words:
        if word == "-" and current is None:
            current = []
        elif word == ";" and current is not None:
            result.append(current)
            current = None
        elif current is not None:
            current.append(word)
    if current is not None:
        raise CheckError("a DEF statement has no closing ';'")
    return result


def point(words, index, previous):
    """The DEF point that starts at words[index], with '*' for a repeated value, and the index after it."""
    if words[index] != "(":
        raise CheckError(f"expected '(' in the DEF, found {words[index]}")
    closing = words.index(")", index)
    values = words[index + 1:closing]
    if len(values) not in (2, 3):
        raise CheckError(f"a DEF point has {len(values)} values")
    x = previous[0] if values[0] == "*" else int(values[0])
    y = previous[1] if values[1] == "*" else int(values[1])
    extension = int(values[2]) if len(values) == 3 and values[2] != "*" else 0
    return (x, y, extension), closing + 1


def read_def_vias(section, layers):
    vias = {}
    for words in statements(section):
        name = words[0]
        if "VIARULE" in words:
            if "PATTERN" in words:
                raise CheckError(f"via {name} has a cut PATTERN, which is not read")

            def values(key, count, default):
                if key not in words:
                    return default
                position = words.index(key)
                return [int(value) for value in words[position + 1:position + 1 + count]]

            cut_x, cut_y = values("CUTSIZE", 2, None)
            position = words.index("LAYERS")
            bottom, cut_layer, top = words[position + 1:position + 4]
            space_x, space_y = values("CUTSPACING", 2, [0, 0])
            bottom_x, bottom_y, top_x, top_y = values("ENCLOSURE", 4, [0, 0, 0, 0])
            rows, columns = values("ROWCOL", 2, [1, 1])
            origin_x, origin_y = values("ORIGIN", 2, [0, 0])
            offsets = values("OFFSET", 4, [0, 0, 0, 0])
            array_x = columns * cut_x + (columns - 1) * space_x
            array_y = rows * cut_y + (rows - 1) * space_y
            rects = []
            for layer, enclosure_x, enclosure_y, shift_x, shift_y in (
                    (bottom, bottom_x, bottom_y, offsets[0], offsets[1]),
                    (top, top_x, top_y, offsets[2], offsets[3])):
                centre_x = origin_x + shift_x
                centre_y = origin_y + shift_y
                half_x = array_x // 2 + enclosure_x
                half_y = array_y // 2 + enclosure_y
                rects.append((layer, centre_x - half_x, centre_y - half_y, centre_x + half_x, centre_y + half_y))
            cuts = [(cut_layer, 0, 0, 0, 0)] * (rows * columns)
            vias[name] = via_record(rects + cuts, layers, name)
        else:
            rects = []
            for index, word in enumerate(words):
                if word == "POLYGON":
                    raise CheckError(f"via {name} has a POLYGON, which is not read")
                if word == "RECT":
                    layer = words[index + 1]
                    if layer not in layers:
                        raise CheckError(f"via {name} names the unknown layer {layer}")
                    (x0, y0, _), after = point(words, index + 2, (0, 0))
                    (x1, y1, _), _ = point(words, after, (x0, y0))
                    rects.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            vias[name] = via_record(rects, layers, name)
    return vias


def path_shapes(layer, width, points):
    """Rectangles of a special path. Special wires end at their points unless a point gives an extension."""
    shapes = []
    half = width // 2
    for (x0, y0, e0), (x1, y1, e1) in zip(points, points[1:]):
        if x0 == x1 and y0 == y1:
            continue
        if x0 != x1 and y0 != y1:
            raise CheckError(f"a diagonal path on {layer} is not read")
        if y0 == y1:
            left, right = (x0 - e0, x1 + e1) if x0 < x1 else (x1 - e1, x0 + e0)
            shapes.append((layer, left, y0 - half, right, y0 + half))
        else:
            low, high = (y0 - e0, y1 + e1) if y0 < y1 else (y1 - e1, y0 + e0)
            shapes.append((layer, x0 - half, low, x0 + half, high))
    return shapes


def read_special_nets(section, layers, via_definitions):
    """Wires, placed vias and connected pins of each special net."""
    nets = {}
    for words in statements(section):
        name = words[0]
        use = words[words.index("USE") + 1] if "USE" in words else ""
        connections = []
        shapes = []
        vias = []
        index = 1
        while index < len(words) and words[index] == "(":
            closing = words.index(")", index)
            connections.append(tuple(words[index + 1:closing]))
            index = closing + 1
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW"):
                index += 2 if word == "SHIELD" else 1
                layer = words[index]
                if layer not in layers:
                    raise CheckError(f"net {name} has a wire on the unknown layer {layer}")
                width = int(words[index + 1])
                index += 2
                points = []
                previous = (0, 0)
                while index < len(words) and words[index] != "NEW":
                    if words[index] == "+":
                        if words[index + 1] not in ("SHAPE", "STYLE", "MASK"):
                            break
                        index += 3
                        continue
                    if words[index] == "(":
                        found, index = point(words, index, previous)
                        points.append(found)
                        previous = found[:2]
                        continue
                    if words[index] in via_definitions:
                        if via_definitions[words[index]] is None:
                            raise CheckError(f"via {words[index]} of the technology LEF cannot be read")
                        if not points:
                            raise CheckError(f"net {name} places via {words[index]} before any point")
                        vias.append((words[index], points[-1][0], points[-1][1]))
                        index += 1
                        if index < len(words) and words[index] == "DO":
                            raise CheckError(f"net {name} has a via array (DO), which is not read")
                        continue
                    raise CheckError(f"net {name}: cannot read '{words[index]}' in a path")
                shapes.extend(path_shapes(layer, width, points))
            elif word == "+" and words[index + 1] == "RECT":
                layer = words[index + 2]
                (x0, y0, _), after = point(words, index + 3, (0, 0))
                (x1, y1, _), index = point(words, after, (x0, y0))
                shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif word == "+" and words[index + 1] in ("POLYGON", "VIA"):
                raise CheckError(f"net {name} has a {words[index + 1]} statement, which is not read")
            else:
                index += 1
        nets[name] = {"use": use, "connections": connections, "shapes": shapes, "vias": vias}
    return nets


def read_supply_pins(section):
    """Pin rectangles of the supply nets in die coordinates, as (net, layer, x0, y0, x1, y1)."""
    pins = []
    for words in statements(section):
        if "USE" not in words or words[words.index("USE") + 1] not in ("POWER", "GROUND"):
            continue
        net = words[words.index("NET") + 1] if "NET" in words else words[0]
        ports = []
        port = {}
        index = 1
        while index < len(words):
            word = words[index]
            if word == "PORT":
                if port:
                    ports.append(port)
                port = {}
                index += 1
            elif word == "LAYER":
                layer = words[index + 1]
                index += 2
                while words[index] != "(":
                    index += 1
                (x0, y0, _), index = point(words, index, (0, 0))
                (x1, y1, _), index = point(words, index, (x0, y0))
                port.setdefault("rects", []).append((layer, x0, y0, x1, y1))
            elif word in ("FIXED", "PLACED", "COVER"):
                (x, y, _), index = point(words, index + 1, (0, 0))
                port["origin"] = (x, y, words[index])
                index += 1
            elif word == "POLYGON":
                raise CheckError(f"pin {words[0]} has a POLYGON, which is not read")
            else:
                index += 1
        if port:
            ports.append(port)
        for port in ports:
            if "origin" not in port:
                raise CheckError(f"a pin of {net} is not placed")
            x, y, orientation = port["origin"]
            for layer, x0, y0, x1, y1 in port.get("rects", []):
                corners = [rotate(orientation, px, py) for px, py in ((x0, y0), (x1, y1))]
                xs = [x + corner[0] for corner in corners]
                ys = [y + corner[1] for corner in corners]
                pins.append((net, layer, min(xs), min(ys), max(xs), max(ys)))
    return pins


def rotate(orientation, x, y):
    table = {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
             "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}
    if orientation not in table:
        raise CheckError(f"unknown orientation {orientation}")
    return table[orientation]


def place_rect(orientation, size, x, y, rect):
    """A rectangle of a master in die coordinates, for an instance placed at (x, y)."""
    width, height = size
    corners = [rotate(orientation, px, py) for px, py in ((rect[0], rect[1]), (rect[2], rect[3]))]
    # Rotation moves the master's box, so it is brought back to the origin.
    box = [rotate(orientation, px, py) for px, py in ((0, 0), (width, height))]
    shift_x = -min(corner[0] for corner in box)
    shift_y = -min(corner[1] for corner in box)
    xs = [x + shift_x + corner[0] for corner in corners]
    ys = [y + shift_y + corner[1] for corner in corners]
    return min(xs), min(ys), max(xs), max(ys)


def read_macro_instances(text, macros):
    """Placed instances of the given masters: (name, master, x, y, orientation)."""
    if not macros:
        return []
    masters = "|".join(re.escape(name) for name in macros)
    pattern = rf"^\s*-\s+(\S+)\s+({masters})\b[^;]*?\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)"
    return [(match.group(1), match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
            for match in re.finditer(pattern, def_section(text, "COMPONENTS"), re.M)]


def read_layout(def_path, layers, lef_vias, macro_lefs):
    text = read_text(def_path, "DEF")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise CheckError(f"{def_path} has no UNITS DISTANCE MICRONS line")
    units = int(units.group(1))
    via_definitions = {}
    for name, rects in lef_vias.items():
        try:
            via_definitions[name] = via_record([(rect[0], *(round(value * units) for value in rect[1:]))
                                                for rect in rects], layers, name)
        except CheckError:
            via_definitions[name] = None
    via_definitions.update(read_def_vias(def_section(text, "VIAS"), layers))
    special = def_section(text, "SPECIALNETS")
    if not special.strip():
        raise CheckError(f"{def_path} has no SPECIALNETS")
    nets = {name: net for name, net in read_special_nets(special, layers, via_definitions).items()
            if net["use"] in ("POWER", "GROUND")}
    if not nets:
        raise CheckError(f"{def_path} has no special net of USE POWER or GROUND")
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not die:
        raise CheckError(f"{def_path} has no rectangular DIEAREA")
    macros = read_macros(macro_lefs, units)
    instances = read_macro_instances(text, macros)
    return {"units": units, "die": tuple(int(value) for value in die.groups()), "nets": nets,
            "vias": via_definitions, "pins": read_supply_pins(def_section(text, "PINS")),
            "macros": macros, "macro_instances": instances}


# NET GEOMETRY
class ShapeIndex:
    def __init__(self, shapes):
        self.bins = defaultdict(list)
        for shape in shapes:
            layer, x0, y0, x1, y1 = shape[:5]
            for column in range(x0 // BIN_SIZE, x1 // BIN_SIZE + 1):
                for row in range(y0 // BIN_SIZE, y1 // BIN_SIZE + 1):
                    self.bins[layer, column, row].append(shape)

    def width(self, layer, x0, y0, x1, y1):
        """Narrowest cross-section of the metal along a straight segment, and whether only via metal holds it.

        Where shapes overlap, the widest one at a place sets the cross-section there. None is given
        when some part of the segment lies on no shape.
        """
        horizontal = y0 == y1
        start, end = (min(x0, x1), max(x0, x1)) if horizontal else (min(y0, y1), max(y0, y1))
        across = y0 if horizontal else x0
        shapes = {}
        for position in range(start // BIN_SIZE, end // BIN_SIZE + 1):
            key = (layer, position, across // BIN_SIZE) if horizontal else (layer, across // BIN_SIZE, position)
            for shape in self.bins.get(key, []):
                shapes[id(shape)] = shape
        pieces = []
        for shape in shapes.values():
            along = (shape[1], shape[3]) if horizontal else (shape[2], shape[4])
            side = (shape[2], shape[4]) if horizontal else (shape[1], shape[3])
            if side[0] <= across <= side[1] and along[0] <= end and start <= along[1]:
                pieces.append((max(along[0], start), min(along[1], end), side[1] - side[0], shape[5]))
        cuts = sorted({start, end} | {value for piece in pieces for value in piece[:2]})
        narrowest = None
        via_only = True
        for low, high in zip(cuts, cuts[1:]):
            middle = (low + high) / 2
            here = [piece for piece in pieces if piece[0] <= middle <= piece[1]]
            if not here:
                return None, False
            narrowest = min(narrowest or math.inf, max(piece[2] for piece in here))
            via_only = via_only and all(piece[3] == "via metal" for piece in here)
        return narrowest, via_only


def net_geometry(layout, net_name):
    """Shape index of a supply net's wires, pins and macro pins, and an index of its placed vias."""
    net = layout["nets"][net_name]
    shapes = [(*shape, "wire") for shape in net["shapes"]]
    shapes += [(*pin[1:], "pin") for pin in layout["pins"] if pin[0] == net_name]
    pin_names = {connection[1] for connection in net["connections"] if len(connection) == 2 and connection[0] == "*"}
    named = {connection for connection in net["connections"] if len(connection) == 2}
    for instance, master, x, y, orientation in layout["macro_instances"]:
        macro = layout["macros"][master]
        for pin, layer, *rect in macro["pins"]:
            if pin in pin_names or (instance, pin) in named:
                shapes.append((layer, *place_rect(orientation, macro["size"], x, y, rect), "macro pin"))

    vias = []
    for number, (name, x, y) in enumerate(net["vias"]):
        definition = layout["vias"][name]
        rects = [(rect[0], x + rect[1], y + rect[2], x + rect[3], y + rect[4]) for rect in definition["rects"]]
        shapes += [(*rect, "via metal") for rect in rects]
        vias.append({"name": name, "x": x, "y": y, "definition": definition,
                     "box": (min(rect[1] for rect in rects), min(rect[2] for rect in rects),
                             max(rect[3] for rect in rects), max(rect[4] for rect in rects)),
                     "number": number})
    via_index = defaultdict(list)
    for via in vias:
        x0, y0, x1, y1 = via["box"]
        for column in range(x0 // BIN_SIZE, x1 // BIN_SIZE + 1):
            for row in range(y0 // BIN_SIZE, y1 // BIN_SIZE + 1):
                via_index[via["definition"]["metals"], column, row].append(via)
    return ShapeIndex(shapes), via_index


def via_for(via_index, metals, x0, y0, x1, y1):
    """The placed via between two layers that a segment of the solution stands for.

    The solver puts the node of a wide wire on its centre line, so the ends of a via segment can
    lie outside the via. A via that holds both ends is taken first, then one that holds one end,
    then one that meets the box spanned by the ends, the nearest in each case.
    """
    low_x, high_x = min(x0, x1), max(x0, x1)
    low_y, high_y = min(y0, y1), max(y0, y1)
    candidates = {}
    for column in range(low_x // BIN_SIZE, high_x // BIN_SIZE + 1):
        for row in range(low_y // BIN_SIZE, high_y // BIN_SIZE + 1):
            for via in via_index.get((metals, column, row), []):
                candidates[via["number"]] = via

    def holds(box, x, y):
        return box[0] <= x <= box[2] and box[1] <= y <= box[3]

    middle_x = (x0 + x1) / 2
    middle_y = (y0 + y1) / 2
    found = []
    for via in candidates.values():
        box = via["box"]
        ends = holds(box, x0, y0) + holds(box, x1, y1)
        meets = box[0] <= high_x and low_x <= box[2] and box[1] <= high_y and low_y <= box[3]
        if ends or meets:
            distance = math.hypot(via["x"] - middle_x, via["y"] - middle_y)
            found.append((-ends, distance, via["number"], via))
    if not found:
        return None
    return min(found)[3]


# CURRENT FILES
SEGMENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


def current_path(folder, net):
    return os.path.join(folder, f"{net}.current.csv")


def read_segments(path, units, layers):
    """Segments of a current file as (layer0, x0, y0, layer1, x1, y1, amperes), in database units."""
    if not os.path.isfile(path):
        raise CheckError(f"current file {path} is missing")
    segments = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or [field.strip() for field in header] != SEGMENT_HEADER:
            raise CheckError(f"{path} does not start with the header {','.join(SEGMENT_HEADER)}")
        for number, row in enumerate(reader, start=2):
            if len(row) != 7:
                raise CheckError(f"{path} line {number} has {len(row)} fields, not 7")
            if row[0] not in layers or row[3] not in layers:
                raise CheckError(f"{path} line {number} names an unknown layer")
            try:
                x0, y0, x1, y1, amperes = (float(row[index]) for index in (1, 2, 4, 5, 6))
            except ValueError:
                raise CheckError(f"{path} line {number} has a field that is not a number")
            if not all(math.isfinite(value) for value in (x0, y0, x1, y1, amperes)):
                raise CheckError(f"{path} line {number} has a value that is not finite")
            segments.append((row[0], round(x0 * units), round(y0 * units),
                             row[3], round(x1 * units), round(y1 * units), amperes))
    if not segments:
        raise CheckError(f"{path} holds no segment")
    return segments


# SUPPLY PINS
def pin_side(pin, die):
    _, _, x0, y0, x1, y1 = pin
    if x0 <= die[0]:
        return "west"
    if x1 >= die[2]:
        return "east"
    if y0 <= die[1]:
        return "south"
    if y1 >= die[3]:
        return "north"
    return None


def pin_entry_width(pin, die):
    """Length of the pin side on the die edge, where the chip's wire lands."""
    _, _, x0, y0, x1, y1 = pin
    return y1 - y0 if pin_side(pin, die) in ("west", "east") else x1 - x0


def beyond(where, line, x, y):
    """Whether a point lies between the inner edge of the pins of one side and the die edge."""
    if where == "west":
        return x <= line
    if where == "east":
        return x >= line
    if where == "south":
        return y <= line
    return y >= line


def crossing_point(where, line, x0, y0, x1, y1):
    """Where a segment crosses the pin line of one side, as a position along that die edge."""
    if where in ("west", "east"):
        return y0 + (y1 - y0) * (line - x0) / (x1 - x0)
    return x0 + (x1 - x0) * (line - y0) / (y1 - y0)


def tap_currents(layout, net_name, segments):
    """Current that enters a net through each of its supply pins, in amperes.

    Between the die edge and the inner edge of the pins there is metal of the pin layer only, so
    no cell draws current there, and the current that crosses that line is the current of the pins.
    Each pin has a lead of its own up to the trunk, and the solver gives each lead its own line of
    nodes, so the segments that cross the line inside the span of a pin carry that pin's current.
    """
    units = layout["units"]
    pins = [pin for pin in layout["pins"] if pin[0] == net_name]
    if not pins:
        raise CheckError(f"net {net_name} has no supply pin in the DEF")
    sides = defaultdict(list)
    for pin in pins:
        where = pin_side(pin, layout["die"])
        if where is None:
            raise CheckError(f"a pin of {net_name} at ({pin[2]}, {pin[3]}) lies on no die edge")
        sides[where].append(pin)

    results = []
    for where, group in sides.items():
        layer = group[0][1]
        if any(pin[1] != layer for pin in group):
            raise CheckError(f"the {where} pins of {net_name} are on more than one layer")
        line = {"west": max(pin[4] for pin in group), "east": min(pin[2] for pin in group),
                "south": max(pin[5] for pin in group), "north": min(pin[3] for pin in group)}[where]
        along = (3, 5) if where in ("west", "east") else (2, 4)
        pin_amperes = [0.0] * len(group)
        pin_segments = [0] * len(group)
        for layer0, x0, y0, layer1, x1, y1, amperes in segments:
            first = beyond(where, line, x0, y0)
            second = beyond(where, line, x1, y1)
            for outer, outer_layer in ((first, layer0), (second, layer1)):
                if outer and outer_layer != layer:
                    raise CheckError(f"{net_name} has a node on {outer_layer} beyond the {where} pins")
            if first == second:
                continue
            # Every segment across the line must belong to exactly one pin, so that the pins of an
            # end add up to the end current.
            position = crossing_point(where, line, x0, y0, x1, y1)
            owners = [index for index, pin in enumerate(group) if pin[along[0]] <= position <= pin[along[1]]]
            if len(owners) != 1:
                raise CheckError(f"a segment of {net_name} crosses the {where} pin line at "
                                 f"{position / units:.3f} um, inside {len(owners)} pins, so the end current "
                                 f"cannot be divided between them")
            pin_amperes[owners[0]] += abs(amperes)
            pin_segments[owners[0]] += 1
        for index, pin in enumerate(group):
            if pin_segments[index] == 0:
                raise CheckError(f"no segment of {net_name} crosses the inner edge of the {where} pin from "
                                 f"{pin[along[0]] / units:.3f} to {pin[along[1]] / units:.3f} um, so its current "
                                 f"is not in the solution")
        for index, pin in enumerate(group):
            results.append({"pin": pin, "side": where, "amperes": pin_amperes[index],
                            "side_amperes": sum(pin_amperes), "segments": pin_segments[index]})
    return sorted(results, key=lambda result: (result["pin"][2], result["pin"][3]))
