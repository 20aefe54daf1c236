#!/usr/bin/env python3
import argparse
import csv
import re
import sys

REQUIRED_KINDS = {
    's_axis': {'setup', 'hold', 'output_max', 'output_min'},
    'm_axis': {'setup', 'hold', 'output_max', 'output_min'},
    's_axil': {'clock_early', 'clock_late'},
    'scan': {'setup', 'hold', 'output_max', 'output_min'},
}
FIELDS = ['corner', 'setting', 'interface', 'port', 'kind', 'edge', 'clock_slew_ns', 'data_slew_ns',
          'load_pf', 'value_ns']
CLOCK = 'clk_core'


class CheckError(Exception):
    pass


# LIBERTY
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|(\\\r?\n)|("(?:[^"\\]|\\.)*")|([(){};:,])|([^\s(){};:,"]+))', re.S)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise CheckError(f'cannot read the Liberty file near offset {position}')
            return
        position = match.end()
        token = match.group(3) or match.group(4) or match.group(5)
        if token is not None:
            yield token


def parse_liberty(text):
    stream = list(tokens(text))
    position = 0

    def take():
        nonlocal position
        if position >= len(stream):
            raise CheckError('the Liberty file ends inside a group')
        token = stream[position]
        position += 1
        return token

    def arguments():
        values = []
        while True:
            token = take()
            if token == ')':
                return values
            if token != ',':
                values.append(token.strip('"'))

    def body(group):
        while True:
            name = take()
            if name == '}':
                return group
            token = take()
            if token == ':':
                value = []
                while (token := take()) != ';':
                    value.append(token.strip('"'))
                group.attrs[name] = ' '.join(value)
            elif token == '(':
                values = arguments()
                if position < len(stream) and stream[position] == '{':
                    take()
                    group.groups.append(body(Group(name, values)))
                else:
                    if position < len(stream) and stream[position] == ';':
                        take()
                    group.complex.setdefault(name, []).append(values)
            else:
                raise CheckError(f'unexpected {token!r} after {name!r} in the Liberty file')

    kind = take()
    if kind != 'library' or take() != '(':
        raise CheckError('the file does not start with a library group')
    library = Group(kind, arguments())
    if take() != '{':
        raise CheckError('the library group has no body')
    return body(library)


def numbers(text):
    try:
        return [float(value) for value in text.replace('\\', '').split(',') if value.strip()]
    except ValueError as error:
        raise CheckError(f'table entry is not a number: {error}') from error


class Model:
    def __init__(self, path):
        try:
            with open(path) as handle:
                self.library = parse_liberty(handle.read())
        except OSError as error:
            raise CheckError(f'model {path} cannot be read: {error.strerror}') from error
        self.templates = {group.args[0]: group for group in self.library.find('lu_table_template')}
        cells = self.library.find('cell')
        if len(cells) != 1:
            raise CheckError(f'model {path} holds {len(cells)} cells, not one')
        self.pins = {}
        for pin in cells[0].find('pin'):
            self.pins[pin.args[0]] = pin
        for bus in cells[0].find('bus'):
            for pin in bus.find('pin'):
                self.pins[pin.args[0]] = pin

    def arc(self, port, timing_type, early=None):
        if port not in self.pins:
            raise CheckError(f'model has no pin {port}')
        found = []
        for group in self.pins[port].find('timing'):
            if group.attrs.get('timing_type') != timing_type or group.attrs.get('related_pin') != CLOCK:
                continue
            # The model keeps its early figures in the groups with an sdf_cond.
            if early is not None and ('sdf_cond' in group.attrs) != early:
                continue
            found.append(group)
        if len(found) != 1:
            raise CheckError(f'model has {len(found)} {timing_type} arcs from {CLOCK} at {port}')
        return found[0]

    def capacitance(self, port):
        value = self.pins[port].attrs.get('capacitance')
        if value is None:
            raise CheckError(f'model pin {port} has no capacitance')
        return float(value)

    def lookup(self, group, table_kind, point):
        tables = group.find(table_kind)
        if len(tables) != 1:
            raise CheckError(f'arc has {len(tables)} {table_kind} tables')
        table = tables[0]
        template = self.templates.get(table.args[0]) if table.args else None
        axes = []
        for number in (1, 2):
            variable = template.attrs.get(f'variable_{number}') if template else None
            if variable is None:
                break
            own = table.complex.get(f'index_{number}')
            index = own[0][0] if own else template.complex[f'index_{number}'][0][0]
            if variable not in point:
                raise CheckError(f'table {table_kind} is indexed by {variable}, which the check does not set')
            axes.append((numbers(index), point[variable]))
        rows = [numbers(row) for row in table.complex['values'][0]]
        if not axes:
            return rows[0][0]
        if len(axes) == 1:
            return interpolate_row(axes[0][0], rows[0], axes[0][1])
        index1, value1 = axes[0]
        index2, value2 = axes[1]
        column = [interpolate_row(index2, row, value2) for row in rows]
        return interpolate_row(index1, column, value1)


