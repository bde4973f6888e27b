#!/usr/bin/env python3
# Reference netlist of a metal-only change

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import resolve  # noqa: E402

TIE_CELLS = {0: "TIELOx1_ASAP7_75t_R", 1: "TIEHIx1_ASAP7_75t_R"}
TIE_PINS = {0: "L", 1: "H"}
PASS_THROUGH = ("INV", "BUF", "HB")


def say(message):
    print(f"reference: {message}", flush=True)


def fail(message):
    print(f"reference: FAIL {message}", file=sys.stderr)
    sys.exit(1)


# Resolve a reference, naming the step that the reference netlist lacks
def resolve_net(netlist, reference, gate):
    try:
        return netlist.net(reference)
    except SystemExit:
        fail(f"{gate}: {reference} does not resolve in the reference netlist, "
             "whose structure differs from the routed netlist at this step")


def single_register(cells, pattern, gate):
    try:
        names = resolve.register_instances(cells, pattern)
    except SystemExit:
        fail(f"{gate}: the reference netlist has no register {pattern}")
    if len(names) != 1:
        fail(f"{gate}: {pattern} names {len(names)} registers in the reference netlist")
    return names[0]


def read_change(path):
    lines = []
    for number, raw in enumerate(open(path), 1):
        if not raw.strip() or raw.startswith("#"):
            continue
        fields = raw.rstrip("\n").split("\t")
        if len(fields) < 4:
            fail(f"{path}:{number}: short line: {raw.strip()}")
        lines.append((number, fields))
    return lines


# Cells whose output the tied pin reaches, stopping at the cone's end
def cone_exits(cells, loads, cone_cells, start, root_net, root_register):
    exits = set()
    seen = set()
    stack = [start]
    while stack:
        cell = stack.pop()
        if cell in seen:
            continue
        seen.add(cell)
        for pin, net in cells[cell][1].items():
            if pin not in resolve.OUTPUT_PINS or not net:
                continue
            for load, load_pin in loads.get(net, []):
                if net == root_net and load == root_register:
                    continue
                if load in cone_cells:
                    stack.append(load)
                else:
                    exits.add(f"{load}.{load_pin}")
    return exits


