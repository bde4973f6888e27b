#!/usr/bin/env python3
"""ECO fan-in cones"""

import argparse
import json
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC|fakeram)")


def read_outputs(lef_files):
    """Output pins of every cell in the LEF files."""
    outputs = {}
    for path in lef_files:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return outputs


def tokens(text):
    """Verilog tokens, escaped names kept whole."""
    pattern = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\[[^\]]*\]|'[^\s,;()]*|\d+|\S")
    return pattern.findall(text)


def read_netlist(path):
    """Instances of a flat gate netlist: name -> (master, {pin: net})."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    instances = {}
    inputs = set()
    for statement in body.split(";"):
        words = tokens(statement)
        if not words:
            continue
        if words[0] in ("input", "output", "wire", "inout"):
            names = [w for w in words[1:] if w not in (",",) and not w.startswith("[")]
            width = [w for w in words[1:] if w.startswith("[")]
            for name in names:
                if words[0] != "input":
                    continue
                if width:
                    high, low = (int(x) for x in width[0][1:-1].split(":"))
                    for bit in range(min(high, low), max(high, low) + 1):
                        inputs.add("%s[%d]" % (name, bit))
                else:
                    inputs.add(name)
            continue
        if words[0] == "assign":
            raise SystemExit("eco_cones: assign statements are not expected: " + " ".join(words))
        master = words[0]
        name = words[1].lstrip("\\")
        pins = {}
        index = 2
        while index < len(words):
            if words[index] == ".":
                pin = words[index + 1]
                net = []
                index += 3
                while words[index] != ")":
                    net.append(words[index])
                    index += 1
                pins[pin] = "".join(w.lstrip("\\") for w in net)
            index += 1
        instances[name] = (master, pins)
    return instances, inputs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--changed", required=True, help="registers whose next state changed, one a line")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--edits", required=True, help="edit list for the layout")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    outputs = read_outputs(args.lef)
    instances, inputs = read_netlist(args.netlist)
    print("eco_cones: %d instances in %s" % (len(instances), args.netlist))

    # index the drivers
    driver = {}
    for name, (master, pins) in instances.items():
        if master not in outputs:
            raise SystemExit("eco_cones: no LEF for %s (%s)" % (master, name))
        for pin, net in pins.items():
            if pin in outputs[master]:
                if net in driver:
                    raise SystemExit("eco_cones: net %s has two drivers" % net)
                driver[net] = (name, pin)

    changed = [line.split()[0] for line in open(args.changed) if line.strip()]
    for register in changed:
        if register not in instances:
            raise SystemExit("eco_cones: register %s is not in the netlist" % register)
        if not SEQUENTIAL.match(instances[register][0]):
            raise SystemExit("eco_cones: %s is not a register" % register)

    # walk each data input back to registers, macros and ports
    cone = set()
    leaves = {}
    stack = []
    for register in changed:
        stack.append(instances[register][1]["D"])
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in inputs:
            leaves[net] = ("port", net)
            continue
        if net not in driver:
            raise SystemExit("eco_cones: net %s has no driver" % net)
        name, pin = driver[net]
        master, pins = instances[name]
        if SEQUENTIAL.match(master):
            leaves[net] = ("pin", name, pin)
            continue
        cone.add(name)
        for other_pin, other_net in pins.items():
            if other_pin not in outputs[master]:
                stack.append(other_net)

    # name every net inside the cone anew
    def net_spec(net):
        if net in leaves:
            return list(leaves[net])
        return ["net", args.prefix + net]

    lines = []
    for name in sorted(cone):
        master, pins = instances[name]
        lines.append("cell\t%s%s\t%s" % (args.prefix, name, master))
    for name in sorted(cone):
        master, pins = instances[name]
        for pin, net in sorted(pins.items()):
            lines.append("pin\t%s%s\t%s\t%s" % (args.prefix, name, pin, "\t".join(net_spec(net))))
    for register in changed:
        lines.append("data\t%s\tD\t%s" % (register, "\t".join(net_spec(instances[register][1]["D"]))))
    with open(args.edits, "w") as out:
        out.write("\n".join(lines) + "\n")

    masters = {}
    for name in cone:
        masters[instances[name][0]] = masters.get(instances[name][0], 0) + 1
    summary = {
        "registers": len(changed),
        "cone_cells": len(cone),
        "leaf_registers": sorted({leaf[1] for leaf in leaves.values() if leaf[0] == "pin"}),
        "leaf_ports": sorted(leaf[1] for leaf in leaves.values() if leaf[0] == "port"),
        "masters": dict(sorted(masters.items())),
    }
    with open(args.summary, "w") as out:
        json.dump(summary, out, indent=1)
    print("eco_cones: %d registers, %d cells in their cones, %d leaf registers, %d leaf ports"
          % (len(changed), len(cone), len(summary["leaf_registers"]), len(summary["leaf_ports"])))
    return 0


if __name__ == "__main__":
    sys.exit(main())
