#!/usr/bin/env python3
import argparse
import collections
import csv
import hashlib
import os
import re
import sys

# A hold cell in front of a wide bus lists every register it serves in one field.
csv.field_size_limit(sys.maxsize)

CORNERS = ['fast', 'slow']
SRAM_INPUTS = {'ADDR', 'DIN', 'MEN', 'WEN', 'REN', 'BM'}
SCAN_FLOP = re.compile(r'^sg13g2_sdfrbp')
LOCKUP_LATCH = re.compile(r'^sg13g2_dllrq')
CLASSES = [
    ('sram_func', 'SRAM functional inputs'),
    ('sram_bist', 'SRAM BIST inputs'),
    ('flop_same', 'flop to flop, same tree group'),
    ('flop_between', 'flop to flop, between tree groups'),
    ('scan_same', 'scan data, same tree group'),
    ('scan_between', 'scan data, between tree groups'),
    ('scan_enable', 'scan enable'),
    ('capture_scan_enable', 'scan enable, timed in capture only'),
    ('capture_reset', 'reset pin into its synchronizer, timed in capture only'),
    ('port_in', 'from input ports'),
    ('port_out', 'to output ports'),
]
CLOCK_KINDS = [
    (re.compile(r'^clk_(root|trunk_|branch_)'), 'trunk buffers'),
    (re.compile(r'^clk_(tap|regs)_'), 'tap buffers'),
    (re.compile(r'^clk_delay_'), 'trunk delay cells'),
    (re.compile(r'^clk_macro_'), 'SRAM clock buffers'),
    (re.compile(r'^clk_split_'), 'tap split buffers'),
    (re.compile(r'^clk_port_'), 'forwarded clock buffer'),
    (re.compile(r'^clkbuf_'), 'tree buffers and inverters'),
]
# Earlier SRAM clock, fast corner figure. The slow corner moves by the ratio of the trunk delay cells.
LEAD_STEPS = [0.05, 0.10, 0.15, 0.20, 0.25]


class ReportError(Exception):
    pass


# INPUTS
def read_table(path):
    if not os.path.isfile(path):
        raise ReportError(f'missing {path}, run flow/hold_report.tcl first')
    with open(path, newline='') as handle:
        rows = list(csv.DictReader(handle, delimiter='\t'))
    if not rows:
        raise ReportError(f'{path} holds no rows')
    return rows


def read_run(folder):
    run = {row['key']: row['value'] for row in read_table(os.path.join(folder, 'run.tsv'))}
    layout = run['layout']
    if not os.path.isfile(layout):
        raise ReportError(f'the timed layout {layout} is gone')
    status = os.stat(layout)
    if status.st_size != int(run['layout_bytes']) or int(status.st_mtime) != int(run['layout_mtime']):
        raise ReportError(f'{layout} changed after the timing run, run flow/hold_report.tcl again')
    digest = hashlib.sha256()
    with open(layout, 'rb') as handle:
        for block in iter(lambda: handle.read(1 << 20), b''):
            digest.update(block)
    run['sha256'] = digest.hexdigest()
    return run


def number(text):
    return None if text in ('', 'none', None) else float(text)


# CLASSES
def pin_name(pin):
    return pin.rsplit('/', 1)[-1]


def bus_name(pin):
    return pin_name(pin).split('[', 1)[0]


def group_kind(group):
    return group.split('_', 1)[0]


def classify(row):
    pin = bus_name(row['endpoint'])
    master = row['endpoint_master']
    if row['startpoint_master'] == 'port':
        return 'port_in'
    if master == 'port':
        return 'port_out'
    if master.startswith('RM_IHPSG13'):
        if '_BIST_' in pin:
            return 'sram_bist'
        if pin.split('_', 1)[-1] in SRAM_INPUTS:
            return 'sram_func'
    same = row['launch_group'] == row['capture_group']
    if SCAN_FLOP.match(master):
        if pin == 'D':
            return 'flop_same' if same else 'flop_between'
        if pin == 'SCD':
            return 'scan_same' if same else 'scan_between'
        if pin == 'SCE':
            return 'scan_enable'
    if LOCKUP_LATCH.match(master) and pin == 'D':
        return 'scan_same' if same else 'scan_between'
    return f'other {master} {pin}'


def class_label(key):
    labels = dict(CLASSES)
    if key in labels:
        return labels[key]
    _, master, pin = key.split(' ')
    if pin == 'RESET_B':
        return f'other, reset removal at RESET_B of {master}'
    return f'other, {pin} of {master}'


