#!/usr/bin/env python3
"""Set the late output arcs and the setup arcs of a corner's timing model to the timer's figures.

The router's model writer gives every output an early and a late arc from clk_core, and every
clocked input a hold and a setup arc, each a table over clk_core's transition and the port's
load or data transition. Its early and hold arcs equal the timer's figures on the routed
design, but its late and setup arcs lie above them: on release 1.5's layout at slow by 5.7 to
9.8 ps on the outputs' paths through the core reset's clears, and by up to 10 ps on setup.
flow/late_arcs.tcl lists the timer's figures for every port, edge and clk_core transition of
the tables, with no load beyond an output's own net and with ideal inputs. This script

  - fails unless each early or hold table, read at the output's own net capacitance or at a
    data transition of 0, equals the listed figure within the tolerance, so that the figures
    and the tables are known to mean the same thing;
  - moves each row of each late or setup table by the difference between the listed figure
    and the table at that point, so that the row keeps the writer's dependence on the load or
    data transition and starts at the timer's figure; a move larger than the bound fails, as a
    sign that the two name different paths. A setup arc for which the timer finds no register
    check (an input that the constraints time by a path delay) stays as written only if the
    port is named to be kept.

Transition tables and every other group stay byte for byte. The output says that it is
generated and by what.
"""
import argparse
import csv
import sys

from model_cfg_clk import ModelError, Table, format_number, interpolate, model_pins

CLOCK_IN = 'clk_core'


def read_figures(path):
    figures = {}
    with open(path, newline='') as handle:
        reader = csv.DictReader(handle, delimiter='\t')
        expected = ['port', 'kind', 'edge', 'clock_slew_ns', 'early_ns', 'late_ns']
        if reader.fieldnames != expected:
            raise ModelError(f'{path} has the columns {reader.fieldnames}, not {expected}')
        for number, row in enumerate(reader, start=2):
            if None in row.values():
                raise ModelError(f'{path} line {number} has a wrong number of fields')
            if row['kind'] not in ('output', 'check'):
                raise ModelError(f'{path} line {number} has the kind {row["kind"]!r}')
            try:
                slew = float(row['clock_slew_ns'])
                pair = tuple(None if row[side] == 'none' else float(row[side])
                             for side in ('early_ns', 'late_ns'))
            except ValueError as error:
                raise ModelError(f'{path} line {number} has a field that is not a number') from error
            key = (row['port'], row['kind'], row['edge'], round(slew, 7))
            if key in figures:
                raise ModelError(f'{path} line {number} repeats {key}')
            figures[key] = pair
    if not figures:
        raise ModelError(f'{path} holds no figure')
    return figures


def figure(figures, port, kind, edge, slew):
    key = (port, kind, edge, round(slew, 7))
    if key not in figures:
        raise ModelError(f'no {kind} figure listed for {port} ({edge}) at a clock transition of {slew} ns')
    return figures[key]


def table_text(group, template, own_indexes, rows):
    lines = [f'{group.kind}({template}) {{']
    for name, value in own_indexes:
        lines.append(f' {name}("{value}");')
    body = ',\\\n '.join('"' + ','.join(format_number(value) for value in row) + '"' for row in rows)
    lines.append(f' values({body});')
    lines.append(' ' * 8 + '}')
    return '\n'.join(lines)


# The arcs of a pin that this script reads, by kind of figure: the timing types of the early
# (checked) and late (moved) arc, how the two are told apart, the tables and their axes, and the
# point of the second axis at which the figures hold.
OUTPUT = {'types': ('rising_edge', 'combinational'), 'tables': ('cell_rise', 'cell_fall'),
          'axes': ('input_net_transition', 'total_output_net_capacitance')}
CHECK = {'types': ('hold_rising', 'setup_rising'), 'tables': ('rise_constraint', 'fall_constraint'),
         'axes': ('related_pin_transition', 'constrained_pin_transition')}


def read_table(name, group, kind, templates):
    """A two-dimensional table of an arc, with the index lines of its own that it carries."""
    found = group.find(kind)
    if len(found) != 1:
        raise ModelError(f'{name} has an arc with {len(found)} {kind} tables')
    child = found[0]
    table = Table(child, templates)
    if len(table.variables) != 2:
        raise ModelError(f'{name} {kind} is not indexed by two variables')
    own = [(key, child.complex[key][0][0]) for key in ('index_1', 'index_2') if key in child.complex]
    return child, tuple(table.variables), own, table.indexes, table.rows