def interpolate_row(index, row, value):
    if len(index) != len(row):
        raise CheckError('a table row and its index differ in length')
    if len(index) == 1:
        return row[0]
    low = 0
    while low < len(index) - 2 and value > index[low + 1]:
        low += 1
    share = (value - index[low]) / (index[low + 1] - index[low])
    return row[low] + share * (row[low + 1] - row[low])


# DERATES
def read_derates(path):
    factors = {'early': set(), 'late': set()}
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        raise CheckError(f'SDC {path} cannot be read: {error.strerror}') from error
    for line in lines:
        words = line.split()
        if not words or words[0] != 'set_timing_derate':
            continue
        sides = [word[1:] for word in words if word in ('-early', '-late')]
        values = [word for word in words[1:] if not word.startswith('-')]
        if len(sides) != 1 or len(values) != 1:
            raise CheckError(f'derate line not understood: {line.strip()}')
        factors[sides[0]].add(float(values[0]))
    for side, values in factors.items():
        if len(values) != 1:
            raise CheckError(f'SDC {path} gives {len(values)} {side} derates; a delay arc needs exactly one')
    return factors['early'].pop(), factors['late'].pop()


# PARASITICS
def spef_capacitance(path):
    unit = None
    nets = 0
    total = 0.0
    scale = {'FF': 1e-3, 'PF': 1.0, 'NF': 1e3}
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith('*C_UNIT'):
                    words = line.split()
                    if len(words) != 3 or words[2].upper() not in scale:
                        raise CheckError(f'{path}: capacitance unit not understood: {line.strip()}')
                    unit = float(words[1]) * scale[words[2].upper()]
                elif line.startswith('*D_NET'):
                    words = line.split()
                    if len(words) != 3:
                        raise CheckError(f'{path}: net line not understood: {line.strip()}')
                    nets += 1
                    total += float(words[2])
    except OSError as error:
        raise CheckError(f'SPEF {path} cannot be read: {error.strerror}') from error
    except ValueError as error:
        raise CheckError(f'{path} has a number that cannot be read') from error
    if unit is None or nets == 0:
        raise CheckError(f'{path} has no capacitance unit or no net')
    return nets, total * unit


# COMPARISON
def model_value(model, row, early_derate, late_derate):
    port, kind, edge = row['port'], row['kind'], row['edge']
    clock_slew = float(row['clock_slew_ns'])
    if kind in ('setup', 'hold'):
        group = model.arc(port, f'{kind}_rising')
        point = {'related_pin_transition': clock_slew,
                 'constrained_pin_transition': float(row['data_slew_ns'])}
        return model.lookup(group, f'{edge}_constraint', point)

    # Delay arcs are written without the derates, which the top applies to the model as a cell.
    load = float(row['load_pf']) + model.capacitance(port)
    point = {'input_net_transition': clock_slew, 'total_output_net_capacitance': load}
    if kind in ('output_max', 'output_min'):
        early = kind == 'output_min'
        group = model.arc(port, 'rising_edge', early)
    elif kind in ('clock_early', 'clock_late'):
        early = kind == 'clock_early'
        group = model.arc(port, 'combinational', early)
    else:
        raise CheckError(f'unknown kind {kind} for {port}')
    return model.lookup(group, f'cell_{edge}', point) * (early_derate if early else late_derate)


def read_rows(path):
    try:
        with open(path, newline='') as handle:
            reader = csv.DictReader(handle, delimiter='\t')
            if reader.fieldnames != FIELDS:
                raise CheckError(f'{path} has the columns {reader.fieldnames}, not {FIELDS}')
            rows = list(reader)
    except OSError as error:
        raise CheckError(f'timing report {path} cannot be read: {error.strerror}') from error
    for number, row in enumerate(rows, start=2):
        if None in row or any(value is None for value in row.values()):
            raise CheckError(f'{path} line {number} has a wrong number of fields')
        if row['value_ns'] == 'none':
            raise CheckError(f'{path} line {number}: the timer found no path for {row["port"]} {row["kind"]} '
                             f'{row["edge"]}')
        try:
            float(row['value_ns'])
            float(row['clock_slew_ns'])
            float(row['data_slew_ns'] if row['kind'] in ('setup', 'hold') else row['load_pf'])
        except ValueError as error:
            raise CheckError(f'{path} line {number} has a field that is not a number') from error
    if not rows:
        raise CheckError(f'{path} holds no arc')
    return rows


