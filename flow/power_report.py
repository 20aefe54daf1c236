#!/usr/bin/env python3
import argparse
import collections
import math
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
MACRO_OUTPUT = re.compile(r"^[AB]_DOUT\[\d+\]$")
GROUPS = ["clock tree", "clock gates", "flops", "logic", "repair buffers", "hold cells", "tie cells",
          "macros", "fill and antenna"]
STRIP_UNITS = [("u_scanner", "scanner"), ("u_coder", "coder"), ("u_merge_buffer", "merge buffer"),
               ("u_bist", "BIST engine"), ("u_tile_buffer", "memory wrappers"),
               ("u_state_memory", "memory wrappers")]
TOP_UNITS = [("u_distributor", "distributor"), ("u_merger", "merger"), ("u_axil_regs", "register file"),
             ("u_mbist_control", "BIST control"), ("u_clock_reset", "clock and reset"),
             ("scan_lockup", "scan lockups")]
UNIT_ORDER = ["scanner", "coder", "merge buffer", "BIST engine", "memory wrappers", "strip control",
              "distributor", "merger", "register file", "BIST control", "clock and reset", "scan lockups",
              "ports", "clock trunk"]


def unescape(name):
    return name.replace("\\", "")


# LAYOUT
def read_def(path):
    masters = {}
    nets = {}
    clock_nets = set()
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                section = "components"
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                match = re.match(r"\s+- (\S+) (\S+)", line)
                if match:
                    masters[unescape(match.group(1))] = match.group(2)
            elif section == "nets":
                if line.lstrip().startswith("- "):
                    statement = [line]
                elif statement:
                    statement.append(line)
                if statement and line.rstrip().endswith(";"):
                    text = " ".join(part.strip() for part in statement)
                    statement = []
                    name = unescape(text.split()[1])
                    head = text.split(" + ", 1)[0]
                    pins = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
                    nets[name] = pins
                    if "+ USE CLOCK" in text:
                        clock_nets.add(name)
    return masters, nets, clock_nets


def is_output(master, pin):
    if master.startswith("RM_"):
        return bool(MACRO_OUTPUT.match(pin))
    return pin in OUTPUT_PINS


def unit_of_name(name):
    match = re.match(r"g_strip\[(\d+)\]\.u_strip\.(.*)", name)
    if match:
        rest = match.group(2)
        for prefix, unit in STRIP_UNITS:
            if rest.startswith(prefix + "."):
                return unit
        return "strip control"
    for prefix, unit in TOP_UNITS:
        if name.startswith(prefix):
            return unit
    return None


def group_of(name, master, drives_clock):
    if master.startswith("RM_"):
        return "macros"
    if master.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")) or name.startswith("FILLER"):
        return "fill and antenna"
    if master.startswith(("sg13g2_slgcp", "sg13g2_lgcp")):
        return "clock gates"
    if master.startswith(("sg13g2_sdf", "sg13g2_df", "sg13g2_dll", "sg13g2_dlh")):
        return "flops"
    if master.startswith("sg13g2_tie"):
        return "tie cells"
    if drives_clock or name.startswith("clk_"):
        return "clock tree"
    if name.startswith("hold"):
        return "hold cells"
    if name.startswith(("rebuffer", "fanout", "load_slew", "max_cap", "split", "input", "output",
                        "port_buffer", "wire")):
        return "repair buffers"
    return "logic"


