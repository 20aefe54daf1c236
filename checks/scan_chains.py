#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

# Cells that pass a scan path on unchanged or inverted, and their pins.
BUFFER_PATTERN = re.compile(r"^sg13g2_(buf|dlygate\w*|dlyb\w*)_\d+$")
INVERTER_PATTERN = re.compile(r"^sg13g2_inv_\d+$")
LATCH_PATTERN = re.compile(r"^sg13g2_dl[a-z]*_\d+$")
TIE_VALUES = {"sg13g2_tiehi": 1, "sg13g2_tielo": 0}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
# Asynchronous clear or preset of a scan flop, and the value that it forces on Q.
CLEAR_PINS = {"RESET_B": 0, "SET_B": 1}
BACKSLASH = "\\"
# Chip select, write enable and BIST enable of each SRAM port group.
ENABLE_PIN_PATTERN = re.compile(r"^[AB]_(MEN|WEN|BIST_EN|BIST_MEN|BIST_WEN)$")


class CheckError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description="Traces the scan chains of a netlist from scan_in to scan_out.")
    parser.add_argument("netlist", help="stitched gate-level netlist")
    parser.add_argument("--top", required=True, help="module of the block")
    parser.add_argument("--chains", type=int, required=True, help="number of chains that the design has")
    parser.add_argument("--plusargs", required=True, help="file of simulator plusargs with each chain's length")
    parser.add_argument("--report", required=True, help="report of the chains")
    parser.add_argument("--resets", nargs="+", required=True, help="reset input ports of the block")
    parser.add_argument("--macros", nargs="+", required=True, help="SRAM macro cells of the block")
    parser.add_argument("--flops", required=True, help="table of every chained flop for the bench")
    parser.add_argument("--enables", required=True, help="SystemVerilog include that probes the macros' enable pins")
    return parser.parse_args()