def main():
    parser = argparse.ArgumentParser(description="A corner's Liberty model against the timer on the routed design.")
    parser.add_argument('--model', required=True, help='Liberty model of the corner')
    parser.add_argument('--sdc', required=True, help='the SDC that the model was written from')
    parser.add_argument('--timing', required=True, help='figures of checks/handoff_timing.tcl')
    parser.add_argument('--tolerance', type=float, required=True, help='ns')
    parser.add_argument('--spef', required=True, help="the hand-off's SPEF of the corner")
    parser.add_argument('--reference-spef', required=True, help='the extraction that the timer used')
    parser.add_argument('--spef-tolerance', type=float, default=0.001, help='share of the wire capacitance')
    parser.add_argument('--rows', help='every compared arc, written as a table')
    args = parser.parse_args()

    try:
        handoff_nets, handoff_wire = spef_capacitance(args.spef)
        reference_nets, reference_wire = spef_capacitance(args.reference_spef)
        if handoff_nets != reference_nets or abs(handoff_wire / reference_wire - 1) > args.spef_tolerance:
            raise CheckError(f'{args.spef} holds {handoff_nets} nets and {handoff_wire:.2f} pF of wire, the corner\'s '
                             f'extraction {reference_nets} nets and {reference_wire:.2f} pF')
        model = Model(args.model)
        early_derate, late_derate = read_derates(args.sdc)
        rows = read_rows(args.timing)
        corners = {row['corner'] for row in rows}
        if len(corners) != 1:
            raise CheckError(f'{args.timing} mixes the corners {sorted(corners)}')
        corner = corners.pop()

        seen = {}
        for row in rows:
            seen.setdefault(row['interface'], set()).add(row['kind'])
        for interface, kinds in REQUIRED_KINDS.items():
            missing = kinds - seen.get(interface, set())
            if missing:
                raise CheckError(f'no {", ".join(sorted(missing))} arc of {interface} in {args.timing}')

        results = []
        for row in rows:
            expected = model_value(model, row, early_derate, late_derate)
            timer = float(row['value_ns'])
            results.append((row, timer, expected, timer - expected))
    except CheckError as error:
        print(f'FAIL {error}')
        return 1

    if args.rows:
        with open(args.rows, 'w') as handle:
            handle.write('setting\tinterface\tport\tkind\tedge\ttimer_ns\tmodel_ns\tdifference_ns\n')
            for row, timer, expected, difference in results:
                handle.write(f'{row["setting"]}\t{row["interface"]}\t{row["port"]}\t{row["kind"]}\t{row["edge"]}\t'
                             f'{timer:.5f}\t{expected:.5f}\t{difference:+.5f}\n')

    library = model.library.args[0] if model.library.args else '?'
    print(f'model {args.model} (library {library}) against the routed design at corner {corner}')
    print(f'wire capacitance {handoff_wire:.2f} pF in {handoff_nets} nets, as the corner\'s extraction')
    print(f'derates of the SDC: early {early_derate}, late {late_derate}')
    print(f'{"interface":10s} {"kind":12s} {"arcs":>5s} {"worst difference":>17s}  at')
    summary = {}
    for result in results:
        key = (result[0]['interface'], result[0]['kind'])
        count, worst = summary.get(key, (0, None))
        if worst is None or abs(result[3]) > abs(worst[3]):
            worst = result
        summary[key] = (count + 1, worst)
    for (interface, kind), (count, worst) in sorted(summary.items()):
        row = worst[0]
        print(f'{interface:10s} {kind:12s} {count:5d} {worst[3]:+15.4f} ns  {row["port"]} {row["edge"]} '
              f'{row["setting"]}')

    failed = [result for result in results if abs(result[3]) > args.tolerance]
    worst = max(results, key=lambda result: abs(result[3]))
    for row, timer, expected, difference in failed[:20]:
        print(f'over tolerance: {row["port"]} {row["kind"]} {row["edge"]} {row["setting"]}: timer {timer:.4f} ns, '
              f'model {expected:.4f} ns')
    verdict = 'FAIL' if failed else 'PASS'
    print(f'{verdict} corner {corner}: {len(results)} arcs, {len(failed)} over {args.tolerance} ns, '
          f'worst {worst[3]:+.4f} ns ({worst[0]["port"]} {worst[0]["kind"]} {worst[0]["edge"]} {worst[0]["setting"]})')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
