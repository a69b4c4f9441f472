#!/usr/bin/env python3
# Spares left after an ECO

import argparse
import re
import sys

from spare_coverage import SPARE_TYPES, SUFFIX, TIE_TYPES, CoverageError, read_lines, read_spares


def progress(message):
    print("spares_left: %s" % message, flush=True)


def group_of(name):
    match = re.match(r"^spare_(\d+)_(\d+)_", name)
    return (int(match.group(1)), int(match.group(2)))


def read_used(path, spares):
    by_name = {spare["name"]: spare for spare in spares}
    used = {}
    for index, line in enumerate(read_lines(path), 1):
        origin = "%s line %d" % (path, index)
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 3:
            raise CoverageError("%s: cannot parse '%s'" % (origin, line.strip()))
        name, master, net = words
        if name not in by_name:
            raise CoverageError("%s: %s is not a spare of the database" % (origin, name))
        spare = by_name[name]
        if spare["type"] in TIE_TYPES:
            raise CoverageError("%s: %s is a tie cell" % (origin, name))
        if master != spare["type"] + SUFFIX:
            raise CoverageError("%s: %s is %s%s, listed as %s" % (origin, name, spare["type"], SUFFIX, master))
        if name in used:
            raise CoverageError("%s: second line for %s" % (origin, name))
        used[name] = net
    return used


def read_groups(path):
    groups = {}
    cells = {}
    for index, line in enumerate(read_lines(path), 1):
        words = line.split()
        if words and words[0] == "group" and len(words) == 7:
            groups[(int(words[1]), int(words[2]))] = {"x": words[3], "y": words[4], "kind": words[5]}
        elif words and words[0] == "cells" and len(words) == 3:
            cells[words[1]] = int(words[2])
    if not groups:
        raise CoverageError("no group lines in %s" % path)
    return groups, cells


def main():
    parser = argparse.ArgumentParser(description="Count the spares left by group after an ECO.")
    parser.add_argument("spares", help="spare list of scripts/spare_list.tcl, written from the ECO's database")
    parser.add_argument("used", help="list of used spares written by the ECO patch")
    parser.add_argument("report", help="report to write")
    parser.add_argument("--groups", help="placed list (reports/spares.txt) with each group's point and kind")
    args = parser.parse_args()

    try:
        # Read the lists
        spares = read_spares(args.spares)
        progress("%d spares in %s" % (len(spares), args.spares))
        used = read_used(args.used, spares)
        progress("%d used spares in %s" % (len(used), args.used))
        groups = {}
        if args.groups:
            groups, cells = read_groups(args.groups)
            progress("%d groups in %s" % (len(groups), args.groups))

        # Check the database's spares against the placed list
        if args.groups:
            for spare in spares:
                if group_of(spare["name"]) not in groups:
                    raise CoverageError("%s is in no group of %s" % (spare["name"], args.groups))
            for spare_type in SPARE_TYPES + TIE_TYPES:
                count = sum(1 for spare in spares if spare["type"] == spare_type)
                if count != cells.get(spare_type, 0):
                    raise CoverageError("%d %s spares in %s, %d in %s"
                                        % (count, spare_type, args.spares, cells.get(spare_type, 0), args.groups))
    except CoverageError as error:
        print("spares_left: cannot run: %s" % error)
        print("SPARES_LEFT: FAIL")
        return 1

    # Count the spares by group and type
    keys = sorted(set(group_of(spare["name"]) for spare in spares) | set(groups), key=lambda key: (key[1], key[0]))
    placed = {key: dict.fromkeys(SPARE_TYPES, 0) for key in keys}
    taken = {key: dict.fromkeys(SPARE_TYPES, 0) for key in keys}
    for spare in spares:
        if spare["type"] in TIE_TYPES:
            continue
        key = group_of(spare["name"])
        placed[key][spare["type"]] += 1
        if spare["name"] in used:
            taken[key][spare["type"]] += 1

    # Write the table
    widths = [max(len(spare_type), 4) for spare_type in SPARE_TYPES]
    header = "%-7s %-15s %-9s " % ("group", "point um", "kind") + " ".join(
        "%*s" % (width, spare_type) for width, spare_type in zip(widths, SPARE_TYPES)) + " %5s %5s" % ("left", "used")
    lines = ["Spares left after an ECO", ""]
    lines.append("spare list   %s" % args.spares)
    lines.append("used list    %s" % args.used)
    if args.groups:
        lines.append("placed list  %s" % args.groups)
    lines.append("note: counts are of spares left for use, tie cells apart")
    lines += ["", header]
    for key in keys:
        group = groups.get(key, {"x": "-", "y": "-", "kind": "-"})
        left = [placed[key][spare_type] - taken[key][spare_type] for spare_type in SPARE_TYPES]
        lines.append("%-7s %-15s %-9s " % ("%d_%d" % key, "%s %s" % (group["x"], group["y"]), group["kind"])
                     + " ".join("%*d" % (width, count) for width, count in zip(widths, left))
                     + " %5d %5d" % (sum(left), sum(taken[key].values())))
    totals = {}
    for label, table in (("placed", placed), ("used", taken)):
        totals[label] = [sum(table[key][spare_type] for key in keys) for spare_type in SPARE_TYPES]
    totals["left"] = [total - use for total, use in zip(totals["placed"], totals["used"])]
    lines.append("")
    for label in ("placed", "used", "left"):
        lines.append("%-33s " % ("total " + label) + " ".join(
            "%*d" % (width, count) for width, count in zip(widths, totals[label])) + " %5d" % sum(totals[label]))

    # List the used spares and the groups a type has run out in
    lines.append("")
    for name in sorted(used, key=lambda name: (group_of(name)[1], group_of(name)[0], name)):
        lines.append("used: %s %s" % (name, used[name]))
    for spare_type in SPARE_TYPES:
        empty = ["%d_%d" % key for key in keys
                 if placed[key][spare_type] and placed[key][spare_type] == taken[key][spare_type]]
        if empty:
            lines.append("none left: %s in %s" % (spare_type, " ".join(empty)))

    try:
        with open(args.report, "w") as target:
            target.write("\n".join(lines) + "\n")
    except OSError as error:
        print("spares_left: cannot run: cannot write %s: %s" % (args.report, error))
        print("SPARES_LEFT: FAIL")
        return 1
    progress("%d groups, %d spares placed, %d used, %d left (tie cells apart)"
             % (len(keys), sum(totals["placed"]), sum(totals["used"]), sum(totals["left"])))
    progress("wrote %s" % args.report)
    print("SPARES_LEFT: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
