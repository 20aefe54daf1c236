#!/usr/bin/env python3
"""Derives a functional ECO from two synthesized netlists of the same block.

Every register, clock gate enable, macro input and output port of the patched netlist is
compared with the frozen netlist by random simulation over named leaves (input ports, register
and macro outputs), which both netlists share by name. Where an endpoint's function differs,
or the endpoint is new, its fan-in cone is copied from the patched netlist, down to nets whose
function some net of the frozen netlist already has, and which the routed netlist still holds
by name. The result is a change list for the ECO stage.
"""

import argparse
import hashlib
import json
import re
import sys

WIDTH = 1536
MASK = (1 << WIDTH) - 1

BUFFER_MASTERS = re.compile(r"^sg13g2_buf_\d+$")


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            name = match.group(1)
            body = group_body(text, match.end() - 1)
            sequential = bool(re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b", body))
            pins = {}
            for pin in re.finditer(r'\b(?:pin|bus)\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                pin_body = group_body(body, pin.end() - 1)
                top = re.sub(r"\{[^{}]*\}", "", pin_body)
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", top)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', top)
                pins[pin.group(1)] = {
                    "direction": direction.group(1) if direction else "input",
                    "function": function.group(1) if function else None,
                }
            cells[name] = {"sequential": sequential, "pins": pins}
    return cells


def group_body(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise ValueError("unbalanced braces in a Liberty file")


def direction(library, master, pin):
    return library[master]["pins"][pin.split("[")[0]]["direction"]


def compile_function(function, inputs):
    expression = function.replace("!", " ~ ").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b1\b", "MASK", expression)
    expression = re.sub(r"\b0\b", "0", expression)
    # juxtaposed operands are an AND in Liberty
    expression = re.sub(r"(\w|\))\s+(?=[\w(~])", r"\1 & ", expression)
    names = set(re.findall(r"[A-Za-z_]\w*", expression)) - {"MASK"}
    unknown = names - set(inputs)
    if unknown:
        raise ValueError(f"function '{function}' names unknown pins {sorted(unknown)}")
    code = compile(expression.strip(), function, "eval")
    return code


# NETLIST
class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.ports = {}
        for port_direction, width, names in re.findall(
                r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            for name in names.split(","):
                name = name.strip()
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = port_direction
                else:
                    self.ports[name] = port_direction
        self.cells = {}
        body = text.split(");", 1)[1]
        for master, name, connections in re.findall(
                r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", body, re.M | re.S):
            if master in ("input", "output", "wire", "module", "assign"):
                continue
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", connections, re.S):
                if net.startswith("{"):
                    bits = [clean(bit) for bit in net.strip("{} \n").split(",")]
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                elif net:
                    pins[pin] = clean(net)
            self.cells[clean(name)] = (master, pins)

    def index(self, library):
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            if master not in library:
                raise ValueError(f"cell {name}: master {master} is in no Liberty file")
            for pin, net in pins.items():
                if direction(library, master, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


# SIMULATION
# Each leaf gets a third of its bits at an even chance, a third mostly 1 and a third mostly 0, so
# that deep AND and OR terms, which uniform patterns leave constant, still toggle.
def leaf_value(key):
    part = WIDTH // 3
    digest = hashlib.shake_256(key.encode()).digest(7 * part // 8)
    words = [int.from_bytes(digest[i * part // 8:(i + 1) * part // 8], "little") for i in range(7)]
    even = words[0]
    mostly_one = words[1] | words[2] | words[3]
    mostly_zero = words[4] & words[5] & words[6]
    return even | (mostly_one << part) | (mostly_zero << (2 * part))


class Simulator:
    def __init__(self, netlist, library, leaves=None, mask=MASK):
        self.netlist = netlist
        self.library = library
        self.values = {}
        self.functions = {}
        # leaves: values that replace the random patterns, by support name, for an exhaustive run
        self.leaves = leaves
        self.mask = mask

    def leaf(self, key, name):
        if self.leaves is not None:
            return self.leaves.get(name, 0)
        return leaf_value(key)

    def support(self, net):
        """Leaves that a net's cone reaches, as names."""
        if not hasattr(self, "supports"):
            self.supports = {}
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.supports:
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.supports[current] = frozenset([current]) if current in self.netlist.ports else frozenset()
                continue
            cell, pin = driver
            master, pins = self.netlist.cells[cell]
            if self.is_leaf_cell(master):
                self.supports[current] = frozenset([f"{cell}:{pin}"])
                continue
            inputs = [n for p, n in pins.items() if direction(self.library, master, p) != "output"]
            if not expanded:
                stack.append((current, True))
                stack.extend((n, False) for n in inputs if n not in self.supports)
                continue
            result = set()
            for n in inputs:
                result |= self.supports[n]
            self.supports[current] = frozenset(result)
        return self.supports[net]

    def is_leaf_cell(self, master):
        entry = self.library[master]
        return entry["sequential"] or not any(
            pin["function"] for pin in entry["pins"].values() if pin["direction"] == "output")

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.values[current] = self.leaf("port:" + current, current) if current in self.netlist.ports else 0
                stack.pop()
                continue
            cell, pin = driver
            master, pins = self.netlist.cells[cell]
            if self.is_leaf_cell(master):
                self.values[current] = self.leaf(f"cell:{cell}:{pin}", f"{cell}:{pin}")
                stack.pop()
                continue
            inputs = [p for p, d in self.library[master]["pins"].items() if d["direction"] != "output"]
            missing = [pins[p] for p in inputs if p in pins and pins[p] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            key = (master, pin)
            if key not in self.functions:
                self.functions[key] = compile_function(self.library[master]["pins"][pin]["function"], inputs)
            scope = {p: self.values.get(pins.get(p), 0) for p in inputs}
            scope["MASK"] = self.mask
            self.values[current] = eval(self.functions[key], {}, scope) & self.mask
            stack.pop()
        return self.values[net]


# EXHAUSTIVE COMPARISON
# Random patterns rarely meet a term that needs many leaves at once, such as one address decoded
# from ten register bits and a handshake, so an endpoint that they find unchanged is compared over
# every assignment of its leaves where the two cones together read at most EXHAUSTIVE_LEAVES.
EXHAUSTIVE_LEAVES = 18


def exhaustive_patterns(names):
    """Values of the leaves that together run through every assignment, and their mask."""
    size = 1 << len(names)
    mask = (1 << size) - 1
    values = {}
    for index, name in enumerate(names):
        block = (1 << (1 << index)) - 1
        period = 1 << (index + 1)
        pattern = block << (1 << index)
        word = 0
        for start in range(0, size, period):
            word |= pattern << start
        values[name] = word & mask
    return values, mask


def exhaustive_equal(first_sim, first_net, second_sim, second_net, key=lambda name: name,
                     limit=EXHAUSTIVE_LEAVES):
    """True or False where the cones are small enough to compare exhaustively, else None. Leaves
    of the two netlists are matched by key."""
    first_leaves = {key(name): name for name in first_sim.support(first_net)}
    second_leaves = {key(name): name for name in second_sim.support(second_net)}
    names = sorted(set(first_leaves) | set(second_leaves))
    if len(names) > limit:
        return None
    values, mask = exhaustive_patterns(names)
    first = Simulator(first_sim.netlist, first_sim.library,
                      {first_leaves[k]: values[k] for k in first_leaves}, mask).value(first_net)
    second = Simulator(second_sim.netlist, second_sim.library,
                       {second_leaves[k]: values[k] for k in second_leaves}, mask).value(second_net)
    return first == second


# ENDPOINTS
def endpoints(netlist, library):
    """Pins whose function matters: every input pin of a leaf cell, and output ports."""
    points = {}
    for name, (master, pins) in netlist.cells.items():
        entry = library[master]
        if not (entry["sequential"] or master.startswith("RM_")):
            continue
        for pin, net in pins.items():
            if direction(library, master, pin) != "output":
                points[(name, pin)] = net
    for port, port_direction in netlist.ports.items():
        if port_direction == "output":
            points[("port", port)] = port
    return points


# A net is taken again if its function toggles in each third of the patterns. A term that stays
# constant in one of them says too little of the function, and is taken again only from a net
# that reads the same leaves.
def toggles(value):
    part = WIDTH // 3
    for index in range(3):
        word = (value >> (index * part)) & ((1 << part) - 1)
        if word == 0 or word == (1 << part) - 1:
            return False
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--frozen", required=True, help="synthesis of the frozen RTL")
    parser.add_argument("--patched", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--routed", required=True, help="netlist of the routed frozen layout")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--output", required=True, help="change list, JSON")
    parser.add_argument("--tcl", required=True, help="the same change list as Tcl variables")
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    frozen = Netlist(args.frozen)
    patched = Netlist(args.patched)
    routed = Netlist(args.routed)
    for netlist in (frozen, patched, routed):
        netlist.index(library)
    routed_nets = set(routed.driver) | set(routed.loads) | set(routed.ports)
    frozen_sim = Simulator(frozen, library)
    patched_sim = Simulator(patched, library)

    frozen_points = endpoints(frozen, library)
    patched_points = endpoints(patched, library)
    clock_pins = {"CLK", "GATE_N"}

    # CHANGED ENDPOINTS
    changed = []
    added_registers = []
    for key, net in sorted(patched_points.items()):
        cell, pin = key
        if cell != "port" and cell not in frozen.cells:
            if cell not in [name for name, _ in added_registers]:
                added_registers.append((cell, patched.cells[cell][0]))
            continue
        if pin in clock_pins:
            continue
        if key not in frozen_points:
            raise SystemExit(f"endpoint {cell}/{pin} of the patched netlist is not in the frozen one")
        if patched_sim.value(net) != frozen_sim.value(frozen_points[key]):
            changed.append(key)
        elif any(leaf.split(":")[0] not in frozen.cells and leaf not in frozen.ports
                 for leaf in patched_sim.support(net)):
            changed.append(key)
        elif exhaustive_equal(frozen_sim, frozen_points[key], patched_sim, net) is False:
            changed.append(key)
    removed_registers = sorted(name for name, (master, _) in frozen.cells.items()
                               if library[master]["sequential"] and name not in patched.cells)

    # A removed register's output may still reach endpoints of the routed netlist whose function
    # does not depend on it. Those endpoints are rebuilt too, and no net that it reaches is used
    # again, so that nothing is left reading the removed register.
    tainted = set()
    stack = [net for name in removed_registers for pin, net in routed.cells[name][1].items()
             if direction(library, routed.cells[name][0], pin) == "output"]
    while stack:
        net = stack.pop()
        if net in tainted:
            continue
        tainted.add(net)
        for cell, pin in routed.loads.get(net, []):
            master, pins = routed.cells[cell]
            if library[master]["sequential"] or master.startswith("RM_"):
                continue
            stack.extend(n for p, n in pins.items() if direction(library, master, p) == "output")
    for name, (master, pins) in sorted(routed.cells.items()):
        if not (library[master]["sequential"] or master.startswith("RM_")) or name in removed_registers:
            continue
        for pin, net in pins.items():
            key = (name, pin)
            if net in tainted and pin != "SCD" and key in patched_points and key not in changed:
                if direction(library, master, pin) != "output":
                    changed.append(key)
    changed.sort()

    # FUNCTION BY NET
    frozen_by_value = {}
    for net in sorted(set(frozen.driver) | set(frozen.ports)):
        if net not in routed_nets or net in tainted:
            continue
        value = frozen_sim.value(net)
        frozen_by_value.setdefault(value, []).append(net)
    # A register that synthesis sized differently keeps the routed cell, since only its drive
    # strength differs.
    resized = 0
    for name, (master, _) in patched.cells.items():
        if name in frozen.cells and frozen.cells[name][0] != master and library[master]["sequential"]:
            if re.sub(r"_\d+$", "", master) != re.sub(r"_\d+$", "", frozen.cells[name][0]):
                raise SystemExit(f"register {name} changed from {frozen.cells[name][0]} to {master}")
            resized += 1

    # CONE COPIES
    new_cells = []
    made = {}
    counter = [0]

    def reference(net):
        if net in made:
            return made[net]
        driver = patched.driver.get(net)
        if driver is not None:
            cell, pin = driver
            master = patched.cells[cell][0]
            if cell not in frozen.cells and patched_sim.is_leaf_cell(master):
                made[net] = {"new": net}
                return made[net]
        value = patched_sim.value(net)
        for candidate in frozen_by_value.get(value, []):
            if toggles(value) or frozen_sim.support(candidate) == patched_sim.support(net):
                made[net] = {"net": candidate}
                return made[net]
        if driver is None:
            raise SystemExit(f"net {net} has no driver and no counterpart in the frozen netlist")
        cell, pin = driver
        master, pins = patched.cells[cell]
        if patched_sim.is_leaf_cell(master):
            raise SystemExit(f"leaf {cell}/{pin} of the patched netlist has no counterpart")
        inputs = {}
        for input_pin, input_net in sorted(pins.items()):
            if direction(library, master, input_pin) != "output":
                inputs[input_pin] = reference(input_net)
        counter[0] += 1
        name = f"eco_bist_{counter[0]}"
        out = f"eco_bist_net_{counter[0]}"
        new_cells.append({"name": name, "master": master, "source": cell, "inputs": inputs,
                          "output": pin, "net": out})
        made[net] = {"new": out}
        return made[net]

    reconnect = []
    for cell, pin in changed:
        net = patched_points[(cell, pin)]
        reconnect.append({"inst": cell, "pin": pin, "to": reference(net)})

    registers = []
    for name, master in added_registers:
        pins = patched.cells[name][1]
        entry = {"name": name, "master": master, "pins": {}}
        for pin, net in sorted(pins.items()):
            if direction(library, master, pin) == "output":
                entry["pins"][pin] = {"new": net}
            elif pin in clock_pins:
                entry["pins"][pin] = {"clock": net, "peers": peers(patched, net, pin, name)}
            elif pin == "RESET_B":
                entry["pins"][pin] = {"reset": reference(net), "peers": peers(patched, net, pin, name)}
            else:
                entry["pins"][pin] = reference(net)
        registers.append(entry)

    change = {
        "generated_by": "eco/netlist_diff.py",
        "frozen": args.frozen,
        "patched": args.patched,
        "changed_endpoints": [f"{cell}/{pin}" for cell, pin in changed],
        "removed_registers": removed_registers,
        "registers": registers,
        "cells": new_cells,
        "reconnect": reconnect,
    }
    with open(args.output, "w") as out:
        json.dump(change, out, indent=1)
    write_tcl(change, args.tcl)
    print(f"netlist_diff: {len(changed)} changed endpoints, {len(registers)} new registers, "
          f"{len(removed_registers)} removed registers, {len(new_cells)} new cells, "
          f"{resized} registers of another drive strength kept")
    for cell, pin in changed:
        print(f"  changed {cell}/{pin}")
    for entry in registers:
        print(f"  new register {entry['name']} ({entry['master']})")
    for name in removed_registers:
        print(f"  removed register {name}")


def tcl_reference(reference):
    for kind in ("net", "new"):
        if kind in reference:
            return [kind, reference[kind]]
    if "clock" in reference:
        return ["clock", reference["clock"], reference["peers"]]
    return ["reset"] + tcl_reference(reference["reset"])[1:] + [reference["peers"]]


def tcl_word(value):
    if isinstance(value, list):
        return "{" + " ".join(tcl_word(item) for item in value) + "}"
    text = str(value)
    if re.search(r"[{}\\]", text):
        raise ValueError(f"name {text} cannot be written as a Tcl word")
    return "{" + text + "}"


def write_tcl(change, path):
    lines = [f"# Generated by eco/netlist_diff.py from {change['frozen']} and {change['patched']}."]
    lines.append("set eco_removed_registers " + tcl_word(change["removed_registers"]))
    cells = [[cell["name"], cell["master"], cell["output"], cell["net"], cell["source"],
              [[pin] + tcl_reference(ref) for pin, ref in cell["inputs"].items()]]
             for cell in change["cells"]]
    lines.append("set eco_cells " + tcl_word(cells))
    registers = [[entry["name"], entry["master"],
                  [[pin] + tcl_reference(ref) for pin, ref in entry["pins"].items()]]
                 for entry in change["registers"]]
    lines.append("set eco_registers " + tcl_word(registers))
    reconnect = [[item["inst"], item["pin"]] + tcl_reference(item["to"]) for item in change["reconnect"]]
    lines.append("set eco_reconnect " + tcl_word(reconnect))
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def peers(netlist, net, pin, own):
    """Registers of the frozen design that share a clock or reset net with a new register."""
    return sorted(cell for cell, p in netlist.loads.get(net, []) if p == pin and cell != own)


if __name__ == "__main__":
    sys.exit(main())
