"""Path classes of a timed layout, from the endpoint tables of flow/speed_grade_report.tcl."""

import argparse
import collections
import csv
import fnmatch
import pathlib
import sys

MODES = ["func", "bist", "shift", "capture"]
CORNERS = ["slow", "typ", "fast"]

# CLASSES
# The first rule that matches names the class. Ports come first, then the reset checks, the
# clock gates and the macros, then the clock relation, then the units.
PORT_CLASSES = [
    ("sensor stream ports", ["s_axis_*"]),
    ("output stream ports", ["m_axis_*"]),
    ("AXI4-Lite ports", ["s_axil_*", "cfg_clk"]),
    ("scan_en in capture", ["scan_en"]),
    ("other test ports", ["scan_in*", "scan_out*", "test_mode"]),
]


PORT_NAMES = {label for label, patterns in PORT_CLASSES}


def unit(pin):
    name = pin.split("/")[0]
    for part, label in [
        (".u_coder.", "coder"),
        (".u_scanner.", "scanner"),
        (".u_merge_buffer.", "merge buffer"),
        (".u_bist.", "strip BIST"),
        (".u_tile_buffer.", "tile buffer"),
        (".u_state_memory.", "state memory"),
    ]:
        if part in name:
            return label
    if name.startswith("g_strip["):
        return "strip"
    for prefix, label in [
        ("u_distributor.", "distributor"),
        ("u_merger.", "merger"),
        ("u_axil_regs.", "registers"),
        ("u_mbist_control.", "BIST control"),
        ("u_clock_reset.", "clock and reset"),
    ]:
        if name.startswith(prefix):
            return label
    return "other"


def classify(row):
    start = row["start"]
    end = row["end"]
    role = row["role"]
    for label, patterns in PORT_CLASSES:
        if any(fnmatch.fnmatchcase(start, p) or fnmatch.fnmatchcase(end, p) for p in patterns):
            return label
    if role in ("recovery", "removal"):
        if "u_cfg_sync" in start or start == "rst_cfg_n":
            return "cfg reset " + role
        return "core reset " + role
    if "_gate.u_cell/" in end:
        return "clock-gate enables"
    if ".u_macro/" in end:
        return "SRAM inputs"
    if ".u_macro/" in start:
        return "SRAM outputs"
    clocks = {row["launch"], row["capture"]}
    if clocks == {"clk_core", "clk_cfg"}:
        return "clk_core to clk_cfg" if row["launch"] == "clk_core" else "clk_cfg to clk_core"
    start_unit = unit(start)
    end_unit = unit(end)
    if start_unit == "coder" and end_unit == "coder":
        return "coder loop"
    if "scanner" in (start_unit, end_unit):
        return "scanners"
    if end_unit == "merger" and start.startswith("g_strip["):
        return "merger fan-in from the strips"
    return "other: " + start_unit + " to " + end_unit


SETUP_ROLES = {"setup", "output_setup", "recovery", "latch_setup"}
HOLD_ROLES = {"hold", "output_hold", "removal"}


def read_rows(directory):
    rows = []
    missing = []
    for mode in MODES:
        for corner in CORNERS:
            path = directory / f"{mode}_{corner}.tsv"
            if not path.is_file():
                missing.append(path.name)
                continue
            with open(path, newline="") as handle:
                found = list(csv.DictReader(handle, delimiter="\t"))
            if not found:
                missing.append(path.name + " (empty)")
            for row in found:
                if row["role"] not in SETUP_ROLES | HOLD_ROLES:
                    raise SystemExit(f"{path}: unknown check {row['role']!r}")
                row["slack"] = float(row["slack"])
                row["skew"] = float(row["skew"])
                row["class"] = classify(row)
                rows.append(row)
    if missing:
        raise SystemExit("missing tables: " + ", ".join(missing))
    return rows