def class_order(key):
    keys = [name for name, _ in CLASSES]
    return (keys.index(key), key) if key in keys else (len(keys), key)


# FIGURES
def quantile(values, share):
    ordered = sorted(values)
    position = share * (len(ordered) - 1)
    low = int(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def median(values):
    return quantile(values, 0.5)


def spread(values):
    if not values:
        return 'not timed'
    return f'{median(values):.3f} ({quantile(values, 0.1):.3f} to {quantile(values, 0.9):.3f})'


def middle(values):
    return f'{median(values):.3f}' if values else 'not timed'


def mid(early, late):
    return None if early is None or late is None else (early + late) / 2.0


def figures(row):
    launch_early = number(row['launch_early_ns'])
    launch = mid(launch_early, number(row['launch_late_ns']))
    capture = mid(number(row['capture_early_ns']), number(row['capture_late_ns']))
    capture_latency = number(row['capture_latency_ns'])
    if capture is None:
        capture = capture_latency
    hold_delay = number(row['hold_cell_delay_ns'])
    slack = number(row['slack_ns'])
    arrival = number(row['arrival_ns'])
    lead = capture - launch
    extra = (capture_latency - launch_early) - lead + number(row['uncertainty_ns']) + number(row['crpr_ns'])
    return {
        'launch': launch,
        'capture': capture,
        'lead': lead,
        'hold': number(row['hold_ns']),
        'extra': extra,
        'arrival': arrival,
        'data': arrival - launch_early - hold_delay,
        'hold_delay': hold_delay,
        'slack': slack,
        'bare_slack': slack - hold_delay,
    }


def short_macro(name):
    match = re.match(r'g_strip\[(\d+)\]\.u_strip\.u_(\w+?)\.u_macro$', name)
    if not match:
        return name
    return f'strip {match.group(1)} {match.group(2).replace("_", " ")}'


# TABLES
def table(title, header, rows):
    lines = [f'.. list-table:: {title}', '   :header-rows: 1', '']
    for row in [header] + rows:
        lines.append(f'   * - {row[0]}')
        lines.extend(f'     - {cell}' for cell in row[1:])
    lines.append('')
    return lines


def ns(value, digits=3):
    return 'no path' if value is None else f'{value:.{digits}f}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--dir', default='build/hold_report')
    parser.add_argument('--output', default=None)
    args = parser.parse_args()
    output = args.output or os.path.join(args.dir, 'hold_baseline.rst')

    run = read_run(args.dir)
    cells = read_table(os.path.join(args.dir, 'hold_cells.tsv'))
    others = read_table(os.path.join(args.dir, 'other_cells.tsv'))
    macros = read_table(os.path.join(args.dir, 'sram_clock.tsv'))
    delays = read_table(os.path.join(args.dir, 'clock_delays.tsv'))
    if len(cells) != int(run['hold_cells']):
        raise ReportError(f'{len(cells)} hold cells in the table against {run["hold_cells"]} in the layout')
    margin = float(run['hold_margin_ns'])

    endpoints = {}
    for row in read_table(os.path.join(args.dir, 'hold_endpoints.tsv')):
        if row.get('slack_ns') in ('', None):
            continue
        endpoints[(row['endpoint'], row['corner'])] = row

    # Each endpoint takes the class of its path at the corner where it has less slack, and each
    # hold cell the class of the endpoint where its own worst path ends.
    endpoint_class = {}
    for name in sorted({name for name, _ in endpoints}):
        rows = [endpoints[(name, corner)] for corner in CORNERS if (name, corner) in endpoints]
        endpoint_class[name] = classify(min(rows, key=lambda row: float(row['slack_ns'])))

    cell_endpoint = {}
    cell_class = {}
    for cell in cells:
        timed = [(float(cell[f'{corner}_slack_ns']), corner) for corner in CORNERS
                 if cell[f'{corner}_endpoint'] not in ('', 'none')]
        # Func holds scan_en at 0, so a cell that serves only scan enable pins behind the port's
        # buffer has no path there. Capture times it, and it is counted in a class of its own.
        # So is a cell between a reset pin and the first stage of its synchronizer, which func
        # leaves untimed and capture times as a test input.
        if not timed:
            served = cell['served_registers'].split()
            alone = served and not cell['served_ports'] and not cell['served_logic']
            if alone and all(pin.endswith('/SCE') for pin in served):
                cell_class[cell['cell']] = 'capture_scan_enable'
            elif alone and all(re.search(r'_sync\.meta\S*/D$', pin) for pin in served):
                cell_class[cell['cell']] = 'capture_reset'
            else:
                cell_class[cell['cell']] = 'untimed'
            continue
        _, corner = min(timed)
        name = cell[f'{corner}_endpoint']
        cell_endpoint[cell['cell']] = name
        cell_class[cell['cell']] = endpoint_class.get(name, 'untimed')
    class_keys = sorted(set(cell_class.values()), key=class_order)
    if 'untimed' in class_keys:
        raise ReportError(f'{sum(1 for key in cell_class.values() if key == "untimed")} hold cells have no timed path')
    masters = sorted({cell['master'] for cell in cells})

    lines = [f'.. Generated by flow/hold_report.py from the tables that flow/hold_report.tcl wrote to '
             f'{args.dir}. Do not edit.', '']
    lines.append(f'Layout {run["layout"]} (sha256 {run["sha256"][:16]}), timed with {run["constraints"]} '
                 f'at the fast and slow corners on wires extracted with the capacitance scaled by '
                 f'{run["wire_capacitance"].replace("slow ", "").replace("fast ", "").replace(", ", " and ")} '
                 f'for slow and fast. Times are in ns and areas in um2.')
    lines.append('')

    # BY MASTER
    rows = []
    for master in masters:
        members = [cell for cell in cells if cell['master'] == master]
        row = [master, str(len(members)), f'{sum(float(cell["area_um2"]) for cell in members):.1f}']
        for corner in CORNERS:
            total = sum(float(cell[f'{corner}_delay_ns'] or 0) for cell in members)
            row.append(f'{total:.1f} ({total / len(members):.3f})')
        rows.append(row)
    row = ['all', str(len(cells)), f'{sum(float(cell["area_um2"]) for cell in cells):.1f}']
    for corner in CORNERS:
        total = sum(float(cell[f'{corner}_delay_ns'] or 0) for cell in cells)
        row.append(f'{total:.1f} ({total / len(cells):.3f})')
    rows.append(row)
    lines.append('Hold cells are the instances named ``hold`` and a number, which hold repair inserts. '
                 'A cell\'s delay is its own arc on its worst hold path.')
    lines.append('')
    lines += table('Hold cells by master', ['master', 'cells', 'area', 'delay fast, sum (mean)',
                                            'delay slow, sum (mean)'], rows)

    # CLOCK AND OTHER DELAY CELLS
    clock = collections.Counter()
    clock_area = collections.Counter()
    delay_cells = collections.Counter()
    for cell in others:
        if cell['kind'] == 'clock':
            kind = next((label for pattern, label in CLOCK_KINDS if pattern.match(cell['cell'])), 'other clock cells')
            clock[(kind, cell['master'])] += 1
            clock_area[(kind, cell['master'])] += float(cell['area_um2'])
        else:
            delay_cells[(re.sub(r'\d+$', '', cell['cell']), cell['master'])] += 1
    kinds = [label for _, label in CLOCK_KINDS] + ['other clock cells']
    rows = [[kind, master, str(count), f'{clock_area[(kind, master)]:.1f}']
            for (kind, master), count in sorted(clock.items(), key=lambda item: (kinds.index(item[0][0]), item[0][1]))]
    lines.append('The clock cells are not hold cells and are counted apart. The trunk\'s delay cells '
                 '(``clk_delay_*``) share a master with hold cells but set the clock lead.')
    lines.append('')
    lines += table('Clock cells', ['kind', 'master', 'cells', 'area'], rows)
    if delay_cells:
        rows = [[f'``{prefix}*``', master, str(count)] for (prefix, master), count in sorted(delay_cells.items())]
        lines.append('Cells outside the clock with a delay master that hold repair did not name are '
                     'not counted as hold cells either.')
        lines.append('')
        lines += table('Delay masters on cells not named hold', ['name', 'master', 'cells'], rows)

    # BY CLASS
    def members_of(key):
        return [cell for cell in cells if cell_class[cell['cell']] == key]

    def endpoints_of(key):
        return sorted({cell_endpoint[cell['cell']] for cell in members_of(key) if cell['cell'] in cell_endpoint})

    def totals(members):
        return ([str(len(members)), f'{sum(float(cell["area_um2"]) for cell in members):.1f}'] +
                [f'{sum(float(cell[f"{corner}_delay_ns"] or 0) for cell in members):.1f}' for corner in CORNERS])

    rows = [[class_label(key), str(len(endpoints_of(key)))] + totals(members_of(key)) for key in class_keys]
    rows.append(['all', str(len(set(cell_endpoint.values())))] + totals(cells))
    lines.append('Each hold cell is followed through further hold cells, buffers and inverters to the '
                 'endpoint of its worst hold path, and takes that endpoint\'s class. A tree group is the '
                 'clock gate, or for an ungated register the column tap, whose tree clocks the register.')
    lines.append('')
    lines += table('Hold cells by endpoint class', ['class', 'endpoints', 'cells', 'area', 'delay fast',
                                                    'delay slow'], rows)
    missing = [label for key, label in CLASSES if key not in class_keys]
    if missing:
        lines.append(f'No hold cell ends at {" or ".join(missing)}.')
        lines.append('')
    rows = []
    for key in class_keys:
        for master in masters:
            members = [cell for cell in members_of(key) if cell['master'] == master]
            if members:
                rows.append([class_label(key), master] + totals(members))
    lines += table('Hold cells by endpoint class and master', ['class', 'master', 'cells', 'area',
                                                               'delay fast', 'delay slow'], rows)

    # NEED
    # The slack that a cell's endpoint would keep without its hold cells, the lesser of both
    # corners, against the margins of the repairs.
    eco_margin = float(run['eco_hold_margin_ns'])
    rows = []
    for key in class_keys + ['all']:
        bins = [0, 0, 0, 0]
        for cell in cells:
            if key != 'all' and cell_class[cell['cell']] != key:
                continue
            if cell['cell'] not in cell_endpoint:
                continue
            name = cell_endpoint[cell['cell']]
            bare = min(figures(endpoints[(name, corner)])['bare_slack'] for corner in CORNERS
                       if (name, corner) in endpoints)
            bins[0 if bare < 0 else 1 if bare < eco_margin else 2 if bare < margin else 3] += 1
        rows.append([class_label(key) if key != 'all' else 'all'] + [str(count) for count in bins])
    lines.append(f'Cells by the hold slack that their endpoint would keep without its hold cells, the lesser '
                 f'of both corners. The routed repair keeps {eco_margin:.2f} ns and the earlier repairs '
                 f'{margin:.2f} ns.')
    lines.append('')
    lines += table('Hold cells by the slack of their endpoint without them',
                   ['class', 'below 0', f'0 to {eco_margin:.2f}', f'{eco_margin:.2f} to {margin:.2f}',
                    f'{margin:.2f} and above'], rows)

    # CAUSES
    lines.append('Each endpoint is timed on its worst hold path through the hold cells that serve it. '
                 'Capture less launch is the clock arrival at the capturing pin less that at the '
                 'launching register, midway between early and late, and is negative where the capture '
                 'clock comes first. The next column adds the derates, the uncertainty and the '
                 'reconvergence credit. The data delay runs from the launching clock pin without the '
                 'hold cells. Figures are medians, with the 10th and 90th percentiles in brackets.')
    lines.append('')
    for corner in CORNERS:
        rows = []
        for key in class_keys:
            timed = [figures(endpoints[(name, corner)]) for name in endpoints_of(key) if (name, corner) in endpoints]
            rows.append([class_label(key), str(len(timed)), spread([item['lead'] for item in timed]),
                         middle([item['hold'] for item in timed]), middle([item['extra'] for item in timed]),
                         middle([item['data'] for item in timed]), middle([item['hold_delay'] for item in timed]),
                         middle([item['slack'] for item in timed]), middle([item['bare_slack'] for item in timed])])
        lines += table(f'Causes at the {corner} corner',
                       ['class', 'endpoints', 'capture less launch', 'library hold',
                        'derates, uncertainty, credit', 'data delay', 'hold cell delay', 'slack',
                        'slack without hold cells'], rows)

    # TREE GROUPS
    rows = []
    for key in class_keys:
        if not key.startswith(('flop', 'scan')):
            continue
        pairs = collections.defaultdict(list)
        for name in endpoints_of(key):
            row = endpoints[(name, 'fast')] if (name, 'fast') in endpoints else endpoints[(name, 'slow')]
            pairs[(group_kind(row['launch_group']), group_kind(row['capture_group']))].append(name)
        for (launch, capture), names in sorted(pairs.items()):
            named = set(names)
            count = sum(1 for cell in members_of(key) if cell_endpoint[cell['cell']] in named)
            row = [class_label(key), f'{launch} to {capture}', str(len(names)), str(count)]
            for corner in CORNERS:
                row.append(spread([figures(endpoints[(name, corner)])['lead'] for name in names
                                   if (name, corner) in endpoints]))
            timed = [figures(endpoints[(name, 'fast')]) for name in names if (name, 'fast') in endpoints]
            row += [middle([item['extra'] for item in timed]), middle([item['bare_slack'] for item in timed])]
            rows.append(row)
    lines.append('Register classes by the kind of tree group at launch and capture.')
    lines.append('')
    lines += table('Tree groups of the register classes', ['class', 'groups, launch to capture', 'endpoints', 'cells',
                                                           'capture less launch fast',
                                                           'capture less launch slow',
                                                           'derates, uncertainty, credit fast',
                                                           'slack without hold cells fast'], rows)

    # SAMPLES
    rows = []
    for key in class_keys:
        names = endpoints_of(key)
        timed = sorted((float(endpoints[(name, 'fast')]['slack_ns']), name) for name in names
                       if (name, 'fast') in endpoints)
        if not timed:
            continue
        name = timed[len(timed) // 2][1]
        for corner in CORNERS:
            if (name, corner) not in endpoints:
                continue
            item = figures(endpoints[(name, corner)])
            rows.append([class_label(key), f'``{name}``', corner, ns(item['launch']), ns(item['capture']),
                         ns(item['hold']), ns(item['arrival']), ns(item['arrival'] - item['hold_delay']),
                         ns(item['slack'])])
    lines.append('One endpoint of each class, the one with the median hold slack at the fast corner.')
    lines.append('')
    lines += table('Sample endpoints', ['class', 'endpoint', 'corner', 'launch clock', 'capture clock',
                                        'library hold', 'data arrival', 'arrival without hold cells',
                                        'slack'], rows)

    # SRAM LEAD
    sram_cells = collections.Counter()
    for cell in cells:
        key = cell_class[cell['cell']]
        if key in ('sram_func', 'sram_bist'):
            name = cell_endpoint[cell['cell']].rsplit('/', 1)[0]
            port = pin_name(cell_endpoint[cell['cell']])[0]
            sram_cells[(name, port, key)] += 1
    by_port = {}
    for row in macros:
        by_port[(row['macro'], row['port'], row['corner'])] = row
    ports = sorted({(row['macro'], row['port']) for row in macros},
                   key=lambda item: (int(re.search(r'\[(\d+)\]', item[0]).group(1)), item[0], item[1]))
    rows = []
    for macro, port in ports:
        fast = by_port[(macro, port, 'fast')]
        slow = by_port[(macro, port, 'slow')]
        row = [short_macro(macro), port, ns(number(slow['clock_ns'])), ns(number(fast['clock_ns']))]
        for item in (slow, fast):
            row.append(f'{float(item["lead_mean_ns"]):.3f} ({float(item["lead_min_ns"]):.3f} to '
                       f'{float(item["lead_max_ns"]):.3f})')
        row += [ns(number(slow['input_setup_ns'])), ns(number(fast['input_hold_ns'])),
                ns(number(slow['read_setup_ns'])), ns(number(fast['read_hold_ns'])),
                str(sram_cells[(macro, port, 'sram_func')]), str(sram_cells[(macro, port, 'sram_bist')])]
        rows.append(row)
    lines.append('The SRAM lead is the mean clock arrival at the registers that launch into a macro port '
                 'less the arrival at its clock pin, midway between early and late, with the least and '
                 'greatest register in brackets. Slacks are the worst of the port\'s functional inputs and '
                 'of its read data, at the corner that limits each.')
    lines.append('')
    lines += table('SRAM clock lead per macro port', ['macro', 'port', 'clock slow', 'clock fast',
                                                      'lead slow', 'lead fast',
                                                      'input setup slack slow', 'input hold slack fast',
                                                      'read setup slack slow', 'read hold slack fast',
                                                      'hold cells functional', 'hold cells BIST'], rows)

    # EARLIER SRAM CLOCK
    # An SRAM endpoint needs no hold cell once its slack without them, moved by the change,
    # reaches the repair margin at both corners. A cell counts only where every pin that it
    # serves is an SRAM input.
    delay_by_cell = collections.defaultdict(dict)
    for row in delays:
        delay_by_cell[row['cell']][row['corner']] = float(row['output_ns']) - float(row['input_ns'])
    macro_delay = {}
    for row in macros:
        if row['delay_cell'] in delay_by_cell:
            macro_delay[row['macro']] = delay_by_cell[row['delay_cell']]
    if not macro_delay:
        lines.append('No SRAM clock pin hangs below a trunk delay cell, so the table of an earlier SRAM '
                     'clock is left out.')
        with open(output, 'w') as handle:
            handle.write('\n'.join(lines).rstrip('\n') + '\n')
        print(f'hold report: {len(cells)} hold cells in {len(class_keys)} classes, {output}')
        return
    ratio = (sum(item['slow'] for item in macro_delay.values()) /
             sum(item['fast'] for item in macro_delay.values()))
    sram_keys = ('sram_func', 'sram_bist')
    eligible = []
    for cell in cells:
        if cell_class[cell['cell']] not in sram_keys:
            continue
        served = set(cell['served_registers'].split()) | set(cell['served_ports'].split())
        served.add(cell_endpoint[cell['cell']])
        if all(endpoint_class.get(name) in sram_keys for name in served):
            eligible.append((cell, sorted(served)))
    sram_endpoints = sorted({name for _, served in eligible for name in served})
    worst = {}
    for column, corner, sign in (('input_setup_ns', 'slow', -1), ('bist_setup_ns', 'slow', -1),
                                 ('read_hold_ns', 'fast', -1), ('read_setup_ns', 'slow', 1)):
        values = [number(row[column]) for row in macros if row['corner'] == corner and number(row[column]) is not None]
        worst[column] = (min(values), sign)

    def moved(shift):
        freed = set()
        needed = 0.0
        for name in sram_endpoints:
            macro = name.rsplit('/', 1)[0]
            ok = True
            for corner in CORNERS:
                if (name, corner) not in endpoints:
                    ok = False
                    continue
                bare = figures(endpoints[(name, corner)])['bare_slack'] + shift(macro, corner)
                if bare < margin:
                    ok = False
                    if corner == 'fast':
                        needed += margin - bare
            if ok:
                freed.add(name)
        count = sum(1 for _, served in eligible if all(name in freed for name in served))
        return len(freed), count, needed

    def uniform(step):
        return lambda macro, corner: step * (ratio if corner == 'slow' else 1.0)

    steps = [(f'{step:.2f}', f'{step * ratio:.2f}', uniform(step)) for step in [0.0] + LEAD_STEPS]
    fast_delays = [item['fast'] for item in macro_delay.values()]
    slow_delays = [item['slow'] for item in macro_delay.values()]
    steps.append((f'{min(fast_delays):.2f} to {max(fast_delays):.2f}',
                  f'{min(slow_delays):.2f} to {max(slow_delays):.2f}',
                  lambda macro, corner: macro_delay[macro][corner]))
    rows = []
    for fast_label, slow_label, shift in steps:
        freed, count, needed = moved(shift)
        slow_step = max(shift(macro, 'slow') for macro in macro_delay)
        fast_step = max(shift(macro, 'fast') for macro in macro_delay)
        rows.append([fast_label, slow_label, f'{freed} of {len(sram_endpoints)}', f'{count} of {len(eligible)}',
                     f'{needed:.2f}', ns(worst['input_setup_ns'][0] - slow_step),
                     ns(worst['bist_setup_ns'][0] - slow_step), ns(worst['read_hold_ns'][0] - fast_step),
                     ns(worst['read_setup_ns'][0] + min(shift(macro, 'slow') for macro in macro_delay))])
    lines.append(f'An earlier SRAM clock adds to the hold slack of every SRAM input and takes as much from '
                 f'its setup slack. An endpoint is counted free when its slack without hold cells, moved by the '
                 f'change, reaches the repair margin of {margin:.2f} at both corners. Only cells that serve SRAM '
                 f'inputs alone are counted. The slow corner moves {ratio:.2f} times as far as the fast one, the '
                 f'ratio of the trunk delay cells. The first row is the layout as it is, and the last takes '
                 f'each macro\'s trunk delay cell out. The delay still needed is summed over the SRAM endpoints, '
                 f'and the slacks are the worst over all macros after the change.')
    lines.append('')
    lines += table('Earlier SRAM clock against hold cells and setup',
                   ['earlier fast', 'earlier slow', 'SRAM endpoints free', 'hold cells free',
                    'hold delay still needed fast', 'input setup slack slow', 'BIST setup slack slow',
                    'read hold slack fast', 'read setup slack slow'], rows)

    with open(output, 'w') as handle:
        handle.write('\n'.join(lines).rstrip('\n') + '\n')
    print(f'hold report: {len(cells)} hold cells in {len(class_keys)} classes, {output}')


if __name__ == '__main__':
    try:
        main()
    except ReportError as error:
        print(f'hold report: {error}', file=sys.stderr)
        sys.exit(1)
