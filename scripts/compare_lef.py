#!/usr/bin/env python3
"""LEF abstract comparison"""
# Usage: scripts/compare_lef.py REFERENCE.lef CANDIDATE.lef
# The two abstracts must give the macro the same size and every pin the same
# direction, use and port shapes. Obstructions may differ.

import re
import sys


def fail(message):
    print("compare_lef: %s" % message)
    print("LEF COMPARE: FAIL")
    sys.exit(1)


def read_abstract(path):
    try:
        with open(path) as source:
            lines = [line.strip() for line in source]
    except OSError as error:
        fail("cannot read %s: %s" % (path, error))
    macro = None
    size = None
    pins = {}
    pin = None
    layer = None
    for line in lines:
        match = re.match(r"MACRO (\S+)$", line)
        if match:
            if macro is not None:
                fail("%s has more than one macro" % path)
            macro = match.group(1)
            continue
        match = re.match(r"SIZE (\S+) BY (\S+) ;$", line)
        if match and pin is None:
            size = (match.group(1), match.group(2))
            continue
        match = re.match(r"PIN (\S+)$", line)
        if match:
            pin = match.group(1)
            if pin in pins:
                fail("%s lists pin %s twice" % (path, pin))
            pins[pin] = {"direction": None, "use": None, "shapes": []}
            layer = None
            continue
        if pin is None:
            continue
        if line == "END %s" % pin:
            pin = None
            continue
        match = re.match(r"DIRECTION (\S+) ;$", line)
        if match:
            pins[pin]["direction"] = match.group(1)
            continue
        match = re.match(r"USE (\S+) ;$", line)
        if match:
            pins[pin]["use"] = match.group(1)
            continue
        match = re.match(r"LAYER (\S+) ;$", line)
        if match:
            layer = match.group(1)
            continue
        match = re.match(r"RECT\s+(.*) ;$", line)
        if match:
            pins[pin]["shapes"].append((layer, tuple(float(value) for value in match.group(1).split())))
    if macro is None or size is None:
        fail("%s has no macro or no size" % path)
    if not pins:
        fail("%s has no pins" % path)
    return macro, size, pins


def main():
    if len(sys.argv) != 3:
        fail("usage: compare_lef.py REFERENCE.lef CANDIDATE.lef")
    reference, candidate = sys.argv[1], sys.argv[2]
    print("compare_lef: reading %s and %s" % (reference, candidate))
    ref_macro, ref_size, ref_pins = read_abstract(reference)
    new_macro, new_size, new_pins = read_abstract(candidate)
    faults = []
    if ref_macro != new_macro:
        faults.append("macro %s against %s" % (new_macro, ref_macro))
    if ref_size != new_size:
        faults.append("size %s x %s against %s x %s" % (new_size + ref_size))
    for name in sorted(set(ref_pins) - set(new_pins)):
        faults.append("pin %s missing" % name)
    for name in sorted(set(new_pins) - set(ref_pins)):
        faults.append("pin %s added" % name)
    for name in sorted(set(ref_pins) & set(new_pins)):
        for key in ("direction", "use"):
            if ref_pins[name][key] != new_pins[name][key]:
                faults.append("pin %s %s %s against %s" % (name, key, new_pins[name][key], ref_pins[name][key]))
        if sorted(ref_pins[name]["shapes"]) != sorted(new_pins[name]["shapes"]):
            faults.append("pin %s shapes differ" % name)
    print("compare_lef: macro %s, size %s x %s, %d pins" % (ref_macro, ref_size[0], ref_size[1], len(ref_pins)))
    for fault in faults[:20]:
        print("compare_lef: %s" % fault)
    if faults:
        fail("%d differences" % len(faults))
    print("LEF COMPARE: PASS")


main()
