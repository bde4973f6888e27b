#!/usr/bin/env python3
# Metal-only change on spares

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L"}
SPARE_CELLS = {
    "INV": "INVx1_ASAP7_75t_R", "NAND2": "NAND2x1_ASAP7_75t_R", "NOR2": "NOR2x1_ASAP7_75t_R",
    "AND2": "AND2x2_ASAP7_75t_R", "OR2": "OR2x2_ASAP7_75t_R", "AO22": "AO22x1_ASAP7_75t_R",
    "AO21": "AO21x1_ASAP7_75t_R", "XOR2": "XOR2x2_ASAP7_75t_R", "BUF": "BUFx2_ASAP7_75t_R",
}
SPARE_INPUTS = {
    "INV": ["A"], "BUF": ["A"], "NAND2": ["A", "B"], "NOR2": ["A", "B"], "AND2": ["A", "B"],
    "OR2": ["A", "B"], "XOR2": ["A", "B"], "AO21": ["A1", "A2", "B"], "AO22": ["A1", "A2", "B1", "B2"],
}


def fail(message):
    print(f"metal: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.lstrip("\\").replace("\\", "")


# Read the netlist of the start layout
def read_netlist(path):
    text = open(path).read()
    start = text.find("module ")
    body = text[start:]
    cells = {}
    for match in re.finditer(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S):
        master, name, pins = match.groups()
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        connections = {pin: plain(net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins)}
        cells[plain(name)] = (master, connections)
    driver = {}
    loads = collections.defaultdict(list)
    for name, (master, connections) in cells.items():
        for pin, net in connections.items():
            if not net:
                continue
            if pin in OUTPUT_PINS:
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return cells, driver, loads


# Read cell places from the DEF
def read_places(path):
    places = {}
    pattern = re.compile(r"^\s*- (\S+) (\S+) .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = pattern.match(line)
                if match and not match.group(2).startswith(("FILLER", "TAPCELL", "DECAP")):
                    places[plain(match.group(1))] = (int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0)
    return places


def read_spares(path):
    spares = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            spares.append(row)
    return spares


def register_instances(cells, pattern):
    regex = re.compile("^" + re.escape(pattern).replace(r"\*", r"[^.]*") + r"(\$.*)?$")
    found = sorted(name for name in cells if regex.match(name))
    if not found:
        fail(f"no register matches {pattern}")
    return found


class Netlist:
    def __init__(self, cells, driver, loads, places):
        self.cells = cells
        self.driver = driver
        self.loads = loads
        self.places = places

    # Resolve PIN:REGISTER<CELL.PIN... to a net name
    def net(self, reference):
        steps = reference.split("<")
        pin, register = steps[0].split(":", 1)
        names = register_instances(self.cells, register)
        if len(names) != 1:
            fail(f"{reference} names {len(names)} registers")
        net = self.cells[names[0]][1].get(pin)
        if not net:
            fail(f"{reference}: pin {pin} is not connected")
        for step in steps[1:]:
            function, input_pin = step.split(".")
            if net not in self.driver:
                fail(f"{reference}: net {net} has no driver")
            cell, _ = self.driver[net]
            master = self.cells[cell][0]
            if not master.startswith(function):
                fail(f"{reference}: {cell} is {master}, not {function}")
            net = self.cells[cell][1].get(input_pin)
            if not net:
                fail(f"{reference}: {cell} has no net on {input_pin}")
        return net

    def pin_place(self, cell):
        return self.places.get(cell)

    def net_places(self, net, leave_out=()):
        points = []
        members = list(self.loads.get(net, []))
        if net in self.driver:
            members.append(self.driver[net])
        for cell, pin in members:
            if (cell, pin) in leave_out:
                continue
            place = self.places.get(cell)
            if place:
                points.append(place)
        return points

    # Input pins in the fan-in cone of a net, stopping at registers and macros
    def cone_pins(self, net):
        pins = []
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current not in self.driver:
                continue
            cell, _ = self.driver[current]
            master = self.cells[cell][0]
            if master.startswith(("SDF", "DFF", "fake", "TIE", "ICG")) or cell in seen:
                continue
            seen.add(cell)
            for pin, input_net in self.cells[cell][1].items():
                if pin in OUTPUT_PINS or not input_net:
                    continue
                pins.append((cell, pin, input_net))
                stack.append(input_net)
        return pins

    # Nets that carry a register's value or its complement through inverters and buffers
    def polarity_nets(self, register):
        master, connections = self.cells[register]
        complement = connections.get("QN")
        if not complement:
            fail(f"{register} has no QN")
        polarity = {complement: 1}
        stack = [complement]
        while stack:
            net = stack.pop()
            for cell, pin in self.loads.get(net, []):
                load_master = self.cells[cell][0]
                if load_master.startswith(("INV", "BUF", "HB")):
                    out = self.cells[cell][1].get("Y")
                    if out and out not in polarity:
                        polarity[out] = polarity[net] ^ (1 if load_master.startswith("INV") else 0)
                        stack.append(out)
        return polarity


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--change", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--prefix", default="eco4_")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--reuse-um", type=float, default=15.0)
    parser.add_argument("--tie-extra", type=int, default=12)
    args = parser.parse_args()

    print("metal: reading the start netlist and places")
    cells, driver, loads = read_netlist(args.netlist)
    netlist = Netlist(cells, driver, loads, read_places(args.def_file))
    spares = read_spares(args.spares)
    missing = [row["name"] for row in spares if row["name"] not in cells]
    if missing:
        fail(f"{len(missing)} listed spares are missing from the netlist, first {missing[0]}")
    free = {row["name"]: row for row in spares if row.get("use", "free") == "free"}
    tie_nets = {}
    for row in spares:
        tie_nets.setdefault(row["group"], row["inputs_tied_to"])
    group_places = collections.defaultdict(list)
    for row in spares:
        group_places[row["group"]].append((float(row["x_um"]), float(row["y_um"])))
    group_centre = {group: (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
                    for group, points in group_places.items()}

    # Read the change
    lines = []
    for raw in open(args.change):
        if not raw.strip() or raw.startswith("#"):
            continue
        fields = raw.rstrip("\n").split("\t")
        if len(fields) < 4:
            fail(f"short line: {raw.strip()}")
        lines.append(fields)

    # Resolve every reference before anything changes
    gate_outputs = {}
    resolved = []
    for fields in lines:
        name, function, output = fields[0], fields[1], fields[2]
        if function == "CONST0":
            resolved.append((name, function, output, fields[3:]))
            continue
        if function not in SPARE_CELLS:
            fail(f"{name}: no spare of function {function}")
        inputs = []
        for reference in fields[3:]:
            if reference in gate_outputs:
                inputs.append(("gate", reference))
            else:
                inputs.append(("net", netlist.net(reference)))
        kind, _, target = output.partition(" ")
        if kind == "new":
            out = ("new", args.prefix + name)
        elif kind == "pin":
            pin, register = target.split(":", 1)
            names = register_instances(cells, register)
            if len(names) != 1:
                fail(f"{name}: {target} names {len(names)} registers")
            out = ("pin", names[0], pin, cells[names[0]][1][pin])
        elif kind == "net":
            net = netlist.net(target)
            if net not in driver:
                fail(f"{name}: net {net} has no driver")
            out = ("net", net, driver[net])
        else:
            fail(f"{name}: output {output} is not new, pin or net")
        gate_outputs[name] = out
        resolved.append((name, function, out, inputs))

    edits = []
    plan = []
    touched = set()
    used = {}

    def take_spare(function, points):
        cell = SPARE_CELLS[function]
        best = None
        for spare, row in free.items():
            if row["cell"] != cell or spare in used:
                continue
            place = (float(row["x_um"]), float(row["y_um"]))
            cost = sum(distance(place, point) for point in points) if points else 0.0
            if best is None or cost < best[0]:
                best = (cost, spare, place)
        if best is None:
            fail(f"no free spare {cell}")
        return best

    # Map each gate onto the spare nearest to the pins that it joins
    for name, function, out, inputs in resolved:
        if function == "CONST0":
            continue
        points = []
        for kind, value in inputs:
            if kind == "net":
                points += netlist.net_places(value)
        if out[0] == "pin":
            points.append(netlist.places[out[1]])
        elif out[0] == "net":
            points += netlist.net_places(out[1], leave_out=[out[2]])
        cost, spare, place = take_spare(function, points)
        used[spare] = name
        row = free[spare]
        out_net = out[1] if out[0] in ("new", "net") else args.prefix + name
        if out[0] == "pin":
            out_net = args.prefix + name
        gate_outputs[name] = ("resolved", out_net)
        farthest = max((distance(place, point) for point in points), default=0.0)
        plan.append((name, function, spare, place, len(points), farthest, cost))
        edits.append(("use", spare, name, row["inputs_tied_to"]))
        if out[0] in ("new", "pin"):
            edits.append(("net", out_net))
        if out[0] == "net":
            old_cell, old_pin = out[2]
            edits.append(("disconnect", old_cell, old_pin))
            touched.add(out_net)
        edits.append(("connect", spare, "Y", out_net))
        if out[0] == "pin":
            edits.append(("connect", out[1], out[2], out_net))
            touched.add(out[3])
        touched.add(out_net)
        touched.add(row["inputs_tied_to"])

    # Join the spares' inputs once every output net exists
    for name, function, out, inputs in resolved:
        if function == "CONST0":
            continue
        spare = next(s for s, gate in used.items() if gate == name)
        for pin, (kind, value) in zip(SPARE_INPUTS[function], inputs):
            net = gate_outputs[value][1] if kind == "gate" else value
            edits.append(("connect", spare, pin, net))
            touched.add(net)
        if len(inputs) != len(SPARE_INPUTS[function]):
            fail(f"{name}: {function} takes {len(SPARE_INPUTS[function])} inputs, the line gives {len(inputs)}")

    # Constants inside a cone
    ties = []
    for name, function, output, references in resolved:
        if function != "CONST0":
            continue
        kind, _, target = output.partition(" ")
        if kind != "cone":
            fail(f"{name}: CONST0 needs a cone")
        cone = netlist.cone_pins(netlist.net(target))
        for reference in references:
            pin_name, pattern = reference.split(":", 1)
            if pin_name != "Q":
                fail(f"{name}: CONST0 holds a register's value, Q:REGISTER")
            registers = register_instances(cells, pattern)
            for register in registers:
                polarity = netlist.polarity_nets(register)
                hits = [(cell, pin, net) for cell, pin, net in cone if net in polarity]
                gates = [(cell, pin, net) for cell, pin, net in hits
                         if not cells[cell][0].startswith(("INV", "BUF", "HB"))]
                if not gates:
                    fail(f"{name}: {register} does not reach the cone of {target}")
                for cell, pin, net in gates:
                    # The complement reads 1 when the register is held at 0
                    ties.append((name, register, cell, pin, net, polarity[net]))
        print(f"metal: {name}: {len(ties)} pins in the cone of {target} take a constant")

    # Tie low to the nearest group's tie net, tie high to a spare inverter on it
    # A tie net takes a bounded number of pins beyond its own group's, so that no tie cell
    # drives a long tree.
    high_sources = []
    tie_extra = collections.Counter()
    for name, register, cell, pin, net, value in ties:
        place = netlist.places[cell]
        touched.add(net)
        if value == 0:
            open_groups = [g for g in group_centre if tie_extra[g] < args.tie_extra]
            group = min(open_groups, key=lambda g: distance(group_centre[g], place))
            tie_extra[group] += 1
            tie = tie_nets[group]
            edits.append(("connect", cell, pin, tie))
            touched.add(tie)
            plan.append((f"{name} {cell}.{pin}", "TIE0", tie, group_centre[group], 1,
                         distance(group_centre[group], place), distance(group_centre[group], place)))
            continue
        reuse = [(distance(source_place, place), spare, source_place) for spare, source_place in high_sources]
        reuse.sort()
        cost, spare, source_place = take_spare("INV", [place])
        if reuse and reuse[0][0] <= cost + args.reuse_um:
            _, spare, source_place = reuse[0]
        else:
            used[spare] = f"{name}_high"
            high_sources.append((spare, source_place))
            high_net = args.prefix + f"{name}_high_{len(high_sources) - 1}"
            edits.append(("use", spare, f"{name}_high", free[spare]["inputs_tied_to"]))
            edits.append(("net", high_net))
            edits.append(("connect", spare, "Y", high_net))
            edits.append(("keep_tied", spare, "A", free[spare]["inputs_tied_to"]))
            touched.add(high_net)
            touched.add(free[spare]["inputs_tied_to"])
        high_net = next(e[3] for e in edits if e[0] == "connect" and e[1] == spare and e[2] == "Y")
        edits.append(("connect", cell, pin, high_net))
        plan.append((f"{name} {cell}.{pin}", "TIE1", spare, source_place, 1,
                     distance(source_place, place), distance(source_place, place)))

    with open(args.edits, "w") as handle:
        for edit in edits:
            handle.write("\t".join(str(field) for field in edit) + "\n")
        for net in sorted(touched):
            handle.write(f"reroute\t{net}\n")

    with open(args.plan, "w") as handle:
        handle.write("gate\tfunction\tspare\tx_um\ty_um\tpins\tfarthest_um\tsum_um\n")
        for name, function, spare, place, count, farthest, cost in plan:
            handle.write(f"{name}\t{function}\t{spare}\t{place[0]:.2f}\t{place[1]:.2f}\t{count}\t{farthest:.1f}\t{cost:.1f}\n")

    kinds = collections.Counter(free[spare]["cell"] for spare in used)
    gates = sum(1 for row in plan if row[1] not in ("TIE0", "TIE1"))
    print(f"metal: {gates} gates on spares, {len(ties)} pins tied, {len(used)} spares used: "
          + ", ".join(f"{count} {cell}" for cell, count in sorted(kinds.items())))
    print(f"metal: {len(touched)} nets to route again")
    for name, function, spare, place, count, farthest, cost in plan:
        print(f"metal: {name} {function} on {spare}, farthest pin {farthest:.1f} um")


if __name__ == "__main__":
    main()
