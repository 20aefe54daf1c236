#!/usr/bin/env python3
"""Relate the AXI4-Lite arcs of a corner's timing model to the cfg_clk pin.

The router's model writer relates every arc to the clk_core pin. The AXI4-Lite port runs on
cfg_clk, clk_core divided by two, which leaves the block on its own pin and clocks the chip's
fabric. This script writes the hand-off's model from the writer's: each s_axil_* check and
clock-to-output arc is related to cfg_clk, with its tables moved by the forwarded clock's
delay, so that a chip timer that defines cfg_clk as a generated clock on that pin times the
port against the clock that the fabric runs on, and needs no exception.

A chip that clocks the fabric from the pin defines cfg_clk there as a generated clock of
clk_core. A timer credits no common clock path between that clock and the block's own
register clock, which it reaches only in flat timing, as a second generated clock of
clk_core on the clock gate; so the model takes no such credit either. With clk_core's edge
at 0 and the block's derates (all figures in ns), the arcs become

    setup   = setup at the port, related to clk_core + cfg_clk late delay
    hold    = hold at the port, related to clk_core  - cfg_clk early delay
    late    = late clock to output                   - cfg_clk early delay
    early   = early clock to output                  - cfg_clk late delay

since the timer credits the model's own cfg_clk arc, from clk_core to the pin, as common to
launch and capture. The tables keep the writer's dependence on the data transition and the
load, cut at the clk_core transition given here, whose effect on the port's figures and on
the forwarded clock's delay largely cancels. Their first axis becomes cfg_clk's transition at the
pin, which stands for the chip's load on cfg_clk, and the forwarded clock's delay at that
load is taken from the model's own cfg_clk arc. Delay arcs stay without derates, since the
chip derates the model as a cell; check arcs keep them, as the writer writes them.

flow/cfg_arcs.tcl lists which arcs the timer finds on the routed design, which must be
those of the model, and the credit that the block's clock tree would give each path; the
largest credit is printed, as the pessimism that this model and flat timing share.

The output says that it is generated and by what.
"""
import argparse
import csv
import re
import sys

CLOCK_IN = 'clk_core'
CLOCK_OUT = 'cfg_clk'
PREFIX = 's_axil_'


class ModelError(Exception):
    pass


# LIBERTY
# A reader that keeps each group's place in the text, so that only the groups that change
# are written anew and the rest of the file stays byte for byte.
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|(\\\r?\n)|("(?:[^"\\]|\\.)*")|([(){};:,])|([^\s(){};:,"]+))', re.S)


class Group:
    def __init__(self, kind, args, start):
        self.kind = kind
        self.args = args
        self.start = start
        self.end = None
        self.attrs = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise ModelError(f'cannot read the Liberty file near offset {position}')
            return
        position = match.end()
        token = match.group(3) or match.group(4) or match.group(5)
        if token is not None:
            start = match.start(3) if match.group(3) else match.start(4) if match.group(4) else match.start(5)
            yield token, start, position


def parse_liberty(text):
    stream = list(tokens(text))
    position = 0

    def take():
        nonlocal position
        if position >= len(stream):
            raise ModelError('the Liberty file ends inside a group')
        token = stream[position]
        position += 1
        return token

    def arguments():
        values = []
        while True:
            token = take()[0]
            if token == ')':
                return values
            if token != ',':
                values.append(token.strip('"'))

    def body(group):
        nonlocal position
        while True:
            name, start, _ = take()
            if name == '}':
                group.end = stream[position - 1][2]
                return group
            token = take()[0]
            if token == ':':
                value = []
                while True:
                    token = take()[0]
                    if token == ';':
                        break
                    value.append(token)
                group.attrs[name] = ' '.join(value).strip('"')
            elif token == '(':
                args = arguments()
                token = take()[0]
                if token == '{':
                    group.groups.append(body(Group(name, args, start)))
                else:
                    if token != ';':
                        position -= 1
                    group.complex.setdefault(name, []).append(args)
            else:
                raise ModelError(f'unexpected {token!r} after {name}')

    name, start, _ = take()
    if name != 'library' or take()[0] != '(':
        raise ModelError('the file does not start with a library group')
    library = Group('library', arguments(), start)
    if take()[0] != '{':
        raise ModelError('the library group has no body')
    return body(library)


