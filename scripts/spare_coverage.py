#!/usr/bin/env python3
# Spare cell coverage of an ECO patch

import argparse
import gzip
import itertools
import math
import re
import sys
import time


class CoverageError(Exception):
    pass


START = time.time()


def progress(message):
    print("spare_coverage: %s (%.0f s)" % (message, time.time() - START), flush=True)


SUFFIX = "_ASAP7_75t_L"
SPARE_TYPES = ["SDFHx1", "BUFx4f", "BUFx2", "INVx1", "NAND2x1", "NOR2x1", "AOI21x1", "OAI21x1",
               "AOI22x1", "OAI22x1", "NAND3x1", "NOR3x1"]
TIE_TYPES = ["TIEHIx1", "TIELOx1"]
CLASSES = ["flops", "logic", "buffers"]

# Recipes by master family, drive strength ignored
# Each element is a spare type (or types joined by |) and its pins, bound
# to the patch master's pins or to nets of the recipe's own (n1, n2 ...).
RECIPES = """
SDFH: SDFHx1 CLK=CLK D=D SE=SE SI=SI QN=QN
BUF: BUFx2|BUFx4f A=A Y=Y
INV: INVx1 A=A Y=Y
NAND2: NAND2x1 A=A B=B Y=Y
NOR2: NOR2x1 A=A B=B Y=Y
AOI21: AOI21x1 A1=A1 A2=A2 B=B Y=Y
OAI21: OAI21x1 A1=A1 A2=A2 B=B Y=Y
AOI22: AOI22x1 A1=A1 A2=A2 B1=B1 B2=B2 Y=Y
OAI22: OAI22x1 A1=A1 A2=A2 B1=B1 B2=B2 Y=Y
NAND3: NAND3x1 A=A B=B C=C Y=Y
NOR3: NOR3x1 A=A B=B C=C Y=Y
AND2: NAND2x1 A=A B=B Y=n1; INVx1 A=n1 Y=Y
AND3: NAND3x1 A=A B=B C=C Y=n1; INVx1 A=n1 Y=Y
AND4: NAND2x1 A=A B=B Y=n1; NAND2x1 A=C B=D Y=n2; NOR2x1 A=n1 B=n2 Y=Y
OR2: NOR2x1 A=A B=B Y=n1; INVx1 A=n1 Y=Y
OR3: NOR3x1 A=A B=B C=C Y=n1; INVx1 A=n1 Y=Y
OR4: NOR2x1 A=A B=B Y=n1; NOR2x1 A=C B=D Y=n2; NAND2x1 A=n1 B=n2 Y=Y
OR5: NOR3x1 A=A B=B C=C Y=n1; NOR2x1 A=D B=E Y=n2; NAND2x1 A=n1 B=n2 Y=Y
AO21: AOI21x1 A1=A1 A2=A2 B=B Y=n1; INVx1 A=n1 Y=Y
AO22: AOI22x1 A1=A1 A2=A2 B1=B1 B2=B2 Y=n1; INVx1 A=n1 Y=Y
AO32: NAND3x1 A=A1 B=A2 C=A3 Y=n1; NAND2x1 A=B1 B=B2 Y=n2; NAND2x1 A=n1 B=n2 Y=Y
AOI211: NAND2x1 A=A1 B=A2 Y=n1; INVx1 A=n1 Y=n2; NOR3x1 A=n2 B=B C=C Y=Y
OA21: OAI21x1 A1=A1 A2=A2 B=B Y=n1; INVx1 A=n1 Y=Y
OA22: OAI22x1 A1=A1 A2=A2 B1=B1 B2=B2 Y=n1; INVx1 A=n1 Y=Y
OA211: OAI21x1 A1=A1 A2=A2 B=B Y=n1; INVx1 A=C Y=n2; NOR2x1 A=n1 B=n2 Y=Y
OA222: OAI22x1 A1=A1 A2=A2 B1=B1 B2=B2 Y=n1; NOR2x1 A=C1 B=C2 Y=n2; NOR2x1 A=n1 B=n2 Y=Y
XNOR2: NAND2x1 A=A B=B Y=n1; OAI21x1 A1=A A2=B B=n1 Y=Y
XOR2: NOR2x1 A=A B=B Y=n1; AOI21x1 A1=A A2=B B=n1 Y=Y
"""

