#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
import textwrap

OBSTRUCTION_LAYERS = ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5', 'TopMetal1']
SUPPLY_LAYER = 'TopMetal1'
SUPPLY_PINS = {'VDD': ('POWER', 6), 'VSS': ('GROUND', 6)}
EDGE_ORDER = ['south', 'north', 'west', 'east']
GRID = 0.0005  # um, half the LEF's database unit


class CheckError(Exception):
    pass


# ROUTED DATABASE
def read_dump(path):
    die = None
    pins = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError(f'pin file {path} cannot be read: {error.strerror}') from error
    for number, line in enumerate(lines, start=1):
        fields = line.split('\t')
        try:
            if fields[0] == 'die' and len(fields) == 8:
                die = tuple(float(value) for value in fields[4:8])
            elif fields[0] == 'pin' and len(fields) == 9:
                name, direction, use = fields[1:4]
                box = tuple(float(value) for value in fields[4:8])
                pin = pins.setdefault(name, {'direction': direction, 'use': use, 'shapes': []})
                pin['shapes'].append((fields[8], box))
            else:
                raise ValueError
        except ValueError as error:
            raise CheckError(f'{path} line {number} cannot be read') from error
    if die is None or not pins:
        raise CheckError(f'{path} holds no die or no pin')
    return die, pins


def is_supply(use):
    return use in ('POWER', 'GROUND')


