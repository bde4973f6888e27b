#!/usr/bin/env python3
# Power breakdown of the routed layout

import argparse
import collections
import math
import re
import sys

PROGRAM = "power_breakdown"

CLASSES = [
    "SRAMs",
    "clock gates",
    "registers",
    "unclocked registers",
    "clock tree buffers",
    "hold buffers",
    "other buffers",
    "logic",
    "cut off",
    "spares",
]
# Classes that are listed only where a layout has such cells
# A metal-only change leaves gates in place whose outputs it opened or whose loads it tied; they
# reach no register or port, and form the class "cut off".
OPTIONAL_CLASSES = ("unclocked registers", "cut off", "spares")
REGISTER_PREFIXES = ("DFF", "SDF", "DHL", "DLL", "ASYNC")
BUFFER_PREFIXES = ("BUF", "HB", "INV", "CKINV")
PHYSICAL_KINDS = [("TAPCELL", "taps"), ("FILLER", "fillers"), ("DECAP", "decaps")]
VT_SUFFIXES = [("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT")]
CLOCK_TREE_UNIT = "clock tree"
OUTPUTS_UNIT = "outputs"
SPARES_UNIT = "spares"
CUT_OFF_UNIT = "cut off"
COMPONENTS = ("internal", "switching", "leakage", "total")


def fail(message):
    print(f"{PROGRAM}: error: {message}", file=sys.stderr)
    sys.exit(1)


def progress(message):
    print(f"{PROGRAM}: {message}", file=sys.stderr, flush=True)


def base_pin(name):
    return re.sub(r"\[\d+\]$", "", name)


# Read masters, sizes and pin directions from LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            fail(f"cannot read LEF {path}: {error}")
        macro = None
        pin = None
        skip_block = False
        in_properties = False
        with handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if skip_block:
                    if words == ["END"]:
                        skip_block = False
                    continue
                if in_properties:
                    in_properties = words != ["END", "PROPERTYDEFINITIONS"]
                    continue
                if macro is None:
                    if words[0] == "PROPERTYDEFINITIONS":
                        in_properties = True
                    elif words[0] == "MACRO":
                        if len(words) != 2:
                            fail(f"{path}:{number}: cannot parse '{line.strip()}'")
                        if words[1] in masters:
                            fail(f"{path}:{number}: master {words[1]} is defined twice")
                        macro = {"name": words[1], "class": None, "area": None,
                                 "pins": {}, "clock_pins": set(), "file": path}
                    continue
                if pin is not None:
                    if words[0] == "END" and words[1:] == [pin]:
                        pin = None
                    elif words[0] == "PORT":
                        skip_block = True
                    elif words[0] == "DIRECTION":
                        direction = words[1].lower()
                        known = macro["pins"].setdefault(base_pin(pin), direction)
                        if known != direction:
                            fail(f"{path}:{number}: bits of pin {base_pin(pin)} of {macro['name']} differ in direction")
                    elif words[0] == "USE" and words[1] == "CLOCK":
                        macro["clock_pins"].add(base_pin(pin))
                    continue
                if words[0] == "END" and words[1:] == [macro["name"]]:
                    if macro["class"] is None or macro["area"] is None:
                        fail(f"{path}:{number}: master {macro['name']} lacks CLASS or SIZE")
                    masters[macro["name"]] = macro
                    macro = None
                elif words[0] == "CLASS":
                    macro["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE":
                    if len(words) < 4 or words[2] != "BY":
                        fail(f"{path}:{number}: cannot parse '{line.strip()}'")
                    try:
                        macro["area"] = float(words[1]) * float(words[3])
                    except ValueError:
                        fail(f"{path}:{number}: cannot parse '{line.strip()}'")
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "OBS":
                    skip_block = True
        if macro is not None:
            fail(f"{path}: master {macro['name']} is not closed")
    return masters


# Read the per-instance power table
def read_power(path):
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    rows = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read power table {path}: {error}")
    with handle:
        first = handle.readline().rstrip("\n").split("\t")
        if first != header:
            fail(f"{path}:1: header is {first}, expected {header}")
        for number, line in enumerate(handle, 2):
            if not line.endswith("\n"):
                fail(f"{path}:{number}: last line is cut short (no newline)")
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields, expected 6")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: cannot parse power '{line.strip()}'")
            if any(not math.isfinite(value) or value < 0.0 for value in values):
                fail(f"{path}:{number}: power is negative or not finite")
            internal, switching, leakage, total = values
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * total:
                fail(f"{path}:{number}: total_w is not the sum of its components")
            if fields[0] in rows:
                fail(f"{path}:{number}: instance {fields[0]} is listed twice")
            # Convert to mW
            rows[fields[0]] = (fields[1], [value * 1e3 for value in values])
    if not rows:
        fail(f"{path}: no instances")
    return rows


TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}.,;:#=])
""", re.X | re.S)


class Tokens:
    def __init__(self, path, text):
        self.path = path
        self.text = text
        self.stream = self.scan()
        self.current = next(self.stream)

    def scan(self):
        position = 0
        for match in TOKEN.finditer(self.text):
            if match.start() != position:
                self.error_at(position, "cannot parse")
            position = match.end()
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            value = match.group()
            if kind == "escaped":
                kind, value = "name", value[1:]
            yield kind, value, match.start()
        if position != len(self.text):
            self.error_at(position, "cannot parse")
        yield "end", "", len(self.text)

    def error_at(self, position, message):
        line = self.text.count("\n", 0, position) + 1
        snippet = self.text[position:position + 40].split("\n")[0]
        fail(f"{self.path}:{line}: {message} at '{snippet}'")

    def error(self, message):
        self.error_at(self.current[2], message)

    def take(self, kind=None, value=None):
        token = self.current
        if (kind and token[0] != kind) or (value is not None and token[1] != value):
            self.error(f"expected {value or kind}")
        self.current = next(self.stream)
        return token[1]

    def at(self, value):
        return self.current[0] == "punct" and self.current[1] == value


# Read the flat netlist into ports, instances and pin connections
def read_netlist(path):
    try:
        with open(path) as handle:
            tokens = Tokens(path, handle.read())
    except OSError as error:
        fail(f"cannot read netlist {path}: {error}")
    ports = {}
    vectors = {}
    instances = {}
    modules = 0

    def read_range():
        tokens.take("punct", "[")
        high = int(tokens.take("number"))
        tokens.take("punct", ":")
        low = int(tokens.take("number"))
        tokens.take("punct", "]")
        step = -1 if high >= low else 1
        return list(range(high, low + step, step))

    def read_expression():
        if tokens.at("{"):
            tokens.take()
            bits = read_expression()
            while tokens.at(","):
                tokens.take()
                bits += read_expression()
            tokens.take("punct", "}")
            return bits
        if tokens.current[0] == "constant":
            tokens.take()
            return []
        name = tokens.take("name")
        if tokens.at("["):
            tokens.take()
            high = int(tokens.take("number"))
            if tokens.at(":"):
                tokens.take()
                low = int(tokens.take("number"))
                tokens.take("punct", "]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            tokens.take("punct", "]")
            return [f"{name}[{high}]"]
        if name in vectors:
            return [f"{name}[{bit}]" for bit in vectors[name]]
        return [name]

    while tokens.current[0] != "end":
        keyword = tokens.take("name")
        if keyword == "module":
            modules += 1
            if modules > 1:
                tokens.error("more than one module; the netlist must be flat")
            tokens.take("name")
            tokens.take("punct", "(")
            while not tokens.at(")"):
                tokens.take("name")
                if tokens.at(","):
                    tokens.take()
            tokens.take("punct", ")")
            tokens.take("punct", ";")
        elif keyword in ("input", "output", "inout", "wire"):
            bits = read_range() if tokens.at("[") else None
            while True:
                name = tokens.take("name")
                if bits is not None:
                    vectors[name] = bits
                if keyword != "wire":
                    for net in ([f"{name}[{bit}]" for bit in bits] if bits is not None else [name]):
                        ports[net] = keyword
                if not tokens.at(","):
                    break
                tokens.take()
            tokens.take("punct", ";")
        elif keyword == "endmodule":
            pass
        elif keyword in ("assign", "reg", "parameter", "supply0", "supply1", "tri"):
            tokens.error(f"'{keyword}' statements are not handled")
        else:
            name = tokens.take("name")
            if name in instances:
                tokens.error(f"instance {name} is declared twice")
            tokens.take("punct", "(")
            pins = {}
            while not tokens.at(")"):
                tokens.take("punct", ".")
                pin = tokens.take("name")
                tokens.take("punct", "(")
                pins[pin] = [] if tokens.at(")") else read_expression()
                tokens.take("punct", ")")
                if tokens.at(","):
                    tokens.take()
            tokens.take("punct", ")")
            tokens.take("punct", ";")
            instances[name] = (keyword, pins)
    if modules != 1:
        fail(f"{path}: no module found")
    return ports, instances


# Give each master a class from its LEF entry and name
def master_kind(master):
    name = master["name"]
    if master["class"].startswith("BLOCK"):
        if name.startswith("fakeram"):
            return "SRAMs"
        fail(f"block {name} is not an SRAM")
    if master["class"] != "CORE" and not master["class"].startswith("CORE TIE"):
        for prefix, kind in PHYSICAL_KINDS:
            if name.startswith(prefix):
                return kind
        fail(f"master {name} of class {master['class']} is not a tap, filler or decap")
    if name.startswith("ICG"):
        return "clock gates"
    if name.startswith(REGISTER_PREFIXES):
        return "registers"
    if master["clock_pins"]:
        fail(f"master {name} has a clock pin but is neither a register nor a clock gate")
    if name.startswith(BUFFER_PREFIXES):
        return "buffers"
    return "logic"


def clock_pins(master):
    # The fakeram LEFs declare the SRAM clock as a signal pin, so it is taken by name.
    if master["name"].startswith("fakeram"):
        return {"clk"}
    return master["clock_pins"]


def hierarchy_unit(instance):
    parts = instance.split(".")
    if len(parts) < 2:
        fail(f"{instance} carries no unit in its name")
    return ".".join(parts[:-1][:2])


def parse_args():
    parser = argparse.ArgumentParser(description="Sum the per-instance power of a routed layout by class, unit and component.")
    parser.add_argument("--power", required=True, help="per-instance power table (TSV)")
    parser.add_argument("--netlist", required=True, help="final flat Verilog netlist")
    parser.add_argument("--lef", required=True, nargs="+", help="cell and SRAM LEFs")
    parser.add_argument("--clock", action="append", help="clock input port (default tex_clk and cfg_clk)")
    parser.add_argument("--label", default="", help="text added to the table titles, for example the release")
    parser.add_argument("--spare-prefix", help="name prefix of spare cells, which form a class and a unit of their own")
    parser.add_argument("--used-spares", help="edits of a metal-only change, whose used spares count as logic")
    parser.add_argument("--out-rst", required=True)
    parser.add_argument("--out-tsv", required=True)
    return parser.parse_args()


def main():
    args = parse_args()
    clocks = args.clock or ["tex_clk", "cfg_clk"]

    progress(f"reading {len(args.lef)} LEF files")
    lef = read_lef(args.lef)
    progress(f"{len(lef)} masters")

    progress(f"reading power table {args.power}")
    power = read_power(args.power)
    progress(f"{len(power)} instances in the power table")

    progress(f"reading netlist {args.netlist}")
    ports, instances = read_netlist(args.netlist)
    progress(f"{len(instances)} instances and {len(ports)} port bits in the netlist")

    # Classify masters and check both inputs name the same cells
    kinds = {}
    for instance, (cell, _) in power.items():
        if cell not in lef:
            fail(f"master {cell} of {instance} is in no LEF")
        kinds[instance] = master_kind(lef[cell])
    for instance, (cell, _) in instances.items():
        if instance not in power:
            fail(f"netlist instance {instance} is missing from the power table")
        if power[instance][0] != cell:
            fail(f"{instance} is {cell} in the netlist but {power[instance][0]} in the power table")
    physical_names = {kind for _, kind in PHYSICAL_KINDS}
    for instance, kind in kinds.items():
        if kind in physical_names:
            if any(power[instance][1]):
                fail(f"physical cell {instance} has power")
        elif instance not in instances:
            fail(f"power table instance {instance} is missing from the netlist")

    # Connect drivers and loads through LEF pin directions
    driver = {}
    loads = collections.defaultdict(list)
    for port, direction in ports.items():
        if direction == "input":
            driver[port] = None
        elif direction == "output":
            loads[port].append((None, port))
        else:
            fail(f"port {port} is bidirectional")
    outputs = {}
    for instance, (cell, pins) in instances.items():
        directions = lef[cell]["pins"]
        outputs[instance] = []
        for pin, nets in pins.items():
            direction = directions.get(pin)
            if direction is None:
                fail(f"pin {pin} of {instance} ({cell}) is not in its LEF")
            for net in nets:
                if direction == "output":
                    if net in driver:
                        fail(f"net {net} has two drivers, {instance} and {driver[net] or 'a port'}")
                    driver[net] = instance
                    outputs[instance].append(net)
                elif direction == "input":
                    loads[net].append((instance, pin))
                else:
                    fail(f"pin {pin} of {instance} ({cell}) is {direction}")
    for net in loads:
        if net not in driver:
            fail(f"net {net} has loads but no driver")

    # Pick out the spare cells by name
    spares = set()
    if args.spare_prefix:
        spares = {instance for instance in instances if instance.startswith(args.spare_prefix)}
        if not spares:
            fail(f"no instance of the netlist starts with the spare prefix {args.spare_prefix}")
        if args.used_spares:
            with open(args.used_spares) as edits:
                used = {line.split("\t")[1] for line in edits if line.startswith("use\t")}
            if not used <= spares:
                fail(f"{len(used - spares)} used spares are not spare cells of the netlist")
            spares -= used
            progress(f"{len(used)} spares used by a change count as logic")
        spare_flops = sum(1 for instance in spares if kinds[instance] == "registers")
        progress(f"{len(spares)} spare cells named {args.spare_prefix}*, {spare_flops} of them registers")

    # Trace the clock tree from the clock ports
    for clock in clocks:
        if ports.get(clock) != "input":
            fail(f"clock {clock} is not an input port")
    clock_tree = set()
    queue = collections.deque(clocks)
    seen_nets = set(clocks)
    while queue:
        net = queue.popleft()
        for instance, pin in loads[net]:
            if instance is None:
                fail(f"clock net {net} reaches output port {pin}")
            kind = kinds[instance]
            cell = lef[instances[instance][0]]
            if kind == "buffers":
                clock_tree.add(instance)
                following = outputs[instance]
            elif kind in ("clock gates", "registers", "SRAMs") and pin in clock_pins(cell):
                following = outputs[instance] if kind == "clock gates" else []
            else:
                fail(f"clock net {net} reaches pin {pin} of {instance} ({cell['name']}), which is neither a buffer nor a clock pin")
            for net_out in following:
                if net_out not in seen_nets:
                    seen_nets.add(net_out)
                    queue.append(net_out)

    # A register that no clock reaches, such as a spare flop with its clock pin tied, is counted
    # apart. A clock gate or SRAM without a clock still stops the run.
    unclocked = set()
    for instance, (cell, pins) in instances.items():
        if kinds[instance] in ("clock gates", "registers", "SRAMs"):
            for pin in clock_pins(lef[cell]):
                if pins.get(pin) and all(net in seen_nets for net in pins[pin]):
                    continue
                if kinds[instance] != "registers":
                    fail(f"clock pin {pin} of {instance} is not reached from {', '.join(clocks)}")
                if instance not in spares and "." not in instance:
                    fail(f"register {instance} has no clock and carries no unit in its name "
                         f"(name the prefix of spare cells with --spare-prefix)")
                unclocked.add(instance)
        if instance.startswith(("clkbuf_", "clkload")) and instance not in clock_tree:
            fail(f"{instance} is named as a clock buffer but is not on the clock tree")
    progress(f"{len(clock_tree)} buffers on the clock tree of {', '.join(clocks)}")
    progress(f"{len(unclocked)} registers reached by no clock, {len(unclocked - spares)} of them outside the spares")

    # Settle the class of each instance
    klass = {}
    for instance, kind in kinds.items():
        if instance in spares:
            klass[instance] = "spares"
        elif instance in unclocked:
            klass[instance] = "unclocked registers"
        elif kind != "buffers":
            klass[instance] = kind
        elif instance in clock_tree:
            klass[instance] = "clock tree buffers"
        elif re.fullmatch(r"hold\d+", instance):
            klass[instance] = "hold buffers"
        # Inverters that synthesis placed are logic; repair names the ones that it adds.
        elif instance.startswith("_") and power[instance][0].startswith(("INV", "CKINV")):
            klass[instance] = "logic"
        else:
            klass[instance] = "other buffers"
    for instance, kind in klass.items():
        if re.fullmatch(r"hold\d+", instance) and kind != "hold buffers":
            fail(f"{instance} is named as a hold buffer but is {kind}")

    # Name the unit of registers, clock gates and SRAMs
    endpoint_classes = ("SRAMs", "clock gates", "registers", "unclocked registers")
    unit = {}
    for instance, kind in klass.items():
        if kind in endpoint_classes:
            unit[instance] = hierarchy_unit(instance)
        elif kind == "clock tree buffers":
            unit[instance] = CLOCK_TREE_UNIT
        elif kind == "spares":
            unit[instance] = SPARES_UNIT

    # List the logic and buffers that drive each cell's inputs
    combinational = {instance for instance, kind in klass.items()
                     if kind in ("hold buffers", "other buffers", "logic")}
    fanin = {}
    for instance in combinational:
        drivers = []
        for pin, nets in instances[instance][1].items():
            if lef[instances[instance][0]]["pins"][pin] == "input":
                drivers += [driver[net] for net in nets if driver[net] in combinational]
        fanin[instance] = drivers

    # Attribute logic and buffers to the unit whose register, clock gate or SRAM
    # input pins they reach in the fewest cell stages. Among units at that depth the
    # one reached by the most paths wins, and ties go to the first name in sort order.
    # Only cells that reach no such pin go to the output ports.
    def attribute(seeds, pending):
        level = {instance: tally for instance, tally in seeds.items() if instance in pending}
        while level:
            for instance, tally in level.items():
                unit[instance] = min(tally, key=lambda name: (-tally[name], name))
            pending.difference_update(level)
            upper = collections.defaultdict(collections.Counter)
            for instance, tally in level.items():
                for source in fanin[instance]:
                    if source in pending:
                        upper[source].update(tally)
            level = upper

    pending = set(combinational)
    seeds = collections.defaultdict(collections.Counter)
    for instance, kind in klass.items():
        if kind not in endpoint_classes:
            continue
        cell = lef[instances[instance][0]]
        for pin, nets in instances[instance][1].items():
            if cell["pins"][pin] != "input" or pin in clock_pins(cell):
                continue
            for net in nets:
                if driver[net] in combinational:
                    seeds[driver[net]][unit[instance]] += 1
    attribute(seeds, pending)
    progress(f"{len(combinational) - len(pending)} logic cells and buffers reach a register, clock gate or SRAM")
    seeds = collections.defaultdict(collections.Counter)
    for port, direction in ports.items():
        if direction == "output" and driver.get(port) in combinational:
            seeds[driver[port]][OUTPUTS_UNIT] += 1
    before = len(pending)
    attribute(seeds, pending)
    progress(f"{before - len(pending)} logic cells and buffers reach only output ports")
    if pending and not args.used_spares:
        examples = ", ".join(sorted(pending)[:5])
        fail(f"{len(pending)} logic cells and buffers reach no register, clock gate, SRAM or output port (e.g. {examples})")
    for instance in pending:
        klass[instance] = "cut off"
        unit[instance] = CUT_OFF_UNIT
    if pending:
        progress(f"{len(pending)} logic cells and buffers that the change cut off reach nothing")

    # Sum power and area by class, part, unit and threshold voltage
    def blank():
        return {"cells": 0, "area": 0.0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0, "sram": 0.0}

    def add(row, instance):
        cell, values = power[instance]
        row["cells"] += 1
        row["area"] += lef[cell]["area"]
        for component, value in zip(COMPONENTS, values):
            row[component] += value
        if klass[instance] == "SRAMs":
            row["sram"] += values[3]

    by_class = {name: blank() for name in CLASSES}
    by_physical = {kind: blank() for _, kind in PHYSICAL_KINDS}
    by_part = {"standard cells": blank(), "SRAMs": blank(), "all": blank()}
    by_unit = collections.defaultdict(blank)
    by_subunit = collections.defaultdict(blank)
    by_vt = {name: blank() for _, name in VT_SUFFIXES}
    for instance, kind in kinds.items():
        if kind in physical_names:
            add(by_physical[kind], instance)
            continue
        add(by_class[klass[instance]], instance)
        add(by_part["SRAMs" if kind == "SRAMs" else "standard cells"], instance)
        add(by_part["all"], instance)
        add(by_unit[unit[instance].split(".")[0]], instance)
        add(by_subunit[unit[instance]], instance)
        if kind != "SRAMs":
            cell = power[instance][0]
            for suffix, name in VT_SUFFIXES:
                if cell.endswith(suffix):
                    add(by_vt[name], instance)
                    break
            else:
                fail(f"master {cell} of {instance} has no threshold-voltage suffix")
    standard = by_part["standard cells"]

    # Write the TSV
    fields = ["table", "name", "cells", "area_um2", "internal_mw", "switching_mw", "leakage_mw", "total_mw"]
    groups = [("class", by_class), ("part", by_part), ("unit", by_unit),
              ("subunit", by_subunit), ("vt", by_vt), ("physical", by_physical)]
    with open(args.out_tsv, "w") as handle:
        handle.write("\t".join(fields) + "\n")
        for table, rows in groups:
            for name, row in rows.items():
                if table == "class" and name in OPTIONAL_CLASSES and not row["cells"]:
                    continue
                values = [str(row["cells"]), repr(row["area"])] + [repr(row[component]) for component in COMPONENTS]
                handle.write("\t".join([table, name] + values) + "\n")
    progress(f"wrote {args.out_tsv}")

    # Write the reStructuredText tables
    def share(part, whole):
        return f"{100.0 * part / whole:.1f}" if whole else "n/a"

    def table(title, header, rows, widths):
        lines = [f".. list-table:: {title}{', ' + args.label if args.label else ''}",
                 "   :header-rows: 1",
                 f"   :widths: {' '.join(str(width) for width in widths)}",
                 ""]
        for row in [header] + rows:
            lines.append(f"   * - {row[0]}")
            lines += [f"     - {cell}" for cell in row[1:]]
        return "\n".join(lines) + "\n"

    def power_cells(row):
        return [f"{row['internal']:.3f}", f"{row['switching']:.3f}", f"{row['leakage']:.4f}", f"{row['total']:.3f}"]

    def unit_order(name):
        return (name in (CLOCK_TREE_UNIT, OUTPUTS_UNIT, CUT_OFF_UNIT, SPARES_UNIT), name)

    sections = [f".. Generated by flow/recovery/power_breakdown.py from {args.power}\n"
                f"   and {args.netlist}. Power is in mW and area in um2.\n"]

    rows = []
    for name in CLASSES:
        row = by_class[name]
        if name in OPTIONAL_CLASSES and not row["cells"]:
            continue
        rows.append([name, row["cells"], f"{row['area']:.1f}"] + power_cells(row)
                    + [share(row["total"], standard["total"]) if name != "SRAMs" else "n/a"])
    rows.append(["**standard cells**", standard["cells"], f"{standard['area']:.1f}"]
                + power_cells(standard) + ["100.0"])
    everything = by_part["all"]
    rows.append(["**all**", everything["cells"], f"{everything['area']:.1f}"] + power_cells(everything) + ["n/a"])
    for _, kind in PHYSICAL_KINDS:
        row = by_physical[kind]
        rows.append([f"{kind} (physical only)", row["cells"], f"{row['area']:.1f}", "0", "0", "0", "0", "n/a"])
    sections.append(table("Power by class",
                          ["Class", "Cells", "Area (um2)", "Internal", "Switching", "Leakage", "Total",
                           "Share of standard cells (%)"],
                          rows, [22, 8, 10, 9, 9, 9, 9, 12]))

    rows = []
    for component in COMPONENTS:
        rows.append([component,
                     f"{standard[component]:.3f}", f"{by_part['SRAMs'][component]:.3f}",
                     f"{everything[component]:.3f}", share(standard[component], everything[component])])
    sections.append(table("Power by component",
                          ["Component", "Standard cells", "SRAMs", "All", "Standard cells (%)"],
                          rows, [16, 14, 14, 14, 14]))

    rows = []
    for top in sorted(by_unit, key=unit_order):
        row = by_unit[top]
        rows.append([f"**{top}**", row["cells"], f"{row['area']:.1f}", f"{row['total']:.3f}",
                     f"{row['leakage']:.4f}", f"{row['sram']:.3f}"])
        children = sorted(name for name in by_subunit if name.split(".")[0] == top)
        if children == [top]:
            continue
        for name in children:
            row = by_subunit[name]
            rows.append([f"``{name}``", row["cells"], f"{row['area']:.1f}", f"{row['total']:.3f}",
                         f"{row['leakage']:.4f}", f"{row['sram']:.3f}"])
    sections.append(table("Power by unit",
                          ["Unit", "Cells", "Area (um2)", "Total", "Leakage", "Of which SRAMs"],
                          rows, [30, 8, 10, 10, 10, 10]))

    rows = []
    for _, name in VT_SUFFIXES:
        row = by_vt[name]
        rows.append([name, row["cells"], share(row["cells"], standard["cells"]), f"{row['area']:.1f}",
                     f"{row['leakage']:.4f}", share(row["leakage"], standard["leakage"]), f"{row['total']:.3f}"])
    sections.append(table("Standard cells by threshold voltage",
                          ["Threshold voltage", "Cells", "Cells (%)", "Area (um2)", "Leakage",
                           "Leakage (%)", "Total"],
                          rows, [14, 8, 8, 10, 10, 10, 10]))

    with open(args.out_rst, "w") as handle:
        handle.write("\n".join(sections))
    progress(f"wrote {args.out_rst}")
    progress(f"standard cells {standard['total']:.3f} mW, SRAMs {by_part['SRAMs']['total']:.3f} mW, "
             f"all {everything['total']:.3f} mW")


if __name__ == "__main__":
    main()
