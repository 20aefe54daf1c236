#!/usr/bin/env python3
"""Resolves the spare cell change table against the routed frozen netlist and checks it.

Each term of the table is found by function among the nets of the routed netlist, each pin row
is turned into a connection, and the changed netlist is compared with the synthesis of the
patched RTL at every endpoint that the change touches, over every assignment of the endpoint's
leaves. The connections go to the ECO stage as Tcl, the used spares to the floorplan check, and
the table to the run record.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_diff as nd  # noqa: E402

LEAF_NAME = re.compile(r"\{([^}]+)\}")
TERM_LEAVES = 16


def read_table(path):
    terms, registers, pins = {}, {}, []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        kind = fields[0]
        if kind == "term" and len(fields) == 4:
            terms[fields[1]] = {"expression": fields[2], "meaning": fields[3]}
        elif kind == "register" and len(fields) == 3:
            registers[fields[1]] = fields[2]
        elif kind == "pin" and len(fields) == 5:
            pins.append({"inst": fields[1], "pin": fields[2], "connection": fields[3], "meaning": fields[4],
                         "line": number})
        else:
            raise SystemExit(f"{path}:{number}: cannot read the row")
    return terms, registers, pins


def read_positions(def_path):
    """Lower-left corners of the placed components, in um."""
    text = Path(def_path).read_text()
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    positions = {}
    for match in re.finditer(r"^\s*- (\S+) \S+[^;]*?\( (-?\d+) (-?\d+) \)", text[start:end], re.M):
        name = match.group(1).replace("\\", "")
        positions[name] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return positions


def register_leaves(netlist, library):
    """Register base names (without the synthesis suffix) to their support names."""
    leaves = {}
    for name, (master, pins) in netlist.cells.items():
        if library[master]["sequential"] and "Q" in pins:
            leaves[name.split("$")[0]] = f"{name}:Q"
    return leaves


def evaluate_term(expression, leaf_names, values, mask):
    code = re.sub(r"~\s*\{([^}]+)\}", lambda match: f"(MASK ^ V[{leaf_names.index(match.group(1))}])", expression)
    code = LEAF_NAME.sub(lambda match: f"V[{leaf_names.index(match.group(1))}]", code)
    if "~" in code:
        raise SystemExit(f"expression {expression}: ~ stands only before a leaf")
    return eval(code, {}, {"V": [values[name] for name in leaf_names], "MASK": mask}) & mask


def resolve_terms(terms, routed, library, simulator, leaves_by_register):
    """Every net of the routed netlist that carries each term, as (net, inverted)."""
    found = {}
    all_nets = sorted(set(routed.driver) | set(routed.ports))
    for name, term in terms.items():
        names = LEAF_NAME.findall(term["expression"])
        support_names = []
        for leaf in names:
            if leaf in routed.ports:
                support_names.append(leaf)
            elif leaf in leaves_by_register:
                support_names.append(leaves_by_register[leaf])
            else:
                raise SystemExit(f"term {name}: {leaf} is no port or register of the routed netlist")
        if len(support_names) > TERM_LEAVES:
            raise SystemExit(f"term {name} reads {len(support_names)} leaves, over {TERM_LEAVES}")
        values, mask = nd.exhaustive_patterns(support_names)
        target = evaluate_term(term["expression"], names, {n: values[s] for n, s in zip(names, support_names)}, mask)
        allowed = set(support_names)
        matches = []
        for net in all_nets:
            support = simulator.support(net)
            if not support or not support <= allowed:
                continue
            value = nd.Simulator(routed, library, values, mask).value(net)
            if value == target:
                matches.append((net, False))
            elif value == mask ^ target:
                matches.append((net, True))
        if not matches:
            raise SystemExit(f"term {name}: no net of the routed netlist carries it")
        found[name] = matches
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--table", required=True)
    parser.add_argument("--routed", required=True, help="netlist of the routed frozen layout")
    parser.add_argument("--def", dest="def_path", required=True, help="the routed frozen layout")
    parser.add_argument("--patched", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--used", required=True, help="used spares, one row a pin")
    parser.add_argument("--report", required=True, help="the change table as reStructuredText")
    args = parser.parse_args()

    terms, registers, pins = read_table(args.table)
    library = nd.read_liberty(args.liberty)
    routed = nd.Netlist(args.routed)
    patched = nd.Netlist(args.patched)
    routed.index(library)
    patched.index(library)
    positions = read_positions(args.def_path)
    simulator = nd.Simulator(routed, library)
    leaves_by_register = register_leaves(routed, library)
    candidates = resolve_terms(terms, routed, library, simulator, leaves_by_register)

    # CONNECTIONS
    # A term takes the nearest net that still has room for one more load under the library's
    # fanout limit, counting the loads that earlier rows have added.
    fanout_limit = max_fanout(args.liberty)
    added_loads = {}
    connections = []
    chosen = {}
    for row in pins:
        inst, pin, connection = row["inst"], row["pin"], row["connection"]
        if inst not in routed.cells:
            raise SystemExit(f"line {row['line']}: no cell {inst} in the routed netlist")
        master, inst_pins = routed.cells[inst]
        if pin.split("[")[0] not in library[master]["pins"]:
            raise SystemExit(f"line {row['line']}: {master} has no pin {pin}")
        kind, _, value = connection.partition(":")
        if kind == "keep":
            net = inst_pins.get(pin)
            if not net:
                raise SystemExit(f"line {row['line']}: {inst}/{pin} has no net to keep")
        elif kind == "new":
            net = value
            if net in routed.driver or net in routed.loads:
                raise SystemExit(f"line {row['line']}: new net {net} exists already")
        elif kind == "pin":
            other, _, other_pin = value.rpartition("/")
            net = routed.cells.get(other, (None, {}))[1].get(other_pin)
            if not net:
                raise SystemExit(f"line {row['line']}: {value} has no net")
        elif kind == "term":
            inverted = value.startswith("~")
            name = value.lstrip("~")
            if name not in candidates:
                raise SystemExit(f"line {row['line']}: no term {name}")
            options = [net for net, flip in candidates[name] if flip == inverted]
            if not options:
                raise SystemExit(f"line {row['line']}: no net carries {value}")
            here = positions.get(inst)
            if here is None:
                raise SystemExit(f"line {row['line']}: {inst} is not placed")

            def distance(net):
                driver = routed.driver.get(net)
                where = positions.get(driver[0]) if driver else None
                return (abs(where[0] - here[0]) + abs(where[1] - here[1])) if where else 1e9, net

            def loads(net):
                return len(routed.loads.get(net, [])) + added_loads.get(net, 0)

            roomy = [net for net in options if loads(net) + 1 <= fanout_limit]
            if not roomy:
                raise SystemExit(f"line {row['line']}: every net that carries {value} has {fanout_limit} loads")
            net = min(roomy, key=distance)
            chosen[(inst, pin)] = (net, distance(net)[0])
        else:
            raise SystemExit(f"line {row['line']}: cannot read the connection {connection}")
        if nd.direction(library, master, pin) != "output" and kind != "keep":
            added_loads[net] = added_loads.get(net, 0) + 1
        connections.append((inst, pin, net, row))

    # CHANGED NETLIST
    touched = set()
    for inst, pin, net, row in connections:
        old = routed.cells[inst][1].get(pin)
        if old != net:
            touched.update(n for n in (old, net) if n)
        routed.cells[inst][1][pin] = net
    routed.index(library)
    for inst, pin, net, row in connections:
        if nd.direction(library, routed.cells[inst][0], pin) == "output":
            continue
        if net not in routed.driver and net not in routed.ports:
            raise SystemExit(f"line {row['line']}: net {net} on {inst}/{pin} has no driver")

    for net in sorted(touched):
        if len(routed.loads.get(net, [])) > fanout_limit:
            raise SystemExit(f"net {net} ends with {len(routed.loads.get(net, []))} loads, over {fanout_limit}")

    # CHECK AGAINST THE PATCHED SYNTHESIS
    # Endpoints: every reconnected input of a register that is not a spare, and the D pin of every
    # used spare flop, against the patched netlist's register of the same name or the one the table
    # ties the spare to. Spare flops and their registers share a leaf name.
    renamed = {f"{patched_name}": spare for spare, patched_name in registers.items()}
    patched_cells = {}
    for name, cell in patched.cells.items():
        base = name.split("$")[0]
        patched_cells[renamed.get(base, name)] = cell
    patched.cells = patched_cells
    patched.index(library)
    routed_sim = nd.Simulator(routed, library)
    patched_sim = nd.Simulator(patched, library)
    endpoints = sorted({(inst, pin) for inst, pin, net, row in connections
                        if library[routed.cells[inst][0]]["sequential"]
                        and nd.direction(library, routed.cells[inst][0], pin) == "input"
                        and pin not in ("CLK", "SCE", "SCD", "RESET_B")})
    problems = []
    for inst, pin in endpoints:
        patched_name = inst
        if patched_name not in patched.cells:
            base = inst.split("$")[0]
            matches = [name for name in patched.cells if name.split("$")[0] == base]
            if len(matches) != 1:
                problems.append(f"{inst}: no register of the patched netlist")
                continue
            patched_name = matches[0]
        routed_net = routed.cells[inst][1][pin]
        patched_net = patched.cells[patched_name][1][pin]
        routed_support = {leaf.split(":")[0].split("$")[0] + ":" + leaf.split(":")[-1] if ":" in leaf else leaf
                          for leaf in routed_sim.support(routed_net)}
        result = nd.exhaustive_equal(routed_sim, routed_net, patched_sim, patched_net, key=leaf_key,
                                     limit=nd.EXHAUSTIVE_LEAVES + 4)
        if result is None:
            problems.append(f"{inst}/{pin}: over {nd.EXHAUSTIVE_LEAVES} leaves, not compared")
        elif not result:
            problems.append(f"{inst}/{pin}: differs from the patched synthesis")
        else:
            print(f"spare_map: {inst}/{pin} equals the patched synthesis over {len(routed_support)} leaves")
    for inst, pin, net, row in connections:
        if not inst.startswith("spare_") and (inst, pin) not in endpoints:
            problems.append(f"{inst}/{pin}: a pin outside the spares that is not a checked endpoint")
    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        raise SystemExit("spare_map: the change table does not give the patched function")

    write_outputs(args, connections, chosen, terms, registers, routed, library, touched)
    print(f"spare_map: {len(touched)} nets change, {len(connections)} pins, {len({c[0] for c in connections if c[0].startswith('spare_')})} "
          f"spare cells, {len(endpoints)} endpoints equal the patched synthesis")


def max_fanout(paths):
    for path in paths:
        match = re.search(r"default_max_fanout\s*:\s*(\d+)", Path(path).read_text())
        if match:
            return int(match.group(1))
    raise SystemExit("no default_max_fanout in the Liberty files")


def leaf_key(name):
    """Register leaves compared by base name, so that synthesis suffixes do not matter."""
    if ":" not in name:
        return name
    cell, pin = name.rsplit(":", 1)
    return f"{cell.split('$')[0]}:{pin}"


def write_outputs(args, connections, chosen, terms, registers, routed, library, touched):
    def word(text):
        if re.search(r"[{}\\\s]", text):
            raise SystemExit(f"name {text} cannot be written as a Tcl word")
        return "{" + text + "}"

    lines = [f"# Generated by eco/spare_map.py from {args.table}; do not edit."]
    lines.append("set eco_connections {")
    for inst, pin, net, row in connections:
        kind = row["connection"].partition(":")[0]
        lines.append(f"  {{{word(inst)} {word(pin)} {word(net)} {word(kind)}}}")
    lines.append("}")
    lines.append("set eco_used_spares {" + " ".join(word(i) for i in sorted({c[0] for c in connections
                                                                          if c[0].startswith("spare_")})) + "}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")

    # Every pin of a used spare, listed or kept, with the net it must end on.
    used = sorted({c[0] for c in connections if c[0].startswith("spare_")})
    final = {}
    for inst in used:
        for pin, net in routed.cells[inst][1].items():
            final[(inst, pin)] = net
    rows = ["instance\tpin\tnet"]
    rows += [f"{inst}\t{pin}\t{net}" for (inst, pin), net in sorted(final.items())]
    Path(args.used).write_text("\n".join(rows) + "\n")

    out = ["Spare cell change table", "=======================", "",
           f"Generated by ``eco/spare_map.py`` from ``{args.table}`` and the routed netlist; do not edit.", "",
           ".. list-table::", "   :header-rows: 1", "", "   * - cell", "     - group", "     - kind", "     - pin",
           "     - net", "     - function"]
    for inst, pin, net, row in connections:
        match = re.match(r"spare_(\d+)_(\w+)", inst)
        group, kind = (match.group(1), match.group(2)) if match else ("", routed.cells[inst][0])
        note = row["meaning"]
        if (inst, pin) in chosen and row["connection"].startswith("term:"):
            note += f" (term ``{row['connection'][5:]}``, driver {chosen[(inst, pin)][1]:.0f} um away)"
        out += [f"   * - ``{inst}``", f"     - {group}", f"     - {kind}", f"     - {pin}", f"     - ``{net}``",
                f"     - {note}"]
    new = sorted(n for n in touched if n.startswith("eco_"))
    out += ["", f"Nets whose pins change: {len(touched)}, {len(new)} of them new:", "",
            ", ".join(f"``{n}``" for n in sorted(touched)) + "."]
    out += ["", "Terms found by function among the routed nets:", ""]
    for name, term in terms.items():
        out.append(f"- ``{name}``: {term['meaning']}")
    out += ["", "Registers held by spare flops:", ""]
    for spare, register in registers.items():
        out.append(f"- ``{spare}`` holds ``{register}``")
    Path(args.report).write_text("\n".join(out) + "\n")


if __name__ == "__main__":
    sys.exit(main())
