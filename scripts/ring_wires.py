#!/usr/bin/env python3
# Ring wiring report
# Usage: ring_wires.py FINAL_DEF

import re
import sys
from collections import defaultdict

OUTPUT_PINS = {'Q', 'QN'}


def fail(message):
    print(f'ring_wires: {message}')
    print('RING_WIRES: FAIL')
    sys.exit(1)


if len(sys.argv) != 2:
    fail('usage: ring_wires.py FINAL_DEF')
try:
    text = open(sys.argv[1]).read()
except OSError as error:
    fail(f'cannot read {sys.argv[1]}: {error}')

units = re.search(r'UNITS DISTANCE MICRONS (\d+)', text)
nets = re.search(r'^NETS \d+ ;(.*?)^END NETS', text, re.M | re.S)
if not units or not nets:
    fail('no UNITS or NETS section')
dbu = float(units.group(1))

# Sort the ring's nets by stage
# Inputs run from the west pins to the D pins of the first stage's ring_mid
# flops, the middle from their outputs to the D pins of the second stage's
# ring_out flops, and outputs from those to the east pins. Buffered nets
# count once for each piece.
groups = {'inputs': [], 'middle': [], 'outputs': []}
for entry in nets.group(1).split(';'):
    entry = entry.strip()
    if not entry.startswith('-'):
        continue
    head, _, routing = entry.partition('+ ROUTED')
    connections = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head)
    found = set()
    for instance, pin in connections:
        if instance == 'PIN' and pin.startswith('ring_in_'):
            found.add('inputs')
        elif instance == 'PIN' and pin.startswith('ring_out_'):
            found.add('outputs')
        elif instance.startswith('ring_mid_') and pin in OUTPUT_PINS | {'D'}:
            found.add('middle' if pin in OUTPUT_PINS else 'inputs')
        elif instance.startswith('ring_out_') and pin in OUTPUT_PINS | {'D'}:
            found.add('outputs' if pin in OUTPUT_PINS else 'middle')
    for group in ('middle', 'inputs', 'outputs'):
        if group in found:
            groups[group].append(routing)
            break

# Sum wire length per layer and count vias
failed = False
for group, routings in groups.items():
    lengths = defaultdict(float)
    vias = 0
    unrouted = 0
    for routing in routings:
        if not routing.strip():
            unrouted += 1
            continue
        for segment in re.split(r'\bNEW\b', routing):
            tokens = re.findall(r'\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)|([A-Za-z_][\w\[\]]*)', segment)
            layer = None
            previous = None
            for x, y, word in tokens:
                if word:
                    if layer is None:
                        layer = word
                    elif word not in ('TAPER', 'STYLE', 'MASK', 'RECT', 'VIRTUAL'):
                        vias += 1
                    continue
                if previous is None:
                    point = (float(x), float(y))
                else:
                    point = (previous[0] if x == '*' else float(x), previous[1] if y == '*' else float(y))
                    lengths[layer] += (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / dbu
                previous = point
    total = sum(lengths.values())
    parts = ', '.join(f'{layer} {length:.0f} um ({100 * length / total:.1f}%)'
                      for layer, length in sorted(lengths.items()) if total)
    count = len(routings)
    print(f'ring_wires: {group:8s} {count:3d} nets, {unrouted} unrouted, {total:.0f} um, '
          f'{vias} vias ({vias / count if count else 0:.1f} a net): {parts}')
    if count < 264 or unrouted:
        failed = True
if failed:
    fail('each group needs at least 264 routed nets')
print('RING_WIRES: done')