MASTER_NAME = re.compile(r"^([A-Za-z0-9]+?)x(?:p?\d+(?:p\d+)?)f?_ASAP7_75t_[A-Z]+$")


def family(master):
    match = MASTER_NAME.match(master)
    return match.group(1) if match else None


# Liberty functions

CELL_START = re.compile(r'^[ \t]*cell[ \t]*\([ \t]*"?(\w+)"?[ \t]*\)', re.M)
LIBERTY_GROUP = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{")
LIBERTY_ATTRIBUTE = re.compile(r"(\w+)\s*:\s*(.*?)\s*;")
FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|([!'()*&+|^]))")
FLOP_ATTRIBUTES = ("clocked_on", "next_state", "clear", "preset")


def read_platform(path, corner):
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise CoverageError("cannot read %s: %s" % (path, error))
    match = re.search(r"set\s+::platform_lib\(%s\)\s+\{([^}]*)\}" % corner, text)
    if not match or not match.group(1).split():
        raise CoverageError("no %s Liberty list in %s" % (corner, path))
    return match.group(1).split()


def parse_cell(name, body, path):
    pins = {}
    flop = None
    other = []
    stack = []
    closed = False
    for line in body.splitlines():
        if closed:
            break
        text = line.strip()
        match = LIBERTY_GROUP.match(text)
        if match:
            kind, arguments = match.group(1), match.group(2).strip()
            if len(stack) == 1 and kind == "pin":
                pins[arguments.strip('"')] = {"direction": None, "function": None}
            elif len(stack) == 1 and kind == "ff":
                flop = {"states": [word.strip().strip('"') for word in arguments.split(",")]}
            elif len(stack) == 1 and kind in ("latch", "statetable", "bus", "bundle", "ff_bank", "latch_bank"):
                other.append(kind)
            stack.append((kind, arguments.strip('"')))
            for _ in range(text[match.end():].count("}")):
                stack.pop()
            continue
        match = LIBERTY_ATTRIBUTE.match(text)
        if match and len(stack) == 2:
            attribute, value = match.group(1), match.group(2).strip().strip('"')
            kind, group = stack[-1]
            if kind == "pin" and attribute in ("direction", "function"):
                pins[group][attribute] = value
            elif kind == "ff" and attribute in FLOP_ATTRIBUTES:
                flop[attribute] = value
        for _ in range(text.count("}")):
            if not stack:
                raise CoverageError("unbalanced groups in cell %s of %s" % (name, path))
            stack.pop()
        closed = not stack
    if not closed:
        raise CoverageError("cell %s of %s does not end" % (name, path))
    inputs = sorted(pin for pin, record in pins.items() if record["direction"] == "input")
    outputs = {pin: record["function"] for pin, record in pins.items() if record["direction"] == "output"}
    if other or (flop and ("clocked_on" not in flop or "next_state" not in flop or len(flop["states"]) != 2)):
        kind = "unsupported"
    elif flop:
        kind = "flop"
    else:
        kind = "comb"
    for pin, function in outputs.items():
        if kind != "unsupported" and not function:
            raise CoverageError("output %s of %s has no function in %s" % (pin, name, path))
    return {"name": name, "inputs": inputs, "outputs": outputs, "flop": flop, "kind": kind}


def read_liberty(paths, families):
    cells = {}
    for path in paths:
        try:
            with (gzip.open(path, "rt") if path.endswith(".gz") else open(path)) as source:
                text = source.read()
        except (OSError, EOFError, UnicodeDecodeError) as error:
            raise CoverageError("cannot read %s: %s" % (path, error))
        starts = [(match.start(), match.group(1)) for match in CELL_START.finditer(text)]
        for index, (start, name) in enumerate(starts):
            if family(name) not in families or name in cells:
                continue
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            cells[name] = parse_cell(name, text[start:end], path)
    return cells


def compile_function(text, variables):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise CoverageError("cannot parse function '%s'" % text)
        tokens.append(match.group(1) or match.group(2) or match.group(3))
        position = match.end()
    tokens.append(None)
    index = [0]

    def peek():
        return tokens[index[0]]

    def take():
        index[0] += 1
        return tokens[index[0] - 1]

    def expression():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return "(%s)" % " | ".join(terms)

    def exclusive():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return "(%s)" % " ^ ".join(terms)

    def product():
        terms = [unary()]
        while True:
            if peek() in ("*", "&"):
                take()
            elif peek() is None or peek() in (")", "+", "|", "^", "'"):
                break
            terms.append(unary())
        return "(%s)" % " & ".join(terms)

    def unary():
        if peek() == "!":
            take()
            return "(M ^ %s)" % unary()
        term = primary()
        while peek() == "'":
            take()
            term = "(M ^ %s)" % term
        return term

    def primary():
        token = take()
        if token == "(":
            term = expression()
            if take() != ")":
                raise CoverageError("unbalanced parentheses in '%s'" % text)
            return term
        if token == "0":
            return "0"
        if token == "1":
            return "M"
        if token in variables:
            return "v[%r]" % token
        raise CoverageError("unknown term %s in '%s'" % (token, text))

    result = expression()
    if peek() is not None:
        raise CoverageError("cannot parse function '%s'" % text)
    code = compile(result, "<function>", "eval")
    return lambda values, mask: eval(code, {"M": mask, "v": values})


def patterns(names):
    # Give each name one column of an exhaustive truth table, as a bit mask
    rows = 1 << len(names)
    mask = (1 << rows) - 1
    values = {}
    for bit, name in enumerate(names):
        column = 0
        for row in range(rows):
            if row >> bit & 1:
                column |= 1 << row
        values[name] = column
    return values, mask


# Recipes

def parse_recipes(text, origin):
    recipes = {}
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        match = re.match(r"^([A-Za-z0-9]+)\s*:\s*(\S.*)$", line)
        if not match:
            raise CoverageError("%s line %d: cannot parse recipe '%s'" % (origin, number, line))
        name = match.group(1)
        if name in recipes:
            raise CoverageError("%s line %d: second recipe for %s" % (origin, number, name))
        elements = []
        for part in match.group(2).split(";"):
            words = part.split()
            if not words:
                raise CoverageError("%s line %d: empty element in the recipe for %s" % (origin, number, name))
            types = words[0].split("|")
            for spare_type in types:
                if spare_type not in SPARE_TYPES:
                    raise CoverageError("%s line %d: %s is not a spare type" % (origin, number, spare_type))
            pins = {}
            for word in words[1:]:
                pin, equals, net = word.partition("=")
                if not equals or not pin or not net or pin in pins:
                    raise CoverageError("%s line %d: cannot parse pin '%s' of %s" % (origin, number, word, name))
                pins[pin] = net
            elements.append({"types": types, "pins": pins})
        recipes[name] = elements
    return recipes


def check_combinational(recipe_name, elements, choice, master, library):
    inputs, outputs = master["inputs"], master["outputs"]
    drivers = {}
    bound = set()
    for element, spare_type in zip(elements, choice):
        spare = library[spare_type + SUFFIX]
        if spare["kind"] != "comb":
            raise CoverageError("recipe for %s puts the sequential %s in %s" % (recipe_name, spare_type, master["name"]))
        spare_pins = set(spare["inputs"]) | set(spare["outputs"])
        if set(element["pins"]) != spare_pins:
            raise CoverageError("recipe for %s binds pins %s of %s, which has %s"
                                % (recipe_name, " ".join(sorted(element["pins"])), spare_type, " ".join(sorted(spare_pins))))
        for pin, net in element["pins"].items():
            bound.add(net)
            if pin in spare["outputs"]:
                if net in drivers or net in inputs:
                    raise CoverageError("recipe for %s drives %s twice" % (recipe_name, net))
                drivers[net] = (element, spare_type, pin)
    for pin in inputs + sorted(outputs):
        if pin not in bound:
            raise CoverageError("recipe for %s leaves pin %s of %s open" % (recipe_name, pin, master["name"]))
    for pin in outputs:
        if pin not in drivers:
            raise CoverageError("recipe for %s does not drive %s of %s" % (recipe_name, pin, master["name"]))

    # Evaluate the elements once their inputs are known
    values, mask = patterns(inputs)
    pending = list(zip(elements, choice))
    while pending:
        waiting = []
        for element, spare_type in pending:
            spare = library[spare_type + SUFFIX]
            nets = [element["pins"][pin] for pin in spare["inputs"]]
            if not all(net in values for net in nets):
                waiting.append((element, spare_type))
                continue
            local = {pin: values[element["pins"][pin]] for pin in spare["inputs"]}
            for pin, function in spare["outputs"].items():
                values[element["pins"][pin]] = compile_function(function, spare["inputs"])(local, mask)
        if len(waiting) == len(pending):
            nets = sorted(set(net for element, _ in waiting for net in element["pins"].values()) - set(values) - set(drivers))
            raise CoverageError("recipe for %s reads %s, which nothing drives"
                                % (recipe_name, " ".join(nets) or "a loop"))
        pending = waiting
    for pin, function in sorted(outputs.items()):
        expected = compile_function(function, inputs)(values, mask)
        if values[pin] != expected:
            differing = expected ^ values[pin]
            row = (differing & -differing).bit_length() - 1
            setting = " ".join("%s=%d" % (name, row >> bit & 1) for bit, name in enumerate(inputs))
            raise CoverageError("recipe for %s does not match %s: %s differs at %s"
                                % (recipe_name, master["name"], pin, setting))


def check_flop(recipe_name, elements, choice, master, library):
    if len(elements) != 1:
        raise CoverageError("recipe for %s must be one flop for %s" % (recipe_name, master["name"]))
    element, spare_type = elements[0], choice[0]
    spare = library[spare_type + SUFFIX]
    if spare["kind"] != "flop":
        raise CoverageError("recipe for %s puts the non-flop %s in %s" % (recipe_name, spare_type, master["name"]))
    spare_pins = set(spare["inputs"]) | set(spare["outputs"])
    master_pins = set(master["inputs"]) | set(master["outputs"])
    if set(element["pins"]) != spare_pins or set(element["pins"].values()) != master_pins:
        raise CoverageError("recipe for %s does not bind every pin of %s and %s" % (recipe_name, spare_type, master["name"]))
    for pin, net in element["pins"].items():
        if (pin in spare["outputs"]) != (net in master["outputs"]):
            raise CoverageError("recipe for %s binds %s of %s to %s" % (recipe_name, pin, spare_type, net))

    # Compare clock, next state and outputs with the spare's state named as the master's
    states = master["flop"]["states"]
    names = master["inputs"] + states
    values, mask = patterns(names)
    spare_values = {pin: values[net] for pin, net in element["pins"].items() if pin in spare["inputs"]}
    spare_values.update(zip(spare["flop"]["states"], (values[state] for state in states)))
    spare_names = spare["inputs"] + spare["flop"]["states"]
    checks = [(attribute, master["flop"].get(attribute), spare["flop"].get(attribute)) for attribute in FLOP_ATTRIBUTES]
    checks += [(element["pins"][pin], master["outputs"][element["pins"][pin]], function)
               for pin, function in sorted(spare["outputs"].items())]
    for label, expected, got in checks:
        if (expected is None) != (got is None):
            raise CoverageError("recipe for %s does not match %s: %s differs" % (recipe_name, master["name"], label))
        if expected is None:
            continue
        if compile_function(expected, names)(values, mask) != compile_function(got, spare_names)(spare_values, mask):
            raise CoverageError("recipe for %s does not match %s: %s differs" % (recipe_name, master["name"], label))


def check_recipes(recipes, library):
    checked = 0
    for recipe_name, elements in sorted(recipes.items()):
        masters = sorted(name for name in library if family(name) == recipe_name)
        if not masters:
            raise CoverageError("no Liberty cell of %s to check its recipe against" % recipe_name)
        for name in masters:
            master = library[name]
            if master["kind"] == "unsupported":
                raise CoverageError("%s is a kind of cell that no recipe can stand for" % name)
            for choice in itertools.product(*(element["types"] for element in elements)):
                if master["kind"] == "flop":
                    check_flop(recipe_name, elements, choice, master, library)
                else:
                    check_combinational(recipe_name, elements, choice, master, library)
            checked += 1
    return checked


def cell_class(master):
    if master["kind"] == "flop":
        return "flops"
    if len(master["inputs"]) == 1 and len(master["outputs"]) == 1:
        values, mask = patterns(master["inputs"])
        function = list(master["outputs"].values())[0]
        if compile_function(function, master["inputs"])(values, mask) == values[master["inputs"][0]]:
            return "buffers"
    return "logic"


# Fixture and spare list

def number(text, origin):
    try:
        value = float(text)
    except ValueError:
        raise CoverageError("%s: '%s' is not a number" % (origin, text))
    if not math.isfinite(value):
        raise CoverageError("%s: '%s' is not a number" % (origin, text))
    return value


def read_lines(path):
    try:
        with open(path) as source:
            return source.read().splitlines()
    except OSError as error:
        raise CoverageError("cannot read %s: %s" % (path, error))


def read_fixture(path):
    cells = {}
    nets = {}
    source_text = None
    net = None
    for index, line in enumerate(read_lines(path), 1):
        origin = "%s line %d" % (path, index)
        if line.startswith("#"):
            match = re.match(r"# Generated by \S+ from (.*?); do not edit\.", line)
            if match and source_text is None:
                source_text = match.group(1)
            continue
        if not line.strip():
            continue
        words = line.split()
        if not line[0].isspace():
            if words[0] == "cell" and len(words) == 5:
                if words[1] in cells:
                    raise CoverageError("%s: second line for cell %s" % (origin, words[1]))
                cells[words[1]] = {"master": words[2], "x": number(words[3], origin), "y": number(words[4], origin)}
                net = None
                continue
            if words[0] == "net" and (len(words) == 2 or (len(words) == 3 and words[2] == "clock")):
                if words[1] in nets:
                    raise CoverageError("%s: second line for net %s" % (origin, words[1]))
                net = {"clock": len(words) == 3, "patch": [], "held": []}
                nets[words[1]] = net
                continue
        elif net is not None:
            if len(words) == 1 and "/" in words[0]:
                net["patch"].append(tuple(words[0].rsplit("/", 1)))
                continue
            if len(words) == 3 and "/" in words[0]:
                net["held"].append((words[0], number(words[1], origin), number(words[2], origin)))
                continue
            if len(words) == 4 and words[0] == "port":
                net["held"].append(("port " + words[1], number(words[2], origin), number(words[3], origin)))
                continue
        raise CoverageError("%s: cannot parse '%s'" % (origin, line.strip()))
    if not cells:
        raise CoverageError("no patch cells in %s" % path)
    for name, net in nets.items():
        for cell, pin in net["patch"]:
            if cell not in cells:
                raise CoverageError("net %s of %s names %s/%s, which is no patch cell" % (name, path, cell, pin))
    return cells, nets, source_text


def read_spares(path):
    spares = []
    names = set()
    for index, line in enumerate(read_lines(path), 1):
        origin = "%s line %d" % (path, index)
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 4:
            raise CoverageError("%s: cannot parse '%s'" % (origin, line.strip()))
        name, master = words[0], words[1]
        if not master.endswith(SUFFIX) or master[:-len(SUFFIX)] not in SPARE_TYPES + TIE_TYPES:
            raise CoverageError("%s: %s is not a spare master" % (origin, master))
        spare_type = master[:-len(SUFFIX)]
        match = re.match(r"^spare_(\d+)_(\d+)_(\w+?)_(\d+)$", name)
        if not match or match.group(3) != spare_type:
            raise CoverageError("%s: %s is not a spare name of %s (spare_<C>_<R>_%s_<I>)" % (origin, name, master, spare_type))
        if name in names:
            raise CoverageError("%s: second line for %s" % (origin, name))
        names.add(name)
        spares.append({"name": name, "type": spare_type, "x": number(words[2], origin), "y": number(words[3], origin)})
    if not spares:
        raise CoverageError("no spares in %s" % path)
    return spares


# Assignment and new nets

def distance(first, second):
    return math.hypot(first["x"] - second["x"], first["y"] - second["y"])


def assign(cells, classes, recipes, spares, radius):
    used = set()
    placed = {}
    uncovered = {}
    for cell_kind in CLASSES:
        for name in sorted(cell for cell in cells if classes[cell] == cell_kind):
            cell = cells[name]
            taken = []
            missing = []
            for element in recipes[family(cell["master"])]:
                free = [spare for spare in spares
                        if spare["type"] in element["types"] and spare["name"] not in used and spare not in taken]
                ranked = sorted((distance(cell, spare), spare["name"], index) for index, spare in enumerate(free))
                if ranked and ranked[0][0] <= radius + 1e-9:
                    taken.append(free[ranked[0][2]])
                else:
                    missing.append(("|".join(element["types"]), ranked[0][0] if ranked else None))
            if missing:
                uncovered[name] = missing
            else:
                placed[name] = taken
                used.update(spare["name"] for spare in taken)
    return placed, uncovered, used


def half_perimeter(points):
    xs = [x for x, y in points]
    ys = [y for x, y in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


def new_nets(cells, nets, recipes, placed):
    lengths = {}
    held_spans = {}
    partial = set()
    for name, net in sorted(nets.items()):
        if net["clock"]:
            continue
        points = [(x, y) for _, x, y in net["held"]]
        held_spans[name] = half_perimeter(points) if points else 0.0
        for cell_name, pin in net["patch"]:
            cell = cells[cell_name]
            if cell_name not in placed:
                points.append((cell["x"], cell["y"]))
                partial.add(name)
                continue
            for element, spare in zip(recipes[family(cell["master"])], placed[cell_name]):
                if pin in element["pins"].values():
                    points.append((spare["x"], spare["y"]))
        lengths[name] = half_perimeter(points)

    # Add each recipe's own nets between its spares
    for cell_name, taken in sorted(placed.items()):
        elements = recipes[family(cells[cell_name]["master"])]
        master_pins = cells[cell_name]["pins"]
        own = {}
        for element, spare in zip(elements, taken):
            for net in element["pins"].values():
                if net not in master_pins:
                    own.setdefault(net, []).append((spare["x"], spare["y"]))
        for net, points in own.items():
            lengths["%s:%s" % (cell_name, net)] = half_perimeter(points)
            held_spans["%s:%s" % (cell_name, net)] = 0.0
    return lengths, held_spans, partial


# Report

def main():
    parser = argparse.ArgumentParser(description="Map an ECO patch onto spare cells and report its coverage.")
    parser.add_argument("fixture", help="patch fixture of scripts/eco_patch_fixture.tcl")
    parser.add_argument("spares", help="spare list of scripts/spare_list.tcl")
    parser.add_argument("report", help="report to write")
    parser.add_argument("--platform", help="platform.tcl with the Liberty lists")
    parser.add_argument("--corner", default="SS", help="Liberty list of the platform to read (default SS)")
    parser.add_argument("--liberty", nargs="+", default=[], help="Liberty files, read after the platform's")
    parser.add_argument("--recipes", help="recipe file whose lines replace or add to the built-in recipes")
    parser.add_argument("--radius", type=float, default=25.0, help="reach of a patch cell in um (default 25)")
    args = parser.parse_args()

    try:
        # Read the recipes and the inputs
        recipes = parse_recipes(RECIPES, "built-in recipes")
        if args.recipes:
            changes = parse_recipes("\n".join(read_lines(args.recipes)), args.recipes)
            for name in sorted(changes):
                progress("recipe for %s %s by %s" % (name, "replaced" if name in recipes else "added", args.recipes))
            recipes.update(changes)
        cells, nets, source_text = read_fixture(args.fixture)
        progress("%d patch cells and %d nets in %s" % (len(cells), len(nets), args.fixture))
        spares = read_spares(args.spares)
        progress("%d spares in %s" % (len(spares), args.spares))
        liberty_files = (read_platform(args.platform, args.corner) if args.platform else []) + args.liberty
        if not liberty_files:
            raise CoverageError("no Liberty files given (--platform or --liberty)")

        # Check every recipe, and that every patch master has one
        masters = sorted(set(cell["master"] for cell in cells.values()))
        for master in masters:
            if family(master) not in recipes:
                raise CoverageError("no recipe for the patch master %s" % master)
        families = set(recipes) | set(family(spare_type + SUFFIX) for spare_type in SPARE_TYPES)
        library = read_liberty(liberty_files, families)
        for name in masters + [spare_type + SUFFIX for spare_type in SPARE_TYPES]:
            if name not in library:
                raise CoverageError("no Liberty cell for %s" % name)
        checked = check_recipes(recipes, library)
        progress("%d recipes match the functions of %d Liberty cells" % (len(recipes), checked))

        # Check the patch pins against the masters
        classes = {}
        for name, cell in cells.items():
            master = library[cell["master"]]
            cell["pins"] = set(master["inputs"]) | set(master["outputs"])
            classes[name] = cell_class(master)
        for net_name, net in nets.items():
            for cell_name, pin in net["patch"]:
                if pin not in cells[cell_name]["pins"]:
                    raise CoverageError("net %s names %s/%s, which %s has no pin of"
                                        % (net_name, cell_name, pin, cells[cell_name]["master"]))
    except CoverageError as error:
        print("spare_coverage: cannot run: %s" % error)
        print("SPARE_COVERAGE: FAIL")
        return 1

    # Map the patch onto the spares
    placed, uncovered, used = assign(cells, classes, recipes, spares, args.radius)
    progress("%d of %d patch cells covered" % (len(placed), len(cells)))
    lengths, held_spans, partial = new_nets(cells, nets, recipes, placed)
    clock_nets = sorted(name for name, net in nets.items() if net["clock"])

    lines = ["Spare coverage of an ECO patch", ""]
    lines.append("patch fixture %s" % args.fixture)
    lines.append("spare list %s" % args.spares)
    if source_text:
        lines.append("note: patch cells and held pins stand where they are in %s, not in the base" % source_text)
    else:
        lines.append("note: patch cells and held pins stand where they are in the fixture's layout, not in the base")
    lines.append("note: a recipe element takes the nearest unused spare of its type within the reach, flops first,")
    lines.append("  then logic, then buffers, each in name order; a cell that is not covered keeps no spare")
    lines.append("note: clock nets are left out of the new-net lengths, as a spare flop's clock pin is on the tree")
    lines.append("note: a pin of a cell that is not covered stands at that cell's place in the new-net lengths")
    lines.append("note: a new-net length is the half-perimeter of all its pins, held ones included; the growth")
    lines.append("  is that length less the half-perimeter of its held pins alone")
    figures = [("reach", "%.1f um, straight line between centres" % args.radius)]
    for cell_kind in CLASSES:
        figures.append(("patch cells, %s" % cell_kind, sum(1 for name in cells if classes[name] == cell_kind)))
    figures.append(("patch cells", len(cells)))
    for spare_type in SPARE_TYPES + TIE_TYPES:
        of_type = [spare for spare in spares if spare["type"] == spare_type]
        figures.append(("spares %s total" % spare_type, len(of_type)))
        figures.append(("spares %s used" % spare_type, sum(1 for spare in of_type if spare["name"] in used)))
    figures.append(("spares total", len(spares)))
    figures.append(("spares used", len(used)))
    for cell_kind in CLASSES:
        figures.append(("cells covered, %s" % cell_kind, sum(1 for name in placed if classes[name] == cell_kind)))
    figures.append(("cells covered", len(placed)))
    figures.append(("cells not covered", len(uncovered)))
    figures.append(("clock nets left out", len(clock_nets)))
    figures.append(("new nets", len(lengths)))
    figures.append(("new nets on cells not covered", len(partial)))
    if lengths:
        longest = max(sorted(lengths), key=lambda name: lengths[name])
        figures.append(("longest new net", "%s %.3f um" % (longest, lengths[longest])))
        covered_only = [name for name in lengths if name not in partial]
        if covered_only:
            longest = max(sorted(covered_only), key=lambda name: lengths[name])
            figures.append(("longest new net on covered cells", "%s %.3f um" % (longest, lengths[longest])))
        growth = max(sorted(lengths), key=lambda name: lengths[name] - held_spans[name])
        figures.append(("largest growth over held pins", "%s %.3f um" % (growth, lengths[growth] - held_spans[growth])))
    lines.append("")
    lines += ["%-36s %s" % (label, value) for label, value in figures]

    lines.append("")
    for name in sorted(uncovered):
        cell = cells[name]
        farthest = [reach for _, reach in uncovered[name]]
        reach = "none" if None in farthest else "%.3f" % max(farthest)
        lines.append("not covered: %s %s %.3f %.3f nearest %s um, lacking %s"
                     % (name, cell["master"], cell["x"], cell["y"], reach,
                        " ".join(spare_type for spare_type, _ in uncovered[name])))
    for name in sorted(recipes):
        lines.append("recipe: %s %s" % (name, " ".join("|".join(element["types"]) for element in recipes[name])))
    for name in clock_nets:
        lines.append("clock net: %s" % name)
    for name in sorted(lengths):
        lines.append("net: %s %.3f um, held pins alone %.3f um" % (name, lengths[name], held_spans[name]))

    try:
        with open(args.report, "w") as target:
            target.write("\n".join(lines) + "\n")
    except OSError as error:
        print("spare_coverage: cannot run: cannot write %s: %s" % (args.report, error))
        print("SPARE_COVERAGE: FAIL")
        return 1
    for label, value in figures:
        if not label.startswith("spares "):
            progress("%s %s" % (label, value))
    progress("wrote %s" % args.report)
    return 0


if __name__ == "__main__":
    sys.exit(main())