def table(title, header, body):
    widths = [max(len(str(line[i])) for line in [header] + body) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [title, "", rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    lines += ["  ".join(str(c).ljust(w) for c, w in zip(line, widths)) for line in body]
    lines += [rule, ""]
    return "\n".join(lines)


def class_table(rows, roles, corners, label):
    groups = collections.defaultdict(list)
    for row in rows:
        if row["role"] in roles and row["corner"] in corners:
            groups[(row["class"], row["mode"])].append(row)
    body = []
    for (name, mode), found in sorted(groups.items(), key=lambda item: min(r["slack"] for r in item[1])):
        worst = min(found, key=lambda r: r["slack"])
        failing = sum(1 for r in found if r["slack"] < 0.0)
        # A port's delay counts from a reference register, so the timer's skew means nothing there
        skew = "-" if name in PORT_NAMES else f"{worst['skew']:+.3f}"
        body.append([name, mode, worst["corner"], len(found), failing, f"{worst['slack']:+.3f}",
                     skew, worst["end"]])
    header = ["class", "mode", "corner", "endpoints", "failing", "worst slack", "skew", "worst endpoint"]
    return table(label, header, body)


def tree_table(rows):
    body = []
    for prefix, pattern in [("core", "core reset"), ("cfg", "cfg reset")]:
        for role in ("recovery", "removal"):
            for corner in CORNERS:
                found = [r for r in rows if r["class"] == f"{pattern} {role}" and r["corner"] == corner
                         and r["mode"] == "func"]
                if not found:
                    continue
                trees = [float(r["tree"]) for r in found]
                worst = min(found, key=lambda r: r["slack"])
                body.append([f"{prefix} reset {role}", corner, len(found), f"{min(trees):.3f}",
                             f"{max(trees):.3f}", f"{worst['slack']:+.3f}", f"{worst['skew']:+.3f}"])
    header = ["check", "corner", "clears", "tree min", "tree max", "worst slack", "skew"]
    return table("Reset trees in func, delay from the synchronizer output to each clear (ns)", header, body)


def worst_paths(directory, rows, count):
    ranked = []
    for mode in MODES:
        for corner in CORNERS:
            path = directory / f"{mode}_{corner}_stages.tsv"
            with open(path, newline="") as handle:
                stages = list(csv.DictReader(handle, delimiter="\t"))
            by_rank = collections.defaultdict(list)
            for stage in stages:
                by_rank[stage["rank"]].append(stage)
            for rank, found in by_rank.items():
                ranked.append((float(found[0]["slack"]), mode, corner, found))
    ranked.sort(key=lambda item: item[0])
    ends = {(r["mode"], r["corner"], round(r["slack"], 4)): r for r in rows if r["side"] == "max"}
    body = []
    for slack, mode, corner, found in ranked[:count]:
        cells = [s for s in found if s["master"] != "-"]
        first = found[0]["pin"]
        last = found[-1]["pin"]
        data_delay = float(found[-1]["arrival"]) - float(found[0]["arrival"])
        match = ends.get((mode, corner, round(slack, 4)))
        skew = f"{match['skew']:+.3f}" if match and match["class"] not in PORT_NAMES else "-"
        kinds = collections.Counter(c["master"].replace("sg13g2_", "") for c in cells)
        mix = " ".join(f"{k}x{n}" if n > 1 else k for k, n in kinds.most_common(4))
        body.append([f"{slack:+.3f}", mode, corner, skew, len(cells), f"{data_delay:.3f}", first, last, mix])
    header = ["slack", "mode", "corner", "skew", "stages", "path delay", "from", "last stage", "commonest cells"]
    return table(f"The {count} worst setup paths", header, body)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, type=pathlib.Path)
    parser.add_argument("--label", required=True)
    parser.add_argument("--output", required=True, type=pathlib.Path)
    args = parser.parse_args()

    rows = read_rows(args.dir)
    parts = [
        ".. Generated by flow/speed_grade_report.py from the tables of flow/speed_grade_report.tcl; do not edit.",
        "",
        f"Timed: {args.label}. Slack and skew in ns; skew is the capture clock's arrival less the launch",
        "clock's, so a negative skew costs setup and a positive one costs hold.",
        "",
        class_table(rows, SETUP_ROLES, ["slow", "typ", "fast"], "Setup and recovery by path class, worst over the corners"),
        class_table(rows, HOLD_ROLES, ["slow", "typ", "fast"], "Hold and removal by path class, worst over the corners"),
        tree_table(rows),
        worst_paths(args.dir, rows, 20),
    ]
    args.output.write_text("\n".join(parts))
    failing = sum(1 for r in rows if r["slack"] < 0.0)
    print(f"{len(rows)} endpoint checks, {failing} failing")


if __name__ == "__main__":
    sys.exit(main())
