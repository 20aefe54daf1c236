#!/usr/bin/env python3
"""Splices the changed nets' wiring into the connected DEF and holds everything else to the start.

The connected DEF has the change's connections with the changed nets unrouted, and the scratch DEF
has those nets routed. The result must equal the start DEF in every section but NETS, and in NETS
in every net that the change leaves alone, wiring included. It writes the nets rerouted and the
wire length on each layer before and after.
"""

import argparse
import re
import sys
from pathlib import Path

ROUTE_LAYER = re.compile(r"^(Metal\d|TopMetal\d)$")


def split_def(text):
    """Head, the entries of NETS by name with their order, and the tail."""
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = text.index("END NETS")
    body = text[start.end():end]
    entries = {}
    order = []
    for chunk in re.split(r"(?m)^(?=\s*- )", body):
        if not chunk.strip():
            continue
        name = chunk.split()[1]
        entries[name] = chunk
        order.append(name)
    return text[:start.start()], start.group(0), entries, order, text[end:]


def wire_length(entry, units):
    """Wire length on each routing layer of one net entry, in um."""
    lengths = {}
    routing = entry.split("+ ROUTED", 1)
    if len(routing) < 2:
        return lengths
    for statement in re.split(r"\bNEW\b", routing[1]):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens or not ROUTE_LAYER.match(tokens[0]):
            continue
        layer = tokens[0]
        points = []
        index = 1
        while index < len(tokens):
            if tokens[index] == "RECT":
                index += 6
                continue
            if tokens[index] == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                previous = points[-1] if points else (0, 0)
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                points.append((x, y))
                index = close + 1
                continue
            index += 1
        for first, second in zip(points, points[1:]):
            lengths[layer] = lengths.get(layer, 0.0) + (abs(first[0] - second[0]) + abs(first[1] - second[1])) / units
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, help="the frozen routed DEF")
    parser.add_argument("--connected", required=True)
    parser.add_argument("--routed", required=True, help="the scratch session's DEF")
    parser.add_argument("--changed", required=True, help="changed nets, one a line")
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True, help="nets rerouted and wire by layer, TSV")
    args = parser.parse_args()

    start_text = Path(args.start).read_text()
    connected_text = Path(args.connected).read_text()
    routed_text = Path(args.routed).read_text()
    changed = set(Path(args.changed).read_text().split())
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", start_text).group(1))

    start_head, start_count, start_nets, start_order, start_tail = split_def(start_text)
    head, count_line, nets, order, tail = split_def(connected_text)
    _, _, routed_nets, _, _ = split_def(routed_text)

    problems = []
    for name in sorted(changed):
        if name not in routed_nets:
            problems.append(f"changed net {name} is not in the scratch DEF")
            continue
        if name not in nets:
            problems.append(f"changed net {name} is not in the connected DEF")
            continue
        connections = re.findall(r"\( (\S+) (\S+) \)", routed_nets[name].split("+ ROUTED")[0])
        expected = re.findall(r"\( (\S+) (\S+) \)", nets[name].split("+ ROUTED")[0])
        if sorted(connections) != sorted(expected):
            problems.append(f"changed net {name} has other pins in the scratch DEF")
        if len(connections) > 1 and "+ ROUTED" not in routed_nets[name]:
            problems.append(f"changed net {name} has pins but no wiring")
        nets[name] = routed_nets[name]

    # HELD TO THE START
    # The header's design name, units and rows, the components, pins and special nets, and every
    # net outside the change. A line that names the writer's version may differ.
    def strip_version(text):
        return re.sub(r"(?m)^#.*$", "", text)

    if strip_version(head) != strip_version(start_head):
        problems.append("the sections before NETS differ from the start")
    if strip_version(tail) != strip_version(start_tail):
        problems.append("the sections after NETS differ from the start")
    held = [name for name in start_order if name not in changed]
    differing = [name for name in held if nets.get(name) != start_nets[name]]
    for name in differing[:10]:
        problems.append(f"held net {name} differs from the start")
    if len(differing) > 10:
        problems.append(f"and {len(differing) - 10} more held nets differ")
    added = [name for name in order if name not in start_nets]
    unlisted = [name for name in added if name not in changed]
    if unlisted:
        problems.append(f"new nets outside the change: {' '.join(unlisted[:10])}")

    count = len(order)
    count_line = re.sub(r"\d+", str(count), count_line, count=1)
    Path(args.output).write_text(head + count_line + "".join(nets[name] for name in order) + tail)

    # WIRE BY LAYER
    before = {}
    after = {}
    for name in changed:
        for layer, length in wire_length(start_nets.get(name, ""), units).items():
            before[layer] = before.get(layer, 0.0) + length
        for layer, length in wire_length(nets[name], units).items():
            after[layer] = after.get(layer, 0.0) + length
    rerouted = sorted(name for name in changed if nets[name] != start_nets.get(name))
    lines = ["layer\tbefore_um\tafter_um\tchange_um"]
    for layer in sorted(set(before) | set(after)):
        lines.append(f"{layer}\t{before.get(layer, 0.0):.2f}\t{after.get(layer, 0.0):.2f}\t"
                     f"{after.get(layer, 0.0) - before.get(layer, 0.0):+.2f}")
    lines.append(f"nets_rerouted\t{len(rerouted)}\t\t")
    lines.append(f"nets_held\t{len(held) - len(differing)}\t\t")
    lines.append(f"nets_added\t{len(added)}\t\t")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        return 1
    print(f"splice: {len(rerouted)} nets rerouted ({len(added)} new), {len(held)} nets held unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
