#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys

# Sign-off and this timer read the same extraction and constraints, so a larger gap means that
# they timed different inputs.
TOLERANCE_NS = 0.005

HEADER_KEYS = ["layout", "parasitics", "constraints", "clock", "units_per_micron", "unannotated_drivers",
               "startpoint", "endpoint", "launch_latency", "capture_edge", "capture_latency", "uncertainty", "crpr",
               "setup_time", "arrival", "required", "slack"]
CELL_FIELDS = ["instance", "master", "input", "output", "x", "y", "orient", "wire", "delay", "arrival"]


def read_table(path):
    header, cells, endpoints = {}, [], []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] in HEADER_KEYS and len(fields) == 2:
                header[fields[0]] = fields[1]
            elif fields[0] == "cell" and len(fields) == len(CELL_FIELDS) + 1:
                cells.append(dict(zip(CELL_FIELDS, fields[1:])))
            elif fields[0] == "next" and len(fields) == 5:
                endpoints.append({"endpoint": fields[2], "startpoint": fields[3], "slack": float(fields[4])})
            else:
                sys.exit(f"{path}:{number}: cannot read the line: {line.strip()}")
    missing = [key for key in HEADER_KEYS if key not in header]
    if missing:
        sys.exit(f"{path} lacks {', '.join(missing)}")
    if len(cells) < 2 or cells[-1]["output"] != "-":
        sys.exit(f"{path} holds no path that ends at a capture register")
    if not endpoints:
        sys.exit(f"{path} holds no further endpoint")
    return header, cells, endpoints


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# Placement of the named components in a DEF: (master, x, y, orientation) in database units.
def placements(path, names):
    found = {}
    component = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    in_components = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            if not in_components:
                in_components = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                return found
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            match = component.search(statement)
            statement = ""
            if match and unescape(match.group(1)) in names:
                name, master, x, y, orient = match.groups()
                found[unescape(name)] = (master, int(x), int(y), orient)
    sys.exit(f"{path} has no complete COMPONENTS section")


def signoff_slack(path, clock, end_instance):
    with open(path) as handle:
        text = handle.read()
    for block in re.split(r"^Startpoint: ", text, flags=re.M)[1:]:
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (\S+)", block, re.M)
        slack = re.search(r"^\s+(-?\d+\.\d+)\s+slack \(", block, re.M)
        if not (end and group and slack):
            sys.exit(f"{path}: cannot read a path of the report")
        if group.group(1) == clock and end.group(1) == end_instance:
            return float(slack.group(1))
    sys.exit(f"{path} lists no {clock} path to {end_instance}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def list_table(title, header, rows):
    out = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        out.append(f"   * - {row[0]}")
        out += [f"     - {value}" for value in row[1:]]
    out.append("")
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True)
    parser.add_argument("--frozen-def", required=True)
    parser.add_argument("--signoff-report", required=True)
    parser.add_argument("--target", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    header, cells, endpoints = read_table(args.table)
    unit = int(header["units_per_micron"])
    clock = header["clock"]
    layout = header["layout"]
    slack = float(header["slack"])

    frozen = placements(args.frozen_def, {cell["instance"] for cell in cells})
    start_cells = 0
    start_wire = 0.0
    for cell in cells:
        here = (cell["master"], int(cell["x"]), int(cell["y"]), cell["orient"])
        cell["frozen"] = frozen.get(cell["instance"]) == here
        if cell["frozen"]:
            start_cells += 1
            start_wire += float(cell["wire"]) if cell["wire"] != "-" else 0.0

    end_instance = header["endpoint"].rsplit("/", 1)[0]
    reference = signoff_slack(args.signoff_report, clock, end_instance)
    difference = slack - reference
    if abs(difference) > TOLERANCE_NS:
        sys.exit(f"slack {slack:+.4f} ns differs from sign-off's {reference:+.4f} ns by more than "
                 f"{TOLERANCE_NS * 1000:.0f} ps")

    def place(cell):
        return int(cell["x"]) / unit, int(cell["y"]) / unit

    first, last = place(cells[0]), place(cells[-1])
    span = abs(last[0] - first[0]) + abs(last[1] - first[1])
    route = sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in zip(map(place, cells), map(place, cells[1:])))
    wire_total = sum(float(cell["wire"]) for cell in cells if cell["wire"] != "-")
    cell_total = sum(float(cell["delay"]) for cell in cells if cell["delay"] != "-")

    out = [f".. Generated by make {args.target} from the layout final.def {sha256(layout)[:8]} ({layout}) and the "
           f"parasitics {header['parasitics']}; do not edit.", ""]
    out.append(f"The worst {clock} setup path in mode {args.mode} at {args.corner} runs from "
               f"``{header['startpoint']}`` to ``{header['endpoint']}`` with a slack of {slack:+.4f} ns. Sign-off's "
               f"setup.rpt reads {reference:+.4f} ns for it, {difference * 1000:+.1f} ps apart. Times are in ns "
               "and places in um, at the lower left corner of each cell.")
    out.append("")
    out.append(f"The clock reaches the launch register {float(header['launch_latency']):.4f} after its edge, and the "
               f"capture register {float(header['capture_latency']):.4f} after the capture edge at "
               f"{float(header['capture_edge']):.4f}. The capture side loses "
               f"{float(header['uncertainty']):.4f} to uncertainty and {float(header['setup_time']):.4f} to the "
               f"setup time, and gains {float(header['crpr']):.4f} of pessimism removal. From the clock pin of "
               f"the launch register the path spends {cell_total:.4f} in cells and {wire_total:.4f} in wires.")
    out.append("")
    out.append(f"{start_cells} of the {len(cells)} cells are start cells, placed as in the release 1.2 layout, "
               f"and their input wires add up to {start_wire:.4f}. The endpoint lies {span:.1f} um from the "
               f"start point (x plus y), and the path covers {route:.1f} um from cell to cell.")
    out.append("")

    rows = []
    for cell in cells:
        x, y = place(cell)
        name = f"{cell['instance']} ({cell['input']}"
        name += f" to {cell['output']})" if cell["output"] != "-" else ")"
        rows.append([f"``{name}``", cell["master"], "yes" if cell["frozen"] else "no", f"{x:.2f}", f"{y:.2f}",
                     cell["wire"], cell["delay"], cell["arrival"]])
    out += list_table("Worst setup path",
                      ["cell", "master", "start cell", "x", "y", "wire delay", "cell delay", "arrival"], rows)

    rows = [[f"``{entry['endpoint']}``", f"``{entry['startpoint']}``", f"{entry['slack']:+.4f}"]
            for entry in endpoints]
    out += list_table(f"Next {len(endpoints)} endpoints of {clock} by setup slack",
                      ["endpoint", "start point", "slack"], rows)

    with open(args.output, "w") as handle:
        handle.write("\n".join(out))
    print(f"{args.output}: slack {slack:+.4f} ns, sign-off {reference:+.4f} ns, {start_cells} of {len(cells)} "
          f"cells are start cells")


if __name__ == "__main__":
    main()
