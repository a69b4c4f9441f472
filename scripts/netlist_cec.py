#!/usr/bin/env python3
# Combinational equivalence of two gate netlists, cut at the registers

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tempfile
import time

START = time.time()


def progress(message):
    print("netlist_cec: %s (%.0f s)" % (message, time.time() - START), flush=True)


def fail(message):
    print("netlist_cec: ERROR %s" % message)
    print("NETLIST_CEC: FAIL")
    sys.exit(1)


def liberty_files(platform_file, corner):
    with open(platform_file) as source:
        match = re.search(r'set\s+::platform_lib\(%s\)\s+\{([^}]*)\}' % corner, source.read())
    if not match:
        fail("no %s Liberty list in %s" % (corner, platform_file))
    files = match.group(1).split()
    sequential = [path for path in files if "_SEQ_" in os.path.basename(path) or not os.path.basename(path).startswith("asap7sc7p5t_")]
    return sequential, [path for path in files if path not in sequential]


# Map a netlist to BLIF with Yosys, keeping registers and macros as black boxes
def write_blif(netlist, top, sequential, logic, blif, log):
    script = "\n".join([
        "read_liberty -lib %s" % " ".join(sequential),
        "read_liberty -ignore_miss_func %s" % " ".join(logic),
        "read_verilog %s" % netlist,
        "hierarchy -check -top %s" % top,
        "flatten",
        "setundef -zero",
        "opt_clean",
        "write_blif -blackbox -cname %s" % blif,
    ])
    result = subprocess.run(["yosys", "-q", "-l", log, "-p", script], stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
    if result.returncode:
        fail("yosys on %s: %s (see %s)" % (netlist, result.stderr.strip()[-400:], log))


def endpoint_pins(model, inputs):
    if model.startswith("ICG"):
        return ["ENA"]
    if "D" in inputs:
        return ["D"]
    if model.startswith("fakeram"):
        return inputs
    fail("black box %s is neither a flop, a clock gate nor a macro" % model)


# Cut every black box
# Its outputs become inputs named instance/pin, and its endpoint pins (flop D,
# clock gate ENA, every macro input) become outputs named the same way.
def cut_registers(blif, cut, ignored):
    with open(blif) as source:
        lines = source.read().replace("\\\n", " ").split("\n")
    boxes = {}
    model = None
    for line in lines:
        words = line.split()
        if words[:1] == [".model"]:
            model = {"inputs": [], "outputs": []}
            boxes[words[1]] = model
        elif words[:1] in ([".inputs"], [".outputs"]) and model is not None:
            model[words[0][1:]].extend(words[1:])
    top = lines.index(next(line for line in lines if line.startswith(".model")))
    inputs, outputs, body = [], [], []
    buffers = []
    cuts = 0
    index = top + 1
    while index < len(lines) and not lines[index].startswith(".end"):
        words = lines[index].split()
        if words[:1] == [".inputs"]:
            inputs.extend(words[1:])
        elif words[:1] == [".outputs"]:
            outputs.extend(word for word in words[1:] if not any(fnmatch.fnmatchcase(word, pattern) for pattern in ignored))
        elif words[:1] == [".subckt"]:
            box = words[1]
            if index + 1 >= len(lines) or not lines[index + 1].startswith(".cname"):
                fail("%s instance without a name in %s" % (box, blif))
            name = lines[index + 1].split(None, 1)[1].strip()
            index += 1
            if box not in boxes or not boxes[box]["outputs"]:
                fail("cell %s of %s is not a black box" % (box, name))
            pins = dict(word.split("=", 1) for word in words[2:])
            for pin in boxes[box]["outputs"]:
                if pin in pins:
                    inputs.append("%s/%s" % (name, pin))
                    buffers.append((".names %s/%s %s" % (name, pin, pins[pin]), "1 1"))
            for pin in endpoint_pins(box, boxes[box]["inputs"]):
                if pin not in pins:
                    fail("%s/%s is unconnected" % (name, pin))
                outputs.append("%s/%s" % (name, pin))
                buffers.append((".names %s %s/%s" % (pins[pin], name, pin), "1 1"))
            cuts += 1
        else:
            body.append(lines[index])
        index += 1
    with open(cut, "w") as out:
        out.write(".model top\n.inputs %s\n.outputs %s\n" % (" ".join(inputs), " ".join(outputs)))
        out.write("\n".join(body) + "\n")
        for header, row in buffers:
            out.write("%s\n%s\n" % (header, row))
        out.write(".end\n")
    return cuts, len(inputs), len(outputs)


def main():
    parser = argparse.ArgumentParser(description="Check two gate netlists for combinational equivalence with ABC, registers matched by name.")
    parser.add_argument("--platform", required=True, help="platform.tcl with the Liberty lists")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--top", default="saat_slice")
    parser.add_argument("--ignore-output", action="append", default=[], help="output ports left out (glob)")
    parser.add_argument("--work", help="folder for the intermediate files (default: a temporary one)")
    parser.add_argument("--seconds", type=int, default=1800, help="ABC time limit")
    parser.add_argument("--counterexample", help="file to add the failing input pattern to")
    parser.add_argument("gold")
    parser.add_argument("gate")
    args = parser.parse_args()

    for tool in ("yosys", "yosys-abc"):
        if subprocess.run(["which", tool], stdout=subprocess.DEVNULL).returncode:
            fail("%s is not installed" % tool)
    work = args.work or tempfile.mkdtemp(prefix="netlist_cec_")
    os.makedirs(work, exist_ok=True)
    sequential, logic = liberty_files(args.platform, args.corner)

    # Map and cut both netlists
    shapes = []
    for side, netlist in (("gold", args.gold), ("gate", args.gate)):
        blif = os.path.join(work, side + ".blif")
        write_blif(netlist, args.top, sequential, logic, blif, os.path.join(work, side + "_yosys.log"))
        shape = cut_registers(blif, os.path.join(work, side + "_cut.blif"), args.ignore_output)
        progress("%s: %s, %d black boxes cut, %d inputs, %d outputs" % (side, netlist, *shape))
        shapes.append(shape)

    # Compare with ABC
    command = "cec -T %d -C 1000000 %s %s" % (args.seconds, os.path.join(work, "gold_cut.blif"), os.path.join(work, "gate_cut.blif"))
    result = subprocess.run(["yosys-abc", "-c", command], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    text = result.stdout
    with open(os.path.join(work, "abc.log"), "w") as out:
        out.write(text)
    for line in text.splitlines():
        if line.startswith(("Networks are", "Verification failed", "Output ", "Error")):
            print("netlist_cec: abc: %s" % line.strip()[:300])
    equivalent = not result.returncode and "Networks are equivalent" in text

    # Write a counterexample over both networks
    # The pattern that cec prints names the inputs of the first network only,
    # so the miter is solved again and its minimized counterexample is kept.
    if not equivalent and args.counterexample:
        cex = os.path.join(work, "counterexample.txt")
        command = "miter %s %s; strash; iprove; write_cex -n -m %s" % (
            os.path.join(work, "gold_cut.blif"), os.path.join(work, "gate_cut.blif"), cex)
        subprocess.run(["yosys-abc", "-c", command], stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
        pattern = []
        if os.path.exists(cex):
            with open(cex) as source:
                for line in source:
                    match = re.fullmatch(r"(\S+)@0=([01])", line.strip())
                    if match:
                        pattern.append("%s=%s" % match.groups())
        if not pattern:
            fail("no counterexample from the miter")
        with open(args.counterexample, "a") as out:
            out.write(" ".join(pattern) + "\n")
        progress("added a pattern of %d inputs to %s" % (len(pattern), args.counterexample))
    if not equivalent:
        print("NETLIST_CEC: FAIL (see %s)" % os.path.join(work, "abc.log"))
        return 1
    progress("equivalent")
    print("NETLIST_CEC: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
