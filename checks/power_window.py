#!/usr/bin/env python3
import argparse
import re
import sys

STRETCH = re.compile(r"^POWER WINDOW (\d+): edges (\d+) to (\d+), (\d+) edges, macros ([0-9,]+), "
                     r"(-?[0-9.]+) to (-?[0-9.]+) ns$")
NEIGHBOURS = re.compile(r"^POWER WINDOW (\d+): macros (\S+) at the edge before, (.+) at the edge after$")
END = re.compile(r"^POWER WINDOW END (\d+) stretches, (\d+) edges, macros ([0-9,]+), period ([0-9.]+) ns$")
FIGURE = re.compile(r"^FIGURE ([a-z][a-z0-9_]*) (-?[0-9.]+)$")
TOLERANCE_NS = 0.0005


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Holds each power window to the one stretch of the simulation in which exactly its macros are accessed.")
    parser.add_argument("--log", required=True, help="simulation log with the lines of checks/power_window.sv")
    parser.add_argument("--window", nargs=5, action="append", required=True,
                        metavar=("NAME", "FROM_NS", "TO_NS", "MACROS", "PERIOD_NS"),
                        help="a window's name, its bounds (times in ns, or the names of figures that the run prints), "
                             "its macros (comma-separated) and the period it was found at")
    return parser.parse_args()


def macro_set(text):
    return frozenset(int(number) for number in text.split(","))


def main():
    arguments = parse_arguments()
    try:
        with open(arguments.log) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"FAIL {arguments.log} unreadable: {error}")
        return 1

    stretches = {}
    neighbours = {}
    ends = []
    figures = {}
    for line in lines:
        if line.startswith("FIGURE "):
            if not (match := FIGURE.match(line)):
                print(f"FAIL unread line in {arguments.log}: {line}")
                return 1
            figures.setdefault(match.group(1), []).append(float(match.group(2)))
            continue
        if not line.startswith("POWER WINDOW"):
            continue
        if match := STRETCH.match(line):
            stretches[int(match.group(1))] = {
                "edges": (int(match.group(2)), int(match.group(3))), "length": int(match.group(4)),
                "macros": macro_set(match.group(5)), "from": float(match.group(6)), "to": float(match.group(7))}
        elif match := NEIGHBOURS.match(line):
            neighbours[int(match.group(1))] = (match.group(2), match.group(3))
        elif match := END.match(line):
            ends.append(match)
        else:
            print(f"FAIL unread line in {arguments.log}: {line}")
            return 1
    if len(ends) != 1:
        print(f"FAIL {arguments.log} has {len(ends)} end lines of the window report, one is needed")
        return 1
    end = ends[0]
    if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        print(f"FAIL the bench did not pass in {arguments.log}")
        return 1
    if int(end.group(1)) != len(stretches) or sorted(stretches) != list(range(1, len(stretches) + 1)):
        print(f"FAIL {arguments.log} reports {end.group(1)} stretches and prints {len(stretches)}")
        return 1
    if macro_set(end.group(3)) != frozenset(range(16)):
        print(f"FAIL the window report saw macros {end.group(3)}, not all 16")
        return 1
    period = float(end.group(4))

    status = 0
    for name, start, finish, macros, found_at in arguments.window:
        bounds = []
        for bound in (start, finish):
            try:
                bounds.append(float(bound))
            except ValueError:
                values = figures.get(bound, [])
                if len(values) != 1:
                    print(f"FAIL {name}: the run prints the figure {bound} {len(values)} times, once is needed")
                    break
                bounds.append(values[0])
        if len(bounds) != 2:
            status = 1
            continue
        start, finish = bounds
        if abs(float(found_at) - period) > 1e-6:
            print(f"FAIL {name}: the window was found at {found_at} ns and the simulation ran clk_core at {period:g} ns")
            status = 1
            continue
        wanted = macro_set(macros)
        matches = [number for number, stretch in stretches.items() if stretch["macros"] == wanted]
        if len(matches) != 1:
            print(f"FAIL {name}: {len(matches)} stretches in which exactly macros {macros} are accessed, one is needed")
            status = 1
            continue
        number = matches[0]
        stretch = stretches[number]
        before, after = neighbours.get(number, ("?", "?"))
        found = (f"stretch {number}, edges {stretch['edges'][0]} to {stretch['edges'][1]} ({stretch['length']} edges), "
                 f"{stretch['from']:.3f} to {stretch['to']:.3f} ns, macros {before} before and {after} after")
        if abs(stretch["from"] - start) > TOLERANCE_NS or abs(stretch["to"] - finish) > TOLERANCE_NS:
            print(f"FAIL {name}: the window {start:.3f} to {finish:.3f} ns is not the {found}")
            status = 1
            continue
        print(f"PASS {name}: macros {macros} alone, {found}")
    return status


if __name__ == "__main__":
    sys.exit(main())