# NETLIST
def tokens(text):
    """Verilog tokens, with escaped identifiers kept whole and marked by their backslash."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    pattern = re.compile(r"\s+|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+)|(\d+)|(.)")
    for match in pattern.finditer(text):
        if match.group(0).isspace():
            continue
        yield match.group(0)


def net_name(words, index):
    """A net reference at words[index]: a name with an optional bit select, or a constant."""
    name = words[index]
    index += 1
    if not name.startswith("\\") and index < len(words) and words[index] == "[":
        closing = words.index("]", index)
        name += "[" + "".join(words[index + 1:closing]) + "]"
        index = closing + 1
    return name, index


def read_netlist(path, top):
    if not os.path.isfile(path):
        raise CheckError(f"netlist {path} is missing")
    with open(path) as stream:
        words = list(tokens(stream.read()))
    start = None
    for index in range(len(words) - 1):
        if words[index] == "module" and words[index + 1] == top:
            start = index
            break
    if start is None:
        raise CheckError(f"{path} has no module {top}")
    end = words.index("endmodule", start)
    body = words[start:end]

    instances = []
    aliases = []
    inputs = set()
    index = body.index(";") + 1
    declarations = {"input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"}
    while index < len(body):
        word = body[index]
        if word in declarations:
            closing = body.index(";", index)
            if word == "input":
                inputs.update(name for name in body[index + 1:closing]
                              if re.match(r"^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)$", name))
            index = closing + 1
        elif word == "assign":
            left, after = net_name(body, index + 1)
            if body[after] != "=":
                raise CheckError(f"cannot read the assignment to {left}")
            right, after = net_name(body, after + 1)
            if body[after] != ";":
                raise CheckError(f"the assignment to {left} is not a plain net")
            aliases.append((left, right))
            index = after + 1
        else:
            master = word
            name = body[index + 1]
            if body[index + 2] != "(":
                raise CheckError(f"cannot read the instance {name} of {master}")
            pins = {}
            position = index + 3
            while body[position] != ")":
                if body[position] == ",":
                    position += 1
                    continue
                if body[position] != "." or body[position + 2] != "(":
                    raise CheckError(f"instance {name} is not connected by pin names")
                pin = body[position + 1]
                if body[position + 3] == ")":
                    position += 4
                    continue
                if body[position + 3] == "{":
                    # A bus of a macro, which no scan path uses.
                    position = body.index("}", position) + 1
                    if body[position] != ")":
                        raise CheckError(f"pin {pin} of {name} is not connected to a plain net or bus")
                    position += 1
                    continue
                net, position = net_name(body, position + 3)
                if body[position] != ")":
                    raise CheckError(f"pin {pin} of {name} is not connected to a plain net")
                pins[pin] = net
                position += 1
            if body[position + 1] != ";":
                raise CheckError(f"instance {name} does not end with ';'")
            instances.append((master, name, pins))
            index = position + 2
    return instances, aliases, inputs


class Nets:
    """Nets joined by assignments, with each set named by one of its members."""

    def __init__(self, aliases):
        self.parent = {}
        for left, right in aliases:
            self.parent[self.find(left)] = self.find(right)

    def find(self, name):
        root = name
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(name, name) != root:
            self.parent[name], name = root, self.parent[name]
        return root


# CHAINS
def trace(instances, aliases, chain_count):
    nets = Nets(aliases)
    scan_flops = {}
    loads = defaultdict(list)
    for master, name, pins in instances:
        if "SCD" in pins and "SCE" in pins:
            scan_flops[name] = (master, pins)
            loads[nets.find(pins["SCD"])].append(("flop", name, master, pins))
        elif LATCH_PATTERN.match(master) and "D" in pins:
            loads[nets.find(pins["D"])].append(("latch", name, master, pins))
        elif (BUFFER_PATTERN.match(master) or INVERTER_PATTERN.match(master)) and "A" in pins:
            loads[nets.find(pins["A"])].append(("buffer", name, master, pins))
    outputs = {nets.find(f"scan_out[{chain}]"): chain for chain in range(chain_count)}

    def successors(net, polarity):
        """Scan cells and scan outputs that a net reaches through buffers and inverters."""
        found = []
        ends = []
        stack = [(net, polarity)]
        seen = set()
        while stack:
            current, inverted = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in outputs:
                ends.append((outputs[current], inverted))
            for kind, name, master, pins in loads.get(current, []):
                if kind == "buffer":
                    output = pins.get("X") or pins.get("Y")
                    if output:
                        stack.append((nets.find(output), inverted ^ bool(INVERTER_PATTERN.match(master))))
                else:
                    found.append((kind, name, master, pins, inverted))
        return found, ends

    chains = []
    used = set()
    for chain in range(chain_count):
        elements = []
        starts = [(nets.find(f"scan_in[{chain}]"), False)]
        while True:
            found = []
            ends = []
            for net, polarity in starts:
                more_found, more_ends = successors(net, polarity)
                found += more_found
                ends += more_ends
            if len(found) + len(ends) > 1:
                names = [item[1] for item in found] + [f"scan_out[{end[0]}]" for end in ends]
                raise CheckError(f"chain {chain} forks after {len(elements)} cells into {', '.join(names[:4])}")
            if ends:
                end, polarity = ends[0]
                if end != chain:
                    raise CheckError(f"chain {chain} ends at scan_out[{end}]")
                break
            if not found:
                last = elements[-1][1] if elements else f"scan_in[{chain}]"
                raise CheckError(f"chain {chain} stops after {len(elements)} cells, at {last}")
            kind, name, master, pins, polarity = found[0]
            if name in used:
                raise CheckError(f"chain {chain} passes {name} a second time")
            used.add(name)
            elements.append((kind, name, polarity))
            starts = [(nets.find(pins[pin]), polarity ^ (pin == "Q_N")) for pin in ("Q", "Q_N") if pins.get(pin)]
            if not starts:
                raise CheckError(f"{name} ({master}) has no connected output")
        chains.append({"elements": elements, "inverted": polarity})

    missing = sorted(set(scan_flops) - used)
    if missing:
        raise CheckError(f"{len(missing)} scan flops are in no chain, for example {missing[0]}")
    return chains, len(scan_flops)


# RESET DOMAINS
def reset_domains(instances, aliases, inputs, resets):
    """Reset port and forced value of every scan flop, from the logic in front of its clear pin."""
    for port in resets:
        if port not in inputs:
            raise CheckError(f"reset {port} is no input of the netlist")
    nets = Nets(aliases)
    drivers = {}
    for master, name, pins in instances:
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[nets.find(net)] = (master, name, pins)
    reset_nets = {nets.find(port): port for port in resets}
    input_nets = {nets.find(port) for port in inputs}

    def is_input(net):
        return net in input_nets or net.split("[")[0] in inputs

    def constant(net):
        """Value of a net tied through buffers and inverters, or None."""
        inverted = 0
        while True:
            if net in ("1'b0", "1'b1"):
                return int(net[-1]) ^ inverted
            driver = drivers.get(net)
            if driver is None:
                return None
            master, _, pins = driver
            if master in TIE_VALUES:
                return TIE_VALUES[master] ^ inverted
            if not (BUFFER_PATTERN.match(master) or INVERTER_PATTERN.match(master)) or "A" not in pins:
                return None
            inverted ^= int(bool(INVERTER_PATTERN.match(master)))
            net = nets.find(pins["A"])

    # The cone ends at ports, ties, flops, latches and clock gates, so a synchronizer's output
    # leads to no port and only the test bypass reaches one.
    cones = {}

    def ports_behind(start, flop):
        if start in cones:
            return cones[start]
        found = set()
        stack = [start]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in reset_nets:
                found.add(reset_nets[net])
                continue
            if is_input(net) or net in ("1'b0", "1'b1"):
                continue
            driver = drivers.get(net)
            if driver is None:
                raise CheckError(f"net {net} in front of the clear of {flop} has no driver")
            master, _, pins = driver
            if master in TIE_VALUES or "CLK" in pins or "GATE" in pins or "GATE_N" in pins:
                continue
            stack.extend(nets.find(net) for pin, net in pins.items() if pin not in OUTPUT_PINS)
        cones[start] = found
        return found

    domains = {}
    for master, name, pins in instances:
        if "SCD" not in pins or "SCE" not in pins:
            continue
        clears = [pin for pin in CLEAR_PINS if pin in pins]
        if len(clears) != 1:
            raise CheckError(f"{name} ({master}) has {len(clears)} connected clear pins")
        net = nets.find(pins[clears[0]])
        ports = ports_behind(net, name)
        if len(ports) > 1:
            raise CheckError(f"the clear of {name} is reached from {' and '.join(sorted(ports))}")
        if ports:
            domains[name] = (min(ports), CLEAR_PINS[clears[0]])
            continue
        # Spare flops and flops without a reset in the RTL have the clear tied off.
        level = constant(net)
        if level is None:
            raise CheckError(f"the clear of {name} is driven by logic that no reset port reaches")
        if level == 0:
            raise CheckError(f"the clear of {name} is tied active")
        domains[name] = (None, None)
    for port in resets:
        if not any(domain == port for domain, _ in domains.values()):
            raise CheckError(f"reset {port} reaches no flop's clear")
    return domains


# MACRO ENABLES
def macro_enables(instances, macros):
    """(instance, pin) of every chip select, write enable and BIST enable of the macros."""
    pins_found = []
    counts = defaultdict(int)
    for master, name, pins in instances:
        if master not in macros:
            continue
        counts[master] += 1
        enables = sorted(pin for pin in pins if ENABLE_PIN_PATTERN.match(pin))
        if not enables:
            raise CheckError(f"macro {name} ({master}) has no connected enable pin")
        pins_found += [(name, pin) for pin in enables]
    for master in macros:
        if not counts[master]:
            raise CheckError(f"the netlist has no instance of {master}")
    return pins_found, counts


def reference(name):
    """A hierarchical reference below the bench's dut, with an escaped name closed by a space."""
    return f"dut.{name} " if name.startswith(BACKSLASH) else f"dut.{name}"


