#!/usr/bin/env python3
"""Compare the chip-level harness timed around the block's model and around its netlist.

Both reports come from checks/chip_harness.tcl at one corner. Every harness register must be
in both, on the same clock, and its worst setup and hold slack must agree within the
tolerance. A register that has no path in either view is listed; it must have none in both.
The chip-side SDC's clock lines must also stand unchanged in doc/integration.rst, so that
the notes give the lines that the harness was timed with.
"""
import argparse
import csv
import sys

FIELDS = ['corner', 'view', 'register', 'clock', 'check', 'slack_ns', 'far_pin']


class CompareError(Exception):
    pass


def read_report(path, view):
    try:
        with open(path, newline='') as handle:
            reader = csv.DictReader(handle, delimiter='\t')
            if reader.fieldnames != FIELDS:
                raise CompareError(f'{path} has the columns {reader.fieldnames}, not {FIELDS}')
            rows = list(reader)
    except OSError as error:
        raise CompareError(f'{path} cannot be read: {error.strerror}') from error
    result = {}
    for number, row in enumerate(rows, start=2):
        if None in row.values():
            raise CompareError(f'{path} line {number} has a wrong number of fields')
        if row['view'] != view:
            raise CompareError(f'{path} line {number} is of view {row["view"]}, not {view}')
        if row['check'] not in ('setup', 'hold'):
            raise CompareError(f'{path} line {number} has the check {row["check"]}')
        if row['slack_ns'] != 'none':
            try:
                float(row['slack_ns'])
            except ValueError as error:
                raise CompareError(f'{path} line {number}: slack is not a number') from error
        key = (row['register'], row['check'])
        if key in result:
            raise CompareError(f'{path} names {key} twice')
        result[key] = row
    if not result:
        raise CompareError(f'{path} holds no register')
    return result


def clock_lines(path):
    lines = []
    with open(path) as handle:
        for line in handle:
            text = line.rstrip('\n')
            if text.startswith('# HARNESS ENVIRONMENT'):
                break
            if text and not text.startswith('#'):
                lines.append(text)
    if not lines:
        raise CompareError(f'{path} has no constraint before its environment')
    return lines


def documented(doc, lines):
    with open(doc) as handle:
        text = [line.strip() for line in handle]
    missing = [line for line in lines if line.strip() not in text]
    if missing:
        raise CompareError(f'{doc} lacks {len(missing)} line(s) of the harness SDC, the first: {missing[0]}')


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--model', required=True, help='report of the model view')
    parser.add_argument('--netlist', required=True, help='report of the netlist view')
    parser.add_argument('--tolerance', type=float, required=True, help='ns')
    parser.add_argument('--sdc', required=True, help='the chip-side SDC of the harness')
    parser.add_argument('--doc', required=True, help='the integration notes that give its lines')
    parser.add_argument('--rows', required=True, help='every compared register, written as TSV')
    args = parser.parse_args()
    try:
        documented(args.doc, clock_lines(args.sdc))
        model = read_report(args.model, 'model')
        netlist = read_report(args.netlist, 'netlist')
        if set(model) != set(netlist):
            only = sorted(set(model) ^ set(netlist))
            raise CompareError(f'{len(only)} register checks are in one view only, the first {only[0]}')
        failures = []
        unpathed = []
        worst = 0.0
        rows = []
        corner = ''
        for key in sorted(model):
            left, right = model[key], netlist[key]
            corner = left['corner']
            if left['clock'] != right['clock'] or not left['clock']:
                failures.append(f'{key[0]}: clock {left["clock"] or "none"} around the model, '
                                f'{right["clock"] or "none"} around the netlist')
                continue
            if 'none' in (left['slack_ns'], right['slack_ns']):
                if left['slack_ns'] != right['slack_ns']:
                    failures.append(f'{key[0]} {key[1]}: a path in one view only')
                else:
                    unpathed.append(f'{key[0]} {key[1]}')
                rows.append([corner, key[0], left['clock'], key[1], 'none', 'none', '', '', ''])
                continue
            difference = float(left['slack_ns']) - float(right['slack_ns'])
            worst = max(worst, abs(difference))
            if abs(difference) > args.tolerance:
                failures.append(f'{key[0]} {key[1]}: {left["slack_ns"]} ns around the model, '
                                f'{right["slack_ns"]} ns around the netlist')
            rows.append([corner, key[0], left['clock'], key[1], left['slack_ns'], right['slack_ns'],
                         f'{difference:.5f}', left['far_pin'], right['far_pin']])
        with open(args.rows, 'w') as handle:
            handle.write('\t'.join(['corner', 'register', 'clock', 'check', 'model_slack_ns', 'netlist_slack_ns',
                                    'difference_ns', 'model_far_pin', 'netlist_far_pin']) + '\n')
            for row in rows:
                handle.write('\t'.join(row) + '\n')
    except CompareError as error:
        print(f'FAIL {error}')
        return 1
    compared = len(model) - len(unpathed)
    for line in unpathed:
        print(f'no path in either view: {line}')
    for line in failures:
        print(f'FAIL {line}')
    verdict = 'FAIL' if failures else 'PASS'
    print(f'{verdict} harness at {corner}: {compared} register checks compared, {len(unpathed)} without a path, '
          f'worst difference {worst * 1000:.1f} ps against {args.tolerance * 1000:.0f} ps')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