class Layout:
    def __init__(self, def_path):
        self.masters, self.nets, self.clock_nets = read_def(def_path)
        self.driven = {}
        self.loads = collections.defaultdict(list)
        self.driver_of = {}
        self.inputs_of = collections.defaultdict(dict)
        for net, pins in self.nets.items():
            driver = None
            for inst, pin in pins:
                if inst != "PIN" and is_output(self.masters.get(inst, ""), pin):
                    driver = inst
            for inst, pin in pins:
                if inst == "PIN":
                    continue
                if inst == driver:
                    self.driven.setdefault(inst, []).append(net)
                else:
                    self.inputs_of[inst][pin] = net
            self.driver_of[net] = driver
            for inst, pin in pins:
                if inst != driver:
                    self.loads[net].append((inst, pin))
        self.group = {}
        for inst, master in self.masters.items():
            drives_clock = any(net in self.clock_nets for net in self.driven.get(inst, []))
            self.group[inst] = group_of(inst, master, drives_clock)
        self.share = {}
        self._attribute()

    # UNIT ATTRIBUTION
    # A named instance belongs to its module. An unnamed one is shared out over the units of the
    # registers, gates, macros and ports that its output reaches, in proportion to their count.
    def _attribute(self):
        sys.setrecursionlimit(100000)
        for inst in self.masters:
            unit = unit_of_name(inst)
            if unit is not None and self.group[inst] not in ("clock tree",):
                strip = strip_of(inst)
                self.share[inst] = {unit if strip is None else f"{unit}@{strip}": 1.0}
        for inst in self.masters:
            if inst not in self.share:
                self._share_of(inst, set())

    def _share_of(self, inst, active):
        if inst in self.share:
            return self.share[inst]
        if inst in active:
            return {}
        active.add(inst)
        total = collections.Counter()
        for net in self.driven.get(inst, []):
            for load, pin in self.loads[net]:
                if load == "PIN":
                    total["ports"] += 1.0
                    continue
                for unit, weight in self._share_of(load, active).items():
                    total[unit] += weight
        active.discard(inst)
        weight = sum(total.values())
        if weight == 0:
            share = {"clock trunk" if self.group[inst] == "clock tree" else "ports": 1.0}
        else:
            share = {unit: value / weight for unit, value in total.items()}
        self.share[inst] = share
        return share

    def clock_root(self, inst):
        """The clock gate or trunk cell that a register's clock pin hangs from."""
        net = self.inputs_of[inst].get("CLK")
        while net is not None:
            driver = self.driver_of.get(net)
            if driver is None:
                return "port"
            if self.group.get(driver) == "clock gates":
                return driver
            if driver.startswith("clk_"):
                return driver
            net = self.inputs_of[driver].get("A")
        return "none"

    def leaf_driver(self, inst):
        net = self.inputs_of[inst].get("CLK")
        return self.driver_of.get(net) if net else None