# ABSTRACT
def read_lef(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError(f'abstract {path} cannot be read: {error.strerror}') from error
    macro = {'size': None, 'origin': (0.0, 0.0), 'pins': {}, 'obstructions': []}
    pin = None
    section = None
    layer = None
    for number, raw in enumerate(lines, start=1):
        words = raw.split('#', 1)[0].replace(';', ' ').split()
        if not words:
            continue
        keyword = words[0]

        def fail():
            raise CheckError(f'{path} line {number} not understood: {raw.strip()}')

        if section in ('port', 'obs'):
            if keyword == 'LAYER':
                layer = words[1]
            elif keyword == 'RECT' and len(words) == 5 and layer:
                box = tuple(float(value) for value in words[1:5])
                if section == 'port':
                    pin['shapes'].append((layer, box))
                else:
                    macro['obstructions'].append((layer, box))
            elif keyword == 'END' and len(words) == 1:
                section = 'pin' if section == 'port' else None
                layer = None
            else:
                fail()
        elif section == 'pin':
            if keyword == 'DIRECTION':
                pin['direction'] = words[1]
            elif keyword == 'USE':
                pin['use'] = words[1]
            elif keyword == 'PORT':
                section = 'port'
            elif keyword.startswith('ANTENNA') or keyword == 'SHAPE':
                pass
            elif keyword == 'END' and len(words) == 2 and words[1] == pin['name']:
                section = None
            else:
                fail()
        elif keyword == 'PIN':
            pin = {'name': words[1], 'direction': None, 'use': 'SIGNAL', 'shapes': []}
            if pin['name'] in macro['pins']:
                fail()
            macro['pins'][pin['name']] = pin
            section = 'pin'
        elif keyword == 'OBS':
            section = 'obs'
        elif keyword == 'SIZE' and len(words) == 4 and words[2] == 'BY':
            macro['size'] = (float(words[1]), float(words[3]))
        elif keyword == 'ORIGIN':
            macro['origin'] = (float(words[1]), float(words[2]))
        elif keyword in ('VERSION', 'BUSBITCHARS', 'DIVIDERCHAR', 'UNITS', 'DATABASE', 'MACRO', 'FOREIGN',
                         'CLASS', 'SYMMETRY', 'END'):
            pass
        else:
            fail()
    if macro['size'] is None or not macro['pins']:
        raise CheckError(f'{path} has no macro size or no pin')
    return macro


def edge_of(box, die):
    touched = []
    if abs(box[0] - die[0]) < GRID:
        touched.append('west')
    if abs(box[2] - die[2]) < GRID:
        touched.append('east')
    if abs(box[1] - die[1]) < GRID:
        touched.append('south')
    if abs(box[3] - die[3]) < GRID:
        touched.append('north')
    return touched[0] if len(touched) == 1 else None


def rounded(shapes):
    return sorted((layer, tuple(round(value, 3) for value in box)) for layer, box in shapes)


# RELEASED PINS
def read_released(path):
    released = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError(f'released pin table {path} cannot be read: {error.strerror}') from error
    for number, line in enumerate(lines, start=1):
        if not line or line.startswith('#'):
            continue
        fields = line.split('\t')
        try:
            if len(fields) != 6:
                raise ValueError
            released[fields[0]] = [(fields[1], tuple(float(value) for value in fields[2:6]))]
        except ValueError as error:
            raise CheckError(f'{path} line {number} cannot be read') from error
    if not released:
        raise CheckError(f'{path} holds no pin')
    return released


def check_abstract(die, pins, macro, released=None):
    problems = []
    width, height = die[2] - die[0], die[3] - die[1]
    if abs(macro['size'][0] - width) > GRID or abs(macro['size'][1] - height) > GRID:
        problems.append(f'abstract size {macro["size"][0]} x {macro["size"][1]} um, die {width} x {height} um')

    # LEF coordinates count from the die's lower left corner.
    shift_x, shift_y = die[0] - macro['origin'][0], die[1] - macro['origin'][1]
    lef_pins = {}
    for name, pin in macro['pins'].items():
        shapes = [(layer, (box[0] + shift_x, box[1] + shift_y, box[2] + shift_x, box[3] + shift_y))
                  for layer, box in pin['shapes']]
        lef_pins[name] = dict(pin, shapes=shapes)

    signal_names = {name for name, pin in pins.items() if not is_supply(pin['use'])}
    lef_signals = {name for name, pin in lef_pins.items() if not is_supply(pin['use'])}
    for name in sorted(signal_names - lef_signals):
        problems.append(f'signal pin {name} of the routed database is missing from the abstract')
    for name in sorted(lef_signals - signal_names):
        problems.append(f'abstract pin {name} is not a signal pin of the routed database')

    edges = {}
    for name in sorted(signal_names & lef_signals):
        placed, abstract = pins[name], lef_pins[name]
        if abstract['direction'] != placed['direction']:
            problems.append(f'{name} is {abstract["direction"]} in the abstract, {placed["direction"]} as placed')
        for layer, box in placed['shapes']:
            edge = edge_of(box, die)
            if edge is None:
                problems.append(f'{name} on {layer} lies on no single die edge in the routed database')
            edges[edge] = edges.get(edge, 0) + 1
        if rounded(abstract['shapes']) != rounded(placed['shapes']):
            problems.append(f'{name}: abstract {rounded(abstract["shapes"])}, placed {rounded(placed["shapes"])}')
        if released is not None and rounded(macro['pins'][name]['shapes']) != rounded(released.get(name, [])):
            problems.append(f'{name}: abstract {rounded(macro["pins"][name]["shapes"])}, released '
                            f'{rounded(released.get(name, []))}')
    if released is not None:
        for name in sorted(set(released) - lef_signals):
            problems.append(f'released pin {name} is missing from the abstract')

    supply_count = 0
    for name, (use, count) in SUPPLY_PINS.items():
        abstract = lef_pins.get(name)
        if abstract is None or abstract['use'] != use:
            problems.append(f'abstract has no {use} pin {name}')
            continue
        layers = {layer for layer, _ in abstract['shapes']}
        if len(abstract['shapes']) != count or layers != {SUPPLY_LAYER}:
            problems.append(f'{name} has {len(abstract["shapes"])} shapes on {sorted(layers)}, '
                            f'not {count} on {SUPPLY_LAYER}')
        for layer, box in abstract['shapes']:
            if edge_of(box, die) not in ('west', 'east'):
                problems.append(f'{name} shape at {box} is not on a short edge')
        placed = pins.get(name)
        if placed is None or rounded(placed['shapes']) != rounded(abstract['shapes']):
            problems.append(f'{name} shapes of the abstract differ from the routed database')
        supply_count += len(abstract['shapes'])
    for name, pin in lef_pins.items():
        if is_supply(pin['use']) and name not in SUPPLY_PINS:
            problems.append(f'abstract has an extra supply pin {name}')

    obstruction_layers = {layer for layer, _ in macro['obstructions']}
    for layer in sorted(obstruction_layers - set(OBSTRUCTION_LAYERS)):
        problems.append(f'obstruction on {layer}')
    for layer in OBSTRUCTION_LAYERS:
        if layer not in obstruction_layers:
            problems.append(f'no obstruction on {layer}')
    for name, pin in lef_pins.items():
        for layer, _ in pin['shapes']:
            if layer not in OBSTRUCTION_LAYERS:
                problems.append(f'pin {name} has a shape on {layer}')

    if problems:
        for problem in problems[:40]:
            print(f'FAIL {problem}')
        print(f'FAIL {len(problems)} problems in the abstract')
        return 1
    sides = ', '.join(f'{edge} {edges[edge]}' for edge in EDGE_ORDER if edge in edges)
    same = f', each at its released place and shape ({len(released)} pins)' if released is not None else ''
    print(f'PASS {len(signal_names)} signal pins as placed ({sides}){same}, {supply_count} {SUPPLY_LAYER} supply pins '
          f'({", ".join(f"{count} {name}" for name, (_, count) in SUPPLY_PINS.items())}), obstructions on '
          f'{OBSTRUCTION_LAYERS[0]} to {OBSTRUCTION_LAYERS[-1]} only')
    return 0


# PIN TABLE
def bus_of(name):
    match = re.fullmatch(r'(.+)\[(\d+)\]', name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def position(box, edge):
    return (box[0] + box[2]) / 2 if edge in ('south', 'north') else (box[1] + box[3]) / 2


def write_table(die, pins, path, dump_source):
    groups = {}
    for name, pin in pins.items():
        base, bit = bus_of(name)
        for layer, box in pin['shapes']:
            edge = edge_of(box, die)
            if edge is None:
                raise CheckError(f'{name} lies on no single die edge')
            key = (base, pin['direction'].lower(), edge, layer)
            group = groups.setdefault(key, {'bits': set(), 'positions': []})
            if bit is not None:
                group['bits'].add(bit)
            group['positions'].append(position(box, edge) - (die[0] if edge in ('south', 'north') else die[1]))

    rows = []
    for (base, direction, edge, layer), group in groups.items():
        bits = sorted(group['bits'])
        if bits and bits == list(range(bits[0], bits[-1] + 1)):
            name = f'{base}[{bits[-1]}:{bits[0]}]'
        elif bits:
            name = f'{base}[{",".join(str(bit) for bit in reversed(bits))}]'
        else:
            name = base
        low, high = min(group['positions']), max(group['positions'])
        span = f'{low:,.2f}' if high - low < 0.005 else f'{low:,.2f} to {high:,.2f}'
        rows.append((EDGE_ORDER.index(edge), low, name, direction, str(len(group['positions'])), edge, layer, span))
    rows.sort()

    try:
        with open(dump_source, 'rb') as handle:
            digest = hashlib.file_digest(handle, 'sha256').hexdigest()[:12]
    except OSError as error:
        raise CheckError(f'database {dump_source} cannot be read: {error.strerror}') from error
    intro = (f'The pins of the routed ``masthead_enc``, whose die is {die[2] - die[0]:,.2f} x '
             f'{die[3] - die[1]:,.2f} um. A position is the centre of a pin along its edge, in um from the '
             'lower left corner of the die: x on the south and north edges, y on the west and east edges. '
             'A bus takes one row for each edge and layer, with the range of its pin centres.')
    text = [f'.. Generated by checks/abstract_pins.py (make pin-table) from the pins of {dump_source} '
            f'(sha256 {digest}...); do not edit.', '',
            'Pin table', '=========', '', *textwrap.wrap(intro, 96), '',
            '.. list-table::', '   :header-rows: 1', '',
            '   * - pin', '     - direction', '     - pins', '     - edge', '     - layer', '     - position (um)']
    for row in rows:
        text.append(f'   * - ``{row[2]}``')
        text.extend(f'     - {value}' for value in row[3:])
    with open(path, 'w') as handle:
        handle.write('\n'.join(text) + '\n')
    print(f'PASS {len(rows)} rows for {len(pins)} ports written to {path}')
    return 0


def main():
    parser = argparse.ArgumentParser(description='Abstract pins against the routed database, and the pin table.')
    parser.add_argument('--pins', required=True, help='pin file of checks/abstract_pins.tcl')
    parser.add_argument('--lef', help='abstract to check')
    parser.add_argument('--released', help='table of the released signal pins (flow/pin_positions.py)')
    parser.add_argument('--table', help='pin table to write')
    parser.add_argument('--source', default='build/flow/final.odb', help='database named in the table')
    args = parser.parse_args()
    if not args.lef and not args.table:
        parser.error('give --lef, --table or both')
    try:
        die, pins = read_dump(args.pins)
        status = 0
        if args.lef:
            released = read_released(args.released) if args.released else None
            status |= check_abstract(die, pins, read_lef(args.lef), released)
        if args.table:
            status |= write_table(die, pins, args.table, args.source)
    except CheckError as error:
        print(f'FAIL {error}')
        return 1
    return status


if __name__ == '__main__':
    sys.exit(main())
