#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import shlex
import sys
import tomllib

POWER_FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "macro_power_mw"]
COUNTED = re.compile(r"^activity is counted from (-?[0-9.]+) to (-?[0-9.]+) ns of the run's")
DROP_ITEM = re.compile(r"^drop/(\S+)$")
DROP_TEXT = re.compile(r"^([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV\b")
RUN_NAME = re.compile(r"^[A-Za-z][A-Za-z0-9_]*$")


class PeakError(Exception):
    pass


def number(value):
    return isinstance(value, (int, float)) and not isinstance(value, bool) and math.isfinite(value)


def read_config(name, path):
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise PeakError(f"{name}: configuration {path} unreadable: {error}")
    power = config.get("power", {})
    layout = config.get("files", {}).get("def")
    if not isinstance(power.get("workload"), str) or not isinstance(layout, str):
        raise PeakError(f"{name}: {path} has no [power] workload or no [files] def")
    window = None
    if "from_ns" in power or "to_ns" in power:
        bounds = (power.get("from_ns"), power.get("to_ns"))
        if all(number(bound) for bound in bounds):
            window = (float(bounds[0]), float(bounds[1]))
        elif all(isinstance(bound, str) and bound for bound in bounds):
            window = bounds
        else:
            raise PeakError(f"{name}: {path} gives a window that is neither two times in ns nor two figure names")
    return power["workload"], window, layout