def numbers(text):
    try:
        return [float(value) for value in text.replace('\\', '').split(',') if value.strip()]
    except ValueError as error:
        raise ModelError(f'table entry is not a number: {error}') from error


def interpolate(index, row, value):
    if len(index) != len(row):
        raise ModelError('a table row and its index differ in length')
    if len(index) == 1:
        return row[0]
    low = 0
    while low < len(index) - 2 and value > index[low + 1]:
        low += 1
    share = (value - index[low]) / (index[low + 1] - index[low])
    return row[low] + share * (row[low + 1] - row[low])


class Table:
    """A table with its axes, as the writer gives them: by template, or its own indexes."""

    def __init__(self, group, templates):
        self.group = group
        self.name = group.args[0] if group.args else None
        template = templates.get(self.name)
        if template is None:
            raise ModelError(f'table {group.kind} names no known template')
        self.variables = []
        self.indexes = []
        for number in (1, 2):
            variable = template.attrs.get(f'variable_{number}')
            if variable is None:
                break
            own = group.complex.get(f'index_{number}')
            index = own[0][0] if own else template.complex[f'index_{number}'][0][0]
            self.variables.append(variable)
            self.indexes.append(numbers(index))
        self.rows = [numbers(row) for row in group.complex['values'][0]]
        if len(self.variables) == 2 and (len(self.rows) != len(self.indexes[0])
                                         or any(len(row) != len(self.indexes[1]) for row in self.rows)):
            raise ModelError(f'table {group.kind} does not fit its axes')

    def along_first(self, value):
        """The table cut at one value of its first axis: a row over the second axis."""
        if len(self.variables) != 2:
            raise ModelError(f'table {self.group.kind} is not two-dimensional')
        return [interpolate(self.indexes[0], [row[column] for row in self.rows], value)
                for column in range(len(self.indexes[1]))]

    def lookup(self, point):
        if len(self.variables) == 1:
            return interpolate(self.indexes[0], self.rows[0], point[self.variables[0]])
        row = self.along_first(point[self.variables[0]])
        return interpolate(self.indexes[1], row, point[self.variables[1]])


def table(group, kind, templates):
    found = group.find(kind)
    if len(found) != 1:
        raise ModelError(f'an arc has {len(found)} {kind} tables')
    return Table(found[0], templates)


# INPUTS
def read_derates(path):
    factors = {'early': set(), 'late': set()}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0] != 'set_timing_derate':
                continue
            # A line without a type derates cells, nets and checks alike.
            types = {word for word in words if word in ('-cell_delay', '-net_delay', '-cell_check')}
            if types and '-cell_delay' not in types:
                continue
            sides = [word[1:] for word in words if word in ('-early', '-late')]
            values = [word for word in words[1:] if not word.startswith('-')]
            if len(sides) != 1 or len(values) != 1:
                raise ModelError(f'derate line not understood: {line.strip()}')
            factors[sides[0]].add(float(values[0]))
    for side, values in factors.items():
        if len(values) != 1:
            raise ModelError(f'{path} gives {len(values)} {side} cell derates, not one')
    return factors['early'].pop(), factors['late'].pop()


def read_figures(path):
    figures = {}
    with open(path, newline='') as handle:
        reader = csv.DictReader(handle, delimiter='\t')
        if reader.fieldnames != ['port', 'kind', 'edge', 'plain_ns', 'credited_ns']:
            raise ModelError(f'{path} has the columns {reader.fieldnames}')
        for number, row in enumerate(reader, start=2):
            if None in row.values():
                raise ModelError(f'{path} line {number} has a wrong number of fields')
            key = (row['port'], row['kind'], row['edge'])
            if row['plain_ns'] == 'none':
                figures[key] = None
                continue
            try:
                figures[key] = float(row['plain_ns']) - float(row['credited_ns'])
            except ValueError as error:
                raise ModelError(f'{path} line {number} has a field that is not a number') from error
    if not figures:
        raise ModelError(f'{path} holds no figure')
    return figures


# WRITING
def format_number(value):
    text = f'{value:.5f}'.rstrip('0')
    return text + '0' if text.endswith('.') else text


