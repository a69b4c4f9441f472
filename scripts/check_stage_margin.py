#!/usr/bin/env python3
# Routing-stage setup margin check

import argparse
import json
import math
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TREE_STAGE = 'Clock tree'
SETUP_HEADER = ['Stage', 'Cost to next stage (ps)', 'Cost to sign-off (ps)', 'Setup margin (ps)']
HOLD_HEADER = ['Stage', 'Hold margin (ps)', 'Port hold margin (ps)']
STEP_PS = 5
CTS_KEYS = ('setup_wns_ss_ps', 'wns_ps')


def fail(message):
    print(f'stage_margin: {message}')
    print('STAGE MARGIN: FAIL')
    sys.exit(1)


def number(text, what):
    try:
        value = float(text)
    except (TypeError, ValueError):
        fail(f'{what} is not a number: {text!r}')
    if not math.isfinite(value):
        fail(f'{what} is not finite: {text!r}')
    return value


# Read the list-tables of the margins document
# Each row starts with "* -", each further cell with "-", and deeper lines continue a cell.
def read_tables(path):
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        fail(f'cannot read {path}: {error}')
    tables = []
    rows = None
    for line in lines:
        if line.startswith('.. list-table::'):
            rows = []
            tables.append(rows)
            continue
        if rows is None:
            continue
        if line and not line[0].isspace():
            rows = None
            continue
        stripped = line.strip()
        if stripped == '* -' or stripped.startswith('* - '):
            rows.append([stripped[4:]])
        elif (stripped == '-' or stripped.startswith('- ')) and rows:
            rows[-1].append(stripped[2:])
        elif stripped and rows and not stripped.startswith(':'):
            rows[-1][-1] += ' ' + stripped
    return tables


def find_table(tables, header, path):
    for rows in tables:
        if rows and rows[0][:len(header)] == header:
            for row in rows[1:]:
                if len(row) < len(header):
                    fail(f'short row in the table of {header[1]} in {path}: {row}')
            return rows[1:]
    fail(f'no table with the columns {", ".join(header)} in {path}')


# Each setup margin is the stage's cost to sign-off rounded up to 5 ps, and 0 for a stage that costs nothing
def read_setup_margins(tables, path):
    stages = []
    for row in find_table(tables, SETUP_HEADER, path):
        stage = row[0]
        to_next = None if row[1] == '--' else number(row[1], f'cost to the next stage of {stage}')
        to_signoff = None if row[2] == '--' else number(row[2], f'cost to sign-off of {stage}')
        margin = number(row[3], f'setup margin of {stage}')
        expected = 0 if to_signoff is None else STEP_PS * math.ceil(max(0.0, to_signoff) / STEP_PS - 1e-9)
        shown = '    --' if to_signoff is None else f'{to_signoff:6.1f}'
        print(f'stage_margin:   {stage:<16} cost to sign-off {shown} ps  setup margin {margin:5.1f} ps')
        if abs(margin - expected) > 0.05:
            fail(f'the setup margin of {stage} is {margin:.1f} ps, but its cost to sign-off gives {expected} ps')
        stages.append((stage, to_next, to_signoff, margin))
    if not stages:
        fail(f'the setup margin table of {path} has no rows')
    return stages


def read_hold_margins(tables, path):
    margins = []
    for row in find_table(tables, HOLD_HEADER, path):
        hold = number(row[1], f'hold margin of {row[0]}')
        port = number(row[2], f'port hold margin of {row[0]}')
        if hold < 0 or port < hold:
            fail(f'the hold margins of {row[0]} are {hold:.1f} and {port:.1f} ps; the port margin must be at least '
                 f'the other and neither negative')
        print(f'stage_margin:   {row[0]:<16} hold margin {hold:5.1f} ps  port hold margin {port:5.1f} ps')
        margins.append((row[0], hold, port))
    return margins


