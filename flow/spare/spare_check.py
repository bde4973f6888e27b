#!/usr/bin/env python3
"""Spare cells of the final layout against the plan, the chains and the start's timing."""

import argparse
import csv
import math

from layout import read_def, read_table

TOOL = "spare_check"
MODES = ("func", "shift")
results = []


def check(ok, name, detail):
    status = "PASS" if ok else "FAIL"
    results.append(status)
    print(f"{status} {name}: {detail}", flush=True)


def read_lef_pins(paths):
    """Signal pins and directions of every macro in the LEFs."""
    pins = {}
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
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and pin not in ("VDD", "VSS"):
                    pins[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return pins


def worst(folder, mode, corner, column):
    path = f"{folder}/pins_{mode}_{corner}.tsv"
    value = math.inf
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            try:
                value = min(value, float(row[column]))
            except ValueError:
                continue
    if value == math.inf:
        raise SystemExit(f"{TOOL}: FAIL {path}: no slack")
    return value


def limit_misses(folder, mode, corner):
    path = f"{folder}/limits_{mode}_{corner}.tsv"
    with open(path) as table:
        rows = [line.split("\t") for line in table if line.strip()]
    if len(rows) != 2:
        raise SystemExit(f"{TOOL}: FAIL {path}: expected a slew and a capacitance row")
    return sum(int(row[1]) for row in rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--placement", required=True)
    parser.add_argument("--list", required=True, help="the spare list view")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--tie-loads", type=int, required=True)
    parser.add_argument("--start-tables", required=True)
    parser.add_argument("--final-tables", required=True)
    parser.add_argument("--worst-change", type=float, required=True, help="ps that a worst slack may lose")
    parser.add_argument("--edits", help="edits of a metal-only change that took spares")
    args = parser.parse_args()

    # Spares that a change took, and the pins that it tied to a group's tie net
    used = {}
    kept_tied = set()
    joined = set()
    if args.edits:
        with open(args.edits) as edits:
            for line in edits:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "use":
                    used[fields[1]] = fields[2]
                elif fields[0] == "keep_tied":
                    kept_tied.add(fields[1])
                elif fields[0] == "connect":
                    joined.add((fields[1], fields[2], fields[3]))
        print(f"{TOOL}: {len(used)} spares used by the change", flush=True)

    # Read the layout, the plan and the views
    print(f"{TOOL}: reading {args.def_path}", flush=True)
    units, cells, nets, pin_net = read_def(args.def_path, TOOL)
    pins = read_lef_pins(args.lef)
    plan = read_table(args.placement, TOOL)
    listed = read_table(args.list, TOOL)
    chains = read_table(args.chains, TOOL)

    # Compare the spares of the layout with the plan
    planned = {row["name"]: row for row in plan}
    spares = {name for name in cells if name.startswith("spare_")}
    misplaced = [name for name, row in planned.items()
                 if name not in cells or cells[name]["master"] != row["master"]
                 or (cells[name]["x"], cells[name]["y"], cells[name]["orient"]) != (int(row["x"]), int(row["y"]), row["orient"])]
    extra = sorted(spares - set(planned))
    check(not misplaced and not extra, "plan",
          f"{len(planned)} planned spares, {len(misplaced)} missing or elsewhere, {len(extra)} not in the plan"
          + (f", first {(misplaced + extra)[0]}" if misplaced or extra else ""))

    # Check the ties and the open outputs
    faults = []
    loads = {}
    for name, row in planned.items():
        cell = cells.get(name)
        if cell is None:
            continue
        tie_net = f"{row['tie']}_low"
        for pin, direction in pins.get(cell["master"], {}).items():
            net = pin_net.get((name, pin))
            if name == row["tie"]:
                if direction == "output" and net != tie_net:
                    faults.append(f"{name}/{pin} drives {net}, not {tie_net}")
            elif name in used:
                # A used spare drives loads, and only a constant source keeps its input on the tie
                if direction == "output" and (net is None or len(nets.get(net, [])) < 2):
                    faults.append(f"{name}/{pin}, used as {used[name]}, drives nothing")
                elif direction == "input" and (net == tie_net) != (name in kept_tied):
                    faults.append(f"{name}/{pin}, used as {used[name]}, is on {net}")
            elif direction == "input" and net != tie_net:
                faults.append(f"{name}/{pin} is on {net}, not {tie_net}")
            elif direction == "output" and net is not None:
                faults.append(f"{name}/{pin} drives {net}")
        loads[tie_net] = nets.get(tie_net, [])
    constants = 0
    for net, connections in loads.items():
        group = net.rsplit("_tie_low", 1)[0] + "_"
        strangers = [(i, p) for i, p in connections if not i.startswith(group)]
        unlisted = [f"{i}/{p}" for i, p in strangers if (i, p, net) not in joined]
        constants += len(strangers) - len(unlisted)
        if unlisted:
            faults.append(f"{net} reaches {unlisted[0]} outside its group, which no edit of the change ties")
        if len(connections) - 1 - len(strangers) > args.tie_loads:
            faults.append(f"{net} drives {len(connections) - 1 - len(strangers)} spare inputs, over {args.tie_loads}")
    most = max((len(c) - 1 for c in loads.values()), default=0)
    check(not faults, "ties", f"{len(loads)} tie nets, at most {most} inputs each, "
          f"{len(used)} spares used by the change and the rest with outputs open, "
          f"{constants} design pins tied by the change, {len(faults)} faults"
          + (f", first {faults[0]}" if faults else ""))

    # Hold every scan flop but the spares to the chains
    chained = [row["instance"].replace("\\", "") for row in chains]
    scan_flops = {name for name, cell in cells.items() if cell["master"].startswith("SDF")}
    missing = sorted(scan_flops - spares - set(chained))
    in_chain = sorted(set(chained) & spares)
    unknown = sorted(set(chained) - scan_flops)
    check(not missing and not in_chain and not unknown and len(chained) == len(set(chained)), "scan coverage",
          f"{len(set(chained) - spares)} of {len(scan_flops - spares)} scan flops on a chain, spare flops left out "
          f"({len(scan_flops & spares)}, since they hold no state of the design until a change uses them), "
          f"{len(in_chain)} spares in a chain, {len(unknown)} chain members not in the layout"
          + (f", first missing {missing[0]}" if missing else "") + (f", first spare {in_chain[0]}" if in_chain else ""))

    # Name the used spare flops that stay outside the chains
    for name in sorted(used):
        if cells.get(name, {}).get("master", "").startswith("SDF") and name not in chained:
            print(f"NOTE {name}, used as {used[name]}, is outside the scan chains: the change joined it after "
                  "the chains were stitched, so its state is not scan-tested", flush=True)

    # Read the spare list back
    scale = float(units)
    mismatched = [row["name"] for row in listed
                  if row["name"] not in cells or cells[row["name"]]["master"] != row["cell"]
                  or abs(cells[row["name"]]["x"] / scale - float(row["x_um"])) > 0.0005
                  or abs(cells[row["name"]]["y"] / scale - float(row["y_um"])) > 0.0005
                  or ("use" in row and (row["use"] == "free") == (row["name"] in used))]
    check(not mismatched and {row["name"] for row in listed} == spares, "spare list",
          f"{len(listed)} rows, {len(mismatched)} unlike the layout, {len(spares)} spares in the layout")

    # Hold the worst slacks to the start's
    for mode in MODES:
        for corner, column, label in (("slow", "setup_ps", "setup at SS"), ("fast", "hold_ps", "hold at FF")):
            before = worst(args.start_tables, mode, corner, column)
            after = worst(args.final_tables, mode, corner, column)
            check(after >= before - args.worst_change, f"worst {label} in {mode}",
                  f"{before:.3f} -> {after:.3f} ps ({after - before:+.3f}, bar -{args.worst_change})")
        for corner in ("slow", "fast"):
            before = limit_misses(args.start_tables, mode, corner)
            after = limit_misses(args.final_tables, mode, corner)
            check(after <= before, f"slew and load limits in {mode} at {corner}", f"{before} -> {after} misses")

    failed = results.count("FAIL")
    print(f"{TOOL}: {results.count('PASS')} passed, {failed} failed", flush=True)
    raise SystemExit(1 if failed else 0)


if __name__ == "__main__":
    main()
