#!/usr/bin/env python3
import argparse
import difflib
import json
import math
import os
import re
import sys
import tomllib

INCLUDE = re.compile(r'^include\s*=\s*"([^"]+)"\s*(#.*)?$')
TABLE = re.compile(r"^\[\[?\s*([^\]]+?)\s*\]\]?\s*(#.*)?$")
KEY = re.compile(r"^\s*([A-Za-z0-9_-]+)\s*=")


class ConfigError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="A sign-off configuration with its includes inlined and only the power workload and the files changed.")
    parser.add_argument("--config", required=True, help="committed sign-off configuration")
    parser.add_argument("--workload", required=True, help="value of [power] workload")
    parser.add_argument("--window", nargs=2, metavar=("FROM_NS", "TO_NS"),
                        help="[power] from_ns and to_ns: two times, or the names of two figures that the run prints")
    parser.add_argument("--period-ns", type=float, help="clk_core period at which the window was found")
    parser.add_argument("--synth", required=True, help="value of [files] synth")
    parser.add_argument("--def", dest="def_path", required=True, help="value of [files] def")
    parser.add_argument("--gds", required=True, help="value of [files] gds")
    parser.add_argument("--output", required=True, help="configuration to write")
    return parser.parse_args()


# INLINING
def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise ConfigError(f"{path} unreadable: {error}")


def inlined(path, chain=()):
    """(top-level lines, table lines) of a file and everything it includes, includes first."""
    if path in chain:
        raise ConfigError(f"{path} includes itself through {' -> '.join(chain)}")
    lines = read_lines(path)
    first_table = next((index for index, line in enumerate(lines) if TABLE.match(line)), len(lines))
    top, tables = [], []
    included_tops, included_tables = [], []
    for line in lines[:first_table]:
        if line.startswith("include"):
            match = INCLUDE.match(line)
            if not match:
                raise ConfigError(f"{path}: include line not of the form include = \"FILE\": {line}")
            more_top, more_tables = inlined(match.group(1), chain + (path,))
            included_tops += more_top
            included_tables += more_tables
            continue
        top.append(line)
    tables = lines[first_table:]
    return top + included_tops, included_tables + tables


def table_keys(lines):
    """(table, key) of each line, None for lines that set no key."""
    table = ""
    result = []
    for line in lines:
        header = TABLE.match(line)
        if header:
            table = header.group(1)
            result.append(None)
            continue
        key = KEY.match(line)
        result.append((table, key.group(1)) if key and not line.lstrip().startswith("#") else None)
    return result


# WINDOW
FIGURE_NAME = re.compile(r"^[a-z][a-z0-9_]*$")


def window_bound(text):
    """A time in ns, or the name of a figure that the run prints."""
    if FIGURE_NAME.match(text):
        return text
    try:
        return float(text)
    except ValueError:
        return None


def toml_value(bound):
    return json.dumps(bound) if isinstance(bound, str) else repr(bound)


# CHANGES
def changed(lines, settings, window):
    """The lines with each setting of settings in place, and the window's keys after the workload."""
    keys = table_keys(lines)
    found = {place: 0 for place in settings}
    output = []
    for line, place in zip(lines, keys):
        if place in (("power", "from_ns"), ("power", "to_ns")):
            continue
        if place in settings:
            found[place] += 1
            output.append(f"{place[1]} = {settings[place]}")
            if place == ("power", "workload") and window is not None:
                output.append(f"from_ns = {toml_value(window[0])}")
                output.append(f"to_ns = {toml_value(window[1])}")
            continue
        output.append(line)
    for place, count in found.items():
        if count != 1:
            raise ConfigError(f"[{place[0]}] {place[1]} is set {count} times in the committed configuration, "
                              f"once is needed to change it")
    return output


def without(lines, places):
    return [line for line, place in zip(lines, table_keys(lines)) if place not in places]


def main():
    arguments = parse_arguments()
    if os.path.exists(arguments.output):
        os.remove(arguments.output)
    if arguments.window is not None:
        start, end = (window_bound(text) for text in arguments.window)
        if isinstance(start, str) and isinstance(end, str):
            if start == end:
                print(f"FAIL the window's bounds are both the figure {start}")
                return 1
        elif not (isinstance(start, float) and isinstance(end, float)
                  and math.isfinite(start) and math.isfinite(end) and 0 <= start < end):
            print(f"FAIL the window {arguments.window[0]} to {arguments.window[1]} is neither a stretch of time in ns "
                  f"nor two figure names")
            return 1
        arguments.window = (start, end)
    settings = {
        ("power", "workload"): json.dumps(arguments.workload),
        ("files", "synth"): json.dumps(arguments.synth),
        ("files", "def"): json.dumps(arguments.def_path),
        ("files", "gds"): json.dumps(arguments.gds),
    }
    places = set(settings) | {("power", "from_ns"), ("power", "to_ns")}
    try:
        top, tables = inlined(arguments.config)
        committed = top + tables
        lines = changed(committed, settings, arguments.window)
        header = (f"# Generated by make power-runs (checks/power_config.py) from {arguments.config} and the files "
                  f"it includes; do not edit.")
        text = "\n".join([header] + lines) + "\n"

        # Each change took
        try:
            config = tomllib.loads(text)
        except tomllib.TOMLDecodeError as error:
            raise ConfigError(f"the configuration does not read as TOML: {error}")
        power = config.get("power", {})
        files = config.get("files", {})
        wanted = [("[power] workload", power.get("workload"), arguments.workload),
                  ("[files] synth", files.get("synth"), arguments.synth),
                  ("[files] def", files.get("def"), arguments.def_path),
                  ("[files] gds", files.get("gds"), arguments.gds)]
        if arguments.window is None:
            wanted += [("[power] from_ns", power.get("from_ns"), None), ("[power] to_ns", power.get("to_ns"), None)]
        else:
            wanted += [("[power] from_ns", power.get("from_ns"), arguments.window[0]),
                       ("[power] to_ns", power.get("to_ns"), arguments.window[1])]
        for name, value, expected in wanted:
            if value != expected:
                raise ConfigError(f"{name} reads {value!r}, not {expected!r}")

        # No other line differs
        difference = list(difflib.unified_diff(without(committed, places), without(lines, places),
                                               "committed", "generated", lineterm="", n=0))
        if difference:
            raise ConfigError("lines other than the power workload and the files differ: "
                              + " | ".join(difference[2:6]))

        # The window holds for the period at which it was found
        if arguments.period_ns is not None:
            design_path = config.get("design")
            try:
                with open(design_path) as handle:
                    period = float(json.load(handle)["clocks"][0]["period_ns"])
            except (OSError, TypeError, KeyError, IndexError, ValueError) as error:
                raise ConfigError(f"no clock period in the design file {design_path!r}: {error}")
            if abs(period - arguments.period_ns) > 1e-9:
                raise ConfigError(f"the window was found at {arguments.period_ns:g} ns and {design_path} gives "
                                  f"{period:g} ns")
    except ConfigError as error:
        print(f"FAIL {arguments.output}: {error}")
        return 1

    directory = os.path.dirname(arguments.output)
    if directory:
        os.makedirs(directory, exist_ok=True)
    with open(arguments.output, "w") as handle:
        handle.write(text)
    if arguments.window is None:
        window = ""
    elif isinstance(arguments.window[0], str):
        window = f", from the figure {arguments.window[0]} to the figure {arguments.window[1]}"
    else:
        window = f", {arguments.window[0]:.3f} to {arguments.window[1]:.3f} ns"
    print(f"PASS {arguments.output}: {arguments.config} with workload {arguments.workload}{window} on {arguments.def_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
