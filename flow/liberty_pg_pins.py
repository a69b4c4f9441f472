#!/usr/bin/env python3
# Supply pins of a timing model as pg_pin groups

import argparse
import re
import sys


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced group at offset %d" % start)


def main():
    parser = argparse.ArgumentParser(description="Write the supply pins of a timing model as pg_pin groups.")
    parser.add_argument("model", help="Liberty file from write_timing_model")
    parser.add_argument("output", help="Liberty file to write")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    args = parser.parse_args()

    with open(args.model) as source:
        text = source.read()

    # Take the supply voltage from the model's operating point
    match = re.search(r"^(\s*)nom_voltage\s*:\s*([-0-9.eE+]+)\s*;[^\n]*\n", text, re.M)
    if not match:
        print("liberty_pg_pins: ERROR no nom_voltage in %s" % args.model)
        return 1
    indent, voltage = match.group(1), float(match.group(2))
    voltage_maps = "%svoltage_map (%s, %g);\n%svoltage_map (%s, 0);\n" % (
        indent, args.power, voltage, indent, args.ground)
    print("liberty_pg_pins: %s at %g V, %s at 0 V" % (args.power, voltage, args.ground))
    text = text[:match.end()] + voltage_maps + text[match.end():]

    # Replace the plain supply pins
    # The model writes them as inputs without arcs, so a supply pin that holds a
    # timing group is refused rather than dropped.
    for name, pg_type in ((args.power, "primary_power"), (args.ground, "primary_ground")):
        matches = list(re.finditer(r'^( *)pin\("%s"\)\s*\{' % re.escape(name), text, re.M))
        if len(matches) != 1:
            print("liberty_pg_pins: ERROR %d pin groups named %s in %s" % (len(matches), name, args.model))
            return 1
        start = matches[0].start()
        end = group_end(text, start)
        if "timing" in text[start:end]:
            print("liberty_pg_pins: ERROR supply pin %s has timing in %s" % (name, args.model))
            return 1
        pad = matches[0].group(1)
        pg_pin = '%spg_pin("%s") {\n%s  voltage_name : "%s";\n%s  pg_type : %s;\n%s}' % (
            pad, name, pad, name, pad, pg_type, pad)
        text = text[:start] + pg_pin + text[end:]
        print("liberty_pg_pins: %s is %s" % (name, pg_type))

    # Tie every signal pin to the supplies
    count = 0

    def relate(match):
        nonlocal count
        count += 1
        pad = match.group(1)
        return '%s%s  related_power_pin : "%s";\n%s  related_ground_pin : "%s";\n' % (
            match.group(0), pad, args.power, pad, args.ground)

    text = re.sub(r'^( *)pin\("[^"]+"\)\s*\{\n', relate, text, flags=re.M)
    print("liberty_pg_pins: %d signal pins related to %s and %s" % (count, args.power, args.ground))

    # Close the area attribute
    # write_timing_model leaves out the semicolon, which stricter readers refuse.
    text = re.sub(r"^(\s*area\s*:\s*[-0-9.eE+]+)\s*$", r"\1;", text, flags=re.M)

    with open(args.output, "w") as target:
        target.write(text)
    print("liberty_pg_pins: wrote %s" % args.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