def read_report(name, folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise PeakError(f"{name}: no report {path}")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        raise PeakError(f"{name}: {path} unreadable: {error}")
    figures = report.get("figures")
    checks = report.get("checks")
    if not isinstance(figures, dict) or not isinstance(checks, dict):
        raise PeakError(f"{name}: {path} has no figures or no checks")
    for check in ("power", "ir"):
        if not isinstance(checks.get(check), dict) or "status" not in checks[check]:
            raise PeakError(f"{name}: {path} has no {check} check")
    values = {}
    for figure in POWER_FIGURES + ["workload_ns", "ir_drop_pct", "ir_drop_mv"]:
        if not number(figures.get(figure)):
            raise PeakError(f"{name}: {path} has no figure {figure}")
        values[figure] = float(figures[figure])

    # IR DROP PER NET
    drops = {}
    for item in checks["ir"].get("items", []):
        match = DROP_ITEM.match(item.get("name", ""))
        if not match:
            continue
        text = DROP_TEXT.match(item.get("text", ""))
        if not text:
            raise PeakError(f"{name}: {path}: ir item {item.get('name')} reads '{item.get('text')}'")
        drops[match.group(1)] = (float(text.group(1)), float(text.group(3)), float(text.group(2)))
    if len(drops) < 2:
        raise PeakError(f"{name}: {path} gives the drop of {len(drops)} supply nets, a power and a ground net are needed")
    worst = max(drop[0] for drop in drops.values())
    if abs(worst - values["ir_drop_pct"]) > 0.001:
        raise PeakError(f"{name}: {path}: the worst net's drop {worst} % is not the figure ir_drop_pct "
                        f"{values['ir_drop_pct']} %")
    status = {check: checks[check]["status"] for check in ("power", "ir")}
    counted = [(float(match.group(1)), float(match.group(2)))
               for match in (COUNTED.match(note) for note in checks["power"].get("notes", [])) if match]
    return values, drops, status, counted


def read_run(name, config_path, folder, period_ns):
    workload, window, layout = read_config(name, config_path)
    values, drops, status, counted = read_report(name, folder)
    ir_folder = os.path.join(folder, "ir")
    for net in drops:
        if not os.path.isfile(os.path.join(ir_folder, f"{net}.current.csv")):
            raise PeakError(f"{name}: no current file for {net} in {ir_folder}")

    # A window named by the run's figures is the one that sign-off reports to have counted.
    if window is not None and isinstance(window[0], str):
        if len(counted) != 1:
            raise PeakError(f"{name}: {folder}/report.json gives {len(counted)} notes of the window that the power "
                            f"check counted, one is needed")
        window = counted[0]

    # A window that sign-off did not apply would give the power of the whole run.
    if window is not None and abs(values["workload_ns"] - (window[1] - window[0])) > period_ns:
        raise PeakError(f"{name}: the run measured {values['workload_ns']} ns, the window "
                        f"{window[0]} to {window[1]} ns is {window[1] - window[0]} ns")
    return {"name": name, "workload": workload, "window": window, "layout": layout, "folder": folder,
            "ir_folder": ir_folder, "values": values, "drops": drops, "status": status}


def table(rows, header):
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Peak power and drop among the power runs of one layout.")
    parser.add_argument("--run", nargs=3, action="append", required=True, metavar=("NAME", "CONFIG", "FOLDER"),
                        help="a run's name, generated configuration and sign-off output folder")
    parser.add_argument("--typical", help="run of the typical frame, which the bounded runs must not exceed")
    parser.add_argument("--bounded", action="append", default=[], help="a run that may draw no more than the typical one")
    parser.add_argument("--period-ns", type=float, required=True, help="clk_core period of the runs")
    parser.add_argument("--power-factor", type=float, required=True, help="load over the largest power for the drop")
    parser.add_argument("--output", required=True, help="reStructuredText table")
    parser.add_argument("--env", required=True, help="shell assignments naming each run and the peak run")
    parser.add_argument("--json", required=True, help="the runs' figures for make power-summary")
    arguments = parser.parse_args()

    for path in (arguments.output, arguments.env, arguments.json):
        if os.path.exists(path):
            os.remove(path)
    try:
        names = [name for name, _, _ in arguments.run]
        for name in names:
            if not RUN_NAME.match(name) or names.count(name) > 1:
                raise PeakError(f"run name {name!r} is not a unique word of letters, digits and underscores")
        if arguments.bounded and arguments.typical is None:
            raise PeakError("bounded runs are given without a typical run")
        for name in ([arguments.typical] if arguments.typical else []) + arguments.bounded:
            if name not in names:
                raise PeakError(f"no run {name} among {', '.join(names)}")
        runs = [read_run(name, config, folder, arguments.period_ns) for name, config, folder in arguments.run]
        layouts = sorted(set(run["layout"] for run in runs))
        if len(layouts) != 1:
            raise PeakError(f"the runs judged different layouts: {', '.join(layouts)}")
        nets = sorted(set(net for run in runs for net in run["drops"]))
        for run in runs:
            if sorted(run["drops"]) != nets:
                raise PeakError(f"{run['name']}: drops of {', '.join(sorted(run['drops']))}, the others have "
                                f"{', '.join(nets)}")
    except PeakError as error:
        print(f"FAIL {error}")
        return 1

    by_name = {run["name"]: run for run in runs}
    peak = max(runs, key=lambda run: run["values"]["power_mw"])
    factor = arguments.power_factor
    failures = []

    # TABLE
    header = ["run", "workload"] + POWER_FIGURES + [f"drop/{net} %" for net in nets] + ["power", "ir"]
    rows = []
    for run in runs:
        workload = run["workload"]
        if run["window"] is not None:
            workload += f", {run['window'][0]:.3f} to {run['window'][1]:.3f} ns"
        rows.append([run["name"] + (" (peak)" if run is peak else ""), workload]
                    + [f"{run['values'][figure]:.3f}" for figure in POWER_FIGURES]
                    + [f"{run['drops'][net][0]:.3f}" for net in nets]
                    + [run["status"]["power"], run["status"]["ir"]])
    limits = sorted(set(drop[2] for run in runs for drop in run["drops"].values()))

    # DROP AT THE SCALED PEAK
    # The static solution is linear in the load, so the drop at a multiple of the power is that
    # multiple of sign-off's figure.
    scaled = []
    for net in nets:
        drop, _, limit = peak["drops"][net]
        scaled.append(f"{net} {factor * drop:.3f} %")
        if drop > limit:
            failures.append(f"{net} drops {factor * drop:.3f} % at {factor:g} times the peak, above {factor * limit:g} %")
    drop_line = (f"Drop at {factor:g} times the largest power ({peak['name']}, {factor * peak['values']['power_mw']:.3f} mW): "
                 f"{', '.join(scaled)}, against {', '.join(f'{factor * limit:g}' for limit in limits)} % "
                 f"(sign-off's limit scaled alike).")

    # TARGET
    target_line = None
    if arguments.bounded:
        typical = by_name[arguments.typical]
        ceiling = typical["values"]["power_mw"]
        highest = max((by_name[name] for name in arguments.bounded), key=lambda run: run["values"]["power_mw"])
        over = [name for name in arguments.bounded if by_name[name]["values"]["power_mw"] > ceiling]
        verdict = "met" if not over else f"not met by {', '.join(over)}"
        target_line = (f"Target: none of {', '.join(arguments.bounded)} above the typical frame ``{typical['name']}`` "
                       f"({ceiling:.3f} mW). The largest is ``{highest['name']}`` at "
                       f"{highest['values']['power_mw']:.3f} mW, {highest['values']['power_mw'] / ceiling:.3f} times "
                       f"the typical frame: {verdict}.")
        for name in over:
            failures.append(f"{name} draws {by_name[name]['values']['power_mw']:.3f} mW, above the typical frame's "
                            f"{ceiling:.3f} mW")

    lines = [
        f".. Generated by make power-peak (checks/power_peak.py) from the sign-off runs in "
        f"{', '.join(run['folder'] for run in runs)}; do not edit.",
        "",
        f"Power and static drop of each run on {layouts[0]}, clk_core at {arguments.period_ns:g} ns. Power in mW as "
        f"sign-off's figures name it; drop per supply net in % of the supply, against the limit of "
        f"{', '.join(f'{limit:g}' for limit in limits)} %.",
        "",
        table(rows, header),
        "",
        f"Peak: run ``{peak['name']}`` ({peak['workload']}), {peak['values']['power_mw']:.3f} mW; its current "
        f"files are in ``{peak['ir_folder']}``.",
        "",
        drop_line,
        "",
    ]
    if target_line:
        lines += [target_line, ""]
    text = "\n".join(lines)
    for path in (arguments.output, arguments.env, arguments.json):
        directory = os.path.dirname(path)
        if directory:
            os.makedirs(directory, exist_ok=True)
    with open(arguments.output, "w") as handle:
        handle.write(text)
    with open(arguments.env, "w") as handle:
        handle.write(f"# Generated by make power-peak (checks/power_peak.py); do not edit.\n"
                     f"runs={shlex.quote(' '.join(run['name'] for run in runs))}\n"
                     + "".join(f"currents_{run['name']}={shlex.quote(run['ir_folder'])}\n"
                               f"def_{run['name']}={shlex.quote(run['layout'])}\n" for run in runs)
                     + f"peak_name={shlex.quote(peak['name'])}\n"
                     f"peak_currents={shlex.quote(peak['ir_folder'])}\n"
                     f"peak_def={shlex.quote(peak['layout'])}\n")
    with open(arguments.json, "w") as handle:
        json.dump({"generated": "make power-peak (checks/power_peak.py); do not edit",
                   "period_ns": arguments.period_ns, "power_factor": factor, "layout": layouts[0],
                   "peak": peak["name"], "typical": arguments.typical, "bounded": arguments.bounded,
                   "runs": [{"name": run["name"], "workload": run["workload"], "window": run["window"],
                             "folder": run["folder"], "currents": run["ir_folder"], "layout": run["layout"],
                             "power_mw": run["values"]["power_mw"],
                             "drops": {net: {"pct": drop[0], "mv": drop[1], "limit_pct": drop[2]}
                                       for net, drop in run["drops"].items()}} for run in runs]},
                  handle, indent=1)
        handle.write("\n")
    print(text, end="")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"PASS peak run {peak['name']}, {peak['values']['power_mw']:.3f} mW of {len(runs)} runs"
          + (f"; no bounded run above {arguments.typical}" if arguments.bounded else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