def read_cts_wns(path):
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        fail(f'cannot read {path}: {error}')
    found = {}
    for line in lines:
        fields = line.split()
        if len(fields) == 2 and fields[0] in CTS_KEYS:
            value = number(fields[1], f'{fields[0]} in {path}')
            if fields[0] in found and found[fields[0]] != value:
                fail(f'{fields[0]} appears twice in {path} with different values')
            found[fields[0]] = value
    for key in CTS_KEYS:
        if key in found:
            return key, found[key]
    fail(f'no {" or ".join(CTS_KEYS)} line in {path}')


def read_signoff_wns(path):
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        fail(f'cannot read {path}: {error}')
    figures = report.get('figures') if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        fail(f'no figures in {path}')
    slacks = {}
    for name, value in figures.items():
        if name == 'setup_slack_ns' or re.fullmatch(r'setup_slack_\w+_ns', name):
            if value is None or isinstance(value, bool) or not isinstance(value, (int, float)):
                fail(f'figure {name} in {path} is not a number: {value!r}')
            slacks[name] = number(value, name)
    if not slacks:
        fail(f'no setup_slack_ns or setup_slack_<mode>_<corner>_ns figure in {path}')
    for name in sorted(slacks):
        print(f'stage_margin: {name} {slacks[name]:+.4f} ns')
    worst = min(slacks, key=slacks.get)
    return worst, slacks[worst] * 1000.0


# Per-endpoint loss from the clock tree to sign-off, from scripts/stage_costs.py
def read_tree_cost(path):
    try:
        figures = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        fail(f'cannot read {path}: {error}')
    try:
        cost = figures['setup_cts']['to_signoff']
        found = figures['setup_cts']['found']
        return number(cost['p95'], f'p95 in {path}'), number(cost['worst'], f'worst in {path}'), found
    except (KeyError, TypeError):
        fail(f'no setup_cts to_signoff figures in {path}')


def main():
    parser = argparse.ArgumentParser(description='Compare the signed-off setup slack with the post-tree slack.')
    parser.add_argument('cts_summary', type=Path)
    parser.add_argument('signoff_report', type=Path, nargs='?',
                        default=ROOT / 'build/signoff/saat_slice/report.json')
    parser.add_argument('--margins', type=Path, default=ROOT / 'doc/margins.rst')
    parser.add_argument('--costs', type=Path, help='stage_costs.json of the same build')
    args = parser.parse_args()

    # Read the margins and check them against their rule
    tables = read_tables(args.margins)
    print(f'stage_margin: setup margins in {args.margins}')
    stages = read_setup_margins(tables, args.margins)
    print(f'stage_margin: hold margins in {args.margins}')
    read_hold_margins(tables, args.margins)
    names = [stage[0] for stage in stages]
    if TREE_STAGE not in names:
        fail(f'no {TREE_STAGE} row in {args.margins}')
    allowed = stages[names.index(TREE_STAGE)][3]
    print(f'stage_margin: routing-stage margin {allowed:.1f} ps')

    # Read both WNS figures
    key, tree_wns = read_cts_wns(args.cts_summary)
    print(f'stage_margin: post-tree {key} {tree_wns:+.1f} ps from {args.cts_summary}')
    figure, signed_wns = read_signoff_wns(args.signoff_report)
    print(f'stage_margin: signed-off setup WNS {signed_wns:+.1f} ps ({figure}) from {args.signoff_report}')

    # Compare the WNS, then the per-endpoint cost
    status = 0
    loss = tree_wns - signed_wns
    print(f'stage_margin: WNS after the tree less signed-off WNS {loss:+.1f} ps against {allowed:.1f} ps allowed')
    if loss > allowed:
        print('stage_margin: the signed-off WNS lost more than the routing-stage margin')
        status = 1
    if args.costs:
        p95, worst, found = read_tree_cost(args.costs)
        print(f'stage_margin: per-endpoint cost from the tree to sign-off over {found} endpoints: '
              f'p95 {p95:+.1f} ps, worst {worst:+.1f} ps, from {args.costs}')
        if p95 > allowed:
            print('stage_margin: the 95th percentile of the per-endpoint cost exceeds the routing-stage margin')
            status = 1
    print(f'STAGE MARGIN: {"FAIL" if status else "PASS"}')
    return status


if __name__ == '__main__':
    sys.exit(main())