# RUN DATA
def read_power(path):
    table = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise SystemExit(f"FAIL unexpected header in {path}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise SystemExit(f"FAIL unparsed line in {path}: {line.strip()}")
            table[fields[0]] = tuple(float(value) for value in fields[2:5])
    return table


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for line in handle:
            if line.startswith("foreach "):
                break
            match = pattern.match(line.rstrip("\n"))
            if not match:
                raise SystemExit(f"FAIL unparsed activity line in {path}: {line.strip()[:120]}")
            activity[unescape(match.group(1))] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise SystemExit(f"FAIL no activity in {path}")
    return activity


def register_of(flop):
    base = flop.split("$", 1)[0]
    return re.sub(r"\[\d+\]$", "", base)


def strip_of(name):
    match = re.match(r"g_strip\[(\d+)\]\.", name)
    return match.group(1) if match else None


def generic_register(register):
    return re.sub(r"^g_strip\[\d+\]", "g_strip[*]", register)


# REPORT
def analyse(layout, run, power, activity, clock_rate):
    by_unit = collections.defaultdict(lambda: collections.defaultdict(lambda: [0.0, 0.0, 0.0]))
    missing = [inst for inst in layout.masters if inst not in power]
    if missing:
        raise SystemExit(f"FAIL {run}: {len(missing)} instances of the layout have no power, e.g. {missing[0]}")
    for inst, values in power.items():
        if inst not in layout.masters:
            raise SystemExit(f"FAIL {run}: instance {inst} of the power table is not in the layout")
        group = layout.group[inst]
        for unit, weight in layout.share[inst].items():
            cell = by_unit[unit][group]
            for index in range(3):
                cell[index] += values[index] * weight
    by_strip = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    for unit in list(by_unit):
        if "@" not in unit:
            for cell in by_unit[unit].values():
                for index in range(3):
                    by_strip["outside the strips"][index] += cell[index]
            continue
        base, strip = unit.split("@")
        for group, cell in by_unit.pop(unit).items():
            for index in range(3):
                by_unit[base][group][index] += cell[index]
                by_strip[f"strip {strip}"][index] += cell[index]

    # registers
    leaf_sinks = collections.Counter()
    flops = [inst for inst in layout.masters if layout.masters[inst].startswith(("sg13g2_sdf", "sg13g2_df"))]
    for flop in flops:
        leaf_sinks[layout.leaf_driver(flop)] += 1
    registers = collections.defaultdict(list)
    for flop in flops:
        clock = activity.get(flop + ".CLK")
        data = activity.get(flop + ".Q")
        if clock is None or data is None:
            raise SystemExit(f"FAIL {run}: no activity for {flop}")
        leaf = layout.leaf_driver(flop)
        leaf_power = sum(power[leaf]) / leaf_sinks[leaf] if leaf in power else 0.0
        root = layout.clock_root(flop)
        gated = root in layout.group and layout.group[root] == "clock gates"
        registers[register_of(flop)].append({
            "flop": flop, "clocked": clock[0] / clock_rate, "toggles": data[0] / (clock_rate / 2.0),
            "power": sum(power[flop]), "internal": power[flop][0], "leaf": leaf_power, "gated": gated,
            "unit": unit_of_name(flop) or "ports"})
    return by_unit, by_strip, registers


def fmt(value, digits=2):
    return f"{value:.{digits}f}"


def table(rows, header):
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--run", action="append", required=True, help="NAME=sign-off output folder")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--label", required=True, help="layout and run names for the tables")
    parser.add_argument("--output", required=True, help="reStructuredText tables")
    parser.add_argument("--registers", required=True, help="TSV of every register")
    parser.add_argument("--hold-share", type=float, default=0.5,
                        help="a register is listed as holding when its value changes in fewer cycles than this")
    args = parser.parse_args()

    clock_rate = 2.0e9 / args.period_ns
    layout = Layout(args.def_path)
    out = [f".. Generated by flow/power_report.py from {args.label}; do not edit.", ""]
    register_rows = []
    for spec in args.run:
        run, folder = spec.split("=", 1)
        power = read_power(f"{folder}/power/instances.tsv")
        activity = read_activity(f"{folder}/activity/activity.tcl")
        by_unit, by_strip, registers = analyse(layout, run, power, activity, clock_rate)

        total = [sum(cell[index] for unit in by_unit.values() for cell in unit.values()) for index in range(3)]
        out += [f"Run ``{run}``: {fmt(sum(total) * 1e3, 1)} mW (internal {fmt(total[0] * 1e3, 1)}, "
                f"switching {fmt(total[1] * 1e3, 1)}, leakage {fmt(total[2] * 1e3, 3)}).", ""]

        # by group
        rows = []
        for group in GROUPS:
            values = [sum(by_unit[unit][group][index] for unit in by_unit) for index in range(3)]
            count = sum(1 for inst in layout.masters if layout.group[inst] == group)
            rows.append([group, count, fmt(values[0] * 1e3), fmt(values[1] * 1e3), fmt(values[2] * 1e3, 3),
                         fmt(sum(values) * 1e3)])
        out += [f"Power by group, run ``{run}`` (mW)", "", table(rows, ["Group", "Cells", "Internal",
                "Switching", "Leakage", "Total"]), ""]

        # by unit
        rows = []
        for unit in UNIT_ORDER:
            if unit not in by_unit:
                continue
            groups = by_unit[unit]
            values = [sum(cell[index] for cell in groups.values()) for index in range(3)]
            clock = sum(groups["clock tree"]) + sum(groups["clock gates"])
            rows.append([unit, fmt(values[0] * 1e3), fmt(values[1] * 1e3), fmt(values[2] * 1e3, 3),
                         fmt(clock * 1e3), fmt(sum(groups["flops"]) * 1e3),
                         fmt((sum(groups["logic"]) + sum(groups["repair buffers"]) + sum(groups["hold cells"])
                              + sum(groups["tie cells"])) * 1e3),
                         fmt(sum(groups["macros"]) * 1e3), fmt(sum(values) * 1e3)])
        out += [f"Power by unit, run ``{run}`` (mW; strip units summed over the eight strips)", "",
                table(rows, ["Unit", "Internal", "Switching", "Leakage", "Clock", "Flops", "Logic",
                             "Macros", "Total"]), ""]

        # by strip
        rows = [[name, fmt(values[0] * 1e3), fmt(values[1] * 1e3), fmt(values[2] * 1e3, 3), fmt(sum(values) * 1e3)]
                for name, values in sorted(by_strip.items(), key=lambda item: (item[0][0] != "s", item[0]))]
        out += [f"Power by strip, run ``{run}`` (mW)", "",
                table(rows, ["Strip", "Internal", "Switching", "Leakage", "Total"]), ""]

        # register activity by unit
        rows = []
        for unit in UNIT_ORDER:
            members = [bit for bits in registers.values() for bit in bits if bit["unit"] == unit]
            if not members:
                continue
            gated = [bit for bit in members if bit["gated"]]
            clocked = sum(bit["clocked"] for bit in members) / len(members)
            rows.append([unit, len(members), len(gated), fmt(100.0 * clocked, 1),
                         fmt(sum(bit["power"] + bit["leaf"] for bit in members) * 1e3)])
        out += [f"Flops by unit, run ``{run}``", "",
                table(rows, ["Unit", "Flops", "Behind a gate", "Clocked (% of flop-cycles)",
                             "Flops and leaf buffers (mW)"]), ""]

        # holding registers with no gate
        merged = collections.defaultdict(lambda: {"bits": 0, "load": 0.0, "saving": 0.0, "unit": ""})
        for register, bits in registers.items():
            if any(bit["gated"] for bit in bits):
                continue
            load = min(1.0, 2.0 * max(bit["toggles"] for bit in bits))
            saving = sum((bit["internal"] + bit["leaf"]) * (1.0 - load) for bit in bits)
            entry = merged[generic_register(register)]
            entry["bits"] += len(bits)
            entry["load"] = max(entry["load"], load)
            entry["saving"] += saving
            entry["unit"] = bits[0]["unit"]
            register_rows.append([run, register, bits[0]["unit"], len(bits), fmt(load, 4),
                                  f"{saving * 1e6:.2f}"])
        candidates = sorted(((name, entry) for name, entry in merged.items() if entry["load"] < args.hold_share),
                            key=lambda item: -item[1]["saving"])
        rows = [[name, entry["unit"], entry["bits"], fmt(100.0 * entry["load"], 1), fmt(entry["saving"] * 1e3)]
                for name, entry in candidates[:40]]
        listed = sum(entry["saving"] for _, entry in candidates)
        listed_bits = sum(entry["bits"] for _, entry in candidates)
        out += [f"Ungated registers whose value changes in under {fmt(100 * args.hold_share, 0)}% of cycles, "
                f"run ``{run}``"
                f" (the 40 largest of {len(candidates)}, {listed_bits} flops, estimated saving "
                f"{fmt(listed * 1e3)} mW in all)", "",
                table(rows, ["Register", "Unit", "Flops", "Changes (% of cycles)",
                             "Saving if gated (mW)"]), ""]

    with open(args.output, "w") as handle:
        handle.write("\n".join(out))
    with open(args.registers, "w") as handle:
        handle.write("run\tregister\tunit\tflops\tload_share\tsaving_uw\n")
        for row in register_rows:
            handle.write("\t".join(str(cell) for cell in row) + "\n")
    print("\n".join(out))


if __name__ == "__main__":
    main()