def write_table(kind, template, rows, index_1, indent):
    lines = [f'{indent}{kind}({template}) {{',
             f' index_1("{",".join(format_number(value) for value in index_1)}");']
    body = ',\\\n '.join('"' + ','.join(format_number(value) for value in row) + '"' for row in rows)
    lines.append(f' values({body});')
    lines.append(f'{indent}}}')
    return lines


def write_group(group, tables, text):
    """The timing group anew: its simple attributes in their order, related to cfg_clk, then
    the tables, changed or as they were."""
    indent = ' ' * 8
    lines = ['timing() {']
    for name, value in group.attrs.items():
        value = CLOCK_OUT if name == 'related_pin' else value
        quoted = name in ('related_pin', 'sdf_cond')
        lines.append(f'{indent}{name} : "{value}";' if quoted else f'{indent}{name} : {value};')
    for child in group.groups:
        if child.kind in tables:
            index_1, rows = tables[child.kind]
            lines.extend(write_table(child.kind, child.args[0], rows, index_1, indent))
        else:
            lines.append(indent + text[child.start:child.end])
    lines.append(' ' * 6 + '}')
    return '\n'.join(lines)


# MODEL
def cfg_clk_delay(pins, templates, derates, clock_slew):
    """The forwarded clock's early and late delay at the pin for a transition there."""
    groups = [group for group in pins[CLOCK_OUT].find('timing')
              if group.attrs.get('related_pin') == CLOCK_IN and group.attrs.get('timing_type') == 'combinational']
    early = [group for group in groups if 'sdf_cond' in group.attrs]
    late = [group for group in groups if 'sdf_cond' not in group.attrs]
    if len(early) != 1 or len(late) != 1:
        raise ModelError(f'{CLOCK_OUT} has {len(early)} early and {len(late)} late arcs from {CLOCK_IN}')
    pin_cap = float(pins[CLOCK_OUT].attrs['capacitance'])
    transition = table(late[0], 'rise_transition', templates)
    if transition.variables != ['total_output_net_capacitance']:
        raise ModelError(f'{CLOCK_OUT} rise transition is indexed by {transition.variables}')
    loads, slews = transition.indexes[0], transition.rows[0]
    if any(later <= earlier for earlier, later in zip(slews, slews[1:])):
        raise ModelError(f'{CLOCK_OUT} rise transition does not grow with the load')

    def load_for(slew):
        slew = min(max(slew, slews[0]), slews[-1])
        return max(interpolate(slews, loads, slew), pin_cap)

    early_delay = table(early[0], 'cell_rise', templates)
    late_delay = table(late[0], 'cell_rise', templates)
    # Every load point of either table, so that between two of them both the delay and the
    # transition are straight lines.
    points = sorted(set(loads) | set(early_delay.indexes[1]) | set(late_delay.indexes[1]))
    points = [load for load in points if loads[0] <= load <= loads[-1]]
    point_slews = [interpolate(loads, slews, load) for load in points]

    def delay(slew, side):
        point = {'input_net_transition': clock_slew, 'total_output_net_capacitance': load_for(slew)}
        if side == 'early':
            return derates[0] * early_delay.lookup(point)
        return derates[1] * late_delay.lookup(point)

    return delay, point_slews


def model_pins(text):
    """The model's table templates by name and its pins by name, bus bits included.
    flow/model_late_arcs.py reads the model with it too."""
    library = parse_liberty(text)
    templates = {group.args[0]: group for group in library.find('lu_table_template')}
    cells = library.find('cell')
    if len(cells) != 1:
        raise ModelError(f'the model holds {len(cells)} cells, not one')
    pins = {}
    for pin in cells[0].find('pin'):
        pins[pin.args[0]] = pin
    for bus in cells[0].find('bus'):
        for pin in bus.find('pin'):
            pins[pin.args[0]] = pin
    return templates, pins


