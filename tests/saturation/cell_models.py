#!/usr/bin/env python3
"""Verilator models of the kit cells in a netlist, from their Liberty functions."""

import argparse
import gzip
import os
import re
import sys

LIBERTY_GROUPS = [
    "asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
]
CELL_NAME = re.compile(r"^([A-Za-z0-9]+_ASAP7_75t)_(R|L|SL)$")
GROUP_START = re.compile(r"^\s*([A-Za-z_]+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r'^\s*([A-Za-z_]+)\s*:\s*"?([^";]*)"?\s*;')


def fail(message):
    print(f"cell_models: {message}", file=sys.stderr)
    sys.exit(1)


def netlist_cells(paths):
    cells = set()
    for path in paths:
        with open(path) as netlist:
            for line in netlist:
                match = re.match(r"^\s*([A-Za-z0-9]+_ASAP7_75t_(?:R|L|SL))\s", line)
                if match:
                    cells.add(match.group(1))
    return cells


def read_cells(path, wanted):
    """Pins, state groups and clock-gate kind of each wanted cell in one Liberty file."""
    opener = gzip.open if path.endswith(".gz") else open
    cells = {}
    stack = []
    cell = None
    with opener(path, "rt") as liberty:
        for line in liberty:
            group = GROUP_START.match(line)
            if group:
                kind, args = group.group(1), group.group(2).strip().strip('"')
                stack.append((kind, args))
                if kind == "cell" and len(stack) == 2:
                    cell = {"pins": {}, "states": [], "gate": None} if args in wanted else None
                    if cell is not None:
                        cells[args] = cell
                elif cell is not None and len(stack) == 3 and kind == "pin":
                    cell["pins"][args] = {}
                elif cell is not None and len(stack) == 3 and kind in ("ff", "latch"):
                    cell["states"].append({"kind": kind, "names": [n.strip() for n in args.split(",")]})
                if line.count("}") >= line.count("{"):
                    stack.pop()
                continue
            if cell is not None and len(stack) >= 2:
                attribute = ATTRIBUTE.match(line)
                if attribute:
                    name, value = attribute.group(1), attribute.group(2).strip()
                    if len(stack) == 2 and name == "clock_gating_integrated_cell":
                        cell["gate"] = value
                    elif len(stack) == 3 and stack[-1][0] == "pin":
                        cell["pins"][stack[-1][1]][name] = value
                    elif len(stack) == 3 and stack[-1][0] in ("ff", "latch"):
                        cell["states"][-1][name] = value
            for _ in range(line.count("}")):
                if stack:
                    stack.pop()
            if len(stack) < 2:
                cell = None
    return cells


def expression(function, names):
    """Liberty function as a Verilog expression."""
    text = function.strip()
    if text in ("0", "1"):
        return "1'b" + text
    if re.search(r"[A-Za-z0-9_)]\s+[A-Za-z_(!]", text):
        fail(f"function '{function}' joins terms by a space, which is not handled")
    for token in re.findall(r"[A-Za-z_][A-Za-z0-9_]*", text):
        if token not in names:
            fail(f"function '{function}' names {token}, which is not a pin or state")
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


def edge(clock, names):
    clock = clock.strip()
    if clock.startswith("!"):
        return "negedge " + expression(clock[1:], names)
    return "posedge " + expression(clock, names)


def model(name, cell):
    pins = cell["pins"]
    ports = []
    for pin, attributes in pins.items():
        direction = attributes.get("direction")
        if direction == "input":
            ports.append(f"input wire {pin}")
        elif direction == "output":
            ports.append(f"output wire {pin}")
        elif direction != "internal":
            fail(f"{name}: pin {pin} has direction {direction}")
    names = {pin for pin in pins}
    for state in cell["states"]:
        names.update(state["names"])
    body = []

    # Flip-flops and latches
    for state in cell["states"]:
        if "clear" in state or "preset" in state:
            fail(f"{name}: asynchronous clear or preset is not handled")
        first, second = state["names"]
        body.append(f"  logic {first};")
        if state["kind"] == "ff":
            body.append(f"  always @({edge(state['clocked_on'], names)}) {first} <= {expression(state['next_state'], names)};")
        else:
            body.append(f"  always_latch if ({expression(state['enable'], names)}) {first} = {expression(state['data_in'], names)};")
        body.append(f"  wire {second} = ~{first};")

    # Integrated clock gate, latch open while the clock is low
    if cell["gate"]:
        if cell["gate"] not in ("latch_posedge", "latch_posedge_precontrol"):
            fail(f"{name}: clock gate {cell['gate']} is not handled")
        clock = [p for p, a in pins.items() if a.get("clock_gate_clock_pin") == "true"]
        enables = [p for p, a in pins.items()
                   if a.get("clock_gate_enable_pin") == "true" or a.get("clock_gate_test_pin") == "true"]
        internal = [p for p, a in pins.items() if a.get("direction") == "internal"]
        if len(clock) != 1 or not enables or len(internal) != 1:
            fail(f"{name}: clock gate pins not found")
        body.append(f"  logic {internal[0]};")
        body.append(f"  always_latch if (!{clock[0]}) {internal[0]} = {' | '.join(enables)};")

    # Outputs
    for pin, attributes in pins.items():
        if attributes.get("direction") != "output":
            continue
        function = attributes.get("function") or attributes.get("state_function")
        if function is None:
            fail(f"{name}: output {pin} has no function")
        body.append(f"  assign {pin} = {expression(function, names)};")
    return "\n".join([f"module {name} ({', '.join(ports)});"] + body + ["endmodule", ""])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--liberty-dir",
                        default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM"))
    args = parser.parse_args()

    # Cells of the netlists, each read from its RVT Liberty
    used = netlist_cells(args.netlists)
    if not used:
        fail("no kit cell found in " + " ".join(args.netlists))
    rvt = {}
    for cell in used:
        match = CELL_NAME.match(cell)
        if not match:
            fail(f"cell {cell} is not named as a kit cell")
        rvt[cell] = match.group(1) + "_R"
    found = {}
    for group in LIBERTY_GROUPS:
        path = os.path.join(args.liberty_dir, group)
        if not os.path.isfile(path):
            fail(f"missing Liberty {path}")
        found.update(read_cells(path, set(rvt.values())))
    missing = sorted(cell for cell in used if rvt[cell] not in found)
    if missing:
        fail("no Liberty function for " + ", ".join(missing))

    # Write one module for each flavour used
    with open(args.output, "w") as out:
        out.write("// Kit cell models for Verilator\n")
        out.write(f"// Generated by tests/saturation/cell_models.py from the RVT TT Liberty of {args.liberty_dir}\n\n")
        out.write("`timescale 1ns/1ps\n\n")
        for cell in sorted(used):
            out.write(model(cell, found[rvt[cell]]))
    print(f"cell_models: {len(used)} cells written to {args.output}")


if __name__ == "__main__":
    main()
