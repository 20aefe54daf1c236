#!/usr/bin/env python3
import argparse
import math
import sys
from collections import defaultdict

import power_grid
from power_grid import CheckError


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Supply current density of every wire, cut and supply pin against the DC limits of the technology LEF.")
    parser.add_argument("--def", dest="def_path", required=True, help="layout whose supply wires carry the currents")
    parser.add_argument("--tech-lef", required=True, help="technology LEF with DCCURRENTDENSITY per layer")
    parser.add_argument("--macro-lef", action="append", default=[], help="LEF of a macro whose supply pins the grid reaches")
    parser.add_argument("--currents", required=True, help="folder of NET.current.csv files, in amperes")
    parser.add_argument("--power-factor", type=float, required=True, help="load over the power of the solution")
    parser.add_argument("--limit-share", type=float, required=True, help="share of the DC limit that may be used")
    return parser.parse_args()


def micron(value, units):
    return value / units


# Longest piece inside a cell's supply pin, in um: half a row of the kit's cells.
CELL_PIECE_LIMIT = 1.89


def rail_width(shapes, layer, x0, y0, x1, y1):
    """Width of the horizontal rail that one end of a short cell piece lies on, or None."""
    for x, y in ((x0, y0), (x1, y1)):
        width, _ = shapes.width(layer, x - 1, y, x + 1, y)
        if width is not None:
            return width
    return None


def judge_net(layout, layers, net_name, segments, factor):
    """Every wire piece, via and pin of one net, as (layer, kind, ratio, text), and notes."""
    units = layout["units"]
    shapes, vias = power_grid.net_geometry(layout, net_name)
    items = []
    via_current = defaultdict(float)
    via_of = {}
    unmatched = []
    landing = 0.0
    landing_count = 0
    lowest = min(layers, key=lambda layer: layers[layer]["level"] if layers[layer]["type"] == "ROUTING" else 1e9)
    cell_taps = 0
    known_rail = None
    for segment in segments:
        layer0, x0, y0, layer1, x1, y1, amperes = segment
        milliamperes = abs(amperes) * 1000.0 * factor
        if layer0 == layer1:
            if (x0, y0) == (x1, y1):
                unmatched.append(segment)
                continue
            width, via_only = shapes.width(layer0, x0, y0, x1, y1)
            # The solver joins each cell's supply node to its rail by a short piece inside the cell.
            # That piece carries one cell's current along the rail, so it is held to the rail's width.
            if width is None and layer0 == lowest:
                rail = rail_width(shapes, layer0, x0, y0, x1, y1)
                if rail is not None:
                    known_rail = rail
                elif math.hypot(x1 - x0, y1 - y0) <= CELL_PIECE_LIMIT * units:
                    rail = known_rail
                if rail is not None:
                    cell_taps += 1
                    density = milliamperes / micron(rail, units)
                    items.append((layer0, "cell", density / layers[layer0]["limit"],
                                  f"cell tap at ({micron(x0, units):.2f}, {micron(y0, units):.2f}) {milliamperes:.4f} mA "
                                  f"over the rail's {micron(rail, units):.2f} um = {density:.3f} mA/um, "
                                  f"limit {layers[layer0]['limit']:g}"))
                    continue
            if width is None:
                unmatched.append(segment)
                continue
            # A piece inside a via's landing only spreads the current between its cuts, which the
            # cut limit judges, so it is counted and not held to a wire width.
            if via_only:
                landing = max(landing, milliamperes)
                landing_count += 1
                continue
            limit = layers[layer0]["limit"]
            if limit is None:
                raise CheckError(f"{layer0} has no DCCURRENTDENSITY in the technology LEF")
            density = milliamperes / micron(width, units)
            where = f"({micron(x0, units):.2f}, {micron(y0, units):.2f}) to ({micron(x1, units):.2f}, {micron(y1, units):.2f})"
            items.append((layer0, "wire", density / limit,
                          f"{where} {milliamperes:.3f} mA over {micron(width, units):.2f} um = "
                          f"{density:.3f} mA/um, limit {limit:g}"))
        else:
            metals = tuple(sorted((layer0, layer1), key=lambda layer: layers[layer]["level"]))
            via = power_grid.via_for(vias, metals, x0, y0, x1, y1)
            if via is None:
                unmatched.append(segment)
                continue
            # The solver splits a via into pieces, and their magnitudes are added, which can only overstate.
            via_current[via["number"]] += milliamperes
            via_of[via["number"]] = via
    if unmatched:
        shown = "; ".join(f"{s[0]} ({micron(s[1], units):.3f}, {micron(s[2], units):.3f}) to "
                          f"{s[3]} ({micron(s[4], units):.3f}, {micron(s[5], units):.3f})" for s in unmatched[:3])
        raise CheckError(f"{len(unmatched)} segments of {net_name} have no length or lie on no wire, pin or via "
                         f"of the layout: {shown}")

    for number, milliamperes in via_current.items():
        via = via_of[number]
        cut_layer = via["definition"]["cut_layer"]
        limit = layers[cut_layer]["limit"]
        if limit is None:
            raise CheckError(f"{cut_layer} has no DCCURRENTDENSITY in the technology LEF")
        cuts = via["definition"]["cuts"]
        per_cut = milliamperes / cuts
        items.append((cut_layer, "via", per_cut / limit,
                      f"{via['name']} at ({micron(via['x'], units):.2f}, {micron(via['y'], units):.2f}) "
                      f"{milliamperes:.3f} mA over {cuts} cuts = {per_cut:.4f} mA per cut, limit {limit:g}"))

    notes = []
    if cell_taps:
        notes.append(f"{cell_taps} pieces from a cell's supply node to its rail are held to the rail's width")
    if landing_count:
        notes.append(f"{landing_count} pieces inside via landings are judged by their cuts alone, "
                     f"the largest carrying {landing:.3f} mA")
    for tap in power_grid.tap_currents(layout, net_name, segments):
        pin = tap["pin"]
        layer = pin[1]
        milliamperes = tap["amperes"] * 1000.0 * factor
        width = micron(power_grid.pin_entry_width(pin, layout["die"]), units)
        density = milliamperes / width
        items.append((layer, "pin", density / layers[layer]["limit"],
                      f"pin at ({micron(pin[2], units):.2f}, {micron(pin[3], units):.2f}) "
                      f"{milliamperes:.3f} mA over {width:.2f} um = {density:.3f} mA/um, "
                      f"limit {layers[layer]['limit']:g}"))
    return items, sorted(set(notes))


