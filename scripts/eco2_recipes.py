#!/usr/bin/env python3
# Spare recipes of the ECO 2 patch against Liberty

import argparse
import itertools
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_coverage import CoverageError, SUFFIX, compile_function, family, read_liberty, read_platform  # noqa: E402

# Declared functions of the joined inputs, in the order the patch lists them
FUNCTIONS = {
    "inv": (1, lambda a: not a[0]),
    "buf": (1, lambda a: a[0]),
    "nand2": (2, lambda a: not (a[0] and a[1])),
    "nor2": (2, lambda a: not (a[0] or a[1])),
    "nand3": (3, lambda a: not (a[0] and a[1] and a[2])),
    "nor3": (3, lambda a: not (a[0] or a[1] or a[2])),
    "aoi21": (3, lambda a: not ((a[0] and a[1]) or a[2])),
}

# Unjoined inputs stay on the group's ties: gates high, buffers and inverters low
TIE_LOW = ("INVx1", "BUFx2", "BUFx4f", "SDFHx1")


def fail(message):
    print("eco2_recipes: %s" % message)
    print("ECO2 RECIPES: FAIL")
    sys.exit(1)


def read_patch(path):
    gates = []
    try:
        with open(path) as source:
            lines = source.read().splitlines()
    except OSError as error:
        fail("cannot read %s: %s" % (path, error))
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#") or words[0] in ("move", "cut"):
            continue
        if words[0] != "gate" or len(words) < 5:
            fail("line %d of %s is not a gate, move or cut line" % (number, path))
        match = re.match(r"^spare_\d+_\d+_([A-Za-z0-9]+)_\d+$", words[2])
        if not match:
            fail("line %d names %s, which is no spare" % (number, words[2]))
        bindings = []
        for word in words[3:]:
            if "=" not in word:
                fail("line %d has the binding %s" % (number, word))
            bindings.append(tuple(word.split("=", 1)))
        gates.append((number, words[1], words[2], match.group(1), bindings))
    return gates


def main():
    parser = argparse.ArgumentParser(description="Check each spare of the patch against its declared function.")
    parser.add_argument("patch")
    parser.add_argument("--platform", required=True, help="platform.tcl with the Liberty lists")
    parser.add_argument("--corner", default="SS")
    arguments = parser.parse_args()

    gates = read_patch(arguments.patch)
    try:
        library = read_liberty(read_platform(arguments.platform, arguments.corner),
                               set(family(spare_type + SUFFIX) for _, _, _, spare_type, _ in gates))
    except CoverageError as error:
        fail(str(error))

    checked = 0
    for number, function, spare, spare_type, bindings in gates:
        cell = library.get(spare_type + SUFFIX)
        if cell is None:
            fail("line %d: no Liberty cell %s" % (number, spare_type + SUFFIX))
        if function == "sdfh":
            if cell["kind"] != "flop" or [pin for pin, _ in bindings] != ["QN", "D"]:
                fail("line %d: %s is not a flop joined at D and QN only" % (number, spare))
            checked += 1
            print("line %d: %s holds D and drives QN" % (number, spare))
            continue
        if function not in FUNCTIONS:
            fail("line %d declares the function %s" % (number, function))
        width, expected = FUNCTIONS[function]
        outputs = [pin for pin, _ in bindings if pin in cell["outputs"]]
        inputs = [pin for pin, _ in bindings if pin in cell["inputs"]]
        if len(outputs) != 1 or len(inputs) != width or len(bindings) != width + 1:
            fail("line %d binds %s of %s, which has inputs %s and outputs %s"
                 % (number, " ".join(pin for pin, _ in bindings), spare, " ".join(cell["inputs"]),
                    " ".join(cell["outputs"])))
        tie = 0 if spare_type in TIE_LOW else 1
        evaluate = compile_function(cell["outputs"][outputs[0]], cell["inputs"])
        for values in itertools.product((0, 1), repeat=width):
            pins = {pin: tie for pin in cell["inputs"]}
            pins.update(zip(inputs, values))
            if bool(evaluate(pins, 1)) != bool(expected(values)):
                fail("line %d: %s with %s does not give %s at %s" % (
                    number, spare, " ".join("%s=%d" % (pin, tie) for pin in cell["inputs"] if pin not in inputs),
                    function, " ".join("%s=%d" % pair for pair in zip(inputs, values))))
        checked += 1
        print("line %d: %s gives %s of %s" % (number, spare, function, " ".join(inputs)))
    print("eco2_recipes: %d spares checked against %s Liberty" % (checked, arguments.corner))
    print("ECO2 RECIPES: PASS")


if __name__ == "__main__":
    main()
