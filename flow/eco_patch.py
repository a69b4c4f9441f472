#!/usr/bin/env python3
# Functional ECO patch by random simulation

import argparse
import fnmatch
import hashlib
import re
import sys
import time


class PatchError(Exception):
    pass


START = time.time()


def progress(message):
    print("eco_patch: %s (%.0f s)" % (message, time.time() - START), flush=True)


# Liberty cell functions

LIBERTY_GROUP = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{')
LIBERTY_ATTRIBUTE = re.compile(r'(\w+)\s*:\s*(.*?)\s*;')
SEQUENTIAL_GROUPS = {"ff", "ff_bank", "latch", "latch_bank", "statetable"}


def read_platform(platform_file, corner):
    with open(platform_file) as source:
        text = source.read()
    match = re.search(r'set\s+::platform_lib\(%s\)\s+\{([^}]*)\}' % corner, text)
    if not match or not match.group(1).split():
        raise PatchError("no %s Liberty list in %s" % (corner, platform_file))
    ties = {}
    for constant, variable in (("1'b0", "platform_tie_low"), ("1'b1", "platform_tie_high")):
        tie = re.search(r'set\s+::%s\s+\{(\S+)\s+(\S+)\}' % variable, text)
        if not tie:
            raise PatchError("no %s in %s" % (variable, platform_file))
        ties[constant] = (tie.group(1), tie.group(2))
    return match.group(1).split(), ties


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        types = {}
        stack = []
        skip = 0
        cell = None
        pin = None
        with open(path) as source:
            for line in source:
                if skip:
                    skip += line.count("{") - line.count("}")
                    if skip <= 0:
                        stack.pop()
                        skip = 0
                    continue
                text = line.strip()
                match = LIBERTY_GROUP.match(text)
                if match:
                    kind = match.group(1)
                    name = match.group(2).strip().strip('"')
                    rest = text[match.end():]
                    if kind == "cell" and name not in wanted:
                        stack.append((kind, name))
                        skip = 1 + rest.count("{") - rest.count("}")
                        if skip <= 0:
                            stack.pop()
                            skip = 0
                        continue
                    parent = stack[-1][0] if stack else ""
                    if kind == "cell":
                        cell = {"name": name, "pins": {}, "groups": set(), "types": types}
                        cells[name] = cell
                    elif parent == "cell" and kind in ("pin", "bus"):
                        pin = {"kind": kind, "direction": None, "function": None, "bus_type": None}
                        cell["pins"][name] = pin
                    elif parent == "cell" and kind in SEQUENTIAL_GROUPS | {"memory"}:
                        cell["groups"].add(kind)
                    elif kind == "type" and parent == "library":
                        types[name] = {}
                    stack.append((kind, name))
                    for _ in range(rest.count("}")):
                        stack.pop()
                    continue
                match = LIBERTY_ATTRIBUTE.match(text)
                if match and stack:
                    attribute, value = match.group(1), match.group(2).strip().strip('"')
                    kind = stack[-1][0]
                    parent = stack[-2][0] if len(stack) > 1 else ""
                    if kind == "type" and parent == "library" and attribute in ("bit_from", "bit_to"):
                        types[stack[-1][1]][attribute] = int(value)
                    elif kind == "cell" and attribute == "clock_gating_integrated_cell":
                        cell["groups"].add("icg")
                    elif kind in ("pin", "bus") and parent == "cell":
                        if attribute in ("direction", "function", "bus_type"):
                            pin[attribute] = value
                for _ in range(text.count("}")):
                    if not stack:
                        raise PatchError("unbalanced groups in %s" % path)
                    stack.pop()
        if stack:
            raise PatchError("unbalanced groups in %s" % path)
    missing = sorted(set(wanted) - set(cells))
    if missing:
        raise PatchError("no Liberty cell for %s" % ", ".join(missing))
    return {name: cell_model(cell) for name, cell in cells.items()}


def cell_model(cell):
    inputs = []
    outputs = {}
    buses = {}
    for name, pin in cell["pins"].items():
        bits = [name]
        if pin["kind"] == "bus":
            bus_type = cell["types"].get(pin["bus_type"])
            if not bus_type or "bit_from" not in bus_type or "bit_to" not in bus_type:
                raise PatchError("bus %s of %s has no width" % (name, cell["name"]))
            first, last = bus_type["bit_from"], bus_type["bit_to"]
            step = -1 if first > last else 1
            bits = ["%s[%d]" % (name, index) for index in range(first, last + step, step)]
            buses[name] = bits
        if pin["direction"] == "input":
            inputs.extend(bits)
        elif pin["direction"] == "output":
            for bit in bits:
                outputs[bit] = pin["function"]
        elif pin["direction"] != "internal":
            raise PatchError("pin %s of %s has direction %s" % (name, cell["name"], pin["direction"]))
    groups = cell["groups"]
    if "icg" in groups:
        kind = "icg"
    elif "memory" in groups:
        kind = "macro"
    elif groups & {"ff", "ff_bank"}:
        kind = "flop"
    elif groups:
        kind = sorted(groups)[0]
    else:
        kind = "comb"
    model = {"name": cell["name"], "inputs": inputs, "outputs": sorted(outputs), "buses": buses,
             "kind": kind, "evaluate": None}
    if model["kind"] == "comb":
        if not outputs:
            raise PatchError("combinational cell %s has no output" % cell["name"])
        model["evaluate"] = compile_cell(cell["name"], inputs, outputs)
    elif model["kind"] == "flop" and "D" not in inputs:
        raise PatchError("flop %s has no D pin" % cell["name"])
    elif model["kind"] == "icg" and "ENA" not in inputs:
        raise PatchError("clock gate %s has no ENA pin" % cell["name"])
    elif model["kind"] not in ("flop", "icg", "macro"):
        raise PatchError("sequential cell %s (%s) is not supported" % (cell["name"], model["kind"]))
    return model


FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|([!'()*&+|^]))")


def parse_function(text, pins):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise PatchError("cannot parse function '%s'" % text)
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
        return terms[0] if len(terms) == 1 else "(%s)" % " | ".join(terms)

    def exclusive():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else "(%s)" % " ^ ".join(terms)

    def product():
        terms = [unary()]
        while True:
            if peek() in ("*", "&"):
                take()
            elif peek() is None or peek() in (")", "+", "|", "^", "'"):
                break
            terms.append(unary())
        return terms[0] if len(terms) == 1 else "(%s)" % " & ".join(terms)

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
                raise PatchError("unbalanced parentheses in '%s'" % text)
            return term
        if token == "0":
            return "0"
        if token == "1":
            return "M"
        if token in pins:
            return "v%d" % pins.index(token)
        raise PatchError("unknown term %s in '%s'" % (token, text))

    result = expression()
    if peek() is not None:
        raise PatchError("cannot parse function '%s'" % text)
    return result


def compile_cell(name, inputs, outputs):
    terms = []
    for pin in sorted(outputs):
        if not outputs[pin]:
            raise PatchError("output %s of %s has no function" % (pin, name))
        terms.append(parse_function(outputs[pin], inputs))
    arguments = ", ".join(["M"] + ["v%d" % index for index in range(len(inputs))])
    return eval("lambda %s: (%s,)" % (arguments, ", ".join(terms)))


# Verilog netlists

VERILOG_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(.)", re.S)


def tokenize(text):
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        escaped, word, number, symbol = match.groups()
        if escaped:
            tokens.append(("id", escaped[1:].replace("[", "\\[").replace("]", "\\]")))
        elif word:
            tokens.append(("id", word))
        elif number:
            tokens.append(("number", number))
        elif symbol:
            tokens.append(("symbol", symbol))
    return tokens


def constant_bits(number):
    if "'" not in number:
        value, width = int(number), 32
        return ["1'b%d" % ((value >> bit) & 1) for bit in range(width - 1, -1, -1)]
    width, literal = number.split("'")
    base = literal.lstrip("sS")[0].lower()
    digits = literal.lstrip("sS")[1:].replace("_", "")
    if re.search(r"[xXzZ]", digits):
        raise PatchError("constant %s has x or z bits" % number)
    value = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
    width = int(width) if width else 32
    return ["1'b%d" % ((value >> bit) & 1) for bit in range(width - 1, -1, -1)]


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.instances = {}
        self.vectors = {}
        self.assigns = []
        with open(path) as source:
            text = source.read()
        self.tokens = tokenize(text)
        self.position = 0
        self.parse()
        del self.tokens

    def error(self, message):
        kind, value = self.tokens[min(self.position, len(self.tokens) - 1)]
        raise PatchError("%s: %s near '%s' (token %d)" % (self.path, message, value, self.position))

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None)

    def take(self, expected=None):
        token = self.peek()
        if token[0] is None:
            self.error("unexpected end of file")
        if expected is not None and token[1] != expected:
            self.error("expected '%s'" % expected)
        self.position += 1
        return token[1]

    def parse(self):
        modules = 0
        while self.peek()[0] is not None:
            if self.take() != "module":
                self.error("expected module")
            modules += 1
            if modules > 1:
                self.error("more than one module (only flat netlists are read)")
            self.name = self.take()
            self.take("(")
            while self.peek()[1] != ")":
                self.take()
            self.take(")")
            self.take(";")
            while True:
                keyword = self.peek()[1]
                if keyword == "endmodule":
                    self.take()
                    break
                if keyword in ("input", "output", "inout", "wire"):
                    self.declaration()
                elif keyword == "assign":
                    self.assignment()
                elif self.peek()[0] == "id":
                    self.instance()
                else:
                    self.error("unexpected statement")

    def declaration(self):
        kind = self.take()
        if kind == "inout":
            self.error("inout ports are not supported")
        bounds = None
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            bounds = (high, low)
        while True:
            name = self.take()
            if bounds:
                self.vectors[name] = bounds
            if kind in ("input", "output"):
                for bit in self.expand(name, bounds):
                    self.ports[bit] = kind
            if self.peek()[1] == ",":
                self.take()
                continue
            self.take(";")
            break

    @staticmethod
    def expand(name, bounds):
        if not bounds:
            return [name]
        high, low = bounds
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]

    def expression(self):
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression())
                if self.peek()[1] == ",":
                    self.take()
                    continue
                self.take("}")
                return bits
        if kind == "number":
            return constant_bits(self.take())
        if kind != "id":
            self.error("expected a net")
        name = self.take()
        if self.peek()[1] == "[":
            self.take()
            high = int(self.take())
            low = high
            if self.peek()[1] == ":":
                self.take()
                low = int(self.take())
            self.take("]")
            if high == low:
                return ["%s[%d]" % (name, high)]
            return self.expand(name, (high, low))
        return self.expand(name, self.vectors.get(name))

    def assignment(self):
        self.take("assign")
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        if len(left) != len(right):
            self.error("assignment of %d bits to %d bits" % (len(right), len(left)))
        self.assigns.extend(zip(left, right))

    def instance(self):
        cell_type = self.take()
        if self.peek()[1] == "#":
            self.error("parameters on instances are not supported")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.take() != ".":
                self.error("positional connections are not supported")
            pin = self.take()
            if pin in pins:
                self.error("pin %s of %s connected twice" % (pin, name))
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression()
            self.take(")")
            if self.peek()[1] != ")":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in self.instances:
            self.error("instance %s declared twice" % name)
        self.instances[name] = {"type": cell_type, "pins": pins}

    # Bind pins to bits through the Liberty model
    def bind(self, library):
        unknown = sorted({instance["type"] for instance in self.instances.values()} - set(library))
        if unknown:
            raise PatchError("%s uses cells without a Liberty model: %s" % (self.path, ", ".join(unknown)))
        self.cells = {}
        for name, instance in self.instances.items():
            model = library[instance["type"]]
            bound = {}
            for pin, bits in instance["pins"].items():
                if not bits:
                    continue
                if pin in model["buses"]:
                    names = model["buses"][pin]
                    if len(names) != len(bits):
                        raise PatchError("%s: %s/%s connects %d bits to a %d-bit bus" % (self.path, name, pin, len(bits), len(names)))
                    bound.update(zip(names, bits))
                elif len(bits) == 1 and (pin in model["inputs"] or pin in model["outputs"]):
                    bound[pin] = bits[0]
                elif pin in ("VDD", "VSS"):
                    continue
                else:
                    raise PatchError("%s: %s/%s is not a signal pin of %s" % (self.path, name, pin, instance["type"]))
            self.cells[name] = {"model": model, "pins": bound}
        del self.instances

        # Index drivers and loads
        self.driver = {}
        self.loads = {}

        def drive(net, source):
            if net in self.driver:
                raise PatchError("%s: net %s has two drivers" % (self.path, net))
            self.driver[net] = source

        for port, direction in self.ports.items():
            if direction == "input":
                drive(port, ("port", port))
            else:
                self.loads.setdefault(port, []).append(("port", port))
        for name, cell in self.cells.items():
            for pin, net in cell["pins"].items():
                if net.startswith("1'b"):
                    if pin in cell["model"]["outputs"]:
                        raise PatchError("%s: output %s/%s drives a constant" % (self.path, name, pin))
                elif pin in cell["model"]["outputs"]:
                    drive(net, ("cell", name, pin))
                else:
                    self.loads.setdefault(net, []).append(("cell", name, pin))
        for left, right in self.assigns:
            drive(left, ("assign", right))
            self.loads.setdefault(right, []).append(("assign", left))