def write_enables(path, netlist, enables, macro_count):
    lines = [f"// Generated by checks/scan_chains.py from {netlist}. Do not edit.",
             f"localparam int MACROS = {macro_count};",
             f"localparam int ENABLE_PINS = {len(enables)};",
             "string enable_name [ENABLE_PINS] = '{"]
    shown = [f"{name.lstrip(BACKSLASH)}/{pin}" for name, pin in enables]
    lines += [f'  "{item}"' + ("," if index + 1 < len(shown) else "") for index, item in enumerate(shown)]
    lines += ["};", "wire [ENABLE_PINS-1:0] enable_level;"]
    lines += [f"assign enable_level[{index}] = {reference(name)}.{pin};" for index, (name, pin) in enumerate(enables)]
    write(path, "\n".join(lines) + "\n")


def write(path, text):
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as stream:
        stream.write(text)


def main():
    arguments = parse_arguments()
    try:
        instances, aliases, inputs = read_netlist(arguments.netlist, arguments.top)
        chains, flop_count = trace(instances, aliases, arguments.chains)
        domains = reset_domains(instances, aliases, inputs, arguments.resets)
        enables, macro_counts = macro_enables(instances, arguments.macros)
    except CheckError as error:
        print(f"FAIL {error}")
        return 1

    lines = [f"# Generated by checks/scan_chains.py from {arguments.netlist}. Do not edit.",
             f"{'chain':>5} {'flops':>6} {'latches':>7} {'inverted':>8}  first and last cell"]
    plusargs = []
    lengths = []
    table = []
    for number, chain in enumerate(chains):
        flops = [(name, polarity) for kind, name, polarity in chain["elements"] if kind == "flop"]
        latches = len(chain["elements"]) - len(flops)
        ends = f"{chain['elements'][0][1]} ... {chain['elements'][-1][1]}" if chain["elements"] else "(empty)"
        lines.append(f"{number:>5} {len(flops):>6} {latches:>7} {int(chain['inverted']):>8}  {ends}")
        plusargs.append(f"+chain_length_{number}={len(flops)}")
        plusargs.append(f"+chain_inverted_{number}={int(chain['inverted'])}")
        lengths.append(len(flops))
        # Position 0 is next to scan_in. The bit is what scan_out shows for the flop once cleared.
        for position, (name, polarity) in enumerate(flops):
            port, value = domains[name]
            shown = 0 if port is None else value ^ polarity ^ chain["inverted"]
            table.append(f"{number} {position} {port or '-'} {int(shown)} {name.lstrip(BACKSLASH)}")
    plusargs.append(f"+flops={arguments.flops}")

    summary = (f"{flop_count} scan flops in {len(chains)} chains of {min(lengths)} to {max(lengths)}, "
               f"{sum(len(chain['elements']) for chain in chains) - flop_count} lockup latches")
    lines.append(f"# {summary}")
    per_port = defaultdict(int)
    for port, _ in domains.values():
        per_port[port or "no reset"] += 1
    resets = ", ".join(f"{per_port[port]} on {port}" for port in arguments.resets + ["no reset"])
    lines.append(f"# clears: {resets}")
    macros = ", ".join(f"{count} {master}" for master, count in macro_counts.items())
    lines.append(f"# macros: {macros}, {len(enables)} enable pins")

    write(arguments.report, "\n".join(lines) + "\n")
    write(arguments.plusargs, "\n".join(plusargs) + "\n")
    write(arguments.flops, "\n".join(table) + "\n")
    write_enables(arguments.enables, arguments.netlist, enables, sum(macro_counts.values()))
    print("\n".join(lines))
    if min(lengths) == 0:
        print("FAIL a chain holds no scan flop")
        return 1
    print(f"PASS {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
