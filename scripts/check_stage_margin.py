#!/usr/bin/env python3
# Routing-stage setup margin check
# Usage: check_stage_margin.py CTS_SUMMARY [SIGNOFF_REPORT] [--margins doc/margins.rst]

import argparse
import json
import math
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TREE_STAGE = 'Clock tree'
CTS_KEYS = ('setup_wns_ss_ps', 'wns_ps')


def fail(message):
    print(f'stage_margin: {message}')
    print('STAGE MARGIN: FAIL')
    sys.exit(1)


def number(text, what):
    try:
        value = float(text)
    except ValueError:
        fail(f'{what} is not a number: {text!r}')
    if not math.isfinite(value):
        fail(f'{what} is not finite: {text!r}')
    return value


# Read the stage table of the margins document
# The table is an RST list-table whose header row starts with Stage. Each row
# starts with "* -", each further cell with "-", and deeper lines continue a cell.
def read_stages(path):
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        fail(f'cannot read {path}: {error}')
    rows = []
    in_table = False
    for line in lines:
        if line.startswith('.. list-table::'):
            in_table = True
            rows = []
            continue
        if not in_table:
            continue
        if line and not line[0].isspace():
            if rows and rows[0][:3] == ['Stage', 'Cost (ps)', 'Margin (ps)']:
                break
            in_table = False
            continue
        stripped = line.strip()
        if stripped.startswith('* - '):
            rows.append([stripped[4:]])
        elif stripped.startswith('- ') and rows:
            rows[-1].append(stripped[2:])
        elif stripped and rows and not stripped.startswith(':'):
            rows[-1][-1] += ' ' + stripped
    if not rows or rows[0][:3] != ['Stage', 'Cost (ps)', 'Margin (ps)']:
        fail(f'no stage table with Stage, Cost (ps) and Margin (ps) in {path}')
    stages = []
    for row in rows[1:]:
        if len(row) < 3:
            fail(f'short row in the stage table of {path}: {row}')
        cost = None if row[1] == '--' else number(row[1], f'cost of {row[0]}')
        stages.append((row[0], cost, number(row[2], f'margin of {row[0]}')))
    return stages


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


def main():
    parser = argparse.ArgumentParser(description='Compare the signed-off setup WNS with the post-tree WNS.')
    parser.add_argument('cts_summary', type=Path)
    parser.add_argument('signoff_report', type=Path, nargs='?',
                        default=ROOT / 'build/signoff/saat_slice/report.json')
    parser.add_argument('--margins', type=Path, default=ROOT / 'doc/margins.rst')
    args = parser.parse_args()

    # Read the margins and check that they add up
    stages = read_stages(args.margins)
    print(f'stage_margin: {len(stages)} stages in {args.margins}')
    for index, (stage, cost, margin) in enumerate(stages):
        later = sum(cost or 0.0 for _, cost, _ in stages[index + 1:])
        shown = '    --' if cost is None else f'{cost:6.1f}'
        print(f'stage_margin:   {stage:<30} cost {shown} ps  margin {margin:6.1f} ps')
        if abs(later - margin) > 0.05:
            fail(f'the margin of {stage} is {margin:.1f} ps, but the later costs add up to {later:.1f} ps')
    names = [stage for stage, _, _ in stages]
    if TREE_STAGE not in names:
        fail(f'no {TREE_STAGE} row in {args.margins}')
    allowed = stages[names.index(TREE_STAGE)][2]
    print(f'stage_margin: routing-stage margin {allowed:.1f} ps')

    # Read both WNS figures
    key, tree_wns = read_cts_wns(args.cts_summary)
    print(f'stage_margin: post-tree {key} {tree_wns:+.1f} ps from {args.cts_summary}')
    figure, signed_wns = read_signoff_wns(args.signoff_report)
    print(f'stage_margin: signed-off setup WNS {signed_wns:+.1f} ps ({figure}) from {args.signoff_report}')

    # Compare
    loss = tree_wns - signed_wns
    print(f'stage_margin: routing and extraction cost {loss:+.1f} ps against {allowed:.1f} ps allowed')
    if loss > allowed:
        print('STAGE MARGIN: FAIL')
        return 1
    print('STAGE MARGIN: PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
