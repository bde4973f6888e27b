#!/usr/bin/env python3
"""Timing of the recovered layout against the start and the guards."""

import argparse
import csv
import sys

from plan import HOLD_CLASSES, INF, MODES, fail, number, read_lef, read_netlist


def read_pins(path):
    with open(path) as table:
        return {row["pin"]: row for row in csv.DictReader(table, delimiter="\t")}


def endpoint_class(end):
    if "/" not in end:
        return "others"
    if "u_sram/" in end:
        return "SRAM inputs"
    if end.endswith("/SI"):
        return "scan hops"
    return "register to register"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="slack tables of the start layout")
    parser.add_argument("--final", required=True, help="slack tables of the recovered layout")
    parser.add_argument("--netlist", required=True, help="netlist of the recovered layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--hold-guard", nargs=2, action="append", metavar=("CLASS", "PS"), required=True)
    parser.add_argument("--removals", required=True)
    parser.add_argument("--endpoints", required=True, help="guard of each endpoint behind a hold buffer, from the plan")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    guards = {name: float(value) for name, value in args.hold_guard}
    for name in HOLD_CLASSES:
        if name not in guards:
            fail(f"no hold guard for {name}")

    # Take each endpoint's guard from the plan, or from its class
    with open(args.endpoints) as table:
        planned_guard = {row["endpoint"]: float(row["guard_ps"]) for row in csv.DictReader(table, delimiter="\t")}

    # Find the timing endpoints of the recovered netlist
    pins, _ = read_lef(args.lef)
    cells, drivers, _ = read_netlist(args.netlist, pins)
    ends = []
    for name, (master, nets) in cells.items():
        base = master.split("_ASAP7")[0]
        for pin in nets:
            if pins[master].get(pin) == "output":
                continue
            if base.startswith(("SDF", "DFF", "ICG")) and pin not in ("CLK", "SE"):
                ends.append(f"{name}/{pin}")
            elif master.startswith("fakeram") and pin != "clk":
                ends.append(f"{name}/{pin}")

    # Compare every endpoint in each mode at SS and FF
    problems = []
    rows = []
    worst = {}
    for mode in MODES:
        for corner, column in (("slow", "setup_ps"), ("fast", "hold_ps")):
            start = read_pins(f"{args.start}/pins_{mode}_{corner}.tsv")
            final = read_pins(f"{args.final}/pins_{mode}_{corner}.tsv")
            ports = [pin for pin, row in final.items() if row["direction"] == "port" and pin in drivers]
            before_worst = after_worst = INF
            for end in ends + ports:
                if end not in start or end not in final:
                    fail(f"{end} is missing from a slack table")
                before, after = number(start[end][column]), number(final[end][column])
                if (before == INF) != (after == INF):
                    problems.append(f"{end} is timed in one layout only ({mode}, {column})")
                    continue
                if before == INF:
                    continue
                before_worst, after_worst = min(before_worst, before), min(after_worst, after)
                if column == "hold_ps" and after < before - 0.5:
                    guard = planned_guard.get(end, guards[endpoint_class(end)])
                    if after < guard:
                        problems.append(f"hold at FF of {end} ({mode}) fell from {before:.1f} to {after:.1f} ps, "
                                        f"under its guard of {guard:.0f} ps")
            worst[(mode, column)] = (before_worst, after_worst)
            rows.append((mode, corner, column, before_worst, after_worst))
            print(f"check: {mode} {corner} worst {column[:-3]} {before_worst:.2f} -> {after_worst:.2f} ps",
                  file=sys.stderr)
            if column == "setup_ps" and after_worst < before_worst - 0.05:
                problems.append(f"worst setup at SS in {mode} fell from {before_worst:.2f} to {after_worst:.2f} ps")

    # Hold the pins over a slew or load limit to the start's count
    for mode in MODES:
        for corner in ("slow", "fast"):
            counts = []
            for folder in (args.start, args.final):
                with open(f"{folder}/limits_{mode}_{corner}.tsv") as table:
                    counts.append(dict(line.split() for line in table if line.strip()))
            for kind in ("slew", "capacitance"):
                before, after = int(counts[0][kind]), int(counts[1][kind])
                print(f"check: {mode} {corner} pins over their {kind} limit {before} -> {after}", file=sys.stderr)
                if after > before:
                    problems.append(f"{after} pins over their {kind} limit in {mode} at {corner}, {before} before")

    # Count the hold buffers that are gone
    with open(args.removals) as table:
        planned = [row["buffer"] for row in csv.DictReader(table, delimiter="\t")]
    left = [name for name in planned if name in cells]
    if left:
        problems.append(f"{len(left)} planned removals still in the netlist, first {left[0]}")

    with open(args.report, "w") as out:
        out.write("mode\tcorner\tcheck\tstart_ps\tfinal_ps\n")
        for mode, corner, column, before, after in rows:
            out.write(f"{mode}\t{corner}\t{column[:-3]}\t{before:.2f}\t{after:.2f}\n")
        for problem in problems:
            out.write(f"problem\t{problem}\n")
    for problem in problems[:20]:
        print(f"check: {problem}", file=sys.stderr)
    if problems:
        fail(f"{len(problems)} problems, listed in {args.report}")
    print(f"check: PASS {len(ends)} register and SRAM endpoints and the ports, both modes, SS and FF",
          file=sys.stderr)


if __name__ == "__main__":
    main()
