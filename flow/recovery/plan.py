#!/usr/bin/env python3
"""Recovery plan on a routed layout."""

import argparse
import collections
import csv
import fnmatch
import re
import sys

MODES = ("func", "shift")
INF = float("inf")
HOLD_CLASSES = ("scan hops", "register to register", "data inputs", "scan inputs", "SRAM inputs", "others")
VT_ORDER = ("SL", "L", "R")


def fail(message):
    print(f"plan: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def progress(message):
    print(f"plan: {message}", file=sys.stderr)


def read_lef(paths):
    """Pin directions and sizes of every macro in the LEFs."""
    pins = {}
    sizes = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    pins[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return pins, sizes


INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+ |\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")


def read_netlist(path, pins):
    """Cells with their masters and nets, and the drivers and loads of every net."""
    with open(path) as netlist:
        text = netlist.read()
    body = text[text.index(");", text.index("module")) + 2:text.rindex("endmodule")]
    cells = {}
    drivers = {}
    loads = collections.defaultdict(list)
    for match in INSTANCE.finditer(body):
        master, name, connections = match.group(1), match.group(2).strip().lstrip("\\"), match.group(3)
        if master in ("input", "output", "wire", "inout", "assign"):
            continue
        if master not in pins:
            fail(f"{path}: no LEF macro {master} for {name}")
        nets = {}
        for bus, value in CONNECTION.findall(connections):
            value = value.strip()
            if value.startswith("{"):
                members = [member.strip() for member in value.strip("{}").split(",")]
                pairs = [(f"{bus}[{len(members) - 1 - index}]", member) for index, member in enumerate(members)]
            else:
                pairs = [(bus, value)]
            for pin, net in pairs:
                if not net or "'b" in net:
                    continue
                nets[pin] = net
        for pin, net in nets.items():
            direction = pins[master].get(pin)
            if direction is None:
                fail(f"{path}: {master} has no pin {pin}")
            if direction == "output":
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
        cells[name] = (master, nets)
    if "assign " in body:
        fail(f"{path} holds assign statements, which the plan does not follow")
    progress(f"{len(cells)} cells read from {path}")
    return cells, drivers, loads


def read_pins(path):
    with open(path) as table:
        return {row["pin"]: row for row in csv.DictReader(table, delimiter="\t")}


def number(text):
    return INF if text == "INF" else float(text)


def hold_class(start, end):
    if end.endswith("/SI"):
        return "scan hops" if "/" in start else "scan inputs"
    if "/" not in start:
        return "data inputs"
    if "u_sram/" in end:
        return "SRAM inputs"
    if "/" not in end:
        return "others"
    return "register to register"


def vt_of(master):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    return match.group(1) if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tables", required=True, help="folder of the start layout's slack tables")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--dont-use", nargs="*", default=[])
    parser.add_argument("--hold-guard", nargs=2, action="append", metavar=("CLASS", "PS"), required=True,
                        help="hold guard at FF of each endpoint class")
    parser.add_argument("--setup-floor", type=float, required=True,
                        help="least setup slack at SS in the stage's timer of a path through a changed cell")
    parser.add_argument("--driver-setup-margin", type=float, required=True,
                        help="setup slack above the floor that a hold buffer's driver keeps before the buffer goes")
    parser.add_argument("--removal-allowance", type=float, required=True,
                        help="hold slack in ps that each removal is charged beyond its buffer's delay, for the new wire")
    parser.add_argument("--shift-margin", type=float, required=True,
                        help="setup slack in ps over the scan shift mode's worst that a candidate keeps in that mode")
    parser.add_argument("--load-share", type=float, required=True,
                        help="share of its load limit that a driver may reach with the loads it takes over")
    parser.add_argument("--removals", required=True)
    parser.add_argument("--candidates", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--endpoints", required=True, help="guard of each endpoint behind a hold buffer")
    parser.add_argument("--power", help="per-instance power table of a sign-off run of the start layout, for the summary")
    args = parser.parse_args()

    pins, sizes = read_lef(args.lef)
    cells, drivers, loads = read_netlist(args.netlist, pins)
    tables = {(mode, corner): read_pins(f"{args.tables}/pins_{mode}_{corner}.tsv")
              for mode in MODES for corner in ("slow", "fast")}
    hold_paths = {}
    for mode in MODES:
        with open(f"{args.tables}/hold_{mode}_fast.tsv") as table:
            hold_paths[mode] = {row["buffer"]: row for row in csv.DictReader(table, delimiter="\t")}
    guards = {name: float(value) for name, value in args.hold_guard}
    for name in HOLD_CLASSES:
        if name not in guards:
            fail(f"no hold guard for {name}")

    def slack(pin, column, corner):
        values = []
        for mode in MODES:
            row = tables[(mode, corner)].get(pin)
            if row is None:
                fail(f"no slack for {pin}")
            values.append(number(row[column]))
        return min(values)

    def earliest(pin):
        values = [number(tables[(mode, "fast")][pin]["earliest_ps"]) for mode in MODES]
        values = [value for value in values if value != INF]
        return min(values) if values else INF

    def worst_row(name):
        return hold_paths["func"][name]

    # Describe every hold buffer
    buffers = {}
    for name, (master, nets) in cells.items():
        if not re.fullmatch(r"hold\d+", name):
            continue
        worst = None
        for mode in MODES:
            row = hold_paths[mode].get(name)
            if row is None:
                fail(f"no hold path for {name}")
            if row["slack_ps"] != "INF" and (worst is None or float(row["slack_ps"]) < float(worst["slack_ps"])):
                worst = row
        output = f"{name}/Y"
        delay = earliest(output) - earliest(f"{name}/A")
        hold = slack(output, "hold_ps", "fast")
        buffers[name] = {
            "master": master,
            "class": hold_class(worst["start"], worst["end"]) if worst else "others",
            "hold": hold,
            "delay": delay,
            "input": nets.get("A"),
            "output": nets.get("Y"),
            "area": sizes[master][0] * sizes[master][1],
            "limit": number(worst_row(name)["driver_limit_ff"]) if worst_row(name)["driver_limit_ff"] != "-" else None,
            "input_load": float(worst_row(name)["input_net_ff"]),
            "output_load": float(worst_row(name)["output_net_ff"]),
        }
    progress(f"{len(buffers)} hold buffers")

    # Find the endpoints that each hold buffer reaches
    # A path can pass several hold buffers, also with logic between them, so every removal is charged
    # to every endpoint that its buffer reaches.
    def sequential(master):
        base = master.split("_ASAP7")[0]
        return base.startswith(("SDF", "DFF", "ICG")) or master.startswith("fakeram")

    def reached(name, limit=2000):
        found = set()
        seen = {name}
        queue = [name]
        while queue:
            current = queue.pop()
            master, nets = cells[current]
            for pin, net in nets.items():
                if pins[master].get(pin) != "output":
                    continue
                if net not in loads and net not in drivers:
                    continue
                if not loads.get(net):
                    found.add(f"port {net}")
                for load, load_pin in loads.get(net, []):
                    if sequential(cells[load][0]):
                        found.add(f"{load}/{load_pin}")
                    elif load not in seen:
                        seen.add(load)
                        queue.append(load)
            if len(found) > limit or len(seen) > limit:
                return None
        return found

    def endpoint_slack(end):
        if end.startswith("port "):
            return slack(end[5:], "hold_ps", "fast")
        return slack(end, "hold_ps", "fast")

    cones = {}
    for name in buffers:
        cones[name] = reached(name)
    guard_of = {}
    for name, buffer in buffers.items():
        for end in cones[name] or ():
            guard_of[end] = max(guard_of.get(end, 0.0), guards[buffer["class"]])
    budget = {end: endpoint_slack(end) - guard for end, guard in guard_of.items()}
    progress(f"{len(budget)} endpoints behind hold buffers")
    with open(args.endpoints, "w") as out:
        out.write("endpoint\tguard_ps\n")
        for end in sorted(guard_of):
            out.write(f"{end.replace('port ', '')}\t{guard_of[end]:.1f}\n")

    # Keep the worst paths of the scan shift mode as they are
    # Neither the threshold voltage session nor the floor times the scan shift mode. The worst shift paths are the
    # crossings and resets under one bound in both modes, which the functional floor does not reach.
    shift_worst = min(number(row["setup_ps"]) for row in tables[("shift", "slow")].values())
    progress(f"worst setup at SS in scan shift {shift_worst:.1f} ps")

    # Merge nets as buffers go, each with its load in fF and the load limit of its driver
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    load = {}
    limit = {}
    for buffer in buffers.values():
        load.setdefault(buffer["input"], buffer["input_load"])
        load.setdefault(buffer["output"], buffer["output_load"])
        if buffer["limit"] is not None:
            limit[buffer["input"]] = buffer["limit"]

    # Choose the hold buffers to remove, the largest spare slack first
    removals = []
    refused = collections.Counter()
    for name in sorted(buffers, key=lambda item: buffers[item]["hold"] - buffers[item]["delay"], reverse=True):
        buffer = buffers[name]
        if buffer["hold"] == INF or buffer["delay"] == INF or buffer["delay"] < 0:
            refused["untimed"] += 1
            continue
        if buffer["output"] is None or buffer["input"] is None or buffer["output"] not in loads:
            refused["unconnected"] += 1
            continue
        driver = drivers.get(buffer["input"])
        if driver is None:
            refused["driven by a port"] += 1
            continue
        if any(load_cell not in cells for load_cell, _ in loads[buffer["output"]]):
            refused["drives a port"] += 1
            continue
        if cones[name] is None:
            refused["reaches too many endpoints"] += 1
            continue
        driver_setup = slack(f"{driver[0]}/{driver[1]}", "setup_ps", "slow")
        driver_shift = number(tables[("shift", "slow")][f"{driver[0]}/{driver[1]}"]["setup_ps"])
        if (driver_setup < args.setup_floor + args.driver_setup_margin
                or driver_shift < shift_worst + args.shift_margin):
            refused["driver near the setup floor"] += 1
            continue
        charge = buffer["delay"] + args.removal_allowance
        if any(budget[end] < charge for end in cones[name]):
            refused["hold guard"] += 1
            continue
        upstream, downstream = root(buffer["input"]), root(buffer["output"])
        merged = load[upstream] + load[downstream]
        if upstream not in limit or merged > args.load_share * limit[upstream]:
            refused["driver load limit"] += 1
            continue
        for end in cones[name]:
            budget[end] -= charge
        parent[downstream] = upstream
        load[upstream] = merged
        removals.append(name)
    progress(f"{len(removals)} hold buffers to remove; kept: {dict(refused)}")

    with open(args.removals, "w") as out:
        out.write("buffer\tmaster\tclass\thold_ps\tdelay_ps\twithout_ps\n")
        for name in removals:
            buffer = buffers[name]
            out.write(f"{name}\t{buffer['master']}\t{buffer['class']}\t{buffer['hold']:.1f}\t{buffer['delay']:.1f}"
                      f"\t{buffer['hold'] - buffer['delay']:.1f}\n")

    # List the cells that could take a higher threshold voltage or a smaller drive
    # Registers, clock gates, the clock tree, SRAMs, ties and physical cells stay as they are.
    clock_nets = set()
    for name, (master, nets) in cells.items():
        if name.startswith("clkbuf_") or name.startswith("clkload"):
            clock_nets.update(nets.values())
    candidates = []
    for name, (master, nets) in cells.items():
        vt = vt_of(master)
        if vt is None or name in buffers and name in removals:
            continue
        base = master.split("_ASAP7")[0]
        if (base.startswith(("SDF", "DFF", "ICG", "TIE", "TAP", "FILLER", "DECAP", "CKINV"))
                or name.startswith(("clkbuf_", "clkload"))
                or any(net in clock_nets for net in nets.values())):
            continue
        worst = INF
        shift = INF
        for pin in nets:
            worst = min(worst, slack(f"{name}/{pin}", "setup_ps", "slow"))
            shift = min(shift, number(tables[("shift", "slow")][f"{name}/{pin}"]["setup_ps"]))
        if worst == INF or shift < shift_worst + args.shift_margin:
            continue
        smaller = []
        family = re.match(r"^(.*?)x(\d+)(f?)_ASAP7_75t_(SL|L|R)$", master)
        if family:
            stem, drive, suffix, _ = family.groups()
            for other in pins:
                match = re.match(rf"^{re.escape(stem)}x(\d+)(f?)_ASAP7_75t_{vt}$", other)
                if (match and int(match.group(1)) < int(drive) and pins[other].keys() == pins[master].keys()
                        and not any(fnmatch.fnmatch(other, pattern) for pattern in args.dont_use)):
                    smaller.append((int(match.group(1)), other))
        candidates.append((name, master, vt, worst, " ".join(other for _, other in sorted(smaller, reverse=True))))
    candidates.sort(key=lambda item: -item[3])
    with open(args.candidates, "w") as out:
        out.write("cell\tmaster\tvt\tsetup_ps\tsmaller\n")
        for name, master, vt, worst, smaller in candidates:
            out.write(f"{name}\t{master}\t{vt}\t{worst:.1f}\t{smaller}\n")
    progress(f"{len(candidates)} cells could change threshold voltage or drive")

    # Read the power of each hold buffer, where a sign-off run gave it
    power = {}
    if args.power:
        with open(args.power) as table:
            for row in csv.DictReader(table, delimiter="\t"):
                if row["instance"] in buffers:
                    power[row["instance"]] = float(row["total_w"]) * 1e3
        if len(power) != len(buffers):
            fail(f"{args.power} gives the power of {len(power)} of {len(buffers)} hold buffers")

    def class_power(names):
        return f"{sum(power[name] for name in names):.4f}" if power else "-"

    # Summarize the hold buffers and the setup slack of the candidates
    with open(args.summary, "w") as out:
        out.write("table\tclass\tcount\tarea_um2\thold_min_ps\thold_median_ps\twithout_min_ps\twithout_median_ps"
                  "\tguard_ps\tremoved\tremoved_area_um2\tpower_mw\tremoved_power_mw\n")
        for name in HOLD_CLASSES:
            members = [buffer for buffer in buffers.values() if buffer["class"] == name]
            if not members:
                continue
            holds = sorted(buffer["hold"] for buffer in members)
            without = sorted(buffer["hold"] - buffer["delay"] for buffer in members)
            gone = [buffers[removed] for removed in removals if buffers[removed]["class"] == name]
            out.write(f"hold\t{name}\t{len(members)}\t{sum(b['area'] for b in members):.2f}\t{holds[0]:.1f}"
                      f"\t{holds[len(holds) // 2]:.1f}\t{without[0]:.1f}\t{without[len(without) // 2]:.1f}"
                      f"\t{guards[name]:.1f}\t{len(gone)}\t{sum(b['area'] for b in gone):.2f}"
                      f"\t{class_power([b for b in buffers if buffers[b]['class'] == name])}"
                      f"\t{class_power([b for b in removals if buffers[b]['class'] == name])}\n")
        out.write("table\tvt\tcells\tabove_floor\tabove_floor_plus_20\tabove_floor_plus_100\twith_smaller_drive\n")
        for vt in VT_ORDER:
            members = [item for item in candidates if item[2] == vt]
            out.write(f"setup\t{vt}\t{len(members)}\t{sum(1 for item in members if item[3] >= args.setup_floor)}"
                      f"\t{sum(1 for item in members if item[3] >= args.setup_floor + 20)}"
                      f"\t{sum(1 for item in members if item[3] >= args.setup_floor + 100)}"
                      f"\t{sum(1 for item in members if item[4])}\n")
    progress(f"summary written to {args.summary}")


if __name__ == "__main__":
    main()