def main():
    arguments = parse_arguments()
    try:
        layers, lef_vias = power_grid.read_technology(arguments.tech_lef)
        layout = power_grid.read_layout(arguments.def_path, layers, lef_vias, arguments.macro_lef)
        worst_ratio = 0.0
        print(f"current density at {arguments.power_factor:g} times the power of the solution in {arguments.currents}, "
              f"against {100 * arguments.limit_share:.0f}% of the DC limits of {arguments.tech_lef}")
        print(f"{'net':<5} {'layer':<10} {'kind':<5} {'items':>6} {'worst':>7}  worst item")
        for net_name in sorted(layout["nets"]):
            segments = power_grid.read_segments(power_grid.current_path(arguments.currents, net_name),
                                                layout["units"], layers)
            items, notes = judge_net(layout, layers, net_name, segments, arguments.power_factor)
            groups = defaultdict(list)
            for item in items:
                groups[item[0], item[1]].append(item)
            order = sorted(groups, key=lambda key: (layers[key[0]]["level"], key[1]))
            for layer, kind in order:
                worst = max(groups[layer, kind], key=lambda item: item[2])
                worst_ratio = max(worst_ratio, worst[2])
                print(f"{net_name:<5} {layer:<10} {kind:<5} {len(groups[layer, kind]):>6} {100 * worst[2]:>6.2f}%  {worst[3]}")
            for note in notes:
                print(f"note: {net_name}: {note}")
    except CheckError as error:
        power_grid.fail(str(error))

    if worst_ratio > arguments.limit_share:
        power_grid.fail(f"current density reaches {100 * worst_ratio:.2f}% of the DC limit, "
                        f"above {100 * arguments.limit_share:.0f}%")
    print(f"PASS current density at most {100 * worst_ratio:.2f}% of the DC limit, "
          f"within {100 * arguments.limit_share:.0f}%")


if __name__ == "__main__":
    sys.exit(main())
