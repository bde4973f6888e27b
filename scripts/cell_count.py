#!/usr/bin/env python3
"""Cell count, area and threshold-voltage mix of a netlist or DEF."""

import argparse
import collections
import gzip
import re
import sys

PHYSICAL_ONLY = ("TAPCELL", "FILLER", "FILLERxp", "DECAP")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def library_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as liberty:
            cell = None
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
    return areas


def netlist_masters(path, known):
    masters = collections.Counter()
    with open(path) as netlist:
        for line in netlist:
            match = re.match(r"\s*(\S+)\s+(\\\S+|[\w$.\[\]]+)\s*\(", line)
            if match and (match.group(1) in known or match.group(1).startswith(PHYSICAL_ONLY)):
                masters[match.group(1)] += 1
    return masters


def def_masters(path):
    masters = collections.Counter()
    inside = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if match:
                    masters[match.group(1)] += 1
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="Verilog netlist or DEF")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--max-slvt-percent", type=float)
    arguments = parser.parse_args()

    areas = library_areas(arguments.liberty)
    if arguments.design.endswith(".def"):
        masters = def_masters(arguments.design)
    else:
        masters = netlist_masters(arguments.design, set(areas) | set(arguments.macro))

    # Sort the instances into kinds
    cells = collections.Counter()
    cell_area = 0.0
    macros = collections.Counter()
    macro_area = 0.0
    physical = 0
    unknown = set()
    for master, count in masters.items():
        if master in arguments.macro:
            macros[master] += count
            macro_area += count * areas.get(master, 0.0)
            continue
        if master.startswith(PHYSICAL_ONLY):
            physical += count
            continue
        match = re.match(r".*_ASAP7_75t_(R|L|SL|SRAM)$", master)
        if not match:
            unknown.add(master)
            continue
        cells[FLAVOURS[match.group(1)]] += count
        if master not in areas:
            unknown.add(master)
        cell_area += count * areas.get(master, 0.0)

    if unknown:
        sys.exit(f"cell_count: no Liberty area or flavour for {' '.join(sorted(unknown))}")
    standard = sum(cells.values())
    if standard == 0:
        sys.exit(f"cell_count: no standard cell found in {arguments.design}")

    # Report
    print(f"cell_count: {arguments.design}")
    print(f"  standard cells      {standard:8d}   area {cell_area:10.1f} um2")
    for master, count in sorted(macros.items()):
        print(f"  {master:<19} {count:8d}")
    print(f"  macros              {sum(macros.values()):8d}   area {macro_area:10.1f} um2")
    print(f"  instances           {standard + sum(macros.values()):8d}   (taps, fill and decap left out: {physical})")
    for flavour in ("RVT", "LVT", "SLVT", "SRAM"):
        if cells[flavour]:
            print(f"  {flavour:<19} {cells[flavour]:8d}   {100.0 * cells[flavour] / standard:5.1f}%")

    # Hold the SLVT share to its limit
    if arguments.max_slvt_percent is not None:
        share = 100.0 * cells["SLVT"] / standard
        if share > arguments.max_slvt_percent:
            print(f"cell_count: FAIL, SLVT is {share:.1f}% of cells, above {arguments.max_slvt_percent:g}%")
            sys.exit(1)
        print(f"cell_count: SLVT share {share:.1f}% is within {arguments.max_slvt_percent:g}%")


if __name__ == "__main__":
    main()