def correct(text, figures, tolerance, bound, keep):
    templates, pins = model_pins(text)
    unknown = sorted(set(keep) - set(pins))
    if unknown:
        raise ModelError(f'the ports to keep name no pin of the model: {unknown}')

    edits = []
    moves = {'output': [], 'check': []}
    checked = 0
    kept = set()
    for name, pin in sorted(pins.items()):
        direction = pin.attrs.get('direction')
        kind = 'output' if direction == 'output' else 'check' if direction == 'input' else None
        if kind is None:
            continue
        arcs = OUTPUT if kind == 'output' else CHECK
        groups = [group for group in pin.find('timing') if group.attrs.get('timing_type') in arcs['types']]
        if not groups:
            continue
        if any(group.attrs.get('related_pin') != CLOCK_IN for group in groups):
            raise ModelError(f'{name} has an arc from another pin than {CLOCK_IN}')
        if kind == 'output':
            early = [group for group in groups if 'sdf_cond' in group.attrs]
            late = [group for group in groups if 'sdf_cond' not in group.attrs]
        else:
            early = [group for group in groups if group.attrs['timing_type'] == arcs['types'][0]]
            late = [group for group in groups if group.attrs['timing_type'] == arcs['types'][1]]
        if len(early) > 1 or len(late) != 1 or (kind == 'output' and len(early) != 1):
            raise ModelError(f'{name} has {len(early)} early and {len(late)} late arcs')
        sides = [('early', early[0])] if early else []
        sides.append(('late', late[0]))
        for side, group in sides:
            for table_kind, edge in zip(arcs['tables'], ('rise', 'fall')):
                child, axes, own, indexes, rows = read_table(name, group, table_kind, templates)
                if axes != arcs['axes']:
                    raise ModelError(f'{name} {table_kind} is indexed by {axes}, not {arcs["axes"]}')
                if kind == 'output':
                    point = float(pin.attrs.get(f'{edge}_capacitance', pin.attrs.get('capacitance', 'x')))
                else:
                    point = 0.0
                new_rows = []
                for slew, row in zip(indexes[0], rows):
                    first, last = figure(figures, name, kind, edge, slew)
                    value = interpolate(indexes[1], row, point)
                    if side == 'early':
                        if first is None:
                            raise ModelError(f'{name} has an early {edge} arc that the timer does not find')
                        if abs(value - first) > tolerance:
                            raise ModelError(f'{name} early {edge} at {slew} ns reads {value:.5f} ns, '
                                             f'the timer {first:.5f} ns')
                        checked += 1
                        continue
                    if last is None:
                        if name in keep and kind == 'check':
                            kept.add(name)
                            new_rows = None
                            break
                        raise ModelError(f'{name} has a late {edge} arc that the timer does not find')
                    move = last - value
                    if abs(move) > bound:
                        raise ModelError(f'{name} late {edge} at {slew} ns reads {value:.5f} ns, '
                                         f'the timer {last:.5f} ns: a move over {bound} ns')
                    moves[kind].append((move, name, edge))
                    new_rows.append([entry + move for entry in row])
                if side == 'late' and new_rows is not None:
                    edits.append((child.start, child.end, table_text(child, child.args[0], own, new_rows)))
    unused = sorted(set(keep) - kept)
    if unused:
        raise ModelError(f'ports named to be kept have setup arcs that the timer finds: {unused}')
    if not moves['output'] or not moves['check']:
        raise ModelError('the model has no late output arc or no setup arc from clk_core')
    pieces = []
    position = 0
    for start, end, replacement in sorted(edits):
        pieces.append(text[position:start])
        pieces.append(replacement)
        position = end
    pieces.append(text[position:])
    return ''.join(pieces), len(edits), checked, moves, sorted(kept)


def span(moves):
    low = min(moves)
    high = max(moves)
    return (f'{low[0] * 1000:.2f} ps ({low[1]} {low[2]}) to '
            f'{high[0] * 1000:.2f} ps ({high[1]} {high[2]})')


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--model', required=True, help="the writer's model")
    parser.add_argument('--figures', required=True, help='figures of flow/late_arcs.tcl')
    parser.add_argument('--tolerance', type=float, default=0.0005,
                        help='largest difference allowed on an early or hold arc, ns')
    parser.add_argument('--bound', type=float, default=0.02, help='largest move of a late or setup arc, ns')
    parser.add_argument('--keep', action='append', default=[],
                        help='an input whose setup arc the timer times by a path delay, kept as written')
    parser.add_argument('--output', required=True)
    args = parser.parse_args()
    try:
        with open(args.model) as handle:
            text = handle.read()
        figures = read_figures(args.figures)
        result, count, checked, moves, kept = correct(text, figures, args.tolerance, args.bound, args.keep)
    except (ModelError, OSError, KeyError, ValueError) as error:
        print(f'FAIL {error}', file=sys.stderr)
        return 1
    header = (f'/* Generated by flow/model_late_arcs.py from {args.model.rsplit("/", 1)[-1]} and '
              f'{args.figures.rsplit("/", 1)[-1]}; do not edit.\n'
              f'   The late output arcs and the setup arcs are set to the timer\'s figures. */\n')
    with open(args.output, 'w') as handle:
        handle.write(header + result)
    print(f'{args.output}: {checked} early and hold table rows equal the timer within '
          f'{args.tolerance} ns; {count} late and setup tables moved: late output arcs by '
          f'{span(moves["output"])}, setup arcs by {span(moves["check"])}; '
          f'setup arcs kept as written: {", ".join(kept) or "none"}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