def relate(text, clock_slew, derates, figures):
    templates, pins = model_pins(text)
    if CLOCK_OUT not in pins or pins[CLOCK_OUT].attrs.get('direction') != 'output':
        raise ModelError(f'the model has no output pin {CLOCK_OUT}')
    if pins[CLOCK_OUT].attrs.get('clock') != 'true':
        raise ModelError(f'the model does not mark {CLOCK_OUT} as a clock')
    # The new tables' first axis is cfg_clk's transition at the load points of its own arc,
    # so that between them the tables follow the forwarded clock's delay as the arc does.
    delay, cfg_slews = cfg_clk_delay(pins, templates, derates, clock_slew)

    edits = []
    used = set()
    credits = []
    for name, pin in sorted(pins.items()):
        if not name.startswith(PREFIX):
            continue
        for group in pin.find('timing'):
            related = group.attrs.get('related_pin')
            timing_type = group.attrs.get('timing_type')
            if related != CLOCK_IN:
                raise ModelError(f'{name} has an arc from {related}, which this script does not relate')
            early = 'sdf_cond' in group.attrs
            if timing_type in ('setup_rising', 'hold_rising'):
                check = timing_type.split('_')[0]
                kinds = {'rise_constraint': 'rise', 'fall_constraint': 'fall'}
            elif timing_type == 'rising_edge':
                check = 'output_min' if early else 'output_max'
                kinds = {'cell_rise': 'rise', 'cell_fall': 'fall'}
            else:
                raise ModelError(f'{name} has a {timing_type} arc, which this script does not relate')
            tables = {}
            for kind, edge in kinds.items():
                key = (name, check, edge)
                if key not in figures:
                    raise ModelError(f'no figure for {name} {check} {edge}')
                if figures[key] is None:
                    raise ModelError(f'the model has a {check} arc at {name} ({edge}) that the timer does not find')
                used.add(key)
                credits.append(abs(figures[key]))
                old = table(group, kind, templates)
                if old.variables[0] not in ('related_pin_transition', 'input_net_transition'):
                    raise ModelError(f'{name} {kind} is not indexed by the clock transition first')
                base = old.along_first(clock_slew)
                rows = []
                for slew in cfg_slews:
                    if check == 'setup':
                        row = [value + delay(slew, 'late') for value in base]
                    elif check == 'hold':
                        row = [value - delay(slew, 'early') for value in base]
                    elif check == 'output_max':
                        row = [(derates[1] * value - delay(slew, 'early')) / derates[1] for value in base]
                    else:
                        row = [(derates[0] * value - delay(slew, 'late')) / derates[0] for value in base]
                    rows.append(row)
                tables[kind] = (cfg_slews, rows)
            edits.append((group.start, group.end, write_group(group, tables, text)))
    unused = sorted(key for key, value in figures.items() if value is not None and key not in used)
    if unused:
        raise ModelError(f'{len(unused)} figures name no arc of the model, the first {unused[0]}')
    if not edits:
        raise ModelError(f'the model has no {PREFIX}* arc')
    pieces = []
    position = 0
    for start, end, replacement in sorted(edits):
        pieces.append(text[position:start])
        pieces.append(replacement)
        position = end
    pieces.append(text[position:])
    return ''.join(pieces), len(edits), max(credits)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--model', required=True, help="the writer's model, arcs related to clk_core")
    parser.add_argument('--figures', required=True, help='figures of flow/cfg_arcs.tcl')
    parser.add_argument('--sdc', required=True, help='the SDC that the model was written from')
    parser.add_argument('--clock-slew', type=float, required=True, help='clk_core transition of the figures, ns')
    parser.add_argument('--output', required=True)
    args = parser.parse_args()
    try:
        with open(args.model) as handle:
            text = handle.read()
        derates = read_derates(args.sdc)
        figures = read_figures(args.figures)
        result, count, credit = relate(text, args.clock_slew, derates, figures)
    except (ModelError, OSError, KeyError) as error:
        print(f'FAIL {error}', file=sys.stderr)
        return 1
    header = (f'/* Generated by flow/model_cfg_clk.py from {args.model.rsplit("/", 1)[-1]} and '
              f'{args.figures.rsplit("/", 1)[-1]}; do not edit.\n'
              f'   The {PREFIX}* arcs are related to {CLOCK_OUT} (clk_core transition {args.clock_slew} ns). */\n')
    with open(args.output, 'w') as handle:
        handle.write(header + result)
    print(f'{args.output}: {count} {PREFIX}* arcs related to {CLOCK_OUT}; '
          f'common clock path credit not taken: up to {credit:.3f} ns')
    return 0


if __name__ == '__main__':
    sys.exit(main())