# Spell a net as the netlist does, escaped names with their closing space
def spelled(net, spellings):
    raw = spellings.get(net, net)
    return raw + " " if raw.startswith("\\") else raw


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--change", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--prefix", default="eco4_")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    say(f"reading {args.netlist}")
    text = open(args.netlist).read()
    cells, driver, loads = resolve.read_netlist(args.netlist)
    netlist = resolve.Netlist(cells, driver, loads, {})
    say(f"{len(cells)} cells, {len(driver)} driven nets")

    # Index each cell's pin list for editing
    body_start = text.find("module ")
    spans = {}
    spellings = {}
    for match in re.finditer(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text[body_start:], re.S):
        master, name, pins = match.groups()
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        spans[resolve.plain(name)] = (body_start + match.start(3), body_start + match.end(3))
        for _, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins):
            spellings.setdefault(resolve.plain(net.strip()), net.strip())
    if set(spans) != set(cells):
        fail("the netlist's cells could not be indexed for editing")

    say(f"reading {args.change}")
    lines = read_change(args.change)

    # Resolve every reference before anything changes
    outputs = {}
    gates = []
    constants = []
    for number, fields in lines:
        name, function, output, references = fields[0], fields[1], fields[2], fields[3:]
        if function == "CONST0":
            constants.append((name, output, references))
            continue
        if function not in resolve.SPARE_CELLS:
            fail(f"{name}: no cell for function {function}")
        if len(references) != len(resolve.SPARE_INPUTS[function]):
            fail(f"{name}: {function} takes {len(resolve.SPARE_INPUTS[function])} inputs, "
                 f"line {number} gives {len(references)}")
        inputs = []
        for reference in references:
            if reference in outputs:
                inputs.append(outputs[reference])
            else:
                inputs.append(resolve_net(netlist, reference, name))
        kind, _, target = output.partition(" ")
        if kind == "new":
            out_net = args.prefix + name
            moved = None
        elif kind == "pin":
            pin, pattern = target.split(":", 1)
            register = single_register(cells, pattern, name)
            if not cells[register][1].get(pin):
                fail(f"{name}: {register} has no net on {pin}")
            out_net = args.prefix + name
            moved = (register, pin, cells[register][1][pin])
        elif kind == "net":
            out_net = resolve_net(netlist, target, name)
            if out_net not in driver:
                fail(f"{name}: net {out_net} has no driving cell in the reference netlist")
            moved = driver[out_net]
        else:
            fail(f"{name}: output {output} is not new, pin or net")
        outputs[name] = out_net
        gates.append((name, function, kind, out_net, moved, inputs))
        say(f"{name}: {function} resolved, inputs {', '.join(inputs)}")

    # Gather the pin edits
    edits = {}
    new_nets = []
    new_cells = []

    def edit(cell, pin, net, why):
        key = (cell, pin)
        if key in edits and edits[key][0] != net:
            fail(f"{cell}.{pin} is changed twice: {edits[key][1]} and {why}")
        edits[key] = (net, why)

    for name, function, kind, out_net, moved, inputs in gates:
        master = resolve.SPARE_CELLS[function]
        pins = dict(zip(resolve.SPARE_INPUTS[function], inputs))
        pins["Y"] = out_net
        new_cells.append((master, args.prefix + "gate_" + name, pins))
        if kind in ("new", "pin"):
            new_nets.append(out_net)
        if kind == "pin":
            register, pin, old_net = moved
            edit(register, pin, out_net, name)
            say(f"{name}: {register}.{pin} moved from {old_net} to {out_net}")
        elif kind == "net":
            old_cell, old_pin = moved
            edit(old_cell, old_pin, "", name)
            say(f"{name}: {out_net} taken from {old_cell}.{old_pin}, which is left unconnected")

    # Hold registers at 0 inside one cone
    tie_nets = {}
    ties = []
    for name, output, references in constants:
        kind, _, target = output.partition(" ")
        if kind != "cone":
            fail(f"{name}: CONST0 needs a cone")
        root_net = resolve_net(netlist, target, name)
        root_pattern = target.split("<")[0].split(":", 1)[1]
        root_register = single_register(cells, root_pattern, name)
        cone = netlist.cone_pins(root_net)
        cone_cells = {cell for cell, _, _ in cone}
        say(f"{name}: the cone of {target} holds {len(cone_cells)} cells")
        count = 0
        for reference in references:
            pin_name, pattern = reference.split(":", 1)
            if pin_name != "Q":
                fail(f"{name}: CONST0 holds a register's value, Q:REGISTER, not {reference}")
            try:
                registers = resolve.register_instances(cells, pattern)
            except SystemExit:
                fail(f"{name}: the reference netlist has no register {pattern}")
            for register in registers:
                try:
                    polarity = netlist.polarity_nets(register)
                except SystemExit:
                    fail(f"{name}: {register} has no complement output in the reference netlist")
                hits = [(cell, pin, net) for cell, pin, net in cone
                        if net in polarity and not cells[cell][0].startswith(PASS_THROUGH)]
                if not hits:
                    fail(f"{name}: {register} does not reach the cone of {target} in the reference netlist")
                for cell, pin, net in hits:
                    # A tied gate that also feeds logic outside the cone would change that logic too.
                    exits = cone_exits(cells, loads, cone_cells, cell, root_net, root_register)
                    if exits:
                        fail(f"{name}: {cell}.{pin} reads {register} but {cell} also reaches "
                             f"{len(exits)} pins outside the cone, first {sorted(exits)[0]}")
                    value = polarity[net]
                    if value not in tie_nets:
                        tie_nets[value] = f"{args.prefix}{name}_{'high' if value else 'low'}"
                        new_nets.append(tie_nets[value])
                        new_cells.append((TIE_CELLS[value], f"{args.prefix}tie_{name}_{'high' if value else 'low'}",
                                          {TIE_PINS[value]: tie_nets[value]}))
                    edit(cell, pin, tie_nets[value], name)
                    ties.append((name, register, cell, pin, net, value))
                    count += 1
        say(f"{name}: {count} pins in the cone of {target} take a constant")

    # Check new names against the netlist
    for net in new_nets:
        if net in driver or net in loads or net in spellings:
            fail(f"new net {net} is already in the netlist")
    for _, cell, _ in new_cells:
        if cell in cells or cell in driver or cell in loads:
            fail(f"new cell {cell} is already a name in the netlist")

    # Rewrite the edited pins, last cell first so that offsets hold
    by_cell = collections.defaultdict(dict)
    for (cell, pin), (net, _) in edits.items():
        by_cell[cell][pin] = net
    pieces = []
    end = len(text)
    for cell in sorted(by_cell, key=lambda cell: spans[cell][0], reverse=True):
        start, stop = spans[cell]
        pin_text = text[start:stop]
        for pin, net in by_cell[cell].items():
            pin_text, hits = re.subn(r"\.%s\([^()]*\)" % re.escape(pin),
                                     lambda match: f".{pin}({spelled(net, spellings)})", pin_text)
            if hits != 1:
                fail(f"{cell} has {hits} connections of pin {pin}")
        pieces.append(text[stop:end])
        pieces.append(pin_text)
        end = start
    pieces.append(text[:end])
    text = "".join(reversed(pieces))

    # Declare the new nets ahead of the first wire and add the cells at the end
    first_wire = re.search(r"\n(\s*)wire\s", text)
    module_end = text.rfind("endmodule")
    if not first_wire or module_end < 0:
        fail("no wire declaration or endmodule in the netlist")
    indent = first_wire.group(1)
    declarations = "".join(f"\n{indent}wire {net};" for net in new_nets)
    instances = ""
    for master, cell, pins in new_cells:
        connections = ",\n".join(f"{indent}  .{pin}({spelled(net, spellings)})" for pin, net in pins.items())
        instances += f"{indent}{master} {cell} (\n{connections}\n{indent});\n"
    text = (text[:first_wire.start()] + declarations + text[first_wire.start():module_end]
            + instances + text[module_end:])
    title = (f"// Reference netlist of a metal-only change, written by flow/metal/reference.py from "
             f"{args.netlist} and {args.change}\n")
    with open(args.out + ".new", "w") as handle:
        handle.write(title + text)
    os.replace(args.out + ".new", args.out)

    # Summarize the change
    kinds = collections.Counter(resolve.SPARE_CELLS[function] for _, function, _, _, _, _ in gates)
    moved = sum(1 for _, _, kind, _, _, _ in gates if kind == "pin")
    taken = sum(1 for _, _, kind, _, _, _ in gates if kind == "net")
    say(f"{len(gates)} gates added: " + ", ".join(f"{count} {master}" for master, count in sorted(kinds.items())))
    say(f"register pins moved: {moved}, nets taken from their drivers: {taken}, pins tied: {len(ties)} "
        f"({sum(1 for tie in ties if tie[5] == 0)} low, {sum(1 for tie in ties if tie[5] == 1)} high) "
        f"to {len(tie_nets)} tie cells")
    for name, register, cell, pin, net, value in ties:
        say(f"{name}: {cell}.{pin} ({cells[cell][0]}) reads {register} and is tied {'high' if value else 'low'}")
    say(f"wrote {args.out}")


if __name__ == "__main__":
    main()
