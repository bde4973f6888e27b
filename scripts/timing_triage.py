#!/usr/bin/env python3
"""Endpoints of a layout by unit and slack bin, and the worst path of each unit and interface"""

import argparse
import collections
import pathlib
import re
import sys

BINS = [(-1e9, -100.0), (-100.0, -50.0), (-50.0, -25.0), (-25.0, -10.0), (-10.0, 0.0), (0.0, 10.0), (10.0, 25.0),
        (25.0, 50.0), (50.0, 100.0), (100.0, 1e9)]
HEADS = ["< -100", "-100..-50", "-50..-25", "-25..-10", "-10..0", "0..10", "10..25", "25..50", "50..100", ">= 100"]
PIN = re.compile(r"^\s*(?:(\d+)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")
VT = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def fail(message):
    print(f"timing_triage: FAIL {message}", flush=True)
    sys.exit(1)


def unit_of(name, depth):
    name = name.replace("\\", "").split("/")[0]
    if "." not in name and "$" not in name:
        return "ports"
    parts = name.split(".")
    units = [part for part in parts[:-1] if part.startswith(("u_", "g_"))]
    return ".".join(units[:depth]) if units else "top"


def paths_of(text):
    found = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        start = re.search(r"^Startpoint: (\S+)", block, re.M).group(1)
        end = re.search(r"^Endpoint: (\S+)", block, re.M).group(1)
        if not slack:
            fail(f"a path to {end} has no slack line")
        data = block.split("data arrival time")[0]
        data = data.split("clock network delay")[-1]
        cells = []
        for line in data.splitlines():
            match = PIN.match(line)
            if match and match.group(1) is not None:
                cells.append((match.group(5).replace("\\", ""), match.group(6), float(match.group(2)), float(match.group(3))))
        found.append({"start": start.replace("\\", ""), "end": end.replace("\\", ""), "slack": float(slack.group(1)),
                      "cells": cells})
    return found


def vt_mix(cells):
    count = collections.Counter()
    for _, cell, _, _ in cells:
        match = VT.search(cell)
        count[match.group(1) if match else "port" if cell in ("in", "out") else "macro"] += 1
    return ", ".join(f"{count[key]} {key}" for key in ("R", "L", "SL", "macro", "port") if count[key])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("triage", type=pathlib.Path, help="folder written by timing_triage.tcl")
    parser.add_argument("--depth", type=int, default=2, help="levels of hierarchy that name a unit")
    args = parser.parse_args()

    for name in ("failing.rpt", "interfaces.rpt"):
        if not (args.triage / name).is_file():
            fail(f"{args.triage / name} is missing")
    failing = paths_of((args.triage / "failing.rpt").read_text())
    missing = [p for p in failing if p["slack"] < 0]
    print(f"timing_triage: {len(failing)} endpoints reported, {len(missing)} failing, "
          f"TNS {sum(p['slack'] for p in missing):.1f} ps")

    # Count failing endpoints by unit and bin
    table = collections.defaultdict(lambda: [0] * len(BINS))
    worst = {}
    for path in failing:
        unit = unit_of(path["end"], args.depth)
        for index, (low, high) in enumerate(BINS):
            if low <= path["slack"] < high:
                table[unit][index] += 1
        if unit not in worst or path["slack"] < worst[unit]["slack"]:
            worst[unit] = path
    print("\nEndpoints under the report's slack bound, by unit and slack bin (ps)\n")
    print(f"{'Unit':40s} " + " ".join(f"{h:>9s}" for h in HEADS) + f" {'Worst':>8s} {'TNS':>10s}")
    for unit in sorted(table, key=lambda u: worst[u]["slack"]):
        tns = sum(min(0.0, p["slack"]) for p in failing if unit_of(p["end"], args.depth) == unit)
        print(f"{unit:40s} " + " ".join(f"{n:9d}" for n in table[unit]) + f" {worst[unit]['slack']:8.1f} {tns:10.1f}")

    # Worst path of each unit
    print("\nWorst path of each unit\n")
    for unit in sorted(worst, key=lambda u: worst[u]["slack"]):
        path = worst[unit]
        logic = path["cells"][-1][3] - path["cells"][0][3] if path["cells"] else 0.0
        print(f"{unit}: {path['slack']:.1f} ps, {len(path['cells'])} stages ({vt_mix(path['cells'])}), "
              f"{logic:.1f} ps after the launch")
        print(f"  from {path['start']}\n  to   {path['end']}")
        print("  " + " ".join(cell.split("_ASAP7")[0] + "/" + (VT.search(cell).group(1) if VT.search(cell) else "M")
                              for _, cell, _, _ in path["cells"]))

    # Interface paths
    print("\nWorst path of each interface\n")
    text = (args.triage / "interfaces.rpt").read_text()
    for chunk in text.split("Interface: ")[1:]:
        name = chunk.split("\n", 1)[0].strip()
        paths = paths_of(chunk)
        if not paths:
            print(f"{name:20s} no path")
            continue
        path = paths[0]
        print(f"{name:20s} {path['slack']:8.1f} ps  {len(path['cells'])} stages  {path['start']} -> {path['end']}")


if __name__ == "__main__":
    main()