# Give a leaf its random vector, with the given patterns in the lowest bits
# Each pattern fixes only the inputs that it names and takes a block of
# vectors, so the other inputs stay random within it.
PATTERN_BLOCK = 256


def leaf_vector(seed, key, bits, patterns):
    digest = hashlib.shake_256(("%s:%s" % (seed, key)).encode()).digest(bits // 8)
    value = int.from_bytes(digest, "little")
    block = (1 << PATTERN_BLOCK) - 1
    for index, value_of in enumerate(patterns):
        if key in value_of:
            shift = index * PATTERN_BLOCK
            value = value & ~(block << shift) | ((block if value_of[key] else 0) << shift)
    return value


# Read input patterns, one a line of name=value, as written from ABC counterexamples
# Register outputs are named instance/pin, with the netlist's bracket escapes left out.
def read_patterns(paths, bits):
    patterns = []
    for path in paths:
        with open(path) as source:
            for number, line in enumerate(source, 1):
                if line.startswith("#"):
                    continue
                value_of = {}
                for word in line.split():
                    name, _, value = word.rpartition("=")
                    if value not in ("0", "1") or not name:
                        raise PatchError("%s:%d: cannot read '%s'" % (path, number, word))
                    if "/" in name:
                        instance, pin = name.rsplit("/", 1)
                        key = "pin:%s/%s" % (instance.replace("[", "\\[").replace("]", "\\]"), pin)
                    else:
                        key = "port:" + name
                    value_of[key] = int(value)
                if value_of:
                    patterns.append(value_of)
    if len(patterns) * PATTERN_BLOCK > bits:
        raise PatchError("%d patterns do not fit in %d vectors" % (len(patterns), bits))
    return patterns


# Simulate every net from the leaves in topological order
def simulate(netlist, seed, bits, patterns):
    mask = (1 << bits) - 1
    values = {"1'b0": 0, "1'b1": mask}
    ready = []
    for port, direction in netlist.ports.items():
        if direction == "input":
            values[port] = leaf_vector(seed, "port:" + port, bits, patterns)
            ready.append(port)
    pending = {}
    for name, cell in netlist.cells.items():
        model = cell["model"]
        if model["kind"] != "comb":
            for pin in model["outputs"]:
                net = cell["pins"].get(pin)
                if net is not None:
                    values[net] = leaf_vector(seed, "pin:%s/%s" % (name, pin), bits, patterns)
                    ready.append(net)
            continue
        missing = [pin for pin in model["inputs"] if pin not in cell["pins"]]
        if missing:
            raise PatchError("%s: input %s/%s is unconnected" % (netlist.path, name, missing[0]))
        pending[name] = sum(1 for pin in model["inputs"] if not cell["pins"][pin].startswith("1'b"))
    queue = [name for name, count in pending.items() if count == 0]
    ready.extend(left for left, right in netlist.assigns if right.startswith("1'b"))
    for left, right in netlist.assigns:
        if right.startswith("1'b"):
            values[left] = values[right]
    evaluated = 0
    while ready or queue:
        while queue:
            name = queue.pop()
            cell = netlist.cells[name]
            model = cell["model"]
            results = model["evaluate"](mask, *[values[cell["pins"][pin]] for pin in model["inputs"]])
            evaluated += 1
            for pin, value in zip(model["outputs"], results):
                net = cell["pins"].get(pin)
                if net is not None:
                    values[net] = value
                    ready.append(net)
        while ready:
            net = ready.pop()
            for load in netlist.loads.get(net, ()):
                if load[0] == "assign":
                    values[load[1]] = values[net]
                    ready.append(load[1])
                elif load[0] == "cell" and load[1] in pending:
                    pending[load[1]] -= 1
                    if pending[load[1]] == 0:
                        queue.append(load[1])
    stuck = [name for name, count in pending.items() if count > 0]
    if stuck:
        cell = netlist.cells[stuck[0]]
        undriven = [net for net in cell["pins"].values() if net not in values and net not in netlist.driver]
        reason = "undriven net %s" % undriven[0] if undriven else "a combinational loop"
        raise PatchError("%s: %d cells cannot be evaluated, first %s through %s" % (netlist.path, len(stuck), stuck[0], reason))
    return values


# Endpoints: flop D, clock gate enables, macro inputs and output ports
def endpoints(netlist, ignored_outputs):
    result = {}
    for name, cell in netlist.cells.items():
        kind = cell["model"]["kind"]
        if kind == "flop":
            pins = ["D"]
        elif kind == "icg":
            pins = ["ENA"]
        elif kind == "macro":
            pins = cell["model"]["inputs"]
        else:
            continue
        for pin in pins:
            result["%s/%s" % (name, pin)] = (kind, cell["pins"].get(pin))
    for port, direction in netlist.ports.items():
        if direction == "output" and not any(fnmatch.fnmatchcase(port, pattern) for pattern in ignored_outputs):
            result[port] = ("output", port)
    return result


def cone_cells(netlist, nets):
    """Combinational cells in the fan-in cones of nets, up to flops, macros, clock gates and ports"""
    seen = set()
    stack = list(nets)
    visited = set()
    while stack:
        net = stack.pop()
        if net is None or net in visited:
            continue
        visited.add(net)
        source = netlist.driver.get(net)
        if source is None:
            continue
        if source[0] == "assign":
            stack.append(source[1])
            continue
        if source[0] != "cell":
            continue
        name = source[1]
        cell = netlist.cells[name]
        if cell["model"]["kind"] != "comb" or name in seen:
            continue
        seen.add(name)
        stack.extend(net for pin, net in cell["pins"].items() if pin in cell["model"]["inputs"])
    return seen


def compare(database, target, database_values, target_values, ignored_outputs):
    database_endpoints = endpoints(database, ignored_outputs)
    target_endpoints = endpoints(target, ignored_outputs)
    changed = []
    new_flops = []
    for key, (kind, net) in sorted(target_endpoints.items()):
        if net is None:
            raise PatchError("%s: endpoint %s is unconnected" % (target.path, key))
        if key not in database_endpoints:
            instance = key.rsplit("/", 1)[0]
            if kind == "flop" and instance not in database.cells:
                new_flops.append(instance)
                continue
            raise PatchError("endpoint %s of %s is not in %s" % (key, target.path, database.path))
        database_net = database_endpoints[key][1]
        if database_net is None:
            raise PatchError("%s: endpoint %s is unconnected" % (database.path, key))
        if database_values.get(database_net) != target_values.get(net):
            changed.append((key, kind))
    missing = sorted(set(database_endpoints) - set(target_endpoints))
    if missing:
        raise PatchError("%d endpoints of %s are not in %s, first %s" % (len(missing), database.path, target.path, missing[0]))
    return changed, new_flops


# Build the patch from the target netlist, reusing database nets by signature
MAX_REUSED_LOADS = 4


class Patch:
    def __init__(self, database, target, database_values, target_values, bits, prefix, minimum_fraction):
        self.database = database
        self.target = target
        self.database_values = database_values
        self.target_values = target_values
        self.bits = bits
        self.prefix = prefix
        self.minimum_ones = max(1, int(bits * minimum_fraction))
        self.cells = []
        self.connections = []
        self.endpoints = []
        self.flops = []
        self.nets = []
        self.realised = {}
        self.created = {}
        self.reused = {}
        self.leaves = {}
        self.rejected = 0
        self.supports = {id(database): {}, id(target): {}}
        self.repeaters = {name for name, cell in database.cells.items() if self.is_buffer(cell)}
        self.index_database()

    @staticmethod
    def is_buffer(cell):
        model = cell["model"]
        if model["kind"] != "comb" or len(model["inputs"]) != 1 or len(model["outputs"]) != 1:
            return False
        return model["evaluate"](1, 1) == (1,) and model["evaluate"](1, 0) == (0,)

    @staticmethod
    def is_inverter(cell):
        model = cell["model"]
        if model["kind"] != "comb" or len(model["inputs"]) != 1 or len(model["outputs"]) != 1:
            return False
        return model["evaluate"](1, 1) == (0,) and model["evaluate"](1, 0) == (1,)

    def buffer_input(self, net):
        source = self.database.driver.get(net)
        if source and source[0] == "cell" and source[1] in self.repeaters:
            cell = self.database.cells[source[1]]
            return cell["pins"][cell["model"]["inputs"][0]]
        return None

    def buffer_outputs(self, net):
        outputs = []
        for load in self.database.loads.get(net, ()):
            if load[0] == "cell" and load[1] in self.repeaters:
                cell = self.database.cells[load[1]]
                output = cell["pins"].get(cell["model"]["outputs"][0])
                if output is not None:
                    outputs.append((load[1], output))
        return outputs

    # Mark the nets on the port side of each input buffer
    # Where repair replaced the input buffer by long-wire buffers, the port
    # takes the first of them with the fewest loads.
    def index_database(self):
        database = self.database
        self.port_nets = {}
        port_side = set()
        for port, direction in database.ports.items():
            if direction != "input":
                continue
            tree = [port]
            side = set()
            buffered = []
            while tree:
                net = tree.pop()
                side.add(net)
                for instance, output in self.buffer_outputs(net):
                    if re.fullmatch(r"input\d+", instance):
                        buffered.append(output)
                    else:
                        tree.append(output)
            if len(buffered) == 1:
                self.port_nets[port] = buffered[0]
                port_side |= side
            elif not buffered:
                first = [output for instance, output in self.buffer_outputs(port)]
                if first:
                    self.port_nets[port] = min(first, key=lambda net: (len(database.loads.get(net, ())), net))
                port_side.add(port)
            else:
                port_side |= side
        self.signatures = {}
        for net, value in self.database_values.items():
            if net.startswith("1'b") or net in port_side or not self.useful(value):
                continue
            if not database.loads.get(net):
                continue
            self.signatures.setdefault(value, []).append(net)

    def useful(self, value):
        ones = value.bit_count()
        return self.minimum_ones <= ones <= self.bits - self.minimum_ones

    # Pick the driver-side net of a buffer tree, then the one with the fewest loads
    def choose(self, candidates):
        members = set(candidates)
        roots = [net for net in candidates if self.buffer_input(net) not in members]
        return min(roots or candidates, key=lambda net: (len(self.database.loads.get(net, ())), net))

    # Collect the leaves behind a net
    # A database net that reads a leaf outside the target net's support
    # matches it only by chance, such as a decode that the vectors never hit.
    def support(self, netlist, net):
        memo = self.supports[id(netlist)]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            source = netlist.driver.get(current)
            if current.startswith("1'b") or source is None:
                inputs = []
                leaves = frozenset()
            elif source[0] == "port":
                inputs = []
                leaves = frozenset(["port:" + source[1]])
            elif source[0] == "assign":
                inputs = [source[1]]
            elif netlist.cells[source[1]]["model"]["kind"] != "comb":
                inputs = []
                leaves = frozenset(["pin:%s/%s" % (source[1], source[2])])
            else:
                cell = netlist.cells[source[1]]
                inputs = [cell["pins"][pin] for pin in cell["model"]["inputs"]]
            if inputs:
                missing = [item for item in inputs if item not in memo]
                if missing:
                    stack.extend(missing)
                    continue
                leaves = frozenset().union(*(memo[item] for item in inputs))
            memo[current] = leaves
            stack.pop()
        return memo[net]

    def database_support(self, net):
        return self.support(self.database, net)

    def target_support(self, net):
        return self.support(self.target, net)

    def new_net(self):
        name = "%s_net_%d" % (self.prefix, len(self.nets) + 1)
        self.nets.append(name)
        return name

    def realise(self, net):
        if net in self.realised:
            return self.realised[net]
        source = self.target.driver.get(net)
        if net.startswith("1'b"):
            result = self.constant(net)
        elif source is None:
            raise PatchError("%s: net %s has no driver" % (self.target.path, net))
        elif source[0] == "assign":
            result = self.realise(source[1])
        elif source[0] == "port":
            result = self.port(source[1])
        elif self.target.cells[source[1]]["model"]["kind"] != "comb":
            result = self.sequential_output(source[1], source[2])
        else:
            # A net of many loads is built anew, so that repair can size and
            # buffer its driver without touching the database's cells.
            value = self.target_values[net]
            candidates = self.signatures.get(value) if self.useful(value) else None
            if len(self.target.loads.get(net, ())) > MAX_REUSED_LOADS:
                candidates = None
            if candidates:
                allowed = self.target_support(net)
                candidates = [candidate for candidate in candidates if self.database_support(candidate) <= allowed]
                self.rejected += not candidates
            if candidates:
                result = self.choose(candidates)
                self.reused[result] = self.reused.get(result, 0) + 1
            else:
                result = self.build(source[1], source[2])
        self.realised[net] = result
        return result

    def constant(self, net):
        master, pin = self.tie_cells[net]
        cell = "%s_tie_%d" % (self.prefix, len(self.cells) + 1)
        output = self.new_net()
        self.cells.append((cell, master))
        self.connections.append((cell, pin, output))
        progress("constant %s from new %s %s" % (net, master, cell))
        return output

    def port(self, port):
        if port not in self.port_nets:
            raise PatchError("input port %s has no input buffer in %s" % (port, self.database.path))
        self.leaves[self.port_nets[port]] = "port"
        return self.port_nets[port]

    def sequential_output(self, instance, pin):
        if instance in self.database.cells:
            net = self.database.cells[instance]["pins"].get(pin)
            if net is None:
                raise PatchError("%s/%s has no net in %s" % (instance, pin, self.database.path))
            self.leaves[net] = "flop"
            return net
        if self.target.cells[instance]["model"]["kind"] != "flop":
            raise PatchError("new %s %s is not a flop" % (self.target.cells[instance]["model"]["kind"], instance))
        key = (instance, pin)
        if key not in self.created:
            self.created[key] = self.new_net()
            self.connections.append((instance, pin, self.created[key]))
        return self.created[key]

    def build(self, instance, pin):
        cell = self.target.cells[instance]
        if instance not in self.created:
            name = "%s_cell_%d" % (self.prefix, len(self.cells) + 1)
            self.created[instance] = {"name": name, "outputs": {}}
            self.cells.append((name, cell["model"]["name"]))
            for input_pin in cell["model"]["inputs"]:
                self.connections.append((name, input_pin, self.realise(cell["pins"][input_pin])))
        record = self.created[instance]
        if pin not in record["outputs"]:
            record["outputs"][pin] = self.new_net()
            self.connections.append((record["name"], pin, record["outputs"][pin]))
        return record["outputs"][pin]

    def endpoint(self, key, kind):
        if kind == "output":
            database_source = self.database.driver.get(key)
            if not database_source or database_source[0] != "cell" or database_source[1] not in self.repeaters:
                raise PatchError("output port %s changed but has no port buffer in %s" % (key, self.database.path))
            target_net = key
            instance = database_source[1]
            pin = self.database.cells[instance]["model"]["inputs"][0]
        else:
            instance, pin = key.rsplit("/", 1)
            target_net = self.target.cells[instance]["pins"][pin]
        self.endpoints.append((instance, pin, self.realise(target_net)))

    def new_flop(self, instance):
        cell = self.target.cells[instance]
        master = cell["model"]["name"]
        if not re.fullmatch(r"DFFHQNx\d_ASAP7_75t_[A-Z]+", master):
            raise PatchError("new flop %s is a %s, which has no scan twin" % (instance, master))
        clock = self.clock_source(self.target, cell["pins"].get("CLK"))
        self.flops.append((instance, master, clock))
        self.sequential_output(instance, "QN")
        self.connections.append((instance, "D", self.realise(cell["pins"]["D"])))

    # Trace a clock net through buffers and inverters to a port or a clock gate
    def clock_source(self, netlist, net):
        inversions = 0
        for _ in range(1000):
            source = netlist.driver.get(net)
            if source is None:
                break
            if source[0] == "port":
                return (source[1], inversions)
            if source[0] == "assign":
                net = source[1]
                continue
            cell = netlist.cells[source[1]]
            if cell["model"]["kind"] == "icg":
                return (source[1], inversions)
            if self.is_inverter(cell):
                inversions += 1
            elif not self.is_buffer(cell):
                break
            net = cell["pins"][cell["model"]["inputs"][0]]
        raise PatchError("clock net %s does not trace to a port or a clock gate" % net)

    # List the clock nets of database flops by their source
    def clock_leaves(self, sources):
        leaves = {}
        for name, cell in self.database.cells.items():
            if cell["model"]["kind"] != "flop":
                continue
            net = cell["pins"].get("CLK")
            source = self.clock_source(self.database, net)
            if source in sources:
                leaves.setdefault(source, set()).add(net)
        return leaves


def tcl_word(text):
    if re.search(r"[{}\s]", text):
        raise PatchError("name %s cannot be written to Tcl" % text)
    return "{%s}" % text


def write_patch(patch, path, changed, sources):
    leaves = patch.clock_leaves(sources)
    for source in sources:
        if source not in leaves:
            raise PatchError("no database flop is clocked from %s" % source[0])
    with open(path, "w") as out:
        out.write("# ECO patch, generated by flow/eco_patch.py\n")
        out.write("# database %s\n# target %s\n" % (patch.database.path, patch.target.path))
        out.write("# %d changed endpoints, %d new flops, %d new cells, %d reused nets\n\n" % (
            len(changed), len(patch.flops), len(patch.cells), len(patch.reused)))
        out.write("# changed endpoints\n")
        for key, kind in changed:
            out.write("#   %s\n" % key)
        out.write("\n")
        out.write("set eco_nets {\n")
        for net in patch.nets:
            out.write("  %s\n" % tcl_word(net))
        out.write("}\n\nset eco_cells {\n")
        for name, master in patch.cells:
            out.write("  {%s %s}\n" % (tcl_word(name), master))
        out.write("}\n\n# name, plain flop master, clock source, inversions\nset eco_flops {\n")
        for name, master, (source, inversions) in patch.flops:
            out.write("  {%s %s %s %d}\n" % (tcl_word(name), master, tcl_word(source), inversions))
        out.write("}\n\nset eco_connections {\n")
        for cell, pin, net in patch.connections:
            out.write("  {%s %s %s}\n" % (tcl_word(cell), tcl_word(pin), tcl_word(net)))
        out.write("}\n\nset eco_endpoints {\n")
        for cell, pin, net in patch.endpoints:
            out.write("  {%s %s %s}\n" % (tcl_word(cell), tcl_word(pin), tcl_word(net)))
        out.write("}\n\n# clock source, leaf nets of the database flops it clocks\nset eco_clock_leaves {\n")
        for source in sorted(leaves):
            nets = " ".join(tcl_word(net) for net in sorted(leaves[source]))
            out.write("  %s {%s}\n" % (tcl_word(source[0]), nets))
        out.write("}\n")


def main():
    parser = argparse.ArgumentParser(description="Build a functional ECO patch, or check a patched netlist, by random simulation.")
    parser.add_argument("--platform", required=True, help="platform.tcl with the Liberty lists")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--database", required=True, help="netlist of the database (write_verilog)")
    parser.add_argument("--target", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--patch", help="patch to write (Tcl)")
    parser.add_argument("--check", action="store_true", help="only compare, failing on any changed endpoint or new flop")
    parser.add_argument("--bits", type=int, default=8192)
    parser.add_argument("--seed", default="1")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--min-fraction", type=float, default=0.01, help="fewest ones and zeros of a reused net")
    parser.add_argument("--ignore-output", action="append", default=[], help="output ports left out (glob)")
    parser.add_argument("--patterns", action="append", default=[], help="input patterns to simulate besides the random ones")
    args = parser.parse_args()
    if args.check == bool(args.patch):
        parser.error("give exactly one of --patch and --check")
    if args.bits % 64:
        parser.error("--bits must be a multiple of 64")

    try:
        libraries, tie_cells = read_platform(args.platform, args.corner)

        # Read both netlists, then the Liberty cells they use
        database = Netlist(args.database)
        target = Netlist(args.target)
        progress("read %s and %s" % (args.database, args.target))
        used = {instance["type"] for instance in database.instances.values()}
        used |= {instance["type"] for instance in target.instances.values()}
        used |= {master for master, pin in tie_cells.values()}
        library = read_liberty(libraries, used)
        progress("%d Liberty cells read from %d files" % (len(library), len(libraries)))
        for netlist in (database, target):
            netlist.bind(library)
            progress("%s: %d cells, %d ports" % (netlist.path, len(netlist.cells), len(netlist.ports)))

        # Simulate both with the same leaf vectors
        patterns = read_patterns(args.patterns, args.bits)
        if patterns:
            progress("%d input patterns from %s" % (len(patterns), ", ".join(args.patterns)))
        leaves = {"port:" + port for port, direction in target.ports.items() if direction == "input"}
        for name, cell in target.cells.items():
            if cell["model"]["kind"] != "comb":
                leaves |= {"pin:%s/%s" % (name, pin) for pin in cell["model"]["outputs"]}
        unknown = sorted({key for value_of in patterns for key in value_of} - leaves)
        if unknown:
            raise PatchError("%d pattern inputs are not leaves of %s, first %s" % (len(unknown), target.path, unknown[0]))
        database_values = simulate(database, args.seed, args.bits, patterns)
        progress("%s: %d nets simulated with %d vectors" % (database.path, len(database_values), args.bits))
        target_values = simulate(target, args.seed, args.bits, patterns)
        progress("%s: %d nets simulated" % (target.path, len(target_values)))

        changed, new_flops = compare(database, target, database_values, target_values, args.ignore_output)
        kinds = {}
        for key, kind in changed:
            kinds[kind] = kinds.get(kind, 0) + 1
        summary = ", ".join("%d %s" % (count, kind) for kind, count in sorted(kinds.items())) or "none"
        progress("changed endpoints: %d (%s), new flops: %d" % (len(changed), summary, len(new_flops)))
        for key, kind in changed[:200]:
            print("eco_patch: changed %-6s %s" % (kind, key))
        if args.check:
            if changed or new_flops:
                print("ECO_PATCH_CHECK: FAIL (%d endpoints differ, %d flops missing)" % (len(changed), len(new_flops)))
                return 1
            print("ECO_PATCH_CHECK: PASS (%d endpoints match)" % len(endpoints(target, args.ignore_output)))
            return 0

        # Measure the change as synthesized
        # The cones of the changed endpoints bound what the patch can add (in
        # the target) and remove (in the database).
        target_ends = endpoints(target, args.ignore_output)
        database_ends = endpoints(database, args.ignore_output)
        changed_keys = [key for key, kind in changed]
        new_keys = ["%s/D" % instance for instance in new_flops]
        target_cone = cone_cells(target, [target_ends[key][1] for key in changed_keys + new_keys])
        database_cone = cone_cells(database, [database_ends[key][1] for key in changed_keys])
        def cone_nets(netlist, cells):
            return {net for name in cells for net in netlist.cells[name]["pins"].values() if not net.startswith("1'b")}
        target_nets = cone_nets(target, set(target_cone) | set(new_flops))
        database_nets = cone_nets(database, database_cone)
        progress("synthesized size: %d cells in the target's cones of the change and %d new flops, on %d nets; "
                 "%d cells in the database's cones of the changed endpoints, on %d nets" % (
                     len(target_cone), len(new_flops), len(target_nets), len(database_cone), len(database_nets)))

        # Build the patch
        patch = Patch(database, target, database_values, target_values, args.bits, args.prefix, args.min_fraction)
        patch.tie_cells = tie_cells
        for instance in new_flops:
            patch.new_flop(instance)
        for key, kind in changed:
            patch.endpoint(key, kind)
        sources = sorted({clock for name, master, clock in patch.flops})
        for source, inversions in sources:
            if inversions % 2:
                raise PatchError("a new flop is clocked on the falling edge of %s" % source)
        write_patch(patch, args.patch, changed, sources)
        for net, count in sorted(patch.reused.items()):
            print("eco_patch: reused %s for %d target nets, %d loads" % (net, count, len(database.loads.get(net, ()))))
        progress("new cells: %d, new nets: %d, reused nets: %d, leaf nets: %d, matches refused for support: %d" % (
            len(patch.cells), len(patch.nets), len(patch.reused), len(patch.leaves), patch.rejected))
        progress("wrote %s" % args.patch)
        return 0
    except PatchError as error:
        print("ECO_PATCH ERROR: %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
